Run records
===========

Every run is at full size, QUEUE_DEPTH 4, at 833 ps. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 25 ps setup uncertainty, from the flow's own reports (``build/flow/reports``), not from sign-off. A dash means
that the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Cells
   * - 1
     - 95a83bc
     - global route (detailed route stopped)
     - -385.8
     - -21.0 (placement)
     - -24.0
     - 0
     - 20,397 after the router's first pass
     - 5,926.7 (synthesis)
     - 41,476 (synthesis)
   * - 2
     - c330296
     - placement
     - -32.0
     - -0.86
     - -12.5
     - 0 (global route of the placed block)
     - \-
     - 5,922.6 (synthesis)
     - 41,507 (synthesis)
   * - 3
     - 736a4fb
     - clock tree (routing running)
     - -31.0
     - -0.18
     - -17.5
     - \-
     - \-
     - 21,700 (design area, 57% utilization)
     - 50,900 (5,991 of them hold delay cells)
   * - 4
     - 736a4fb
     - global route (detailed route stopped)
     - -330.6
     - -49.4
     - -81.7
     - 0
     - \-
     - \-
     - \-
   * - 5
     - 1fb0035
     - placement
     - -0.1
     - -0.0001
     - -12.4
     - \-
     - \-
     - 7,127.9
     - 43,255 and 5,546 taps
   * - 5
     - 1fb0035
     - clock tree
     - 1.4
     - 0
     - -14.7
     - \-
     - \-
     - 8,258.9
     - 49,995 and 5,546 taps
   * - 5
     - 1fb0035
     - global route, after repair
     - -170.7
     - -14.1
     - -90.4
     - 0
     - \-
     - 8,575.4
     - 52,578 and 5,546 taps
   * - 5
     - 1fb0035
     - detailed route, fill, GDS, sign-off (``signoff run``, extracted)
     - -207.8 (sign-off, SS)
     - -2.3 (sign-off, 108 endpoints)
     - -58.4 (sign-off, FF)
     - 0
     - 0 after the router; 299 sign-off markers of M6.W.2 in 80 of 400 windows
     - 8,575.4
     - 52,578 and 5,546 taps
   * - 6
     - 71a6937
     - placement
     - -0.1
     - -0.0001
     - -12.4
     - \-
     - \-
     - 7,127.5
     - 43,255 and 5,546 taps
   * - 6
     - 71a6937
     - clock tree
     - 4.3
     - 0
     - 4.8
     - \-
     - \-
     - 8,289.5
     - 50,281 and 5,546 taps
   * - 6
     - 71a6937
     - global route, after repair
     - -47.5
     - -2.3
     - -37.0
     - 0
     - \-
     - 8,489.5
     - 51,734 and 5,546 taps
   * - 6
     - 71a6937
     - ``make signoff`` from a clean checkout: detailed route, fill, GDS, views, sign-off, own checks
     - -21.8 (sign-off, SS)
     - -0.37 (sign-off, 53 endpoints)
     - -10.2 (sign-off, FF)
     - 0
     - 0 after the router; none judged by sign-off in 80 of 400 windows
     - 8,489.5
     - 51,734 and 5,546 taps
   * - 7
     - 05aae7b
     - clock tree
     - 5.5
     - 0
     - 3.8
     - \-
     - \-
     - 8,332.5
     - 50,604 and 5,546 taps
   * - 7
     - 05aae7b
     - global route, after repair
     - -85.8
     - -4.8
     - -26.6
     - 0
     - \-
     - 8,466.5
     - 51,564 and 5,546 taps
   * - 7
     - 05aae7b
     - ``make signoff`` from a clean checkout (7 threads)
     - -54.5 (sign-off, SS)
     - -0.66 (sign-off, 27 endpoints)
     - -9.1 (sign-off, FF, 84 endpoints)
     - 0
     - 0 after the router; none judged by sign-off in 80 of 400 windows
     - 8,466.5
     - 51,564 and 5,546 taps
   * - 8
     - f848dab
     - global route (stopped in the repair, see the record)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - \-
   * - 9
     - 4e2887e
     - placement
     - -0.1
     - -0.0001
     - -12.4
     - \-
     - \-
     - 7,127.5
     - 43,255 and 5,546 taps
   * - 9
     - 4e2887e
     - clock tree
     - 2.2
     - 0
     - -1.6
     - \-
     - \-
     - 8,348.5
     - 50,697 and 5,546 taps
   * - 9
     - 4e2887e
     - global route, after two rounds of repair
     - 8.9
     - 0
     - -2.7
     - 0
     - \-
     - 8,659.5
     - 53,275 and 5,546 taps
   * - 9
     - 4e2887e
     - ``make signoff`` from a clean checkout (8 threads), ECO stage included
     - 10.2 (sign-off, SS)
     - 0 (sign-off)
     - -4.5 (sign-off, FF, 2 endpoints)
     - 0
     - 0 after the router; none judged by sign-off in 80 of 400 windows
     - 8,659.5
     - 53,275 and 5,546 taps

   * - 10
     - 3b01d8f
     - clock tree
     - 2.9
     - 0
     - -1.6
     - \-
     - \-
     - 21,461 (design area, 57% utilization)
     - \-
   * - 10
     - 3b01d8f
     - global route, after two rounds of repair
     - 7.8
     - 0
     - 5.0
     - 0
     - \-
     - 21,830 (design area, 58% utilization)
     - \-
   * - 10
     - 3b01d8f
     - ``make signoff`` from a clean checkout (8 threads), ECO stage included
     - 13.8 (sign-off, SS)
     - 0 (sign-off)
     - -3.8 (sign-off, FF, 3 endpoints)
     - 0
     - 0 after the router; none judged by sign-off in 80 of 400 windows
     - 8,722.0
     - 53,965 and 5,546 taps

