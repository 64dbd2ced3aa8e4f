Neighbor table design plan
==========================

The neighbor table is the next-hop adjacency stage of the router. Each of eight forwarding pipelines sends a 12-bit
neighbor index, and the block returns the destination MAC address and egress port of that entry, per port in request
order. It is one flat block in ASAP7 at 1.2 GHz, with about 51,000 placed cells around 24 SRAM macros. The ports, the
entry format, the error correcting code, the configuration packets and the behavior in reset are specified in
"Neighbor table interface". This document describes how the block is built.

The 4,096 entries are interleaved on the low three index bits across eight banks. Each bank holds two
``fakeram_256x64`` single-port SRAMs, the lower and the upper one, chosen by index bit 11. A bank can therefore do one
read or write per cycle. A rotation connects each port to one bank and each bank to one port in every cycle, and a
reorder buffer per port restores request order. The block consists of eight identical slices and one configuration
agent. Slice ``p`` holds the front end of port ``p``, bank ``p`` and the back end of port ``p``.

Units
-----

======================  ========  ==============================================================================
Unit                    One per   Contents
======================  ========  ==============================================================================
Port front end          port      ingress buffer of 4 entries, eight bank queues of ``QUEUE_DEPTH`` entries, reorder
                                  tag allocator, slot select, launch register
Request crossbar        bank      8:1 select of the port launch buses by rotation, configuration slot, bank input
                                  register
Bank controller         bank      two ``fakeram_256x64`` behind a wrapper, read data register, SEC-DED check and
                                  correct, corrected register, error events
Response crossbar       port      8:1 select of the bank result buses by the delayed rotation, capture register
Tag delay line          port      launched tag and its valid bit, five register stages
Reorder buffer          port      one ``fakeregfile_64x64`` behind a wrapper, 64 ready bits in flops, head pointer,
                                  output register
Configuration agent     block     packet parser, SEC-DED encoder, bank requests, return chain, error counters,
                                  table initialization
Rotation counter        slice     3-bit count ``t``, equal in all slices
======================  ========  ==============================================================================

Rotation
--------

In a cycle with rotation count ``t``, port ``p`` is connected to bank ``(p + t) mod 8``, so bank ``b`` serves port
``(b - t) mod 8``. Every port reaches every bank once in eight cycles. The count is kept in each slice to avoid one
counter fanning out across 400 um. All copies are cleared by the same reset edge, so they stay equal.

Every bank has the same pipeline, so the result of a request that crosses the request crossbar in cycle ``c`` leaves
the bank's corrected register at the end of cycle ``c + 3``. The response select of port ``p`` in cycle ``c + 4``
therefore picks bank ``(p + t) mod 8`` with the count of cycle ``c``, which for a 3-bit count is the current count
plus four. Each crossbar select is a one-hot register that steps with the count and is set by the same reset, so no decode
sits between the launch or corrected registers and the crossbar. The response select is kept in four copies, each
driving about 15 of the 58 bits, because a decoded count fanning out to every bit of the 8:1 select cost 331 ps of
setup after global routing. Each copy steps from its own bits, which keeps synthesis from merging them. Because the pairing follows from the rotation, the reorder tag never crosses the block. It stays in the
port's tag delay line, which moves the tag and a valid bit through five registers in step with the request, so that
they reach the capture register together with the result. The request bus carries 10 bits (the 9 bits of row and SRAM
select, and valid) and the response bus 58 (the 57 data bits and the uncorrectable flag).

The fixed distance means that every bank must answer in the same number of cycles, and the farthest bank sets it.
Neither crossbar has a pipeline station, so the paths between slice 0 and slice 7 must close in one cycle. The budget
is given under Timing budgets.

Pipeline
--------

Cycle 0 is the cycle in which ``lookup_valid`` and ``lookup_ready`` are both high. Stages from 3 on are shifted by the
slot wait ``w``.

=========  ===================================================  ================================
Stage      Register written at the end of the cycle             Place
=========  ===================================================  ================================
0          ingress entry, reorder tag allocated                 north band, slice ``p``
1          bank queue entry                                     north band, slice ``p``
2 + w      launch register, for the next cycle's rotation       north band, slice ``p``
3          bank input register, after the request crossbar      north band, slice ``b``
4          SRAM samples address, chip enable and data           middle band, bank ``b``
5          read data register, upper or lower SRAM              channel of bank ``b``
6          corrected register, after SEC-DED                    channel of bank ``b``
7          capture register, after the response crossbar        south band, slice ``p``
8          reorder buffer write, ready bit set                  south band, slice ``p``
9          reorder buffer read of the head                      south band, slice ``p``
10         output register                                      south band, slice ``p``
=========  ===================================================  ================================

``resp_valid`` is high in cycle ``11 + w``, which is the latency ``R - A`` as counted in "Neighbor table interface",
section "Latency". The wait ``w`` runs from the first possible launch to the port's next turn at the bank. It depends
only on the rotation phase at accept and is 0 to 7 cycles. A lookup that finds no earlier lookup of its port and bank
waiting is therefore answered after 11 to 18 cycles. The specification allows 12 cycles plus 7 of slot wait, so one
cycle is left as margin, and adding a station to either crossbar would use it up.

Bound under load
~~~~~~~~~~~~~~~~

Responses leave a port in request order, so a lookup can be held behind an earlier lookup of its port to a busy bank.
Suppose port 0 accepts four lookups for bank 0 in cycles 0 to 3 and one for bank 1 in cycle 4. Port 0 reaches bank 0
once in eight cycles, so the fourth bank-0 lookup launches about cycle 26 and is answered about cycle 35. The bank-1
lookup found its queue empty and its result is in the reorder buffer by cycle 22, but it leaves in cycle 36, after the
lookup ahead of it. For a lookup that joins an empty queue, the bound is therefore the later of ``A + 11 + w`` and one
cycle after the port's previous response. A lookup joins an empty queue when every earlier lookup of its port and bank
was launched before its accept, even if that lookup is not yet answered. The figure
``latency_empty_queue_max_cycles`` counts only lookups that are not held in this way (see Verification).

Port front end
--------------

The port accepts at most one lookup per cycle into its ingress buffer of 4 entries and allocates its reorder tag in
the same cycle. In every cycle each ingress entry whose bank queue has room moves into that queue. A queue takes at
most one entry per cycle, and where two entries want the same queue the older one goes first. Entries may leave the
ingress buffer out of order, because the reorder buffer restores the order. A lookup for an empty queue thus reaches
the queue in the cycle after accept, whatever waits ahead of it. Moving one entry per cycle would not be enough. Three
older entries whose queues free up in the next three cycles would hold a lookup for an empty queue past its slot, to a
latency of 21.

