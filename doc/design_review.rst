Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. Each worked concrete cases through it and reported faults with a failing case. A second reading of the plan
added four cases (rows 16 to 19). For release 1.2 the changed clock and scan plan (chains stitched by clock leaf,
smaller buffers below the clock gates, a buffer at the ``clk`` pin, measured hold margins, and the balance target
then proposed) was read again in the same way by one reviewer, which gave rows 20 to 28. For release 1.3 the spare
cells, the metal-only change procedure and the tighter port-register rule were read by one more reviewer, which gave
rows 29 to 34. For release 1.4 the change request (error counters count lookup reads only), the specification change,
the RTL change and the plan for making it in metal were read by one more reviewer, which gave rows 35 to 42. For
release 1.5 the limits and job of the 1.33 GHz grade were read by one reviewer before they were fixed, which gave rows
43 to 47, and one more reviewer then read the grade's specification, its path table and the plan against the
requirements, which gave rows 48 to 55. The table keeps each case, its severity, the fix now in the design or the reason for none, and the bench run
(``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The agent reserves a fixed future slot of a bank, but a port has already loaded its launch register for that
       slot. Two requests meet at the bank, so either a lookup gets the configuration result or the write is lost.
     - serious
     - No reservation. The bank takes a configuration access only in a slot whose launch arrives empty, and clears the
       request itself.
     - Murphi pipeline model; ``saturate`` (writes to a saturated bank, every answer and write checked)
   * - 2
     - A reserved slot displaces a lookup that joined an empty queue, which is then answered 25 or 26 cycles after
       accept, against the bound of 19.
     - serious
     - Only a lookup that joined a non-empty queue yields its slot. Configuration can then wait without bound only
       while every slot of one bank carries lookups that joined empty queues, and the interface document says so.
     - Bound checked in every run for every lookup that joined an empty queue; ``hotbank`` (every turn of one bank
       taken, with an access whose last word falls in each of the eight cycles of the pattern)
   * - 3
     - With one ingress dispatch a cycle, three older entries hold a lookup for an empty bank queue past its slot, to
       a latency of 21.
     - serious
     - Every ingress entry whose queue has room moves in the same cycle, at most one per queue, oldest first.
     - ``workload``, ``hotbank`` (directed case)
   * - 4
     - Scan flops have no asynchronous clear, so the ready registers would fall a cycle after the logic is already in
       reset, and a transfer accepted in between is lost.
     - serious
     - Synchronous internal reset. The ready registers are cleared from the synchronizer's output and the rest one
       register later. Minimum length 3 rising edges.
     - ``reset``
   * - 5
     - A reset of this block alone cuts a packet. The agent parses entry data as a header, and a cut answer runs into
       the next one.
     - serious
     - Header marker, bad headers consumed through ``cfg_in_last`` with an error answer, answers echo the header, a
       reset notice after every reset.
     - ``reset`` (every word position of each packet type, both streams, with back-pressure)
   * - 6
     - The SRAM Liberty charges 1.345 pJ on every clock edge, so free-running SRAM clocks and the macro power of the
       specification give about 150 mW of macro power, and the reorder SRAMs reach 35 W/mm2.
     - serious
     - Each SRAM clock pin sits behind its own clock gate. The grid has M5 straps over every macro, at least two per
       net over each reorder SRAM, and an M8 and M9 mesh.
     - Sign-off power and IR drop on the routed block with the workload's activity: run 9, VDD 1.94% and VSS 2.15%
       (15.0 mV), worst at the reorder SRAM of slice 7; 145.4 mW, 109.2 mW of it in the macros
   * - 7
     - The locked throughput goal binds at any built depth, and depths 2 and 3 fall short of 6.0.
     - serious
     - The goal holds for depths 4 to 6, and a depth below 4 needs the limits changed first.
     - Trial synthesis count; ``workload`` at the chosen depth
   * - 8
     - A valid bit gated by its own valid repeats a lone response.
     - minor
     - Valid bits are never clock-gated.
     - ``smoke`` (lone lookup); mutants
   * - 9
     - Several banks report errors in one cycle, and a +1 counter loses events. A counter wraps.
     - minor
     - Counters add every event of a cycle and saturate. Read and clear is one command.
     - ``config``
   * - 10
     - With a plain extended Hamming code the all-one word is a codeword, so a stuck-high read hits.
     - minor
     - Two check bits are stored inverted.
     - ``config``; reference model self-test
   * - 11
     - The crossbar budget was stated at typical figures. At SS the farthest path is about 500 ps.
     - minor
     - Budgets restated at SS, and the port registers held within 30 ps of the mean clock arrival.
     - Slice 0 to slice 7 paths on the routed block (run 9): request crossbar +113.4 and +165.1 ps, response
       crossbar +70.5 and +15.2 ps at SS, closed with no added station; sign-off ``clocks``, port registers 29.3 ps
       from the mean in run 6 (pass), 75.9 ps in run 7 and 64.2 ps in run 9 (fail), open
   * - 12
     - At a reorder SRAM column the south band has no M4, and M6 over the SRAM row loses tracks to via stacks, so the
       response buses do not fit.
     - minor
     - Buses split between M6 over the SRAM row, M6 in the south band and M4 in the north band, after a count of
       the real grid.
     - Global-route congestion and overflow per layer at placement (runs 2 and 5): no overflow, M6 at 17.8% and M4 at
       21.5% in run 5
   * - 13
     - Sixteen SRAMs and eight channels overfill the core, and the platform's 10 um macro halo closes the channels.
     - minor
     - Channels of about 16.9 um, no halo between SRAMs placed back to back, taps in every channel row.
     - Floorplan check in CI
   * - 14
     - Hold buffers at the SRAM inputs and in scan shift add several thousand cells, so a synthesis count matched to
       51,000 overshoots.
     - minor
     - The synthesis count is projected to placement before the depth is chosen.
     - Run table (synthesis and placement counts): 42,467 after synthesis, 51,734 routed in run 6 and 53,275 in run 9, depth 4 kept
   * - 15
     - The size limit allows three times the estimated cells.
     - minor
     - None. The limit is a ceiling, and the depth setting matches the size that matters.
     - Run table
   * - 16
     - Responses keep request order, so a lookup that joined an empty queue can wait behind an earlier lookup to a busy
       bank. Four bank-0 lookups then a bank-1 lookup on one port answer the last at 32 cycles, past a bound of 19.
     - serious
     - The bound is the later of accept + 19 and one cycle after the port's previous response. The figure counts only
       responses not held behind the previous one.
     - Bound checked in every run; ``workload``
   * - 17
     - Configuration writes streaming to one bank make a port whose head joined a non-empty queue yield at every
       rotation, so the port stops while the writes go on.
     - serious
     - The flag is cleared when the lookup yields, so every lookup yields at most once.
     - Murphi pipeline model; ``saturate`` (starvation case)
   * - 18
     - A registered ``cfg_out_ready`` shows an answer word twice or withdraws it, breaking the valid/ready rules.
     - serious
     - ``cfg_out_ready`` loads the answer output registers directly. It is the one input that does not go straight
       into a register, and its short path is timed with the configuration port budget.
     - ``protocol`` (random back-pressure)
   * - 19
     - A one-word reset notice completes an answer cut by the reset into a packet of valid length.
     - serious
     - The notice is five words, longer than any answer, so a packet of more than four words means a reset.
     - ``reset``
   * - 20
     - The balance target is set per corner and a branch gets the smaller of its SS and scaled FF deficits. Where
       the FF target is met first, no branch is delayed and the SS port registers stay up to 63 ps after the mean.
     - serious
     - The target computed from the port-register rule is not used (it also took as many buffers on global routes).
       The percentile target stays, every balance round prints the port registers' offsets from the mean at SS and
       FF, and after the last round balance buffers are taken out above port registers more than 35 ps late.
     - Sign-off port skew at SS, TT and FF (run 18); the tree stage's balance lines
   * - 21
     - The 11.65 ps left of the 41.65 ps rule is 1.66 standard deviations of the global-route estimates' error, and the
       last balance round inserts buffers that nothing measures before repair.
     - serious
     - Run 17 met this case: the last round left four port registers 56.6 ps after the mean at SS. The tree is now
       estimated once more after that round, and balance buffers above port registers more than 35 ps late are taken
       out.
     - Sign-off port skew (run 18: 41.0 ps at SS)
   * - 22
     - The plan's pin-side budgets left out uncertainty and OCV (responses 335 ps, not 380; configuration outputs
       210 ps), and gave them as the reason for the 30 ps clock offset.
     - minor
     - Table recomputed, and the offset now given as sign-off's 41.65 ps less a margin for the estimates.
     - Sign-off slack in ``func`` (run 18)
   * - 23
     - Hold from ``scan_in`` to a chain's first flop in shift, if the flow timed only ``func`` and the first leaf
       were late.
     - serious
     - None needed. Both SDC files give ``scan_in`` a minimum input delay of 0 from the mean arrival, so the flow's
       hold repair in ``func`` times the same path.
     - Sign-off hold in ``shift`` at SS and FF (run 18)
   * - 24
     - A hop between leaves is judged safe on early arrivals from placement estimates, within 5 ps, while hold sets
       the late capture clock with OCV against the early launch clock, so a hop judged safe can still miss.
     - minor
     - None. A hop that misses hold gets delay cells from the repair like any other path.
     - Hold report, cells on scan inputs (run 18)
   * - 25
     - A leaf that fails the hop test stays at the head of the window, can be taken last from the east end, and adds
       a hop of up to 370 um back west and a long net to ``scan_out``.
     - minor
     - None in this release, listed as a weakness. The scan wire length is logged before and after the stitch.
     - Tree stage log, scan wire length (run 18)
   * - 26
     - A margin set at a percentile leaves 5% (registers) or 1% (SRAM inputs) of the estimates' error uncovered, the
       worst SRAM gaps were 28.6 ps (run 9) and 46.3 ps (run 16), and a threshold-voltage ECO cannot delay a bare
       scan hop.
     - serious
     - The register margin on global routes is 10 ps, above the 95th percentile (9.1 ps). The hold ECO also swaps the
       launching flop of a bare scan hop to RVT (since run 13). Run 17 missed hold by 4.9 ps on a configuration input
       whose delay cell the route stage held back on its global-route setup slack, which now gets a 20 ps credit.
     - Sign-off hold at FF in both modes (run 18: +3.7 ps)
   * - 27
     - The delay-cell step after the hold repair takes at most 500 endpoints per call.
     - minor
     - None needed while fewer endpoints are under the margin; the route log gives the count of each call.
     - Route log, "endpoints under the margin" (run 18)
   * - 28
     - The plan called the gates ``ICGx1`` while the flow builds them as ``ICGx4``, and the count of gated BUFx24
       differed between the plan and the script.
     - minor
     - Plan and script comment corrected.
     - Tree stage log, buffers sized below the gates (run 18)
   * - 29
     - The spare gates and tie cells were marked ``dont_touch`` before the supplies were joined, and
       ``global_connect`` skips such cells (ODB-0383). On the first trial's databases 1,876 of 2,012 spare supply pins
       were on no net, which the CI supply check and sign-off's grid check would fail.
     - serious
     - ``flow/spares.tcl`` joins the supplies before it sets ``dont_touch``. ``make spare-report`` fails on a spare
       supply pin without a net, as it did on that trial.
     - ``make spare-report`` and sign-off ``grid`` (run 20)
   * - 30
     - The port-register rule of 35 ps was neither met nor checked. On the first trial's tree the trim took out no
       buffer with 56 port registers over its bound, because the balance's second and later global routes left about a
       thousand pins without routes (EST-0026). A fresh route of the same tree put port registers from -35.5 to
       +50 ps at SS, and nothing raised an early register whose branch was on time at FF. The flow also counted 645 port
       registers against sign-off's 843.
     - serious
     - Later global routes of the balance are incremental, and every global route of the tree and route stages is
       resistance-aware, since the default router detoured clock trunks differently from one route to the next
       ("Run records", section "Release 1.3 trials on the tree stage"). The port-register step also gives early port
       registers a buffer chain of their own, counts every register that a port reaches or that reaches a port, and
       the tree stage logs the range after it. The sign-off configuration holds ``port_skew_ns`` to 35 ps.
     - Sign-off ``clocks`` and goal ``port_skew_ns`` (run 20)
   * - 31
     - The configuration agent's registers stand mostly inside the westmost bank channel, and the agent cluster sat in
       the south band: 95 of its 246 named register inputs had less setup slack than a one-gate fix from the nearest
       spare would cost.
     - serious
     - Two full clusters stand inside that channel, which carries the least crossbar traffic.
     - ``make spare-report`` cluster table (run 20)
   * - 32
     - The plan's cost of a fix at 30 um (70 ps) used an LVT driver and the average wire resistance. Timed with an RVT
       driver and M2 and M3 resistance it is about 85 ps, and 50 um for a flop about 115 ps.
     - minor
     - Plan corrected (85% of register inputs had more than 85 ps in run 18). The limits stay.
     - None, a derivation
   * - 33
     - The metal-only procedure left out that an ECO script must clear ``dont_touch`` to reconnect a spare, that a
       flop taken out of a chain of 1,268 breaks the within-one-flop rule, that a spare flop has no reset, and the
       ECO sign-off's ``[frozen]`` table.
     - minor
     - Integration notes completed.
     - None, a procedure
   * - 34
     - ``make spare-report`` passed a database whose spare flops were on no chain.
     - minor
     - It fails unless every spare flop is on a chain and its scan enable comes from ``scan_en``.
     - ``make spare-report`` on the first test database, which failed (run 20)
   * - 35
     - The change stage ended with an intermediate database and wrote no final database, DEF or netlist, so the GDS,
       the views, sign-off and the own checks of the released block had no input.
     - serious
     - The change is three sessions: the edit (``flow/change.tcl``), the routing of the changed nets
       (``flow/change_route.py``) and the final database, DEF and netlist, written as the finish stage writes them
       (``flow/change_final.tcl``).
     - ``make change`` in run 21
   * - 36
     - The ``[frozen]`` table kept M1, but every changed net reaches its pins through new V1 vias, whose landings are
       M1 shapes, so the check fails on a correct edit.
     - serious
     - M1 is left out of the kept layers, since every net routed again gains V1 landings, and the layers above M7
       stay kept. The integration notes state the rule. A trial on run 20's database failed ``layer/M1`` with 31 new
       VIA12 landings.
     - Sign-off ``frozen`` (run 21)
   * - 37
     - The requirements keep a frozen design's RTL and scripts as they are and ask for any RTL or test change of an ECO
       as a patch in ``eco/`` that make applies to a copy, with its own sign-off configuration. The checkout's RTL and
       bench were edited in place.
     - serious
     - Release 1.3's RTL, scripts and configuration stay in its commit, from which ``make base`` rebuilds the base. The
       checkout holds release 1.4's RTL, because the all-layer flow of the new RTL stays runnable and CI takes it
       through global placement. ``eco/counters.patch`` holds the change's RTL and bench against release 1.3, and
       ``make eco-check`` applies it to a copy of release 1.3's sources and requires the checkout's. The sign-off
       configuration of the released block carries the same limits, the ``[frozen]`` table and its own goals.
     - ``make eco-check`` in run 21
   * - 38
     - Nothing held the router to the changed nets. On a routed block the detailed router also moves neighbours and
       clock trunks, and ``nets_rerouted`` had no bound.
     - minor
     - The changed nets are routed in a scratch session in which every other net's wires are held as special wires,
       and only their new wires are copied back, so that exactly the 32 changed nets are routed again. A trial with a
       plain detailed route on run 20's database was still in its first pass over the whole die at 22 GB after 8
       minutes, and was stopped. The router keeps neither corner spacing nor a non-default rule's spacing against
       the held wires, which left 12 markers in run 21. The held boxes of a wire under a rule are now grown by its
       extra spacing, and a new end that stops short of a held end on the next track is drawn past it by a patch.
     - Sign-off ``frozen`` figure ``nets_rerouted`` and ``routing`` (runs 21 and 22)
   * - 39
     - Nothing checked that the rebuilt base is the released database. A tool update that placed one cell differently
       would give a base whose layers differ from the masks made for release 1.3, and ``[frozen]`` would still pass
       against it.
     - minor
     - ``make base`` stops unless the rebuilt netlist and DEF have the digests of run 20's.
     - ``make base`` in run 21
   * - 40
     - The counter commands had a window only for ``READ_COUNTERS``. For ``SET_COUNTERS`` a bank-0 event of a lookup
       answered just after the last word reaches the counters before the load and is overwritten, which "events after
       it add to the loaded values" forbids.
     - minor
     - The interface specification states one window for all three commands, with the events in between falling on
       either side, once.
     - ``+test=counters`` and the bench's counter checks
   * - 41
     - The bench's run list did not hold the new counters run, so sign-off's bench, coverage and mutants left it out.
     - minor
     - ``+test=counters`` is in the run list.
     - Sign-off ``bench`` (run 21)
   * - 42
     - The README and the release note described release 1.3 while the block behaved as release 1.4.
     - minor
     - Both renewed from run 21, and again from run 22.
     - None, documents
   * - 43
     - A configuration budget scaled with the clock to 412.5 ps would let a ring path that takes 458 ps arrive at
       458 + 337.5 = 795.5 ps, 45.5 ps past the 750 ps period, on all 70 configuration ports, and only chip timing
       would show it.
     - serious
     - The configuration ports keep 458 ps in and out at the 1.33 GHz grade (61% of the period), which leaves about
       191 ps on the pin side for inputs and 126 ps for outputs. The lookup budget is 337.7 ps, the same share of the
       period as 375 of 833 ps.
     - Sign-off ``slack`` under the fast configuration, and the worst configuration port paths in the run record
   * - 44
     - The bench checks latency and counters within ranges, so a response moved by one rotation, or ready raised a few
       cycles later after reset, passes it, and "the same behavior at the ports cycle for cycle" is not shown by it.
     - serious
     - Any RTL change of the grade is checked by a lockstep run of release 1.4's RTL beside the new RTL on the bench's
       stimuli, every output port in every cycle, seen to fail once on a copy with one response delayed by a cycle.
     - The lockstep run in CI, if the RTL changes
   * - 45
     - The 35 ps port-register goal kept 6.65 ps of the 41.65 ps bar at 833 ps. At 750 ps the bar is 37.5 ps, and
       35 ps leaves 2.5 ps, so a metal-only change that moves a port register by 3 ps would fail ``clocks`` with no
       repair.
     - serious
     - The fast configuration's own goal is 31 ps at every corner.
     - Sign-off ``clocks`` and the goal ``port_skew_ns`` under the fast configuration
   * - 46
     - Sign-off under both configurations was required, and a target missed after three attempts could keep its best
       figure. ``--release`` allows nothing open, so a fast-grade miss of a few ps would block the release for good.
     - serious
     - If the fast grade still misses after three attempts, release 1.5 is declared with the 1.2 GHz configuration
       passing with ``--release`` on the new database, the fast configuration open with each miss in
       ``signoff/pending``, and the README saying that the 1.33 GHz grade is not signed off.
     - The release run's two verdicts in the run record
   * - 47
     - With the design description at 0.833 ns, the fast configuration's power check would run the workload 11% off the
       SDC's period, and the IR check would then fail.
     - minor
     - The fast configuration has its own design description at 0.750 ns (``design_fast.json``).
     - Sign-off ``power`` and ``ir`` under the fast configuration
   * - 48
     - The tree stage still balanced the port registers to 28 ps, derived from the 35 ps rule less the 7 ps error of
       the estimate. A register read at +27.9 ps on global routes can route at +34.9 ps, which passes at 1.2 GHz and
       fails the 31 ps goal of the fast grade.
     - serious
     - Both bounds of the balance are 24 ps, the 31 ps goal less 7 ps.
     - Sign-off ``clocks`` and the goal ``port_skew_ns`` under both configurations (run 24: 31.5 ps at a scan chain's
       first flop, which the balance did not count until the scan ports were added to its port registers)
   * - 49
     - The configuration inputs keep 458 ps at 750 ps, so their paths lose the whole 83 ps of setup, while hold at FF
       does not change. The hold repairs are guarded by setup, so a hold deficit on these paths is left, and a hold
       miss fails both grades. The first 750 ps trial left 90 agent registers under the hold margin with 40 to 50 ps
       of setup missing at their D pins.
     - serious
     - A hold path that starts at an input pin gets its delay cells behind that pin's input buffer, where the pin's
       own paths have the setup slack (49 to 65 ps on the data pins), and the agent's word loads are decoded a cycle
       ahead, which takes two gates off the setup path from ``cfg_in_valid``. ``cfg_in_last`` and ``cfg_out_ready``
       into the agent's state have no fix of their own beyond SLVT.
     - Sign-off ``slack`` (hold at FF) under both configurations and setup under the fast one (run 24: hold -16.5 ps
       on the data pins, still open); ``make lockstep``
   * - 50
     - The crossbar budget in "Timing budgets" (500 ps) does not add up with run 22's path at 750 ps (781 ps, bank 0
       to port 7), which spends 228 ps fanning each corrected bit out to eight selects and 194 ps in the select. The
       planned fix, sizing the launch and corrected registers, could not happen, because every scan flop was barred
       from the repairs.
     - serious
     - SDFHx2 to SDFHx4 are open to the repairs. The budget is stated from the measured path, with its fan-out and
       clock lines. No flow step assigns layers to the buses; the router chooses, and the plan no longer says
       otherwise.
     - ``scripts/report_crossbar.tcl`` and ``make latency-table`` on the release database; sign-off ``slack``
   * - 51
     - The pin-side budgets assume that every input goes straight into a register, but ``cfg_in_valid``,
       ``cfg_in_last`` and ``lookup_valid`` pass through logic first. On run 22 at 750 ps ``cfg_in_valid`` took six
       gates (234 ps) into ``low_word`` against about 190 ps of room, and the capture clock stood 60 ps before the
       reference.
     - serious
     - The plan and the integration notes name the inputs that pass through logic, and the agent's word loads are
       decoded a cycle ahead (one AND behind the pin).
     - ``scripts/path_groups.tcl`` on the release database; sign-off ``slack`` under the fast configuration
   * - 52
     - The power figures of the plan are for 1.2 GHz. At 750 ps an SRAM clock pin takes 3.59 mW, the added macro
       power is 49.0 mW, and run 20's 2.15% drop scales to about 2.39%, close to the 2.5% limit.
     - minor
     - The plan's power table gives both grades.
     - Sign-off ``power`` and ``ir`` under the fast configuration (run 24: 159.7 mW, 2.38%)
   * - 53
     - The whole-block SLVT figure (12,700 cells) is 25% of the planned 51,000 cells, not of the cells that the
       cell report counts (taps, decap and spares left out), and nothing holds the per-group budgets.
     - minor
     - The cap is stated as 25% of the cell report's count. ``scripts/path_groups.tcl`` counts SLVT cells by the group
       of their worst path, for comparison with the budgets. The ECO swaps are not stopped per group, because a cell's
       group is known only from timing; the report is read against the plan.
     - ``make cell-report`` (the cap) and ``scripts/path_groups.tcl`` (the groups) on the release database
   * - 54
     - The integration notes, the interface specification and the hand-off SDC carried one grade, so a neighbour
       closing to the 1.2 GHz budgets at 750 ps would overrun the period by 33 to 37 ps.
     - minor
     - The notes and the interface specification give both grades' budgets, and ``make views`` writes each mode's
       SDC for both grades.
     - ``make views`` on the release database
   * - 55
     - The route stage's hold margins were below the measured error of the global-route estimates (SRAM inputs 42.0 ps
       at the 95th percentile in run 20, against 24 ps).
     - minor
     - Set again from the new base's own gap: ``make hold-gap`` on run 24 read the SRAM inputs 33.4 ps optimistic at
       the 99th percentile (19.7 ps at the 95th), and the SRAM margin is now 34 ps. A 48 ps margin, from run 20's
       47.4 ps, had put 1,188 delay cells on the SRAM pins in the first 750 ps trial, against 440 at 24 ps.
     - ``make hold-gap`` on run 24; sign-off ``slack`` (hold at FF) under both configurations in the next run
