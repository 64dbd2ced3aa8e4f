Neighbor table releases
=======================

Release 1.5, the 1.33 GHz grade (not yet signed off)
----------------------------------------------------

Release 1.5 is the block closed at 750 ps (1.33 GHz) for a faster part, with release 1.4's function and counting
rule, the same outline (die 392.688 x 99.36 um) and the same pin order, so that the chip's floorplan takes either
grade. It is built on all layers from the RTL, and one final database is judged under both grades' sign-off
configurations, so it also replaces release 1.4 at 1.2 GHz. Release 1.4's metal-only build stays buildable from its
commit ``af2cce5``, and its change stage scripts are kept in ``eco/release_1_4``.

Release 1.5 mends one fault of every earlier release. A lookup that reached its bank queue in the edge in which the
previous lookup of its port and bank left it for the launch register was flagged as queued behind that lookup, and
gave up its turn to a waiting configuration access. It was then answered a rotation late, for example 26 cycles after
accept against the bound of 12 + 7, while all eight ports sent one bank one lookup every eight cycles and a ``READ``
of that bank waited. No data was wrong. The flag now counts the queue after the edge's pop, and the specification
states when a lookup joins an empty queue ("Neighbor table interface", section "Latency"). The behavior at the ports
is release 1.4's in every cycle otherwise: ``make lockstep`` finds no difference on the bench's 12 runs between the
current RTL and release 1.4's RTL with the same flag change, while release 1.4's RTL as built differs in 10 of them.
The bench now applies the bound to every lookup that joins an empty queue in every run, and its ``hotbank`` run holds a
configuration access behind a bank whose every turn is taken, at each of the eight phases, which fails on the old
flag.

The grade's budgets are in "Neighbor table design plan", section "Release 1.5: the 1.33 GHz grade", with the path
table of release 1.4's database timed at 750 ps (1,305 failing endpoints, worst -65.4 ps) and the cause of each group.
The fixes so far:

- Synthesis and every repair at 750 ps. SLVT stays barred until the second setup pass on global routes and the ECO
  stage, and ``scripts/path_groups.tcl`` counts it by path group against the plan's budget.
- Changes in the configuration agent that keep the ports' behavior, each from a path report: the error counters'
  saturating add as a carry select, the word loads decoded a cycle ahead (then with ``cfg_in_ready`` in one flag
  per word register), and ``cfg_in_ready``'s next value written out. After run 24 the agent's state,
  ``cfg_in_ready``, word flags, word count, answer registers and word registers are decoded from registers for each
  value of their late input pins, which then only select, through ``nbr_late_select``, a select that synthesis maps
  apart and for the least delay. ``make lockstep`` compares every output port in every cycle with release 1.4's RTL
  on the bench's runs, in CI.