Each bank queue holds ``QUEUE_DEPTH`` entries, planned at 4 and allowed from 2 to 6. An entry holds the 9-bit row and
SRAM select, the 6-bit reorder tag and a flag that is set when the queue still holds another entry after the edge at
which the entry joins. An entry that leaves for the launch register in that edge does not count, because it is no
longer ahead of the new one. The flag is used only by the configuration slot policy. A push shifts the whole queue up by one entry, all behind one clock gate, so the
entries need no write select and the head is the entry at the fill level. One cycle ahead of each slot, the head of the queue for the bank of the next
rotation step is loaded into the launch register, or the launch register is left empty.

``lookup_ready`` comes from a register. It is set for the next cycle only if the ingress buffer will still have a free
entry and the reorder buffer a free tag after a lookup accepted in the current cycle. A full reorder buffer therefore
also stops accepts. Tags are allocated at accept, so every lookup inside the block already holds one and a full
reorder buffer cannot deadlock.

Reorder buffer
--------------

Each port has 64 reorder tags, one per row of its ``fakeregfile_64x64``, handed out in accept order. In stage 8 the
result is written at its tag's row and the tag's ready bit is set. The ready bits are flops, so that the head can be
tested without an SRAM read. When the head's ready bit is set, the head row is read in stage 9 and the output register
is loaded in stage 10, and the head pointer moves on and frees the tag. Responses leave in accept order, at most one
per cycle. The read and write clocks of the SRAM are both ``clk``. Because the write and the read of one row are at
least one edge apart, no write-through path is needed.

Configuration agent
-------------------

The agent executes one packet at a time. It checks the header, encodes the entry for ``WRITE``, and raises a request
for the bank that the index selects. The request, with the row, the SRAM select, the access type and the codeword,
travels east to its bank on a pipelined bus. The bank takes the access in any slot whose launch arrives empty, that is
a cycle in which the scheduled port launches nothing to it. It decides from the launch that it actually receives and
clears the request itself in the same cycle, so a slot is never claimed by both a lookup and the agent and a request
is never served twice.

The read data of the access, or the completion of a write, returns west to the agent on a pipelined chain beside the
bank row, never through the response crossbar. In the slot that the agent uses, the scheduled port's tag delay line
carries no valid bit, so the copy of the result that passes the response crossbar is not written anywhere. The agent
sends the answer only after the bank has done the access, so a ``WRITE`` has taken effect before its answer header
appears. The number of stages on the bus and on the chain does not change the protocol, because the bank alone decides
when the access happens.

Slot policy
~~~~~~~~~~~

Under normal load empty slots come often, but a bank whose queues are all busy may offer none. While a request for
bank ``b`` is pending, a port whose bank-``b`` queue head has the flag set launches nothing in its bank-``b`` slot and
clears that entry's flag. The lookup goes at the port's next turn, eight cycles later, and yields at most once. A
lookup that joined an empty queue, that is a queue that held no other entry after the edge at which it joined, has no
flag and never yields, so the latency bound holds with configuration traffic.
The agent's wait is unbounded only while every slot of the bank carries a lookup that joined an empty queue, and it
ends when that pattern stops. "Neighbor table interface", section "Meeting on one entry or resource", states this at
the ports.

The ports see the pending requests one or more cycles late. A stale view costs at most a needless yield, which counts
as the lookup's one yield, and never a collision, because the bank alone assigns the slot. We rejected a fixed slot
reserved for the agent. When the reservation arrives, the port has already loaded its launch register for that slot,
so either the lookup or the access is lost, and a displaced lookup from an empty queue misses the latency bound.

Error counters and code
~~~~~~~~~~~~~~~~~~~~~~~

Each bank reports a corrected or an uncorrectable event with a lookup's read, and the events travel west on the
return chain. A ``READ`` command's read reports its outcome only in its answer, so that software which injects errors
with ``WRITE_RAW`` and reads them back does not raise the counts that estimate the traffic's error rate (release 1.3
counted every read). At most eight lookup reads report in one cycle. The counters add all of them in that cycle and
saturate.
Single-bit errors are corrected on the read path but not written back, so one weak bit in a hot entry counts at every
read and can fill a counter within seconds.

The agent encodes and each bank checks and corrects with the code of "Neighbor table interface", section "Error
correcting code", which stores ``c0`` and ``c1`` inverted. Without the inversion the all-zero word would be the
codeword of the invalid entry, and the all-one word would also be a codeword, because each of ``c0`` to ``c5`` covers
an odd number of data bits. An SRAM output stuck low would then read as a clean miss, and one stuck high as a hit with
MAC ff:ff:ff:ff:ff:ff and egress 255. Inverting two check bits puts both words at distance two from the code, which
the decoder reports as uncorrectable. Inverting one bit would leave them at distance one, and they would be corrected.

Table initialization
~~~~~~~~~~~~~~~~~~~~

After reset the agent writes the codeword of the invalid entry into every row of all sixteen bank SRAMs. Both SRAMs of
a bank are written together and all banks at once, so this takes 256 cycles. ``lookup_ready`` and ``cfg_in_ready``
stay low until it is done, so the writes need no slots.

Reset
-----

``rst_n`` is asynchronous at the pin and is synchronized by two plain flops behind a wrapper. The internal reset is
synchronous, because the ASAP7 scan flops have no asynchronous clear. The ready registers (``lookup_ready``,
``cfg_in_ready``) are cleared from the synchronizer's output, and the rest of the logic from one register stage later.
The ready registers thus fall one cycle before the logic behind them is cleared, and no port accepts a transfer into
logic in reset. "Neighbor table interface", section "Reset", gives the sequence at the ports.

The minimum length of 3 rising edges with ``rst_n`` low follows from what the reset must clear. The first edge can be
lost to metastability in the synchronizer's first flop. The synchronizer then takes two edges to fill both of its
flops with the reset level. From its output, a single edge of synchronous reset clears every register, the ready
registers first and the rest one cycle later, and this needs no further low time at the pin.

Lookups accepted before a reset are discarded without a response, and a reset can cut a packet on either configuration
stream. The header marker and the reset notice ("Neighbor table interface", section "Reset notice") let both sides
recover.

Clocking, scan and clock gating
-------------------------------

``clk`` enters at the middle of the north edge, between the pins of ports 3 and 4, and drives one clock tree. The SRAM
clock pins hang on the register tree rather than on a separate macro tree, because each SRAM sits in one-cycle paths
with the bank input register before it and the read data register after it. The tree must place every port register
within 31 ps of the mean clock arrival at every corner, along the whole 400 um of the north and south edges. Sign-off
allows 5% of the period, 37.5 ps at 750 ps and 41.65 ps at 833 ps, and the 1.2 GHz grade's own goal is 35 ps. The tighter figure keeps 6.65 ps for a later metal-only change, which cannot
balance the tree again, and each grade's sign-off configuration holds its figure to it. Releases up to 1.2 planned
30 ps and reached 41.0 ps at SS (run 18).