The pictures in ``images`` are made by ``make images`` and ``scripts/report_crossbar.tcl`` and scaled down with
ImageMagick by ``make run-images``.

Run 1, first placement
----------------------

The first synthesis of the whole RTL gave 41,476 cells (10,275 flops) and 5,927 um2 of standard cells, with 24 macros
of 13,108 um2. At 50% starting utilization and 4:1 this gives a core of 390.5 x 97.5 um, so the bank channels are
15.4 um wide rather than the 16.9 um of the first estimate. Placement missed setup by 340 ps, almost all of it in the
error counters of the configuration agent::

    Startpoint: u_agent.command[1] (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_agent.corrected_count[5]
       ... 12 x OR3x2_ASAP7_75t_L in a row ...
                               -340.12   slack (VIOLATED)

ABC had been given the whole period as its delay target. It cannot see the flops or the wires, so it left a ripple
carry in the 32-bit saturating add. The next synthesis gives ABC 60% of the period. Every other path was within 4 ps
at placement.

The clock tree of this run was also wrong. The tree under each clock gate was built in the same call as the root
tree, and the script that hangs the gates back on the tree chose among all tree nets, so 355 of the 362 gates ended
on a gated net, 345 of them on their own. ``check_setup`` then found 7,932 unclocked register pins. The script now
walks down from the root net and takes only nets of the root tree, and stops if a gate or SRAM ends anywhere else.

Global routing of this run had no overflow, with M2 and M3 at 31% and M7 at 6%. Detailed routing was stopped before
it converged, so no DRC figure was reached.

Run 2, placement after the synthesis fix
----------------------------------------

With ABC at 60% of the period the counters close, and the placed block is 32 ps short of setup (total -0.86 ns),
within
the goal of about 5% of the period for this stage. Utilization is 53% after scan flops, taps and port buffers.

The crossbar paths between slice 0 and slice 7 on this placement, with global-route parasitics
(``scripts/report_crossbar.tcl``, before the repair that follows global routing):

=================================================================  ==========
Path                                                               Slack (ps)
=================================================================  ==========
request crossbar, port 0 launch register to bank 7 input register  189.4
request crossbar, port 7 launch register to bank 0 input register  56.4
response crossbar, bank 0 corrected register to port 7 capture     -145.7
response crossbar, bank 7 corrected register to port 0 capture     -19.9
=================================================================  ==========

The worst response path is a BUFx2 driving 270 um of wire to eight loads, so it needs repeaters rather than a
pipeline station. Global routing of the placed block has no overflow on any layer (M2 30.5%, M3 30.6%, M4 22.0%,
M5 16.2%, M6 17.4%, M7 5.5%). The hottest area is the centre of the block, where the response buses of all eight
slices cross (``images/congestion_place.png``).

Run 3, clock tree
-----------------

The first tree was built under each clock gate by hand and the gates hung back on the root tree two levels above the
flops. The flop arrivals then spread from 169 to 572 ps, and the hold repair started at -158 ps over 1,700 endpoints,
so the run was stopped. The builder's own tree through all 362 gates does little better::

    206.05         network latency gen_slice[1].u_bank.read_data[40]/CLK
            529.72 network latency gen_slice[3].u_front.gen_queue[4].entries[2]/CLK

but the hold repair absorbs it. After the tree, setup is 31 ps short (worst endpoint
``u_agent.corrected_count[8]``) and hold 17.5 ps short on a few port paths (``cfg_out_data``), from placement
parasitics. The block has 50,900 cells after the tree, 5,991 of them hold delay cells, against the planned 51,000,
so QUEUE_DEPTH stays at 4. Most of the gates hold one queue entry of 16 bits, and the spread comes from those small
gated branches. Fewer, larger gated groups would let the builder balance the tree, and that is the next change to
the clock structure.

Run 4, global route
-------------------

Run 3 went on to global routing. There was no overflow (M2 31.8%, M3 32.2%, M7 6.3%, 681 mm of wire), but after the
repair on global-route parasitics the block was 331 ps short of setup (total -49.4 ns) and 82 ps short of hold. The
detailed route was stopped at its start, because the block was far from timing.

The worst paths all end at the response capture registers and start at the slice's rotation counter::

    Startpoint: gen_slice[0].rotation[0]
    Endpoint: gen_slice[0].u_reorder.capture[2]
      place9157/Y (BUFx2_ASAP7_75t_L)   fanout 27   294.56 ps
                               -330.62   slack (VIOLATED)

The delayed rotation selects the 8:1 response mux of all 58 bits, so three counter bits fan out to several hundred
gates through a buffer tree that the repair left with a BUFx2 on 27 loads. The flop clock also reaches the
registers 540 ps after the pin, because the builder delays the register tree to match the SRAMs behind their gates.
The next changes are a registered one-hot select for each response crossbar, in copies for each group of bits and
loaded a cycle ahead, since the delayed rotation is known a cycle early; fewer and larger clock-gated groups, so that
the builder balances the tree without delaying the register tree; and a clock gate on the answer output registers
enabled by ``cfg_out_ready``, placed at the west edge, for the 82 ps miss from ``cfg_out_ready``. The route stage now
also saves the globally routed database before detailed routing.

Run 5, first whole run and sign-off
-----------------------------------

Run 5 is the first one taken from synthesis to GDS and judged by a whole ``signoff run``. It followed the run 4
diagnosis with these changes:

- Both crossbar selects are one-hot registers that step with the rotation, four copies in each response crossbar.
- Bank queues shift on push behind one clock gate each, which takes the block from 362 to 171 clock gates.
- The error counters add from the counter registers, with the command selecting after the adders (the worst path
  after the tree had run from the command register through the set and clear select).
- ``cfg_out_last`` is reset, which the four-state simulation had found unknown after reset.
- The clock builder spaces its repeaters 100 um apart, and ``flow/port_clock.tcl`` aligns the port registers.
- ``scan_en`` gets its buffer tree: its case analysis had kept ``repair_design`` away from its 10,000 loads.

Placement met setup (-0.1 ps) and the tree met it too (+1.4 ps, hold -14.7 ps). Global routing had no overflow
(M2 30.6%, M3 28.8%, M4 21.5%, M5 14.2%, M6 17.8%, M7 3.8%), but after the repair on global routes the block was
171 ps short of setup and 90 ps short of hold. The detailed route was let run, so that every sign-off check could
judge the routed block once. It went from 19,755 violations after its first pass to none after six more, in 73
minutes on 8 threads and 25.7 GB, with 511 mm of wire.

Sign-off found these misses (``signoff run signoff/nbr_table.toml --record``)::

    FAIL setup/func/SS: -0.20777 ns, bank_result[333]/QN to gen_slice[1].u_reorder.capture[43]/D;
         108 of 22096 endpoints miss, by 2.305 ns in all
    FAIL hold/func/FF: -0.058377 ns, gen_slice[1].u_bank.return_in[30]/QN to
         gen_slice[0].u_response_xbar.select[2][7]/SI; 226 of 22095 endpoints miss
    FAIL slew/func/SS: 397 pins over; worst _65147_/B1 0.6851 ns (at most 0.32)
    FAIL port_skew/func/SS/clk: 0.17254 ns (at most 0.04165), gen_slice[4].u_reorder.resp_valid/CLK at 0.5244,
         mean 0.3518; 391 of 839 port registers over
    FAIL slew/func/TT: 218.98 ps (at most 60), gen_slice[4].u_bank.return_in[25]/CLK; 127 of 10083 pins over
    FAIL rule/M6.W.2: 299 of 'Max. vertical width of M6 : 640nm' at (217.38, 24.68) ...

The setup misses are on the response crossbar. Each corrected result bit drives the selects of all eight ports,
spread over the whole block, and the worst path has a ``BUFx2`` on 49 fF of wire with a 404 ps slew, sized by the
repair on placement estimates. The repair at global route did not see it, because the incremental global route
that follows the repair laid some of those nets longer. The slew misses are the same nets.

The port registers are the worst figure. The port budgets, and sign-off's rule, count from the mean arrival of all
registers, 352 ps at SS. The builder delays the whole free register tree by about 100 ps at its root, so that it
meets the gated branches, and that puts the free port registers (valid, ready and the configuration registers)
40 to 70 ps after the mean. ``flow/port_clock.tcl`` then delayed the early port registers up to the latest one,
which was the wrong reference and made it worse. Three other ways were tried on the placed block of this run and
did not give a usable tree: a buffer of the block's own in front of the free port registers (the builder then
skipped the whole clock net, CTS-0105), a pair of inverters in its place (the builder did not build a tree behind
them, and ``-clk_nets`` for that net stopped with CTS-0065), and moving each late register one level up the tree
(the spread grew to +152 ps as the upper nets took the extra loads). With ``-no_insertion_delay`` the free port
registers come up to 80 ps early and the gated ones up to 60 ps late, so neither setting is inside the limit on its
own. Early registers can be delayed, as this run showed, so the next attempt aims the alignment at the mean of all
registers and looks for a way to bring the late gated groups forward. A first try of that on this run's placed block,
with ``-no_insertion_delay`` and the early groups delayed toward the mean (a trial script, not committed), left the
port registers from -20 to +86 ps about a mean of 335 ps at SS: the early side closes, the late gated groups do not,
and a group whose registers straddle the mean gets pushed late as a whole.

