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

With ABC at 60% of the period the counters close, and the placed block is 32 ps short of setup (total -0.86 ns), within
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