The tree is built by OpenROAD's builder in one call through every clock gate, with repeaters about 100 um apart on
the trunk. The builder balances the gated branches against the free ones on its own wire model only, and the port
registers are a mix of both: the answer and response data registers sit behind their gates, the valid and ready
registers do not. On run 16's placement the builder's tree put the registers 330 to 490 ps after ``clk`` at SS on
placement estimates, 68 ps before to 93 ps after their mean, and the port registers 52 ps before to 63 ps after it.
The late end is the gated data registers (queue entries, ingress entries, response data), which see a clock gate and
two more buffer levels than the free registers. Several steps follow the builder (``flow/clock.tcl`` and
``flow/clock_balance.tcl``):

- A leaf buffer more than 10 um from the centre of its registers is moved there. The builder had left some at the
  end of the branch above, 40 um from their registers, and those leaf nets reached 220 ps of slew when routed.
- A buffer above the leaves that stands more than 10 um outside the bounding box of its loads, or more than 150 um
  from one of them, is moved to the centre of that box, from the lowest level up. The leaf moves had left one such
  BUFx24 70 um from its leaf buffers (run 10), and its net reached 380 ps of slew once routed.
- A leaf buffer whose two L-shaped paths to its branch buffer both cross a macro is hung on the nearest branch of the
  same tree and depth that it reaches around every macro, if that branch is no more than 20 um farther.
- The registers of a leaf net whose two L-shaped paths to their buffer both cross a macro get a copy of that buffer at
  their centre, on the same input net.
- The first buffer below a clock gate that drives 12 or more buffers over more than 75 um is split with a copy of
  itself, each at the centre of its half of the loads. The bank return trees hang up to 16 leaves on one net.
- Below each clock gate the builder uses the root's BUFx24 at every level, about 1,150 of them, most driving eight to
  ten registers a few um apart. A BUFx24 takes about twice the internal power and input capacitance of a BUFx12, so
  every buffer below a gate whose loads span at most 50 um (half perimeter) becomes a BUFx12, as the free leaves are.
- Every clock buffer whose loads span more than 100 um (half perimeter) becomes a BUFx24, which shortens those
  wire-heavy steps at both corners.
- A BUFx24 beside the ``clk`` pin takes every load of the port net. The builder's root stands in the middle of the
  block, and without it the port would drive about 70 um of wire and the root's input.
- The tree is balanced by delay. The target is the arrival that 85% of the registers reach, and every branch whose
  registers all arrive earlier gets buffers ahead of it, enough to bring its latest register to the target. The
  branch is taken as high in the tree as possible, so that one insertion moves a whole group. A buffer cannot make a
  branch earlier, so the few registers above the target stay where they are. A branch gets only the delay that it
  lacks at both SS and FF, because a branch whose delay is mostly wire is early at SS and late at FF. The balance
  runs first on placement estimates and then for two rounds on global routes built for it and discarded, since
  placement estimates read the routed arrivals 17 ps (one standard deviation) off and global-route estimates 7 ps.
  The first global route is full and each later one routes incrementally what changed. A second full
  ``global_route`` in one session leaves the changed nets without routes, and up to release 1.2 every round after the
  first was estimated with about a thousand pins off their routes, the new balance buffers' nets among them. The
  global routes of the tree and route stages are resistance-aware. The default router detoured clock trunks while it
  removed overflow, differently from one route to the next, so a tree balanced on one route stood up to 68 ps off at
  a port register on the next (first release 1.3 trial). Resistance-aware routes keep the trunks direct, and a fresh
  route of the balanced tree then read the port registers as the balance had left them.
- After the last round the tree is estimated again, and every port register that stands more than 24 ps after the
  mean at SS or FF loses balance buffers on its clock path, from the register up, as long as no port register below
  the buffer falls more than 24 ps before the mean. The port registers of one clock net that stand more than 24 ps
  before the mean get a chain of buffers of their own, as many as bring the earliest up without taking the latest of
  them over 24 ps after it. These are mostly lone free registers on short wires, such as the reorder buffer's
  ``resp_valid`` register, which the balance leaves alone because the branch above them is on time at the other
  corner. Both bounds are the 31 ps goal less the 7 ps error of the estimate (28 ps up to release 1.4, from the
  35 ps rule). The step counts every register that a port reaches or that reaches a port, as sign-off does, where up
  to release 1.2 it counted only the register at the end of each port's worst path (645 registers against 843).

Most of the balance is needed by the port-register rule. The builder's tree puts the gated port registers (ingress
entries, response data) 60 ps or more after the mean arrival on global routes, and a buffer cannot make them earlier,
so the mean has to rise to within 41.65 ps of them. A target computed as the lowest that puts every port register
within 30 ps of the mean was tried on run 16's placement: it took 424 buffers instead of 560 on placement estimates,
but the rounds on global routes added 594 more and still left port registers 44.5 ps before and 41.5 ps after the
mean at SS. The percentile target, with 928 buffers on the same placement, is kept.

The SRAM clock pins count for no statistic and are left ahead of the registers, which helps their read paths.

Every flop except the synchronizer's first stage is a mux-D scan flop. The flops are first stitched into eight chains
by placement after global placement, and stitched again by clock leaf once the tree is built, before timing repair,
with ``scan_in`` on the west edge and ``scan_out`` on the east edge. ASAP7's scan flops have only ``QN``, so every
chain inverts, and a scan input hangs on its neighbour's functional output net. Stitched by location alone,
neighbours in a chain hang on different leaves, the arrival difference between the leaves lands on the shift path,
and most hold delay cells of release 1.1 sat on scan inputs (3,464 of 6,114 in run 16). The second stitch keeps the
flops of one leaf net together, in nearest-neighbour order. Leaves are dealt to eight bands from south to north by the
height of their centre, the bands are evened out to equal length (within one flop) by moving the flops nearest the
next band, and each chain visits its band's leaves from west to east. Where a chain passes from one leaf to the next,
it takes, of the next three leaves to the east, the first that is clocked no more than 5 ps later at FF than the leaf
that it leaves, or else the earliest of them, so that few hops need a delay cell. No lockup latch is used: a hop
that is still short of hold gets delay cells from the hold repair like any other path. The internal reset is
synchronous, so the scan flops need no asynchronous reset.