The DRC markers lie under the M8 straps. The via stacks from the M5 straps to the 1.6 um M8 straps leave M6 pads as
wide as the strap, over the 640 nm maximum of M6. The deck ran on 80 of the die's 400 windows.

The first sign-off run also found the parasitics of all 480 output nets missing, and its power and IR runs stopped
on ``pin resp_mac[46]:8 not found``: synthesis names each output register after the port bit it drives, and the
SPEF reader took the port net's nodes for pins of that register. The finish stage now renames those nets, and the
second run, on the same routed database, is the one reported here.

IR drop with the workload's activity and the specification's macro powers is 14.1 mV on VDD (2.01%) and 16.0 mV
on VSS (2.28%), against 2.5%, worst at the reorder SRAM of slice 7 at the east end. Power is 145.8 mW, of which
109.2 mW is in the macros, 13.9 mW in the clock and 3.1 mW leakage.

The crossbar paths between slice 0 and slice 7 on the final database, extracted, at SS
(``scripts/report_crossbar.tcl``):

=================================================================  ==========
Path                                                               Slack (ps)
=================================================================  ==========
request crossbar, port 0 launch register to bank 7 input register  140.9
request crossbar, port 7 launch register to bank 0 input register  129.3
response crossbar, bank 0 corrected register to port 7 capture     31.8
response crossbar, bank 7 corrected register to port 0 capture     -93.1
=================================================================  ==========

Own checks on the final database: ``make scan-shift`` passes through all eight chains (1,260 and 1,261 flops),
``make reset-four-state`` passes, ``make cell-report`` gives 0% SLVT and 57.1% utilization, ``make
check-floorplan`` passes, and ``make clock-report`` gives register insertion of 302 to 560 ps at SS and 189 to 393
ps at FF.