- The stronger scan flops (SDFHx2 to SDFHx4) opened to the repairs, the port registers balanced to 24 ps (the grade's
  31 ps less the estimate's error), hold delay cells put behind an input pin where its own setup allows, and the
  outline kept as fixed at RTL freeze.
- After run 24: the tree stage counts the scan ports' registers as port registers, the route stage's SRAM hold margin
  is set from run 24's measured gap (34 ps), hold delay goes in front of an input pin further back on a path whose D
  pin has no setup to spare, the ECO stage swaps the driver of a pin over 300 ps of slew to its faster twin, and
  the route stage routes again in full when the incremental router stops a repair round.

Run 24 (commit ``de33b22``) was the first attempt: ``make signoff`` from an empty build folder in a clean clone,
both configurations on the one final database. It gave SIGNOFF FAIL under both ("Run records", section "Run 24,
release 1.5 attempt 1").

================================  ======================  ======================  ======================
Figure                            Release 1.4, run 22     Run 24 at 750 ps        Run 24 at 833 ps
================================  ======================  ======================  ======================
Setup at SS                       +18.9 ps                -9.1 ps                 +64.6 ps
Hold at FF                        +6.5 ps                 -16.5 ps                -16.5 ps
Port registers from the mean      24.5 ps                 31.5 ps (goal 31)       31.5 ps (goal 35)
Static IR drop                    2.15%                   2.38%                   2.15%
Power, all                        144.3 mW                159.7 mW                143.9 mW
SLVT cells                        0                       277 (0.5%)              the same
================================  ======================  ======================  ======================

Run 27 (commit ``c48a763``) was the second attempt. Its ECO stage stopped on a fault of the flow's script, fixed by
``2b22cd3``, and the run was continued in the same build folder from that stage ("Run records", section "Run 27,
release 1.5 attempt 2"). Every check then passed under both configurations, and the verdicts read FAIL only on run
24's pending rows, which are removed.

================================  ======================  ======================  ======================
Figure                            Release 1.4, run 22     Run 27 at 750 ps        Run 27 at 833 ps
================================  ======================  ======================  ======================
Setup at SS                       +18.9 ps                +10.3 ps                +58.1 ps
Hold at FF                        +6.5 ps                 +0.07 ps                +0.07 ps
Port registers from the mean      24.5 ps                 26.8 ps (goal 31)       26.8 ps (goal 35)
Static IR drop                    2.15%                   2.38%                   2.15%
Power, all                        144.3 mW                160.4 mW                144.6 mW
SLVT cells                        0                       266 (0.5%)              the same
================================  ======================  ======================  ======================

Run 28 (commit ``763b8a9``) was the third attempt, the first with the mended queue flag, from an empty build folder
in a clean clone. Every check passed under both configurations but ``slack``: the ECO stage had taken the flop
``u_agent.take_word[1]`` from RVT to SLVT on one reading of its hold slack, and its scan path into slice 0's queue
missed hold at FF by 0.15 fs. Commit ``0c40213`` makes each swap spend its cost from the cell's hold slack, and the run
was continued in the same clone and build folder at that commit from the ECO stage. Both configurations then gave
SIGNOFF PASS, and the own checks, ``make latency-table``, ``view-readback``, ``liberty-summary MODEL_COMPARE=1``,
``hold-report``, ``hold-gap``, ``floorplan-record`` and ``pin-order`` passed on that database ("Run records", section
"Run 28, release 1.5 attempt 3").

================================  ======================  ======================  ======================
Figure                            Release 1.4, run 22     Run 28 at 750 ps        Run 28 at 833 ps
================================  ======================  ======================  ======================
Setup at SS                       +18.9 ps                +10.5 ps                +56.3 ps
Hold at FF                        +6.5 ps                 +4.0 ps                 +4.0 ps
Port registers from the mean      24.5 ps                 21.5 ps (goal 31)       21.5 ps (goal 35)
Static IR drop                    2.15%                   2.38%                   2.15%
Power, all                        144.3 mW                160.0 mW                144.2 mW
SLVT cells                        0                       88 (0.2%)               the same
Empty-queue latency (bench)       18 (earlier check)      18                      the same
================================  ======================  ======================  ======================

The plan's path table ("Neighbor table design plan", section "Release 1.5: the 1.33 GHz grade") timed release 1.4's
database at 750 ps: 1,305 failing endpoints, worst -65.4 ps. ``scripts/path_groups.tcl`` on run 28's final database
(the clock report's extraction at SS, func mode, endpoints under 20 ps) finds no endpoint under 10 ps and 38 under 20
ps, and counts its 88 SLVT cells by group against the plan's budget.

===================  ==========================  ==========================  ====================  ===============
Group                Before: failing, worst ps   Run 28: under 20 ps         Run 28 worst ps       SLVT, budget
===================  ==========================  ==========================  ====================  ===============
Check and correct    459, -64.1                  10                          +10.5                 0 of 4,000
Request crossbar     5, -35.7                    0                           \-                    0 of 1,200
Response crossbar    6, -43.4                    5                           +10.5                 4 of 1,200
Front end            534, -54.3                  0                           \-                    0 of 2,500
Reorder buffer       105, -53.8                  1                           +14.7                 0 of 800
Configuration agent  68, -57.5                   2                           +19.1                 13 of 1,000
Lookup ports         13, -23.1                   6                           +10.4                 7 of 1,200
Configuration ports  114, -65.4                  14                          +14.8                 63 of 1,200
Other bank logic     1, -23.7                    0                           \-                    0
===================  ==========================  ==========================  ====================  ===============

The crossbar and port groups share one budget of 1,200 cells, of which they use 74, and one SLVT cell sits on no
constrained path. The worst setup path at SS runs from ``bank_result[347]`` across the response crossbar to slice 1's
reorder capture register, 451 ps of cells and 43 ps of wire.

Release 1.5 is declared once a clean ``make signoff`` of ``0c40213``, or of a later commit that changes no input of a
stage, gives SIGNOFF PASS under both configurations and the ``--release`` runs pass on it. Every stage repeats at a
fixed thread count, so that run is expected to build run 28's database (final database SHA-256 ``8c7238de0018``).
Until then release 1.4 stays the released block.


Release 1.4
-----------

Release 1.4 changes what the error counters count, and is made in metal on release 1.3's base layers. The error-rate
monitor of the chip's management software reads the two counters to estimate the soft-error rate that lookup traffic
sees, and diagnostic software tests the check and correct path by writing corrupted codewords with ``WRITE_RAW`` and
reading them back with ``READ``. Up to release 1.3 those reads added to the same counters, so the monitor reported
errors that the traffic never saw. From release 1.4 the counters count the SRAM reads of lookups only. A ``READ``
reports its outcome in its own status word (``CORRECTED``, ``UNCORRECTABLE``) and is counted in neither counter.
Saturation, the three counter commands, reset and the ordering rules stay as they were, and the interface
specification now gives the three counter commands one window ("Neighbor table interface", section "Error
counters").

The base is release 1.3's final database, which ``make base`` rebuilds from commit ``bf92d39`` with that commit's own
Makefile and scripts. The change is commit ``af2cce5``; the commits after it change records and documents only. In RTL each bank's event registers now take ``read_valid &&
!read_config`` in place of ``read_valid``, which uses only registers that release 1.3's netlist holds.
``flow/change.tcl`` finds the netlist points by query and wires one AO22 spare a bank, tied low and so an AND, in front
of the two event gates. The changed nets are routed with every other net held as release 1.3 routed it, the clock
wires with their rule's spacing. Where a new wire end stops on the track beside a held wire's end, a few nm short of
it, a patch rectangle draws it on past the held end, so that no corners face each other ("Neighbor table design
plan", section "Release 1.4: lookup reads only, in metal"; "Run records", sections "Release 1.4 trials on release
1.3's database" and "Release 1.4 corner spacing of the change").

Tests changed. No existing test asserted the old rule by name, but the bench's scoreboard counted a ``READ``'s read as
an event, and the ``config`` and ``random`` (seed 1) runs failed on the new RTL until it stopped doing so. The sentence
behind the change is "A ``READ`` command is counted in neither counter, whatever its outcome, and reports that outcome
in its own status word". The new run ``+test=counters`` checks ``READ`` commands of single- and double-bit errors
against unchanged counters, exact lookup counts, ``READ`` commands and lookups of one corrupted entry in flight together
on banks 0 and 7 at every offset from -16 to +16 cycles, saturation, and the exactly-once sum of ``CLEAR_COUNTERS``
under mixed traffic. On release 1.3's bank RTL it fails (``corrected count 1008, expected 1000 to 1000``), as do
``config`` and ``random`` (seed 1). The bench also catches the old rule as a deliberate fault of the sign-off
configuration (``tests/faults/count_read_commands.patch``). The four-state reset now runs on the final netlist, where
``scan_out`` is the last flop of each chain and no longer a control output.

Run 22 built the release with ``make signoff SIGNOFF_FLAGS=--record`` of commit ``af2cce5`` from an empty build
folder in a clean clone beside the lock, on 8 threads ("Run records", section "Run 22, release 1.4"). The rebuilt base
has run 20's netlist, DEF and database, byte for byte. Sign-off gave SIGNOFF PASS with 30 checks passed, ``frozen``,
``equiv``, ``rtl``, ``routing`` and ``drc`` among them, and ``signoff run --release`` on the same build gives SIGNOFF PASS too (31 passed).
The change stage found 12 corner spacing markers after routing, where a new wire end stopped 3 to 8 nm short of a held
wire's end on the next track, and none after its 12 patches on 9 nets. Run 21, of commit ``6e79514``, had no patches
and left those 12 markers, so it was not signed off. ``make view-readback``, ``make liberty-summary
MODEL_COMPARE=1``, ``make latency-table``, ``make hold-report``, ``make clock-report``, ``make cell-report``, ``make
spare-report``, ``make scan-shift`` and ``make reset-four-state`` ran on run 22's final database, with the results
below.

=============================================  =======================  =========================================
Figure                                         Release 1.3 (run 20)     Release 1.4 (run 22)
=============================================  =======================  =========================================
Counting rule                                  every read               lookup reads only; the new run passes on
                                                                        the RTL and the final netlist and fails
                                                                        on release 1.3's RTL
``[frozen]``: cells added, removed, resized,   \-                       0, 0, 0, 0; 32 nets (listed below)
moved; nets routed again
Spare cells used; left                         0 of 1,000               8 AO22; 992 (60 AO22)
Wire length                                    443,766 um               444,258 um, of it +491 um in the change
Setup at SS, hold at SS and FF, both modes     +18.9, +14.7, +6.5 ps    +18.9, +14.7, +6.5 ps, on the same paths
Changed paths: setup at SS, hold at FF         \-                       at least +354.3 ps, at least +22.5 ps
Port registers from the mean, SS, TT, FF       24.5, 15.6, 19.2 ps      24.5, 15.6, 19.2 ps
Power outside the macros, total                35.0, 144.2 mW           35.0, 144.3 mW
Static IR drop (VSS)                           2.15%                    2.15%
Clock-pin slew at TT                           21.9 ps                  21.9 ps
Coverage, lines and branches                   100%, 98.6%              100%, 100%
Mutants caught, all and control logic          28 of 30, 20 of 20       28 of 30, 20 of 20
Routing and DRC markers                        none                     none (12 corner spacing ends patched)
=============================================  =======================  =========================================

The worst paths are those of release 1.3: setup at SS from ``gen_slice[6].u_bank.read_data[20]`` to
``bank_result[65]``, hold at SS from a queue entry of slice 3 into the scan input of one of slice 4, and hold at FF
from ``cfg_out_ready`` into ``u_agent.state[4]``. The nets routed again are, in every bank, ``read_valid``
(``gen_slice[b].u_bank.read_valid$_SDFF_PP0_.Q``), the inverted output of ``read_config`` (``_10589_``, ``_10506_``,
``_10413_``, ``_10326_``, ``_10281_``, ``_00848_``, ``_10399_`` and ``_01144_`` for banks 0 to 7) and
``gen_slice[b].u_bank.lookup_read``, and the tie-low nets of clusters 11, 17, 18, 23, 26, 28, 29 and 31, whose AO22
the change takes (banks 0, 1, 2, 3, 7, 5, 4 and 6 in that order). With eight AO22 cells used, the farthest standard
cell stands 43.1 um from a free AO22, over the plan's reach of 30 um. The other kinds keep their reach.

The hand-off views were written again from the changed database. The pin order and the outline are release 1.3's.
The all-layer flow of release 1.4's RTL stays runnable and CI takes it through global placement; it was not taken to
GDS or signed off.

Release 1.3
-----------

Release 1.3 puts spare cells into the base layers, so that a functional fix found after the base layers are made can
be taken in metal, and tightens the port-register rule to 35 ps, since a metal-only change cannot balance the tree
again. It changes no RTL, no function, no pin, no outline and no power grid. It is commit ``bf92d39``; the commits
after it change records and documents only. Release 1.2 is commit ``853f7ef`` and still builds from it.

The global placement stage adds 1,000 spare cells in 50 clusters (``flow/spares.tcl``): inverters, buffers, NAND2,
NOR2, AOI21, OAI21, AO22 (the kit has no multiplexer), XOR2 and scan flops, with a tie-high and a tie-low cell per
cluster. The gates' inputs are tied through the cluster's tie cells, and gates, tie cells and tie nets are
``dont_touch``. The spare flops are clocked from free leaves of the tree and stitched into the eight chains. The
plan derives the mix, count and places ("Neighbor table design plan", section "Spare cells"), and ``make
spare-report`` lists the spares and measures their reach. Three changes to the tree stage bring the port registers in:
the balance's later global routes are incremental, since a second full route in one session left the changed nets
unrouted; a last step takes balance buffers out above late port registers and puts a buffer chain in front of early
ones, against 28 ps; and every global route of the tree and route stages is resistance-aware, since the default
router detoured clock trunks differently from one route to the next. Run 19, the first full candidate without the
last change, was stopped in detailed routing when a fresh route of its tree put port registers 68 ps after the mean
("Run records", sections "Release 1.3 trials on the tree stage", "Run 19" and "Run 20").

Run 20 built commit ``bf92d39`` with ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a clean
clone beside the lock, on 8 threads. Sign-off gave SIGNOFF PASS with the project's 35 ps goal on the port registers,
the project's own checks passed, and ``signoff run --release`` on the same build gave SIGNOFF PASS.
``make view-readback``, ``make liberty-summary MODEL_COMPARE=1``, ``make latency-table``, ``make hold-report``,
``make clock-report``, ``make cell-report`` and ``make spare-report`` passed on its final database.

=============================================  =======================  =======================  ====================
Figure                                         Release 1.2 (run 18)     Release 1.3 (run 20)     Target
=============================================  =======================  =======================  ====================
Spare cells, clusters, share of placed cells   none                     1,000, 50, 1.98%         about 2%, met
Farthest cell from a spare, logic, flop        \-                       28.4 um, 28.6 um         30 um, 50 um, met
Port registers from the mean, SS, TT, FF       41.0, 33.0, 29.8 ps      24.5, 15.6, 19.2 ps      at most 35 ps, met
Hold delay cells                               3,476                    2,500                    no more, met
of them on scan inputs, functional inputs      558, 1,165               547, 477
on SRAM inputs, on several classes             1,054, 699               1,033, 443
Clock network power, workload                  13.28 mW                 13.65 mW                 reported
Power outside the macros, total                35.5 mW, 144.7 mW        35.0 mW, 144.2 mW        reported
of it spares                                   \-                       0.10 mW                  named
Placed cells (taps and spares aside)           51,678                   50,395                   reported
Cell area, wire length, utilization            8,117.4 um2, 468,009 um  8,056.9 um2, 443,766 um  reported
                                               56.3%                    56.2%
Register clock arrival at SS, mean             436 to 567 ps, 476 ps    397 to 457 ps, 421 ps
Register clock arrival at FF, mean             267 to 420 ps, 308 ps    251 to 292 ps, 267 ps
Balance buffers                                926                      1,177
Setup at SS, hold at SS and FF                 +12.6, +15.0, +3.7 ps    +18.9, +14.7, +6.5 ps    at least 0, met
Models against flat, every group, SS and FF    0.02 to 0.28 ps less     0.02 to 0.29 ps less      0 to 5 ps less
=============================================  =======================  =======================  ====================

The worst paths in run 20 are ``gen_slice[6].u_bank.read_data[20]`` to ``bank_result[65]`` for setup at SS,
``cfg_out_ready`` into ``u_agent.state[4]`` for hold at FF, and a scan hop from slice 3's queue into slice 4's for
hold at SS, in both modes. Every other figure of the specification holds as in release 1.2, with the latency table
and the workload equal on the RTL and the final netlist: the goals of the bench (6.36 lookups per cycle, 11 cycles of
latency, 7 of slot wait, 18 under load), the static IR drop (2.15% on ``VSS``), no SLVT cell, and the outline.

Release 1.2's open items are closed: the hold delay cells (3,476 against its target of 3,000) are now 2,500, and the
registers' clock, 15 ps later on average than in release 1.1, is now 40 ps earlier than in release 1.1 at SS and
26 ps earlier at FF. What stays open: the balance puts in more buffers than before (1,177 against 926), and the clock
network takes 0.37 mW more, because it raises the early branches to its percentile target on routes that are now
nearly even. The route stage's hold margins were set from run 16, and run 20's resistance-aware global routes read
the SRAM inputs' hold at FF 42 ps too optimistic at the 95th percentile against the 24 ps margin (``make hold-gap``),
so hold, which passes by 6.5 ps, has less in hand there than the margins assume. A spare flop has no reset, so a fix
that needs one spends a spare gate on it. The other limits of
release 1.2 stay (typical-only SRAM Liberty, no LVS deck or antenna rules, DRC on 80 of 400 windows, models for the
``func`` mode only, and the ``BUFx16f_ASAP7_75t_R`` case read back on run 18's views only).

Release 1.2
-----------

Release 1.2 takes area and power back from the scan chains and the clock tree of release 1.1. It changes no RTL, no
function, no pin, no outline and no power grid, only the flow's tree, scan and route stages, and it is commit
``853f7ef``. The commits after it change records and documents only. Release 1.1 is commit ``77819fb`` and still
builds from it.

Release 1.1 stitched the scan chains by location before the tree was built, so neighbours in a chain hung on
different clock leaves and most of its 6,114 hold delay cells sat on scan inputs (3,464). Release 1.2 stitches the
chains again by clock leaf once the tree is balanced. The tree builder had used BUFx24 at every level below the clock
gates, and those buffers now become BUFx12 where their loads span at most 50 um. A BUFx24 beside the ``clk`` pin takes
the port net's loads, so the pin drives a few um of wire instead of about 70 um. The hold margins come from the
measured error of the stage estimates against extraction (``make hold-gap``) instead of a blanket 10 ps. Run 17, the
first full run of these changes, missed sign-off on one hold path and four port registers, and two further changes
mend that: balance buffers are taken out above port registers that the last balance round left late, and the route
stage's delay cells read the global-route setup slack with a 20 ps credit ("Run records", sections "Release 1.2 trials
on the tree stage", "Run 17, release 1.2 candidate" and "Run 18, release 1.2").

Run 18 built commit ``853f7ef`` with ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a clean
clone beside the lock, on 8 threads. Sign-off gave SIGNOFF PASS, the project's own checks passed, and ``signoff run
--release`` on the same build gave SIGNOFF PASS with the renewed record. ``make view-readback``, ``make
liberty-summary MODEL_COMPARE=1`` and ``make latency-table`` passed on its final database.

=============================================  =======================  =======================  ====================
Figure                                         Release 1.1 (run 16)     Release 1.2 (run 18)     Target
=============================================  =======================  =======================  ====================
Hold delay cells                               6,114                    3,476                    at most 3,000, missed
of them on scan inputs, functional inputs      3,464, 865               558, 1,165
on SRAM inputs, on several classes             949, 836                 1,054, 699
Clock network power, workload                  15.87 mW                 13.28 mW (-16.3%)        10% lower, met
Power outside the macros, total                38.4 mW, 147.6 mW        35.5 mW, 144.7 mW        lower, met
of it clock, hold cells, the rest              15.9, 0.86, 21.7 mW      13.3, 0.66, 21.6 mW
Placed cells (taps aside)                      54,319                   51,678
Cell area, wire length                         8,616.4 um2, 482,958 um  8,117.4 um2, 468,009 um
Register clock arrival at SS, mean             427 to 580 ps, 461 ps    436 to 567 ps, 476 ps    no later, see below
Register clock arrival at FF, mean             266 to 418 ps, 293 ps    267 to 420 ps, 308 ps    no later, see below
Port registers from the mean, SS               31.5 ps                  41.0 ps                  at most 41.65 ps
Setup at SS, hold at FF                        +11.9 ps, +0.05 ps       +12.6 ps, +3.7 ps        at least 0
Models against flat, every group, SS and FF    0.03 to 3.89 ps less     0.02 to 0.28 ps less     0 to 5 ps less
=============================================  =======================  =======================  ====================

Every other figure of the specification holds as in release 1.1, with the latency table and the workload equal on
the RTL and the final netlist: the goals of the bench (6.36 lookups per cycle, 11 cycles of latency, 7 of slot wait,
18 under load), the static IR drop (2.15% on ``VSS``), no SLVT cell, and the outline.

What stays open, each item also in ``signoff/pending``:

- The hold delay cells are 3,476 against the target of 3,000, after three attempts: chains by clock leaf with
  measured margins (run 17, 3,328), a 6 ps margin for scan inputs on global routes (3,336 in a trial on run 17's tree
  stage), and a balance target computed from the port-register rule (no fewer cells at the tree stage, and more
  buffers). The functional register and SRAM inputs need 2,219 of the cells whatever the chains do.
- The balance buffers were not reduced (926 against 851), since the gated port registers stand about 60 ps after the
  mean on global routes and the mean has to rise to within 41.65 ps of them. The port registers stand 0.6 ps inside
  that rule at SS.
- The registers' clock arrives about 15 ps later on average than in release 1.1 at SS and FF, and the latest register
  at FF 2 ps later, while the latest at SS is 13 ps earlier and the spread at SS 22 ps smaller.

Release 1.1's limit on the timing models with a stronger clock driver is nearly closed: with a ``BUFx16f_ASAP7_75t_R``
on ``clk`` no check was optimistic at SS and the checks that use the early clock were at most 0.02 ps optimistic at FF
on run 18's views, against 1.49 and 0.52 ps ("Read-back of the hand-off views", section "Run 18"). The other open items of release
1.1 stay, except that hold at FF now passes by 3.7 ps instead of 0.05 ps.

Release 1.1
-----------

Release 1.1 changes the timing models of the hand-off views and nothing else. It is commit ``77819fb``. Release 1.0
is commit ``f209fb9`` and still builds from it.

Release 1.0's Liberty models, written by ``write_timing_model``, were optimistic against the block's own flat analysis
on every kind of arc, because that command leaves out the SDC's derates and because one arc per output cannot give
both the latest and the earliest change at it ("Read-back of the hand-off views", section "Release 1.1 models").
Release 1.1 writes the models from the flat analysis of the final database with the sign-off derates
(``flow/model_tables.tcl`` and ``scripts/timing_model.py``). Each corner has a max library with the latest output
delays and a min library with the earliest, both with setup and hold tables over the clock and data transitions,
output tables over the clock transition and the load, the clock insertion, and ``pg_pin`` groups for ``VDD`` and
``VSS``. The chip reads the two as the corner's max and min library and gives the block's instance a cell derate of
1.0 ("Neighbor table integration notes", section "Timing models").

Run 16 built commit ``77819fb`` with ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a clean
clone beside the lock, on 8 threads. Sign-off gave SIGNOFF PASS with the same figures as run 15, the run of release
1.0, and the project's own checks passed. Every database up to ``finish`` was the same, byte for byte, as that of a
second build of the same flow files made before it ("Run records", section "Run 16, release 1.1"). ``make
view-readback`` and ``make liberty-summary MODEL_COMPARE=1`` passed on its views and final database, and ``signoff run
--release`` on the same build gave SIGNOFF PASS with the record compared. The figures under Main figures below are
therefore release 1.1's as well.

The models against the flat analysis at ideal edges and 5 fF, flat less model at the worst port of any group, in ps
(positive where the model is optimistic). The release 1.0 columns are run 15's comparison, except ``rst_n``, which it
did not compare and which release 1.0's writer gave on run 16's database:

=====================================  ===========  ===========  =================
Arc                                    1.0, SS      1.0, FF      1.1, SS, TT, FF
=====================================  ===========  ===========  =================
input setup                            35.7         21.2         -0.01 to 0.00
input hold                             30.2         18.5         -0.01 to 0.00
latest clock to output                 17.6         12.5         -0.01 to 0.00
earliest output change                 67.7         39.0         -0.01 to 0.00
``rst_n`` setup                        393.8        265.1        -0.01 to 0.00
=====================================  ===========  ===========  =================

Under an empty top with the ``func`` budgets, the release 1.1 models give every port group 0.05 to 3.89 ps less
setup and hold slack than the flat analysis of the same budgets at SS, and 0.03 to 3.51 ps less at FF.

These limits stay with the models. They fit the budgets' ``BUFx4_ASAP7_75t_R`` on ``clk``, and a stronger clock
driver makes hold at the outputs and setup at the inputs up to 1.5 ps optimistic (1.49 ps with a
``BUFx16f_ASAP7_75t_R`` at SS). They cover the ``func`` mode only. Between the points of a table the analysis
interpolates. The other open items of release 1.0 below stay as they were, except its item on the models.

Release 1.0
-----------

Release 1.0 delivers ``nbr_table``, the eight-port neighbor (ARP/ND) table of the router, as one flat hard block in
ASAP7 at 1.2 GHz. It holds 4,096 SEC-DED protected entries in sixteen 256x64 bank SRAMs and restores request order per
port in eight 64x64 reorder SRAMs. The release is commit ``f209fb9``. The commits after it change records, documents
and the ``liberty-summary`` report target with its scripts, and no design, flow or sign-off file.

Run 15 built that commit with ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, in a clean clone
with the locked limits compared, on 8 threads. Sign-off gave SIGNOFF PASS, the project's own checks passed, and
``signoff run --release`` on the same build gave SIGNOFF PASS as well. Every figure below is run 15's. Earlier runs
are described in "Run records".

Deliverables
~~~~~~~~~~~~

Every built file comes from the checkout. ``make signoff`` takes a clean checkout through synthesis, place and route,
GDS and views, runs the sign-off command and then the project's own checks (2 h 20 min on 8 threads in run 15).

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
     - Contents
   * - RTL
     - ``rtl/``, listed in ``design.json``
     - SystemVerilog, top ``nbr_table``, frozen at commit ``1fb0035`` with ``QUEUE_DEPTH`` 4
   * - Simulation models
     - ``sim/``
     - the two SRAM macros and the clock gate cell
   * - Testbench
     - ``tb/``, ``tests/cases/``
     - the self-checking testbench with its eleven runs, and the benches of the scan shift and four-state reset checks
   * - Models
     - ``model/``
     - the reference model, the scheduling model and the Murphi models of the ordering protocol
   * - Constraints
     - ``constraints/``
     - SDC for the ``func`` and ``shift`` modes
   * - Flow
     - ``Makefile``, ``flow/``, ``scripts/``
     - the Tcl OpenROAD flow, one database per stage, and the project's own checks
   * - Sign-off configuration
     - ``signoff/``
     - the configuration, the locked limits of the specification and the pending list
   * - Views
     - built by ``make views`` into ``build/nbr_table/views``
     - GDS, LEF abstract, Liberty at SS, TT and FF, gate-level netlist, SPEF, and SDC for ``func`` and ``shift``
   * - Documents
     - ``doc/``, ``runs/``, README
     - "Neighbor table interface", "Neighbor table design plan", "Neighbor table integration notes", "Model checking
       of the ordering protocol", "Design review", "Run records" and this note

The views are built, not committed. "Neighbor table integration notes" describes them, with the pins, port timing,
reset, power grid and scan chains that the chip needs.

Main figures
~~~~~~~~~~~~

Timing, power and IR drop rest on the typical-only SRAM Liberty with a 10% derate and on the SRAM powers of the
specification, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - Lookups per cycle, sustained uniform workload
     - at least 6.0
     - 6.36
     - run 15
   * - Slowest port, lookups per cycle
     - at least 0.5
     - 0.77
     - run 15
   * - Latency without slot wait, worst port and bank pair
     - at most 12 cycles
     - 11 cycles, the same in all 512 port, bank and phase cells on RTL and netlist
     - run 15
   * - Slot wait over the 8 rotation phases
     - at most 7 cycles
     - 7 cycles
     - run 15
   * - Empty-queue latency under load
     - at most 19 cycles
     - 18 cycles
     - run 15
   * - Setup slack, ``func``, SS, extracted
     - at least 0
     - +11.9 ps
     - run 15
   * - Hold slack, extracted
     - at least 0
     - +7.5 ps at SS, +0.05 ps at FF
     - run 15
   * - Setup slack, ``shift`` at 100 MHz, SS
     - at least 0
     - +770 ps on the 833 ps bound of ``rst_n``, at least 4.7 ns on the output paths
     - run 15
   * - Farthest crossbar paths, slice 0 to slice 7
     - close in one cycle
     - setup at SS +134.0 and +98.5 ps (request), +80.3 and +23.1 ps (response); hold at FF +91.5 ps or more
     - run 15
   * - Port registers from the mean clock arrival
     - at most 41.65 ps
     - 31.5 ps at SS, 23.4 ps at TT, 19.6 ps at FF, 0 of 839 over
     - run 15
   * - Clock-pin slew at TT
     - at most 60 ps
     - 22.1 ps
     - run 15
   * - Slew and capacitance
     - Liberty limits (320 ps)
     - no pin over, worst slew 261.5 ps at SS
     - run 15
   * - Static IR drop per rail
     - at most 2.5%
     - VDD 1.94%, VSS 2.15% (15.1 mV)
     - run 15
   * - Power, workload
     - none set
     - 147.6 mW, about 109 mW of it in the macros
     - run 15
   * - DRC
     - no class of error beyond a stock block's
     - none in the 80 of 400 windows that the deck ran on
     - run 15
   * - LVS and routing
     - clean
     - pass, with the metal traced to the cells' pins, as the kit has no LVS deck
     - run 15
   * - Line and branch coverage
     - at least 90%
     - 100% of lines, 98.6% of branches
     - run 15
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 28 of 30, and every mutant in control logic
     - run 15
   * - SLVT share
     - at most 25% of cells
     - 23 of 54,319 cells (0.04%)
     - run 15
   * - Die
     - at most 39,020 um\ :sup:`2`
     - 392.688 x 99.36 um, 39,017 um\ :sup:`2`
     - run 15
   * - Placed cells
     - about 51,000
     - 54,319 after routing (6,114 of them hold delay cells), and 5,546 taps, at 57.7% utilization
     - run 15

Open items
~~~~~~~~~~

``signoff/pending`` is empty. These limits stay with the release:

- Hold at FF passes by 0.05 ps, on ``cfg_out_ready`` into ``cfg_out_last``.
- Timing, power and IR drop rest on the typical-only SRAM Liberty with a 10% derate, so they are estimates.
- The kit has no LVS deck and no antenna rules, so LVS traces the metal to the cells' pins and no antenna check is
  made. The DRC deck ran on 80 of the die's 400 windows.
- The Liberty models are optimistic against the block's flat analysis, by up to 35.7 ps at SS on input setup and
  39.0 ps at FF on the earliest change of an output. "Neighbor table integration notes", section "Known limits",
  gives the margin to keep at each port.
- Two mutants survive, and the bench's known weaknesses are listed in the README.