Hold is repaired with margins measured rather than assumed (``make hold-gap`` on the previous run's databases): at
the tree stage 7 ps on placement estimates, and on global routes 10 ps at register inputs and 34 ps at SRAM inputs
(run 24, the first database of the 750 ps base, where the global-route estimates read the SRAM inputs 19.7 ps
optimistic at the 95th percentile and 33.4 ps at the 99th, and functional register inputs 6.0 ps at the 95th).
Each covers the estimates' optimism at FF at the 95th percentile (register inputs) or the 99th (SRAM inputs). A
threshold-voltage ECO on extracted parasitics then mends what is left where the path has a cell to swap.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind a wrapper in the RTL, built as ``ICGx4`` by the tree stage because
an ICGx1 takes about 220 ps to drive an SRAM clock pin. Each gates the data registers of one register
group and is enabled by that group's valid or load, and ``scan_en`` drives the test enable of every gate so that all clocks
run in shift. Valid bits are never gated, only the data registers behind them. A gated valid register would hold its
last value, and a lone response would repeat.

Each SRAM clock pin has its own gate, enabled by the chip enable (for the reorder SRAM, the write and the read
enable). The SRAM Liberty charges 1.345 pJ on both edges of every clock cycle, whether the SRAM is accessed or not,
which comes to 3.2 mW per clock pin at 1.2 GHz.

Floorplan
---------

The outline is a 4:1 rectangle with the long edges north, against route lookup, and south, against egress rewrite. We
estimate 7,200 um\ :sup:`2` of standard cells and 13,108 um\ :sup:`2` of macros (16 SRAMs of 16.72 x 42 um and 8
reorder SRAMs of 8.36 x 28 um). At the starting utilization of 50% that gives 40,600 um\ :sup:`2`, a core of about 403
x 101 um. This is a planning figure. The outline was fixed at RTL freeze from the measured synthesis area, as given
under RTL freeze: a core of 390.528 x 97.2 um inside a die of 392.688 x 99.36 um, with bank channels of 15.4 um.

===========  ===========  ===========================================================================================
Band         Height       Contents, per slice
===========  ===========  ===========================================================================================
North        about 28 um  port front end under its lookup pins, bank input register, request buses running east
                          and west
Middle       about 44 um  lower bank SRAM (mirrored, pins east), bank channel of about 16.9 um, upper bank SRAM
                          (pins west)
South        about 28 um  response select and capture, tag delay line, reorder SRAM (pins facing the slice),
                          output registers over the response pins
===========  ===========  ===========================================================================================

The sixteen bank SRAMs stand in one row and take 267.5 um of the 403 um width. The remaining 135.5 um gives eight bank
channels of about 16.9 um, and a slice about 50.3 um wide. The pins of both SRAMs of a bank face its channel, which
holds the bank controller and carries the slice's north-to-south traffic. Neighboring slices put their SRAMs back to
back with no halo, so the channels are the only gaps in the middle band. Any halo comes out of the channels, and the
platform's default macro halo must not be used. Rows in a channel must still reach a tap cell within 30 um. The SRAMs
are 42 um high, which leaves strips of about 1 um above and below the row.

The reorder SRAM (8.36 x 28 um) fills the height of the south band. The configuration agent is placed at the west end,
beside the ``cfg_`` pins.

Timing budgets
--------------

All figures are at SS, 0.63 V and 100 C. The longest crossbar paths run between slice 0 and slice 7, about 370 um each
way. Buffered wire on M6 with BUFx4f-class repeaters costs 55 ps per 100 um and about 72 ps on average RC.

==========================================  =======
Crossbar path, slice 0 to slice 7           ps
==========================================  =======
Buffered wire, 370 um                       270
8:1 select                                  70
Scan-flop clock to output                   90
Setup                                       25
Clock uncertainty                           25
OCV                                         20
Total                                       500
==========================================  =======

Neither crossbar needs a station, and the farthest bank closes in one clock period with about 330 ps to spare.

That estimate left out the fan-out and the clock. Release 1.4's farthest response path (bank 0 to port 7, run 22's
database timed at 750 ps) took 781 ps, and the 1.33 GHz grade has to take about 30 ps off it.

==========================================  =====================  ==============================================
Response path, bank 0 to port 7             Run 22 at 750 ps, ps   At 750 ps
==========================================  =====================  ==============================================
Corrected register, clock to output         65                     a stronger flop where it drives the bus
Fan-out of one bit to eight selects         228                    a BUFx4-class driver, about 75
8:1 select                                  194                    sized and SLVT where needed
Repeated wire                               197                    unchanged
Capture clock earlier than launch           54                     balance
Setup and uncertainty                       43                     unchanged
Total                                       781                    at most 750
==========================================  =====================  ==============================================

The read path from the SRAM is the tightest one inside a slice. The SRAM Liberty is typical only, so its 218 ps clock
to output is taken as 240 ps with a 10% derate, and the read data register in the channel captures it. SEC-DED check
and correct then has the next cycle to itself, from the read data register to the corrected register, and must close
within the block's limit of 25% SLVT cells. Figures that rest on the typical SRAM model are estimates.

