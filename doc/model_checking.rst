Model checking of the ordering protocol
=======================================

Two Murphi models check the ordering protocol of the neighbor table: lookups, bank slots, the configuration slot and
the reorder buffer. Both run at the smallest size at which requests collide, 2 ports and 2 banks with a bank queue
depth of 2, so that a queue entry can join a non-empty queue, two banks can answer one port out of order, and the
configuration agent competes with both ports for a bank. ``make model`` builds them with Rumur, compiles the
verifiers with ``gcc -O2 -mcx16``, runs each on 2 threads with a limit of 300 seconds, and then runs the rejected rules,
each of which must end in its counterexample. Idle fields are undefined, so that an empty entry has one state.

The message model (``nbr_messages.m``) lets every port, bank and the agent step independently. A bank still takes its
slots in rotation order, one slot message from the scheduled port per slot, and the ports read the configuration
request when they load their launch register, so a port can act on a request that another slot takes first. A result
for a tag that is not waiting, and a configuration answer that the agent does not wait for, are errors.

The pipeline model (``nbr_pipeline.m``) steps the whole block one clock cycle per rule. Each step chooses every port's
offer and the agent's command and computes every register from the current ones: the registered ``lookup_ready``,
the 4-entry ingress buffer, the bank queues with their flag, the rotation, the launch register, the bank input
register with the configuration slot, the SRAM access, the tag delay line, the capture register, the reorder buffer
with its ready bits and the in-order release. It has only the stalls and the bypass of the specification: an ingress
entry waits for room in its queue, a lookup with its flag set yields once, and the bank takes the configuration access
when the launch register arrives empty and clears the request in the same cycle.

Checks
~~~~~~

=========================  ==========================================================  ===========================
Property                   Message model                                               Pipeline model
=========================  ==========================================================  ===========================
Ownership                  a tag is never allocated twice, a configuration request     a slot never carries a
                           is applied once                                             lookup and the configuration
                                                                                       access, a request is taken
                                                                                       once
Data                       each result was read by its bank for its own tag, no        the capture register takes
                           configuration write is lost and no read is stale            the result of its own port
                                                                                       and tag, no write is lost
                                                                                       and no read is stale
Order                      responses leave in request order                            reorder writes only to
                                                                                       allocated, unready tags,
                                                                                       release from the head
Yield                      a lookup yields at most once and never after joining an     the same, and an empty-queue
                           empty queue                                                 lookup always launches in
                                                                                       its first slot
Ingress                    not modelled                                                an entry never waits while
                                                                                       its queue has room and no
                                                                                       older entry has its bank
Configuration bound        not modelled                                                at most 1 slot is lost to a
                                                                                       lookup that did not join an
                                                                                       empty queue
Deadlock                   every lookup can be answered and the agent can go idle      with the inputs stopped,
                           from every state (liveness)                                 every lookup is answered and
                                                                                       the request served within
                                                                                       12 cycles
=========================  ==========================================================  ===========================

Results
~~~~~~~

===================  ===============================================================  ============  ==========
Run                  Size                                                             States        Time (s)
===================  ===============================================================  ============  ==========
``messages``         2 ports, 2 banks, 2 tags, depth 2, 2 data values                 12,405,336    190
``pipeline``         2 ports, 2 banks, 4 tags on port 0 and 2 on port 1, depth 2,     5,845,536     121
                     ingress 4, 2 bank stages
``pipeline_drain``   as ``pipeline`` with 3 tags on port 0, and the drain check       1,627,986     187
===================  ===============================================================  ============  ==========

No error was found in the three runs. The message model with 3 tags did not finish in 300 seconds (more than 50
million states), nor did the pipeline model with 4 tags on both ports or with the full bank pipeline, so both were cut
to the sizes above. The drain check simulates up to 12 cycles from every state, which makes a run about four times
slower, so it runs with one tag fewer. With a limit of 11 cycles it fails, so 12 is exact for that size. The figures
are from one run of ``make model`` on 2 threads. The step counts of the counterexamples below come from the same run
and can differ from run to run, because the threads find different first errors.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model leaves out the ingress buffer, all timing (the banks drift against each other, which allows more
interleavings than the rotation), the SEC-DED code, the counters, the answer stream and reset. A lookup's data value is
replaced by a bit that records whether the bank read the entry for that tag.

The pipeline model leaves out the read data and corrected registers and the output register, which are fixed delays
in every bank and port. Its tag delay line is shortened to match, and a run with a line one stage too long fails. With
a rotation of 2, an error in the response select by an even number of cycles would go unseen. Port 1 has 2 tags and
configuration requests go to bank 0 only, because exchanging both the port numbers and the bank numbers maps the model
onto itself. Lookup data is replaced by the port and tag that the bank read for, and the code, counters, answer stream
and reset are left out. The agent raises a request only after the result of the previous one has returned, as the
agent does because it takes no packet before its last answer is sent.

The model cannot show the unbounded wait of a configuration request, because 2 tags on port 1 cannot fill every slot
of a bank with lookups that joined an empty queue. The bound check covers the rest of that statement: in every state
the request has lost at most one slot to a lookup that joined a non-empty queue, namely the slot whose launch register
was loaded in the cycle in which the request was raised.

Counterexamples and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule below was switched on in a copy of the model, and each counterexample is a testbench case.

=======================================  =====  ===========================================  ==========================
Run                                      Steps  Counterexample                               Decision
=======================================  =====  ===========================================  ==========================
``messages_agent_clears_request``        11     the agent clears the request when the        the bank clears the
                                                answer arrives, so the next empty slot of    request in the slot in
                                                the bank takes the same write again          which it takes it
``pipeline_late_clear``                  3      a clear one cycle after the take lets the    the same
                                                next empty slot take the request again
``messages_forced_slot``                 5      a slot reserved for the agent carries a      the bank takes the
                                                launched lookup, and the lookup's tag gets   configuration access only
                                                data not read for it                         in a slot whose launch
                                                                                             register arrives empty
``messages_forced_slot_keeps_lookup``    8      the lookup keeps the reserved slot, and the  the same
                                                agent answers a write that was never made
``pipeline_forced_slot``                 6      a lookup and the configuration access meet   the same
                                                in one slot
``messages_yield_keeps_flag``            21     a lookup yields to one request and again to  the flag is cleared when
                                                the next                                     the lookup yields
``pipeline_yield_without_flag``          3      a lookup that joined an empty queue yields   only a lookup with its
                                                and misses its slot, breaking the latency    flag set yields
                                                bound
``pipeline_flag_before_pop``             6      a lookup moves into its bank queue in the    the flag is set only when
                                                edge in which the previous entry of its      the queue still holds
                                                port and bank leaves for the launch          another entry after the
                                                register, is flagged, yields to a request    edge
                                                raised after it and misses its slot
``pipeline_one_dispatch``                5      three lookups to bank 0 then one to bank 1   every entry whose queue
                                                on port 0. When the bank 0 queue frees a     has room moves, oldest
                                                place, a one-per-cycle dispatch moves the    first per bank
                                                older bank 0 entry and holds the bank 1
                                                entry whose queue is empty
``pipeline_no_lost_slot``                7      a request raised while port 1 loads a        the lost-slot bound is 1
                                                queued bank 0 lookup into its launch
                                                register loses that slot
=======================================  =====  ===========================================  ==========================

A port can also yield to a request that an earlier slot of the bank takes in the same cycle, because the request
register clears only at the end of that cycle. The yielded turn is then unused, and the lookup goes at its next turn.
This costs the lookup one rotation and breaks no rule, since it joined a non-empty queue.