======================  =============  ====================
Figure                  Run 4          Run 5
======================  =============  ====================
setup after placement   -32 ps         -0.1 ps
setup at global route   -331 ps        -171 ps
setup, signed off       not reached    -208 ps
hold, signed off        not reached    -58 ps (FF)
clock gates             362            171
cells after the tree    50,900         49,995
======================  =============  ====================

ECO trial on run 5
------------------

``make eco`` (``flow/eco.tcl``) was tried on the routed database of run 5. On the kit's extraction it started at
-207.8 ps of setup and -65.8 ps of hold, the same setup figure as sign-off. Its repair fixed 91 slew misses and met
setup (+0.07 ps), but the hold repair inserted no buffer and ended at -74.2 ps on ``u_agent.state[3]``::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: 1496 nets routed again
        Completing 30% with 775825 violations.

The detailed route of the 1,496 nets that lost their wires then reported 775,825 violations halfway through its
first pass, so the run was stopped and the finish stage still reads the routed database. The next step is to find
why the incremental route starts from so many markers (the nets may have lost their global routes, or moved cells
may sit on wires that were kept) before the stage joins the flow.

Run 6, first clean ``make signoff``
-----------------------------------

Run 6 is the first run of ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone (commit 71a6937, 8 threads).
It took 2 h 9 min from synthesis to the last own check, 76 minutes of it in detailed routing (24.7 GB at the peak).
Its changes follow the run 5 diagnosis:

- The M5 to M8 via stacks keep six rows of cuts, so their M6 pads are 454 nm tall, and the M8 straps stand 7.2 um
  apart instead of 10.8 um. On run 5's layout the static drop was 2.53% (VDD) and 2.80% (VSS) with the short stacks
  alone and 1.94% and 2.15% with both changes, against 2.01% and 2.28% before.
- After the tree, 133 leaf buffers that stood more than 10 um from their registers moved to them, and
  ``flow/clock_balance.tcl`` replaced the port register alignment. It delays each early branch, as high in the tree as
  it can, to the arrival that 85% of the registers reach: 488 buffers took the registers from 320 to 440 ps to 396 to
  433 ps at SS on placement estimates.
- ``repair_design`` runs again after the timing repair in the clock tree and routing stages. Run 5's saved
  global-route database still had 440 slew misses on global-route estimates, its worst setup path among them, which
  the timing repair had left after the electrical repair (the run 5 record put this down to the incremental global
  route, wrongly).