Every functional output comes straight from a register. Most inputs go straight into a register too, but four pass
through logic first: ``lookup_valid`` (tag allocation and ``lookup_ready``), ``cfg_in_valid`` (the word loads and
the packet state), ``cfg_in_last`` (the packet state and ``cfg_in_ready``) and ``cfg_out_ready`` (see "Neighbor
table interface", section "Configuration"). Their paths take one to six gates inside the block, and the budget below
is what is left for wire on the others. After the input and
output delays given in "Neighbor table integration notes", scan-flop setup or clock to output, OCV and the allowed
offset of the port register's clock (see Clocking, scan and clock gating), the wire between pin and register keeps the
following budget, with 25 ps of setup, 25 ps of uncertainty, 20 ps of OCV, 90 ps of clock to output and the 35 ps
clock offset.

========================  =====================
Ports                     Pin-side budget, ps
========================  =====================
Lookup inputs             about 350
Configuration inputs      about 270
Configuration outputs     about 205
Responses                 about 330
========================  =====================

Wire capacity
-------------

The horizontal wires across a vertical cut are about 80 for requests (eight buses of 10 bits), 464 for responses
(eight buses of 58 bits) and 150 for configuration. The response buses are the difficult part. At a reorder SRAM
column the south band has no M4, since the SRAM fills the band's height, and M4 offers only the tracks of the north
band and the strips beside the SRAM row, about 620. M6 over the SRAM row has 656 tracks but loses about a third of
them to the via stacks under the M8 straps. The cut closes only with the response buses split between M6 over the SRAM
row, M6 in the south band and M4 in the north band. The capacity is recounted per column from the real grid before the
buses are assigned, and the counts are kept in the run records.

Power grid
----------

The grid has M1 and M2 rails, M5 straps over the standard cells and over the macros, whose supply pins are M4 stripes,
and an M8 and M9 mesh. The M9 straps are the block's supply pins. The M5 to M8 via stacks land on M6 and M7 and take
signal tracks, so the M8 pitch is chosen together with the wire capacity above.

Each M5 to M8 stack keeps six rows of cuts, which makes its M6 pad 454 nm tall. A stack as tall as the 1.6 um M8
strap breaks the kit's 640 nm limit on M6 width (299 markers in run 5), and the smaller pads also leave more M6 tracks
free. With a third of the cuts in each stack the M8 straps are placed 7.2 um apart instead of 10.8 um. On run 5's
layout and activity the static drop was 2.01% (VDD) and 2.28% (VSS) with the old grid, 2.53% and 2.80% with the short
stacks alone, and 1.94% and 2.15% with the short stacks and the finer M8 pitch.

Sign-off adds the specification's macro power to the power from each macro's Liberty, so the grid is sized for both.
There are 32 SRAM clock pins, one per bank SRAM and a read and a write clock per reorder SRAM.

==================================================  ==============  ==============
Load, mW                                            1.2 GHz         1.33 GHz
==================================================  ==============  ==============
SRAM clock pins, free running (32 pins)             103 (3.2 each)  115 (3.59)
Added macro power (16 bank and 8 reorder SRAMs)     44              49.0
Macros, clocks free running                         about 150       about 165
Macros, clocks gated at 6 lookups per cycle         about 105       about 114
Standard-cell logic                                 35 to 40        39 to 45
==================================================  ==============  ==============

Run 20 measured 144.2 mW in all and a drop of 2.15% on VSS at 1.2 GHz. Scaled to 750 ps that is about 160 mW and
2.39%, which leaves little of the 2.5% limit. If the first routed 750 ps block reads more than about 2.4%, the M8
pitch over the reorder SRAMs is made finer.

With gating at 6 lookups per cycle a bank SRAM is clocked in 6 of 16 cycles and each reorder clock in 6 of 8. The
static drop budget is 2.5% per rail, 17.5 mV at the typical corner. The reorder SRAMs are the densest load, near 35
W/mm\ :sup:`2` with free-running clocks, so each gets at least two M5 straps per net and a finer M8 pitch above it.

Spare cells
-----------

A fault found after the base layers are made can be fixed in metal alone only if gates and flops already stand where
the fix is needed. The block therefore carries spare cells in clusters over the standard-cell area. They are added
by ``flow/spares.tcl`` after global placement, so the placer spreads the logic as it would without them, and they are
named ``spare_NN_KIND_I`` (cluster, kind, index) so that scripts find them by query.

The kinds follow the changes that a metal fix makes in this design. A missed inversion takes an inverter. A wrong term
in a command decode, a slot select or the slot policy takes a NAND2, a NOR2 or an AND-OR inverting gate. A missing
enable or clear takes an AOI21 or OAI21 in front of the register. A changed select takes an AO22, which with an
inverter is a 2:1 select, because the kit's library has no multiplexer. An exclusive OR inverts a signal under
control or adds a parity term, a buffer drives a fix across a longer wire, and a spare scan flop adds a register to a
control pipeline. Drive strengths are those of the netlist's own logic. Most of its gates are x1 (run 18: 6,604
INVx1, 2,618 AO21x1, 2,113 OAI21x1, 1,353 NOR2x1, 751 NAND2x1), its exclusive ORs are XOR2x2 and XNOR2x2, its buffers
BUFx2, and every flop is an SDFHx1. The flow bars the kit's ``xp`` sizes, and the spares keep to the same choice.

===========  ===========  ===================  ==================  ===================  =====
Kind         Cell         Full mix (18)        South mix (16)      Mouth mix (16)       Total
===========  ===========  ===================  ==================  ===================  =====
inv          INVx1        4                    3                   1                    136
buf          BUFx2        2                    2                   1                    84
nand2        NAND2x1      4                    3                   1                    136
nor2         NOR2x1       4                    3                   1                    136
aoi21        AOI21x1      3                    2                   1                    102
oai21        OAI21x1      3                    2                   1                    102
ao22         AO22x1       2                    1                   1                    68
xor2         XOR2x2       2                    1                   1                    68
flop         SDFHx1       2                    1                   1                    68
tiehi        TIEHIx1      1                    1                   1                    50
tielo        TIELOx1      1                    1                   1                    50
cells                     28                   20                  11                   1,000
===========  ===========  ===================  ==================  ===================  =====

The count in brackets is the number of clusters with that mix. The 1,000 cells are about 2% of the 51,678 placed
cells of release 1.2 (run 18) and take about 108 um\ :sup:`2`, 1.3% of its cell area. A typical metal fix takes one to five
gates, so a full cluster serves two or three fixes before a fix has to reach to the next one.

Every input is tied through the cluster's own tie cells, never straight to a rail, so that a pin is freed by cutting
metal alone. Each input sits at the value that leaves the gate's other inputs in control: NAND2 inputs and the AND
inputs of AOI21 high, NOR2 inputs and the OR inputs of OAI21 low, the single inputs of AOI21 low and OAI21 high. A fix
that needs fewer inputs than the gate has then rewires only the pins that it uses, so a NAND2 with one input tied
serves as an inverter and an AOI21 as a NAND2 or a NOR2. Inverters, buffers and exclusive ORs are tied low, and AO22
is tied low throughout, which makes it an AND2 or, with an inverter, a select. The spare flop has its data input on
the cluster's tie-low net, its scan input and output in a chain, ``scan_en`` on its scan enable, and its clock on the
``clk`` net before the tree is built, so that the builder hangs it on a free (ungated) leaf near it. A fix that uses
it rewires only its data input and output. A gated leaf would tie the fix to that leaf's enable. The spare flops are
balanced with the other registers and count in the mean clock arrival.

Spare gates and tie cells and the tie nets are ``dont_touch``, so that timing and electrical repair neither use nor
remove them. The flops stay free of ``dont_touch``, which the tree builder cannot handle (ODB-0370). Each cell is put
on the legal site nearest its cluster's centre, one of every kind first so that every kind stands near the centre,
and left FIRM, so that the detailed placer moves the logic around the spares and never the spares.

Reach and pitch
~~~~~~~~~~~~~~~

The figure that matters for a fix is the wire that it adds to a path. A fix that puts a spare gate into a path moves
the path through the spare and back, so a spare ``d`` um away adds about ``d`` um of wire on the old driver's output and
``d`` um on the spare's. The kit's M2 and M3 wire is about 0.17 fF per um (M2 0.185, M3 0.154) and 36 to 46 ohm per um,
and an x1 gate at SS takes about 5 ps per fF (NAND2x1 in LVT, rising; an RVT driver about 6.4). At ``d`` = 30 um each
side carries 5.2 fF. Timed in OpenSTA at SS, an INVx1 driving 5.2 fF into a spare NAND2x1 that drives 5.2 fF into a
flop adds 71 to 78 ps over the direct path, rising, with an LVT or an RVT driver, and with the wire's resistance (about
6 ps) and the 5% derate a fix costs about 85 ps. In run 18, 85% of the register inputs had more than 85 ps of setup
slack at SS, so most fixes can take any spare within the reach. The configuration agent is the exception, with a
median slack of 36 ps, and 170 of its 246 named registers stand in the westmost bank channel, so two full clusters
stand inside that channel, at a third and two thirds of its height. In run 20 that put nine in ten of the agent's
249 named cells within 11 um of a spare of each kind (median 6.6 um, farthest 23 um). A spare flop adds a cycle, so it splits the path that it joins, and each half keeps a whole period
less the flop. 50 um of wire on each side costs about 115 ps at SS, which the halves of a control path can afford. The
reach limits are therefore 30 um from every standard cell to the nearest spare of each logic kind and 50 um to the
nearest spare flop, measured between cell centres in Manhattan distance by ``make spare-report``.

The places follow the floorplan and the congestion of release 1.2. A global route of run 18's tree stage put the
fullest gcells (80% to over 100% of capacity) over the SRAM row, where M6 and M7 carry the response buses, over the
reorder SRAMs, and along the lowest 10 um of the north band above slices 2 to 5, where the request buses and bank
inputs run east and west. The bank channels used 40% to 60%, and the upper north band and the south band's gaps
between the reorder SRAMs 40% to 60%. The channels hold the bank controllers and their SEC-DED path, the tightest
logic of the block, so the spares stay out of them, except in the westmost channel, which holds most of the
configuration agent and carries the least crossbar traffic (33% to 41% on M4 to M7). The clusters stand as follows.

- North band, two per slice at a quarter of the slice pitch (12.2 um) either side of the channel's centre line, at the
  band's centre height (84.7 um). A north band cell is then at most 12.2 um across and 13.6 um up or down from one.
  These clusters take the full mix, because the port front ends hold most of the control logic.
- At both mouths of every channel, on its centre line in the first row outside it. A channel is 15.4 um wide and
  42 um tall, so a cell halfway down its wall is 7.7 um across and about 21.7 um along from a mouth cluster, 29.4 um
  in all. Only one of each kind fits that close, so these clusters take the mouth mix.
- In the south band, two in each gap between reorder SRAMs, at a quarter of the gap's width from either end and at the
  band's centre height (15.1 um). A gap is 40.5 um wide and 28 um tall, so no cell is more than 10.1 um across and
  14 um up or down from one.
- Two full clusters inside the configuration agent's channel, the channel nearest the centre of the agent's cells.

A north band cluster stands at the band's centre rather than in its congested lowest strip, and only the mouth
clusters, of 11 cells each, stand in that strip.

Release 1.4: lookup reads only, in metal
----------------------------------------

Release 1.4 changes what the error counters count (see "Error counters and code") and was made as a metal-only change
on release 1.3's final database, so that release 1.3's base layers stayed as they were. Its commit ``af2cce5``
rebuilds that database from release 1.3's commit (``make base``), and its ``flow/change.tcl`` edits it, routes the
changed nets again and writes the released block. From release 1.5 on the change is built on all layers from the RTL
like the rest, and the change stages are no longer in the flow.

In RTL each bank's event registers took ``read_valid && decoded.corrected`` (and ``decoded.uncorrectable``), and now
take ``read_valid && !read_config && decoded.corrected``. A read that is not the agent's is a lookup's, because a bank
input register holds either a lookup or a configuration access. The bank also has ``read_lookup``, which marks the same
reads, but nothing in release 1.3 reads ``result_valid``, the register after it (the response valid comes from the tag
delay line), so synthesis removed ``sram_lookup``, ``read_lookup`` and ``result_valid``. Using them would take two
spare flops and their reset gates a bank. ``read_valid`` and ``read_config`` are in the netlist.

The change in each bank is found by query from these register names:

- the two AND3 gates that drive the data inputs of ``event_corrected`` and ``event_uncorrectable``, and the pin of each
  that takes ``read_valid`` through the inverter on its flop's ``QN``,
- the ``QN`` net of ``read_config``, which is ``!read_config``,
- the nearest free AO22 spare to the two gates. Tied low throughout, it is an AND of ``A1`` and ``A2``. ``A1`` takes
  ``read_valid``, ``A2`` takes ``!read_config``, and its output, the new net ``lookup_read``, replaces ``read_valid``
  on the two gates' pins.

One spare a bank is the fewest that can do it. A NOR2 would need ``read_config`` uninverted, which no net carries, and
a NAND2 with an inverter takes two cells. The nets that the edit changes are, in each bank, ``read_valid`` (two loads
fewer, one more), ``!read_config`` (one load more), ``lookup_read``, and the tie-low net of the spare's cluster, which
leaves ``A1`` and ``A2``: 32 nets in all. No cell is added, removed, moved or resized.