The tree stage met setup (+4.3 ps) and hold (+4.8 ps). After the repair on global routes the block was 47.5 ps short
of setup and 37.0 ps short of hold, against 170.7 and 90.4 ps in run 5, with no overflow. Detailed routing went to
zero violations with 482 mm of wire. Sign-off::

    FAIL  drc          pending/*: nothing fails under the pending row nbr_table:drc: remove the row
    OPEN  slack        setup/func/SS: -0.02175 ns, gen_slice[2].u_bank.read_data[44]/QN to bank_result[339]/D;
                       53 of 22096 endpoints miss, by 0.3674 ns in all
                       hold/func/FF: -0.010162 ns, cfg_out_ready to cfg_out_last$_SDFFE_PP0P_/D; 10 of 22095
    OPEN  clocks       port_skew/func/SS/clk pass 0.029279 ns (at most 0.04165), mean 0.3648; 0 of 839 over
                       slew/func/TT: 89.535 ps (at most 60), gen_slice[5].u_bank.return_in[41]/CLK; 17 of 10083
    OPEN  electrical   slew/func/SS: 33 pins over; worst gen_slice[7].u_bank.u_return_gate.u_cell/SE 0.496 ns
    SIGNOFF FAIL nbr_table (not signed off): 23 passed; failed: drc; open: slack, clocks, electrical

The port registers now pass at every corner (29.3 ps at SS, 23.1 ps at TT, 27.4 ps at FF). The drc check judged no
marker, and failed only on its pending row, which is removed. The other checks passed, lock apart, which was not
applicable in a clone with no lock beside it. IR drop was 1.94% on VDD and 2.15% (15.0 mV) on VSS, worst at slice
7's reorder SRAM, and power 145.4 mW, 109.2 mW of it in the macros.

The setup misses end on the bank result registers: the path through the syndrome tree and the correction takes 743 ps
from the read register's clock pin, and the last XNOR drives 23 fF of wire to the register. The hold misses start at
``cfg_out_ready``, a 58 ps input path into free-tree registers that arrive 55 ps after the mean at FF; the hold
repair on global routes stopped there with RSZ-0064. The slew misses are response crossbar nets 1 to 10% over the
limit, which the repair's 10% margin on global routes did not cover, and the ``scan_en`` input of slice 7's return
gate at 496 ps, on a tree that only the placement stage's repair sizes. The clock-pin slew misses are on leaf nets of
the bank return branches.

The farthest crossbar paths on the final database, extracted, at SS (``scripts/report_crossbar.tcl``):

=================================================================  ==========
Path                                                               Slack (ps)
=================================================================  ==========
request crossbar, port 0 launch register to bank 7 input register  103.5
request crossbar, port 7 launch register to bank 0 input register  172.3
response crossbar, bank 0 corrected register to port 7 capture     31.5
response crossbar, bank 7 corrected register to port 0 capture     7.2
=================================================================  ==========

Own checks, run by ``make signoff``: scan shift through all eight chains passes (1,517 shift cycles), the four-state
reset simulation passes, the SLVT share is 0% at 56.9% utilization, the clock report gives 352 to 448 ps of insertion
at SS and 220 to 287 ps at FF, and the floorplan check passes.

======================================  ==========================  ==========================
Figure                                  Run 5                       Run 6
======================================  ==========================  ==========================
setup at global route                   -170.7 ps                   -47.5 ps
setup, signed off                       -207.8 ps (108 endpoints)   -21.8 ps (53 endpoints)
hold, signed off (FF)                   -58.4 ps (226 endpoints)    -10.2 ps (10 endpoints)
slew misses at SS                       397                         33
port registers from the mean (SS)       172.5 ps                    29.3 ps
clock-pin slew at TT                    219.0 ps (127 pins)         89.5 ps (17 pins)
M6.W.2 markers                          299                         0
IR drop, VDD and VSS                    2.01% and 2.28%             1.94% and 2.15%
register insertion at SS                302 to 560 ps               352 to 448 ps
======================================  ==========================  ==========================

Two trials on run 6's databases, neither in the run: a balance on global routes (see below), and repair with the
larger scan flops allowed. A second repair of the saved global-route database, with SDFHx2 to SDFHx4 allowed (58
used), ended at +0.2 ps setup and +5.0 ps hold on global-route estimates, and the hold repair then inserted its
buffers. Run 7 is the clean run of that change.

Clock balance on global routes, a trial
---------------------------------------

The tree of run 6, rebuilt from run 5's placement with the same figures, arrived 394 to 530 ps at SS on global-route
estimates, against 396 to 433 ps on placement estimates, so a second balance after global routing was tried. Inside
an incremental global route the first round of buffers made the slice 0 capture registers 238 ps later instead of
about 40: the incremental router laid the changed clock nets much longer (the wire from a level-two buffer to one of
the tree stage's delay buffers read 202 ps). With a full global route for each round the mean still rose from 441 to
475 ps in one round against a target of 463, and the third full route in the same session stopped with GRT-0116
(congestion), since it routed over the previous routes. The trial also showed that ``insert_buffer`` crashes in a
session whose detailed placer has not been set up (``Opendp::pointOffMacro``, SIGFPE). The balance therefore stays in
the tree stage only.

ECO stage on run 6
------------------

The ECO stage now swaps cells between threshold flavours only, since an LVT and an RVT cell of one kind share their
layout and a swap keeps every wire. ``repair_timing -setup -sequence vt_swap`` stopped with a segmentation fault in
``VTSwapSpeedMove::replaceCell`` on run 6's routed database, so ``flow/eco.tcl`` makes the swaps itself: each RVT
cell on a failing setup path takes its LVT twin, a round at a time. On run 6's extraction one round swapped 153 cells
and took setup from -21.7 to +0.4 ps.

The first database written that way lost 7 M2 wires in the GDS (sign-off ``lvs``, ``gds/wires``), and the stream
warned of 10 paths joined for short edges. Its DEF had every net's wires rewritten, with 3 nm stubs, while run 6's
DEF had the router's own. The extraction had run in the same session as the save, so it now runs in a session of its
own (``flow/extract.tcl``) that saves no database. With that, the nets and special nets of the final DEF are the same
as run 6's, byte for byte. The same cause may explain the 775,825 violations of run 5's ECO trial, which extracted
and routed in one session. This was not rerun.

Finish, GDS, views and a whole ``signoff run`` were then run by hand on the swapped database (trial 6E, not a clean
``make signoff``)::

    OPEN  slack        hold/func/FF: -0.010162 ns, cfg_out_ready to cfg_out_last$_SDFFE_PP0P_/D; 10 of 22095
    OPEN  clocks       slew/func/TT: 89.535 ps (at most 60); 17 of 10083 pins over
    OPEN  electrical   slew/func/SS: 32 pins over; worst gen_slice[7].u_bank.u_return_gate.u_cell/SE 0.496 ns
    FAIL  record       setup_slack_ns: 0.000369, recorded as -0.02175 (within 0.0167)
    SIGNOFF FAIL nbr_table (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

Setup passes at every corner (+0.4 ps at SS). The record check fails because the setup figure moved from the one
that run 6 wrote, as it should until a clean run renews the record. Every other check gives run 6's result; DRC and
LVS pass, IR drop and power are unchanged (2.15%, 145.4 mW). The own checks pass on this database too, and the
LVT share rose from 15,708 to 15,861 cells. ``finish`` now reads the ECO stage's database, so the next clean run
includes it.

Run 7, scan flops sized by the repair
-------------------------------------

Run 7 is a second clean ``make signoff`` (commit 05aae7b, 7 threads, started while run 6 was routing). It differs
from run 6 only in that the repair may size the scan flops up to SDFHx2, SDFHx3 and SDFHx4, after the trial on run
6's global-route database above. In the flow, where the repair runs once per stage, it did worse:

=========================================  ======================  ======================
Figure                                     Run 6                   Run 7
=========================================  ======================  ======================
setup at global route                      -47.5 ps                -85.8 ps
setup, signed off                          -21.8 ps (53)           -54.5 ps (27)
hold at FF, signed off                     -10.2 ps (10)           -9.1 ps (84)
slew misses at SS                          33                      59
port registers from the mean (SS)          29.3 ps                 75.9 ps (3 of 840 over)
clock-pin slew at TT                       89.5 ps (17 pins)       93.9 ps (16 pins)
=========================================  ======================  ======================

The worst setup path is again a bank result register (now an SDFHx2) into the response crossbar. DRC and LVS pass and
IR drop is unchanged (2.15%). The three port registers over the limit, led by ``gen_slice[3].u_reorder.resp_valid``
at 451.5 ps against a mean of 375.6 ps, show that run 6's pass of the port skew rule is not yet a margin: the balance
holds the tree to 48 ps on placement estimates (405.8 to 454.1 ps in this run), and routing moves single branches by
more than that. One run cannot tell the cell change apart from the variation between runs, but the change did not
help, so the flow goes back to run 6's cell choices.

Own checks of run 7 pass (scan shift, four-state reset, 0% SLVT, floorplan); the clock report gives 368 to 492 ps of
insertion at SS and 220 to 343 ps at FF. Its ``runs/signoff.csv`` was not kept, so the record stays run 6's.

Run 8, stopped at global route
------------------------------

Run 8 (commit f848dab) was stopped in its repair on global routes, after a trial on run 6's routed database showed
that the route and ECO stages read the SDC before any parasitics. ``at_mean_arrival`` picks the port delays'
reference register when the SDC is read, so on the bare netlist it took a register 17 ps from sign-off's at FF. On
run 6's layout, a session with FF alone read the hold of ``cfg_out_ready`` into ``cfg_out_last`` at -26.7 ps, where
sign-off read -10.2 ps on the same path with the same capture clock. Read after the extraction, the same session gave
-10.2 ps, and a session with SS alone gave -21.7 ps of setup against sign-off's -21.75 ps. Run 9 reads the SDC again
on each round's routed estimates and after each extraction, and its ECO steps time one corner a session. Run 8 left
no figure.

Run 9, the sign-off classes
---------------------------

Run 9 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone beside the lock (commit 4e2887e, 8 threads,
2 h 7 min, 25.7 GB at the peak). Its changes, class by class, follow run 6's misses. The lock was compared this time.
Sign-off::

    FAIL  electrical   pending/*: nothing fails under the pending row nbr_table:electrical: remove the row
    OPEN  slack        hold/func/FF: -0.004452 ns (at least 0), gen_slice[7].u_reorder.capture[54]/QN to
                       gen_slice[7].u_reorder.u_sram.u_macro/wdata_in[54]; 2 of 22095 endpoints miss, by 0.007029 ns
    OPEN  clocks       port_skew/func/SS/clk: 0.064169 ns (at most 0.04165), gen_slice[3].u_reorder.resp_valid/CLK at
                       0.4364, mean 0.3722; 7 of 839 port registers over
                       slew/func/TT: 181.97 ps (at most 60), gen_slice[6].u_bank.return_in[39]/CLK; 23 of 10083 pins
    PASS  lock         2 of 2 items passed
    SIGNOFF FAIL nbr_table (not signed off): 25 passed; failed: electrical; open: slack, clocks

The electrical check failed only on its pending row, which is removed: no pin is over a limit. Setup passes at every
corner (+10.2 ps at SS), and so do DRC, LVS, IR drop (VDD 1.94%, VSS 2.15%) and the goals, the new outline goal
among them (39,017.5 um2). Power is 146.4 mW. The own checks pass: scan shift through all eight chains (1,517
cycles), the four-state reset, the SLVT share (0%, 57.3% utilization), the clock report and the floorplan check.

=======================================  ==========================  ==========================
Figure                                   Run 6                       Run 9
=======================================  ==========================  ==========================
setup at global route                    -47.5 ps                    +8.9 ps
setup, signed off (SS)                   -21.8 ps (53 endpoints)     +10.2 ps
hold at global route (FF, flow's view)   -37.0 ps                    -2.7 ps
hold, signed off (FF)                    -10.2 ps (10 endpoints)     -4.5 ps (2 endpoints)
slew misses at SS                        33                          0
port registers from the mean (SS)        29.3 ps                     64.2 ps (7 of 839 over)
clock-pin slew at TT                     89.5 ps (17 pins)           182.0 ps (23 pins)
register insertion at SS                 352 to 448 ps               331 to 479 ps
hold delay cells (HB4xp67 and others)    4,681                       5,435
cells after routing                      51,734                      53,275
=======================================  ==========================  ==========================

Setup
~~~~~

Run 6's worst path ran from a bank read register through seven levels of XOR and XNOR gates of the syndrome, the
decode and the correction into ``bank_result``. The correction cone sits at the south edge of the SRAM row below its
bank channel, and the result register 17 um east of it, drawn there by its loads in the response crossbar, so the last
XNOR drove 23 fF. The route stage's single repair round had met setup on global-route estimates (+0.001 ps) and
then lost 47 ps to the hold repair, the last electrical repair, legalization and the rerouting of the changed nets.
The route stage now repairs in two rounds with a 10 ps setup margin, and SLVT is allowed only in a second setup pass
of each round. Round 1 ended at -86.2 ps once rerouted, round 2 at +8.9 ps. The ECO stage swapped 29 cells from RVT to
LVT on 3 endpoints under its 10 ps margin (+6.2 to +10.2 ps on the extraction), and none to SLVT, so the SLVT share
stays 0%. The farthest crossbar paths, from the final database (``doc/latency.rst``):

=================================================================  =========  =========  =========
Path                                                               Setup, SS  Hold, SS   Hold, FF
=================================================================  =========  =========  =========
request crossbar, port 0 launch register to bank 7 input register  113.4      247.9      107.2
request crossbar, port 7 launch register to bank 0 input register  165.1      178.0      72.9
response crossbar, bank 0 corrected register to port 7 capture     70.5       316.5      187.2
response crossbar, bank 7 corrected register to port 0 capture     15.2       248.3      111.9
=================================================================  =========  =========  =========

Hold at FF
~~~~~~~~~~

Run 6's misses were the configuration inputs into the agent, and the repair on global routes stopped there with
RSZ-0064. Two causes showed up. The route stage read the port reference register on a bare netlist (see run 8), so
the repair saw these paths about 17 ps worse than sign-off did. And a delay cell costs about twice as much setup at SS
as it gives hold at FF, while these paths have only 40 to 90 ps of setup slack. The route stage now adds delay cells
(``HB1xp67``) in front of endpoints that the repair leaves, as many as the setup slack allows, with a 10 ps margin:
6 cells in round 1 (``cfg_out_last`` took one of the two it asked for). The configuration paths now pass (+0.5 ps at
FF on ``u_agent.state[4]``). Two register paths into slice 7's reorder SRAM, which had met the 10 ps margin on
global-route estimates, came out 4.5 and 2.6 ps short once extracted. The ECO stage's new hold step, at FF alone,
swapped 5 cells to slower flavours, but these two paths have no LVT cell to swap.

Delay cells with an ECO route were tried on run 9's routed database (not in the flow): the same step inserted 10
``HB1xp67`` on the endpoints under 5 ps, legalized them with every other cell locked, and routed their nets again
incrementally. The detailed router then worked over the whole block, 21 minutes for its first pass, and stood at
1,436 violations after it, so the trial was stopped and the step is not in the flow. Hold at SS is +7.0 ps.

The hold delay cells rose from 4,681 to 5,435 (``make hold-report``). 3,491 of the 5,169 chains in run 9, and 3,264
of 4,645 in run 6, end on a scan input, which is the shift path between neighbouring flops of a chain on different
clock branches. The chains are stitched by location before the tree is
built, so the tree's spread between neighbours comes straight into the shift paths. Stitching again by leaf net
after the tree would remove most of them, and was not tried.

Slew
~~~~

The repair on global routes now keeps a 25% margin instead of 10%, since run 6's response crossbar nets came out up
to 10% over the limit once extracted, and ``scan_en`` leaves case analysis for every electrical repair, not only the
placement stage's. No pin is over a limit in run 9 (33 in run 6).

Clock-pin slew
~~~~~~~~~~~~~~

The tree stage now splits each leaf net whose loads span more than 40 um between its buffer and a copy of it on the
same input net. A first version hung a buffer below the leaf instead, which on run 6's placement made those registers
25 ps later than the rest (399 to 466 ps at SS against 400 to 438 ps with the copy). The split took 61 nets, but not
the two that failed in run 6 and fail again, worse: ``clknet_3_6__leaf_gen_slice[7].u_bank.return_clk`` and its slice
6 twin, 182 and 155 ps at TT. Their BUFx24 stands at x = 181 um, next to the tree builder's dummy load (a BUFx8 with
no output net), and their seven registers at x = 215 to 224 um. The leaf move and the split both skip a net that
drives a buffer, so they took neither net. The tree stage now leaves such dummy loads out of the loads and moves them
with their buffer. On run 9's placement (a trial of the tree stage alone, not a clean run) 153 leaf buffers moved
instead of 133, the two buffers and their dummy loads now stand among their registers (x = 220 and 221 um), and the
stage's other figures stayed as they were (399.6 to 437.7 ps at SS, 672 balance buffers against 634).

Port registers and the tree's spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage held every register to 400 to 438 ps at SS on placement estimates (634 balance buffers). Once routed,
a group of free-tree leaves around slice 3 (``clkbuf_leaf_170_clk_regs`` to ``clkbuf_leaf_189_clk_regs``) and the
leaves under slice 3's read gate arrive up to 479 ps, against a mean of 398 ps, and ``gen_slice[3].u_reorder.resp_valid``
is again the worst port register, as in run 7. The pass of run 6 was therefore luck of the routing. A balance of the
routed tree would need an ECO route of clock nets, which the trial above shows is not yet workable here; a lower
balance target with margin for the routing, or a tree built with more levels of large buffers in the crowded middle
of the block, are the next attempts.

Run 10, SRAM hold margin and the tree stage's dummy loads
--------------------------------------------------------

Run 10 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone beside the lock (commit 3b01d8f, 8 threads, about
2 h 45 min to the end of sign-off and 3 h 5 min with the own checks). It differs from run 9 by
two changes: the tree stage moves the builder's dummy loads with their leaf buffer (153 leaf buffers moved instead of
133), and the route stage gives the SRAM input pins delay cells up to a 25 ps hold margin on global routes (251 cells
in round 1 and 17 in round 2), since sign-off read hold on those pins 16.2 ps below the global-route estimate at the
5th percentile in run 9. Sign-off::

    FAIL  electrical   slew/func/SS: 17 pins over; worst clkbuf_leaf_186_clk_regs/A 0.3806 ns (at most 0.32)
    OPEN  slack        hold/func/FF: -0.003782 ns (at least 0), gen_slice[2].u_reorder.head[5]/QN to
                       gen_slice[2].u_reorder.ready[58]/D; 3 of 22095 endpoints miss, by 0.008039 ns in all
    OPEN  clocks       port_skew/func/SS/clk: 0.091164 ns (at most 0.04165), gen_slice[3].u_reorder.resp_valid/CLK
                       at 0.4705, mean 0.3794; 7 of 839 port registers over
                       slew/func/TT: 147.76 ps (at most 60), gen_slice[2].u_bank.return_in[40]/CLK; 3 of 10083 pins

Setup passes at every corner (+13.8 ps at SS, 69 RVT cells swapped to LVT by the ECO stage, none to SLVT), hold at SS
is +8.4 ps, and the SRAM input paths that failed in run 9 pass. The route stage ended at +7.8 ps setup and +5.0 ps
hold on global-route estimates (run 9: +8.9 and -2.7 ps), and detailed routing at 0 violations.

The three misses share one cause. ``clknet_4_2__leaf_clk_regs``, the free-tree net above the leaves around slice 3,
is driven by a BUFx24 at x = 129 um while its 17 loads (16 leaf buffers and a balance buffer) lie at x = 151 to
198 um: 68 fF of wire, 362 um routed on M4 to M7, 82 to 87 fF with the pins (run 9: 70 fF). The tree stage moves
each leaf buffer to the centre of its registers, but not the buffer above it, so that net grew one-sided. Its far
loads see 380 ps of slew at SS once extracted, which is the electrical miss; the leaves below them clock their
registers up to 117 ps late at FF, which gives the hold miss between ``head[5]`` (on an earlier leaf) and
``ready[58]``; and the same registers are the late port registers, now 91.2 ps from the mean at SS (run 9: 64.2 ps).
The clock-pin slew on the slice 6 and 7 return nets of run 9 is gone (the dummy-load change put their buffers among
their registers); a slice 2 return leaf net now fails at 147.8 ps on 3 pins. A fix at the cause would put every
clock buffer at the centre of its loads, bottom-up, after the leaf moves, and was not run. Run 9 stays the best run
for the clock classes.

The own checks pass: scan shift through all eight chains (1,517 cycles), the four-state reset, the cell report
(53,965 cells, 0% SLVT, 57.5% utilization) and the floorplan check. The clock report gives 332 to 531 ps of insertion
at SS (mean 406.1 ps) and 205 to 382 ps at FF. ``make signoff`` ended with status 2, from sign-off's FAIL.

Clock arrivals on three estimates, from run 9's databases
---------------------------------------------------------

Run 9's tree was timed at SS at three stages with the same script: the tree stage's database on placement estimates,
the global-route database on global-route estimates, and the final database with sign-off's SPEF. Arrivals at the
10,083 register clock pins, in ps from the ``clk`` pin (the sign-off's port skew check counts from the tree's root, so
its figures are lower by the port driver's delay):

============================================  ===========  ===========  ===========
Figure                                        Tree stage   Global route Extracted
============================================  ===========  ===========  ===========
registers, minimum to maximum                 390 to 436   372 to 528   331 to 479
mean                                          412.9        437.8        398.4
port registers (645), from the mean           -14 to +21   -66 to +83   -68 to +69
============================================  ===========  ===========  ===========

The extracted arrival of a register stands 17 ps (one standard deviation) from its tree-stage arrival, but only
7 ps from its global-route one (39 ps lower on average). So the tree stage balances on an estimate that cannot see the
spread that fails, while the global-route estimate sees it: 58 port registers over the limit on global routes, 7 once
extracted. The latest group, slice 3's response registers, hangs on ``clknet_4_2__leaf_clk_regs``, a BUFx24 net with
17 leaf buffers over 68 x 48 um and 343 um of routed wire (M4 to M7), whose farthest leaf it reached 53 ps after its
output on placement estimates and 97 ps once extracted; the BUFx8 above it took 62 ps on placement estimates and 95 ps
on global routes. Across the tree, the clock nets' wire delay came out 1.32 times the placement estimate on average,
but with no common factor (0.9 to 11 on single nets).

Three corrections were tried, none in a clean run:

* Splitting every buffer net whose farthest load the placement estimate put more than 25 ps after its output (19 nets
  in three rounds, the root excluded after a first version split it and put 236 ps of slew on the ``clk`` net). The
  splits moved the long wires up one level instead of removing them: the tree stage's insertion rose by 44 ps
  (mean 457.5 ps), and on the first global routes the standard deviation of the arrivals stayed at 22 ps, with 35 port
  registers over the limit instead of 7. Dropped.
* Correcting the port registers on global-route estimates, in the route stage before its repair: sizing up to BUFx24
  the clock buffers above each port register more than 20 ps after the mean, taking out the balance buffers above
  them, and putting delay buffers in front of each one more than 20 ps before it. On run 9's tree the first round
  found 232 late and 9 early port registers and chose 21 buffers to size up and 18 to take out; the edits then
  stopped the session with EST-0104 (inconsistent parasitics state). A short trial showed that ``insert_buffer`` on a
  clock pin and ``remove_buffers`` on a balance buffer both stop so in the route stage's incremental state, while
  ``replace_cell`` works (sizing up the BUFx8 above slice 3's response registers took 19 ps off them).
* The same correction with sizing alone: three rounds sized up 45 buffers (37 and 8). The mean fell by 7 ps, the
  latest port register went from +82.7 to +94.5 ps (its buffers were all BUFx24 already, so its lateness is wire), and
  the port registers earlier than 20 ps before the mean rose from 9 to 315. Dropped.

Two changes to the tree builder's own inputs were then judged the same way, each by the tree stage on run 9's
placement and one global route, against run 9's tree on the same global route (port registers from -75.8 to +87.7 ps,
7 over 41.65 ps, which is the count that sign-off found once extracted; arrivals' standard deviation 22.4 ps): a
repeater spacing of 60 um instead of 100 um gave -64.9 to +66.4 ps but 23 over, with a deviation of 24.3 ps and 36 ps
more insertion; a clock wire model 1.3 times the M5 resistance and capacitance gave -52.4 to +53.8 ps but 110 over,
with a deviation of 29.6 ps and 62 ps more insertion. Both dropped.

The trials show that the late branch is wire, not drive: its delay can only come down with a shorter route, a repeater
on the long net placed from global-route estimates, or a tree balanced on global-route estimates, which needs buffers
on clock nets in the route stage's incremental state. These were not done; the port skew class stays open.