Each bank takes the free AO22 nearest to its two event gates, in bank order. Bank 5's nearest, ``spare_30_ao22_0`` in
the south band, is left out, because release 1.3's M2 wire of ``net7217`` runs over its ``A1`` pin and the router
found no way onto it with that wire held. The path from ``read_valid`` to an event register gains the AO22 and about
twice the distance to it (see "Reach and pitch" for the cost). The path starts and ends in one bank and has a whole
period. The changed nets were routed on M2 to M7 with every other net held as release 1.3 routed it (see "Neighbor
table integration notes", section "Metal-only changes"), and release 1.4's ``signoff/nbr_table.toml`` judged the
result with a ``[frozen]`` table against release 1.3's database.

Release 1.5: the 1.33 GHz grade
-------------------------------

The specification has a second grade, at 750 ps (1.33 GHz). It is the same block with the same function, the same
behavior at its ports cycle for cycle, the same outline and the same pin order, so that the chip's floorplan takes
either grade unchanged. Release 1.5 is built on all layers from the RTL for this grade, and its one final database is
signed off at both grades. Its base layers are new, and release 1.4, which was made in metal on release 1.3's base,
stays buildable from its own commit.

The grade keeps the specification's targets with the functional clock at 750 ps. The lookup and response budgets keep
their share of the period, because the block's neighbours run on the same clock. The configuration budget is the wire
to the far management ring, which does not get shorter, so it stays at 458 ps.

=========================================  ==============  ==============
Figure                                     1.2 GHz grade   1.33 GHz grade
=========================================  ==============  ==============
Period                                     833 ps          750 ps
Lookup requests and ready, in and out      375 ps          337.7 ps
Responses, out                             333 ps          300 ps
Configuration streams, in and out          458 ps          458 ps
Scan ports in func (half the period)       417 ps          375 ps
Bank SRAM power added by sign-off          2.0 mW          2.23 mW
Reorder SRAM power added by sign-off       1.5 mW          1.67 mW
Port registers from the mean arrival       35 ps           31 ps
=========================================  ==============  ==============

Uncertainty (25 ps setup, 8 ps hold), scan shift at 100 MHz, the 2.5% static drop per rail, signals on M1 to M7, the
25% SLVT cap, the bench goals and the die area are the same at both grades. The port-register figure is ours, 6.5 ps
inside the 37.5 ps (5% of the period) that sign-off allows, the margin that metal-only changes kept at 1.2 GHz.

With the same allowances as in "Timing budgets" (25 ps setup, 25 ps uncertainty, 20 ps of OCV, 90 ps of clock to
output) and 31 ps of clock offset, the wire between pin and register keeps about 311 ps on lookup inputs, 246 ps on
``lookup_ready``, 284 ps on responses, 191 ps on configuration inputs and 126 ps on configuration outputs. The
configuration ports lose the most, because their budget did not scale. These figures hold only for wire. The four
inputs that pass through logic (see "Timing budgets") spend part of them in gates, and the 5% derate of the capture
register's clock path, which gets no credit against an input delay, took about 40 ps more on run 22's configuration
inputs at SS.

Paths at 750 ps
~~~~~~~~~~~~~~~

Before any change, release 1.4's final database (run 22) was timed flat at SS in func mode with the grade's
constraints and its own extracted parasitics (``scripts/path_groups.tcl``, which counts each failing endpoint once by
its worst path and groups it by the registers that it joins). The farthest crossbar paths come from
``scripts/report_crossbar.tcl`` on the same database.

===================  =========  ========  ============================================================================
Group                Failing    Worst ps  Cause of the worst path
===================  =========  ========  ============================================================================
Check and correct    459        -64.1     cell delay: ten levels of RVT XNOR2 at 50 to 80 ps each after a read data
                                          register with 92 ps of output slew, 635 ps of logic, and the corrected
                                          register's clock 61 ps before the read data register's
SRAM to read data    0          \-        the SRAM's 218 ps clock to output (240 ps derated) still fits
Request crossbar     5          -35.7     a weak launch flop (125 ps clock to output at 162 ps slew) into a chain of
                                          small buffers; farthest paths port 0 to bank 7 +29.0 ps and port 7 to
                                          bank 0 +44.3 ps
Response crossbar    6          -43.4     the same at the corrected register (124 ps at 160 ps slew); farthest paths
                                          bank 0 to port 7 -31.2 ps and bank 7 to port 0 +33.3 ps
Front end            534        -54.3     cell delay: queue count to dispatch decode to ingress entry, 16 cells, and a
                                          gated capture register 58 ps before the launch register
Reorder buffer       105        -53.8     clock skew: the head pointer decodes into the read clock gate's enable, and
                                          that gate's clock is 174 ps before the head register's
Configuration agent  68         -57.5     cell delay: a ripple of seven OR5 cells in the saturating error counters
Lookup ports         13         -23.1     two hold delay cells (217 ps at SS) from the 1.2 GHz hold repair on
                                          ``lookup_valid`` to the tag allocator
Response ports       0          \-
Configuration ports  114        -65.4     five gates from ``cfg_in_valid`` to the agent's word registers, whose
                                          clock is 60 ps before the mean arrival that the budget counts from
Scan in func         0          \-
Other bank logic     1          -23.7     fanout of the agent's reset through a hold delay cell
===================  =========  ========  ============================================================================

Wire is small on every worst path except the crossbars (60 to 77 ps) and the reset fanout. The failures are cell
delay from a netlist synthesized and repaired for 833 ps, clock skew at clock gates, and hold cells that the 750 ps
setup cannot carry. These are the fixes, each at its cause:

- Synthesis and every repair at 750 ps, so that the logic is mapped and sized for the new period.
- SLVT on the paths that need it, within a budget per group (below), taken in the repairs after global routing and
  in the ECO stage, never in synthesis.
- The hold repairs keep their setup guards, now read at 750 ps, so that no delay cell is put on a path that setup
  cannot afford.
- The scan flops SDFHx2 to SDFHx4 are opened to the repairs, so that a launch or corrected register that drives a
  crossbar bus can be sized up. The horizontal layers differ in resistance (M2 46.2, M4 20.3 and M6 11.9 ohm/um, at
  36, 48 and 64 nm pitch), but no flow step assigns the buses to a layer. The router chooses, and the repair spaces
  the repeaters on its estimates.

An RTL change within the existing stages is used only where a path stays short after these, and each is named below
with the path report that calls for it.

================================  ===============  =======================================================
Group                             SLVT budget      Reason
================================  ===============  =======================================================
Check and correct                 4,000 cells      about 500 cells of XOR tree and decode per bank
Front end                         2,500 cells      dispatch decode and entry select of eight ports
Configuration agent               1,000 cells      counters and the encoder
Reorder buffer                    800 cells        head decode and output select of eight ports
Crossbars and ports               1,200 cells      launch, select and capture
Whole block                       25% cap          of the cells that ``make cell-report`` counts (taps,
                                                   decap and spares left out), about 12,600
================================  ===============  =======================================================

Modes
-----

=======  ===========  =============  ==================================================
Mode     Period       ``scan_en``    Use
=======  ===========  =============  ==================================================
func     750 ps       0              operation (833 ps in the 1.2 GHz grade)
shift    10 ns        1              scan shift at 100 MHz on ``clk``
=======  ===========  =============  ==================================================

Both modes are timed for setup at SS and for hold at SS and FF, with OCV.

Throughput
----------

With every port offering a lookup in every cycle on uniformly random indices, the goal is 6.0 lookups per cycle in
total and at least 0.5 per port. The goal applies at queue depths 4 to 6. A cycle-level estimate (uniformly random
banks, registered ready, one ingress dispatch per cycle) gives the following.

==================================  =====  =====  =====  =====  =====
``QUEUE_DEPTH``                     2      3      4      5      6
==================================  =====  =====  =====  =====  =====
Lookups per cycle, 4-entry ingress  5.7    6.1    6.4    6.6    6.7
Lookups per cycle, 2-entry ingress  5.0    5.6    6.0    6.2    6.5
==================================  =====  =====  =====  =====  =====

These are estimates. Moving every entry that can move, as the design does, only raises them. The same estimate peaks
at 61 outstanding lookups on a port at depth 4, below the 64 tags, and at depths 5 and 6 the tag limit binds now and
then, for under 1% of throughput. The slowest port reaches 0.79 lookups per cycle at depth 4. Depth 3 is marginal and
depth 2 misses the goal, so a depth below 4 would need the goal changed before it is set. The measured figures are
recorded in the run records. The ingress buffer has 4 entries because, with 2, the estimate reaches the goal only at
depth 4 and with no margin.

Verification
------------

A reference model in Python follows "Neighbor table interface" at transaction level (entries, code, commands,
counters, ordering) and comes before the RTL. The self-checking testbench is written from that document and not from
the RTL.

The ordering protocol (lookups, bank slots, the configuration slot and the reorder buffer) is model-checked in Murphi
before the scheduler and reorder RTL is written. A message model lets every port, bank and the agent step
independently, and a pipeline model steps the block one cycle at a time with its tables and only the stalls and the
bypass stated here. Both run at 2 ports and 2 banks with a queue depth of 2, the smallest size at which requests
collide. ``make model`` runs them outside continuous integration. Their checks, sizes, results, what they leave out
and the counterexamples of the rejected rules are in "Model checking of the ordering protocol". Each counterexample
is a testbench case.

==================================  ===================================================================================
Testbench run                       What it exercises
==================================  ===================================================================================
Sustained workload                  every port offering in every cycle on uniformly random indices, at least 8,000
                                    measured cycles after warm-up, then 3,000 cycles more with ``READ`` and
                                    ``WRITE`` commands of every bank. Gives throughput, latency under load and the
                                    activity for power
Latency table                       isolated lookups for every port, bank and rotation phase
Configuration against a hot bank    writes and reads to a saturated bank, every lookup answer and every write checked.
                                    Then, for each bank, every port sends it one lookup per rotation (one port with a
                                    wait of 7, accepting one cycle after its previous lookup's turn) while an access
                                    of that bank waits, its last word in each of the eight cycles of the pattern.
                                    Every lookup must be answered at ``A + 11 + w``, and the access only after the
                                    pattern stops
Errors and counters                 raw single-bit, double-bit, all-zero and all-one codewords, errors in several banks
                                    in one cycle, saturation, clears racing events
Reset                               minimum-length reset from a random start, in mid-traffic, at every word of each
                                    packet type on both streams, and an access in the first cycle after it ends
==================================  ===================================================================================

The measured window is this long because windows of 2,500 cycles spread by 0.2 lookups per cycle. The testbench prints
each figure on a ``FIGURE`` line, and sign-off reads it with the prefix ``bench_``.

==================================  ===========================================================================  ======
Figure                              Definition                                                                   Target
==================================  ===========================================================================  ======
``lookups_per_cycle``               responses per cycle over the measured window of the workload                 >= 6.0
``port_lookups_per_cycle_min``      the slowest port's responses per cycle over the same window                  >= 0.5
``latency_pipeline_cycles``         over the 64 port and bank pairs, the largest of each pair's smallest         <= 12
                                    latency over the eight phases
``slot_wait_max_cycles``            over the 64 pairs, the largest spread of latency over the eight phases       <= 7
``latency_spread_cycles``           largest minus smallest of the per-pair smallest latencies                    0
``latency_empty_queue_max_cycles``  over the whole workload run, the largest latency of a lookup that joined an    <= 19
                                    empty queue, counting only lookups whose response does not directly follow
                                    the port's previous response. The run's last 3,000 cycles add ``READ`` and
                                    ``WRITE`` commands of every bank under the same lookup load.
==================================  ===========================================================================  ======

Every run also fails on a lookup that joined an empty queue and breaks the bound given under Bound under load. The
testbench learns the rotation from the first isolated lookup after each reset. It then knows a lookup's turn exactly
when the lookup joined an empty queue (its first turn at or after ``A``) or when its response does not directly follow
the port's previous one (``R - 11``), and otherwise only as a range of turns. A lookup whose predecessor of the same
port and bank has a range that holds its accept cannot be classed from the ports. Such lookups are counted and
printed, and the bound is not applied to them. Under the full load of the workload they are common. In run 28's
sign-off bench the workload had 18,651 of them against 3,875 lookups that joined an empty queue, of which only 18 were
not held behind an earlier response, so the workload's figure rests on few lookups. The ``saturate`` and ``hotbank``
runs bound many more (29,699 and 6,985 not held), and every run prints the figure.

The routed block must close timing on the slice 0 to slice 7 paths of both crossbars with no added cycle, which
together with the latency table shows that the farthest bank sets no extra cycle. The sign-off command checks the
testbench, timing, the power grid and the layout against the specification's limits. The project's own scripts cover a
scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset,
the SLVT share, and in continuous integration the floorplan and scan settings (utilization, keep-outs, pin sides,
macro orientation, chains and routing layers).

RTL freeze
----------

RTL freeze is declared at commit ``1fb0035``, the last change to ``rtl/``, with ``QUEUE_DEPTH`` 4. Synthesis of that
commit gives 42,467 standard cells (10,083 flops) of 5,805.5 um\ :sup:`2`, beside 24 macros of 13,108.5 um\ :sup:`2`.
Placement adds port buffers and the clock tree adds its buffers and the hold delay cells, which brings the block to
49,995 cells after the tree and 52,578 after routing, beside 5,546 taps (run 5). That is near the planned 51,000, so
depth 4 stays.

The outline follows from that area at 50% starting utilization. The core needs (5,805.5 + 13,108.5) / 0.5 =
37,828 um\ :sup:`2`. At 4:1 its height is the square root of a quarter of that, 97.25 um, which is rounded to 360
rows of 0.27 um, 97.2 um. The width is 4 x 97.2 = 388.8 um, divided into eight slices whose pitch is rounded up to
the 0.432 um step that the placement sites and the M3 to M5 tracks share, 48.816 um, so the core is 390.528 um wide. The die adds a margin of
1.08 um on every side, 392.688 x 99.36 um. The starting utilization is then 49.8% and the aspect 4.02:1.

From the freeze on, coverage runs in continuous integration, and any change to the RTL needs a reason from a report,
a review finding or a failing test. The outline is kept by ``flow/floorplan.tcl`` as these constants, because a
later synthesis would round differently (the 750 ps synthesis, 5,855.1 um\ :sup:`2`, would get 361 rows).

Release 1.4 reopened the freeze for its change of the error counters. Release 1.5 reopened it for changes that keep
the behavior at the ports in every cycle, each called for by a path report at 750 ps, all in the configuration
agent:

- the saturating add of the error counters as a carry select, so that the events reach only the low four bits'
  adder (a ripple of seven OR5 cells, -57.5 ps on run 22's database),
- the word count kept decoded a cycle ahead (-53.1 ps on global routes in the first trial), and then together with
  ``cfg_in_ready`` in one flag per word register, so that a word register loads behind one AND of ``cfg_in_valid``
  (-55.6 ps on global routes in run 24),
- ``cfg_in_ready``'s next value written out from the current state, instead of a decode of the whole next state
  (ten gates behind ``cfg_in_valid``, -36.7 ps at placement in run 23),
- the state, ``cfg_in_ready``, the word flags and the answer registers decoded from registers for each value of
  ``cfg_in_valid``, ``cfg_in_last`` and the answer load from ``cfg_out_ready``, which then only select through
  ``nbr_late_select``, first a select of four on the stream inputs and then a select of two on the answer load
  (seven gates behind ``cfg_out_ready`` and -21.0 ps on global routes in the trial after run 24, with hold at FF
  -11.6 ps on the same pins; one select of eight still put ``cfg_out_ready`` four gates deep, -42.2 ps on global
  routes in run 25). Synthesis maps the selects apart and for the least delay, because ABC sees no input delays
  and otherwise puts the late inputs first,
- the word registers taking the pin or themselves by their word flag first and ``cfg_in_valid`` last, through the
  same kind of select, and the word count among the control decodes (six gates behind ``cfg_in_valid`` and -21.6 ps
  on global routes in run 26).

Each is equivalent to the agent before it (Yosys ``equiv_induct``, over four steps for the last two), and ``make
lockstep`` runs release 1.4's RTL beside the new RTL on the bench's 12 runs and compares every output port in every
cycle, in continuous integration.

