Neighbor table integration notes
================================

``nbr_table`` is delivered as one hard block of 392.688 x 99.36 um in ASAP7, a 4:1 rectangle with its long north edge
against route lookup and its long south edge against egress rewrite. It has one clock, one reset and two modes,
``func`` at 1.2 GHz or, in the faster grade, 1.33 GHz, and ``shift`` at 100 MHz. The ports and their protocols are
specified in "Neighbor table interface", and the design in "Neighbor table design plan". These notes give what the
chip needs to place, connect, time and test the block.

The figures in these notes are those of run 28, the 750 ps build of release 1.5 ("Run records", section "Run 28,
release 1.5 attempt 3"). It built commit ``763b8a9`` from an empty build folder and was continued at commit
``0c40213`` from the ECO stage, and its final database gave SIGNOFF PASS under both sign-off configurations, at
1.33 GHz and at 1.2 GHz. A continued build is not a release run, so release 1.5 is not yet declared. A clean
``make signoff`` of ``0c40213`` is expected to rebuild the same database (final database SHA-256 beginning
``8c7238de0018``), and that is the database that release 1.5 is expected to be. Until it is declared, the released
block is release 1.4 (commit ``af2cce5``, signed off in run 22), which this document describes as it stood at commit
``28eee0c`` in the git history.

Changes in release 1.5
----------------------

Release 1.5 mends one fault of every earlier release. A lookup that reached its bank queue in the edge in which the
previous lookup of its port and bank left it was taken as queued behind that lookup, and gave up its turn to a waiting
configuration access. It was then answered a rotation late (26 cycles after accept against the bound of 12 + 7, in
the bench's ``hotbank`` case). No data was wrong. Such a lookup now joins an empty queue ("Neighbor table interface",
section "Latency"), and in every other cycle the behavior at the ports is release 1.4's.

Release 1.5 is built on all layers from the RTL at 750 ps, so its cells, their places and its wires are new. It keeps
release 1.4's pins, pin order, outline and power grid, and its one final database is judged at both speed grades.

Changes in release 1.4
----------------------

Release 1.4 changed one rule that software sees, and release 1.5 keeps it. The error counters count the reads of
lookups only, and a ``READ`` command is counted in neither counter, whatever its outcome (see "Neighbor table
interface", section "Error counters"). Up to release 1.3 every read counted. A monitor that estimates the error rate
of lookup traffic from the counters therefore no longer sees the errors that diagnostic ``READ`` commands find, and
diagnostic software takes a ``READ``'s outcome from its status word, as before. Nothing else changed at the ports.

Release 1.4 was made in metal on release 1.3's base layers (see Metal-only changes), so its outline, pins and their
order, power grid and abstract are those of release 1.3.

The 1.33 GHz grade
------------------

Release 1.5 adds a speed grade at 750 ps (1.33 GHz). Its final database is also signed off at 833 ps (1.2 GHz), so
release 1.5 serves as the 1.2 GHz block too, and the chip's floorplan takes either grade. The grades differ only in
the constraints and limits that they are signed off with. The budgets outside the block are these, and the views hold
the SDC of both grades (``nbr_table_fast_func.sdc`` and ``nbr_table_fast_shift.sdc`` for 1.33 GHz,
``nbr_table_func.sdc`` and ``nbr_table_shift.sdc`` for 1.2 GHz).

==========================================  ==============  ==============
Ports, ``func``                             1.2 GHz         1.33 GHz
==========================================  ==============  ==============
``clk`` period                              833 ps          750 ps
``lookup_valid``, ``lookup_index``, in      375 ps          337.7 ps
``lookup_ready``, out                       375 ps          337.7 ps
``resp_*``, out                             333 ps          300 ps
``cfg_*``, in and out                       458 ps          458 ps
``scan_in``, ``scan_out``                   417 ps          375 ps
``rst_n`` to the synchronizer               833 ps          750 ps
Port registers from the mean arrival        35 ps           31 ps
==========================================  ==============  ==============

The configuration budget stays 458 ps at 1.33 GHz, because it is the wire to the far management ring. A neighbour
that closes to the 1.2 GHz budgets at 750 ps overruns the period by 33 to 37 ps, so the chip must time each grade
with its own SDC.

Instantiation
-------------

The top module is ``nbr_table``. It has no parameters of its own. Its sizes are constants of the package ``nbr_pkg``,
frozen at RTL freeze (commit ``1fb0035``), and the hard block is built with exactly these values, so none of them can
be changed at the instance.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Sets
   * - ``PORTS``
     - 8
     - lookup ports, and the width of every per-port vector, ``scan_in`` and ``scan_out``
   * - ``BANKS``
     - 8
     - banks of two bank SRAMs each
   * - ``INDEX_WIDTH``
     - 12
     - one field of ``lookup_index``
   * - ``MAC_WIDTH``
     - 48
     - one field of ``resp_mac``
   * - ``EGRESS_WIDTH``
     - 8
     - one field of ``resp_egress``
   * - ``WORD_WIDTH``
     - 32
     - ``cfg_in_data`` and ``cfg_out_data``
   * - ``TAGS``
     - 64
     - lookups accepted and not yet answered, per port
   * - ``INGRESS_DEPTH``
     - 4
     - ingress buffer entries per port
   * - ``QUEUE_DEPTH``
     - 4
     - entries per bank queue

An instance in the chip looks like this (the chip-side names are only examples):

.. code-block:: systemverilog

   nbr_table u_neighbor_table (
     .clk                (core_clk),
     .rst_n              (neighbor_rst_n),

     // route lookup, 8 ports
     .lookup_valid       (lookup_valid),        // 8
     .lookup_index       (lookup_index),        // 8 x 12
     .lookup_ready       (lookup_ready),        // 8

     // egress rewrite, 8 ports
     .resp_valid         (resp_valid),          // 8
     .resp_hit           (resp_hit),            // 8
     .resp_uncorrectable (resp_uncorrectable),  // 8
     .resp_mac           (resp_mac),            // 8 x 48
     .resp_egress        (resp_egress),         // 8 x 8

     // management ring
     .cfg_in_valid       (ring_to_table_valid),
     .cfg_in_ready       (ring_to_table_ready),
     .cfg_in_data        (ring_to_table_data),  // 32
     .cfg_in_last        (ring_to_table_last),
     .cfg_out_valid      (table_to_ring_valid),
     .cfg_out_ready      (table_to_ring_ready),
     .cfg_out_data       (table_to_ring_data),  // 32
     .cfg_out_last       (table_to_ring_last),

     // test
     .scan_en            (test_scan_en),
     .scan_in            (test_scan_in),        // 8
     .scan_out           (test_scan_out)        // 8
   );

``scan_en`` must be tied or driven low in operation. For RTL simulation the files are compiled in the order that
``design.json`` lists them, ``nbr_pkg.sv`` first. The RTL instantiates the clock gate cell ``ICGx1_ASAP7_75t_R`` and
the macros ``fakeram_256x64`` and ``fakeregfile_64x64`` by name, and ``sim/`` holds the simulation models of all three.

Hand-off views
--------------

``make views`` runs the flow through ``finish`` where its inputs changed, then writes every view from the final
database into ``build/nbr_table/views``. It needs only a clean checkout and the installed tools. The GDS is a copy of
the one that ``finish`` streams, the timing models take one OpenROAD session per corner, and the SDC one per mode and
grade. The slow session goes first, because it extracts the SPEF and writes the abstract and the netlist.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``nbr_table.gds``
     - routed layout of the block with fill
   * - LEF abstract
     - ``nbr_table.lef``
     - outline, signal pins on M4 and M5, supply pins on M9, and an obstruction over the whole outline on every layer
       from M1 to M9 and on the threshold-voltage implant layers
   * - Liberty
     - ``nbr_table_slow.lib``, ``nbr_table_typical.lib``, ``nbr_table_fast.lib`` and the same names ending in
       ``_early.lib``
     - timing models of the ``func`` mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), a max
       library and a min library for each corner
   * - Netlist
     - ``nbr_table.v``
     - Verilog of the routed block, with scan chains, clock gates, SRAM macros, tap cells and fillers
   * - SPEF
     - ``nbr_table.spef``
     - parasitics of the routed block. The kit's extraction rules hold one corner, so the one file serves SS, TT and
       FF.
   * - SDC
     - ``nbr_table_fast_func.sdc``, ``nbr_table_fast_shift.sdc``, ``nbr_table_func.sdc``, ``nbr_table_shift.sdc``
     - the block's constraints of each mode at 1.33 GHz (``_fast``) and at 1.2 GHz, as the tool resolved them on this
       layout

The block's own SDC counts the port delays from the mean clock arrival with a procedure of the sign-off command, which
the chip team does not have. The SDC views are therefore written out resolved, with the port delays referred to the
register whose clock arrives nearest the mean at every corner, chosen on the final layout as sign-off chooses it.

A gate-level simulation of the netlist needs the kit's cell models and the two SRAM models in ``sim/``. The kit's
Verilog models cover the RVT cells only, so ``make scan-shift`` gives every LVT and SLVT cell its RVT model, and it
gives the flops a 10 ps clock-to-output delay so that a capturing flop behind a gated or buffered clock does not take
the new value in the same time step. A chip-level gate simulation needs the same two steps. The tap cells and fillers
have no signal pins.

Timing models
-------------

Each corner has two Liberty files with the same cell, pins, checks and clock insertion. ``nbr_table_CORNER.lib``
gives every output its latest clock-to-output delay and must be read as the corner's max library, and
``nbr_table_CORNER_early.lib`` gives the earliest and must be read as its min library. In OpenSTA and OpenROAD that is
``read_liberty -corner CORNER -max nbr_table_CORNER.lib`` and ``read_liberty -corner CORNER -min
nbr_table_CORNER_early.lib``. A Liberty arc has one delay table, which the analysis uses for early and late paths
alike, and the earliest change at an output comes from other paths than the latest, so one library cannot give both.
A flow that reads only the max library will check hold at the outputs against the latest delay, which is optimistic.

The models are written from the block's own flat analysis of the final database with the SPEF, in one session per
corner (``flow/model_tables.tcl`` and ``scripts/timing_model.py``). That analysis uses the sign-off derates (5% on
cells and wires, 10% on the SRAMs), so the arcs already hold the block's on-chip variation, and the chip must not
derate the block's cell again: ``set_timing_derate -early -cell_delay 1.0`` and ``-late -cell_delay 1.0`` on the
instance. The analysis leaves out the budgets, drivers and clock uncertainty of the ``func`` constraints, because they
are the chip's, and every figure counts from the edge at the ``clk`` pin, so one set of models serves both grades.
Inputs have setup and hold tables over the transition at ``clk`` (0 to 120 ps) and at the input (0 to 80 ps), and
outputs have delay and transition tables over the transition at ``clk`` and the load (1 to 40 fF). The clock
insertion, the earliest and latest arrival at a register clock pin, is the clock tree path of ``clk``, over its
transition. Ideal edges and 5 fF are points of every table, and there each arc equals the flat figure, rounded away
from the optimistic side to 0.01 ps.

An input's capacitance in the max library is its whole net inside the block, wire and pins, so a driver's delay into
it is never shorter than into the real net. In the min library it is the effective load that the budgets' driver
(``BUFx4_ASAP7_75t_R``) sees through the net's resistance, found from the flat analysis and held between the pins
alone and the whole net. That matters most at ``clk``, whose pin drives a BUFx24 a few um inside the edge (2.49 fF in
all and 1.82 fF effective at SS in run 28). A stronger clock driver sees less of that wire, so with it the block's
clock arrives a little earlier than the min library gives. With a ``BUFx16f_ASAP7_75t_R`` on ``clk``, no check had
more slack by the models than flat at SS on run 18's views, and hold at the outputs had up to 0.02 ps more at FF
(against 1.49 ps at SS and 0.52 ps at FF in release 1.1, whose pin drove about 70 um of wire).

``VDD`` and ``VSS`` are ``pg_pin`` groups, of primary power and primary ground, and every signal pin names them as
its related power and ground pins, as the LEF abstract names them as the supply pins.

Pins
----

Port ``p`` of every per-port vector sits west of port ``p + 1`` on its edge. The pins of one port are grouped over its
slice, an eighth of the block's width, so port ``p`` of route lookup and of egress rewrite should be placed above and
below slice ``p``. North and south pins are on M5 (24 x 120 nm), west and east pins on M4 (120 x 24 nm), all on the
die edge. The exact positions are in the LEF view.

=======  ==================================================================  ======================================
Edge     Pins                                                                Order
=======  ==================================================================  ======================================
North    ``clk``, ``lookup_valid``, ``lookup_index``, ``lookup_ready``       ports 0 to 7 west to east, ``clk``
                                                                             at x = 196.332 um, between the port 3
                                                                             and port 4 groups
South    ``resp_valid``, ``resp_hit``, ``resp_uncorrectable``,               ports 0 to 7 west to east
         ``resp_mac``, ``resp_egress``
West     ``cfg_in_*``, ``scan_in[7:4]``                                      north band, y = 72.5 to 97.9 um
West     ``cfg_out_*``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``             south band, y = 1.4 to 27.8 um
East     ``scan_out[7:4]``                                                   north band, y = 75.4 to 95.0 um
East     ``scan_out[3:0]``                                                   south band, y = 4.5 to 24.7 um
=======  ==================================================================  ======================================

The bank SRAMs stand flush with the west and east sides of the core, so the side pins use only the north and south
bands.

Clock
-----

``clk`` is the only clock, used in operation and in scan shift. Inside the block it drives one tree from the pin,
through the clock gates, to every register and SRAM clock pin. The Liberty models carry the block's insertion delay
as the clock tree path of the ``clk`` pin (322 to 433 ps at SS in run 28, given for every corner under Port timing)
and include it in every port arc, so the chip's clock tree can balance the ``clk`` pin against its other sinks. The
mean arrival at the registers, from which the port budgets count, was 391.4 ps at SS, 299.7 ps at TT and 247.2 ps at
FF in run 28's sign-off, the same under both grades' constraints.

Reset
-----

``rst_n`` is active low and asynchronous at the pin, and is synchronized inside. It must stay low for at least three
consecutive rising edges of ``clk``, and the clock must run during reset. "Neighbor table interface", section "Reset",
gives the sequence at the ports edge by edge, from the edge at which ``lookup_ready`` and ``cfg_in_ready`` fall to the
end of the table's initialization. Every lookup and configuration packet that is still unanswered when the registers
are cleared is dropped without a response, and the reset clears the whole table and both error counters, so the table
must be loaded again after every reset. In run 28, ``make reset-four-state`` started the final netlist from unknown
register values and held ``rst_n`` low for 3 edges and, in a second run, for 16. Both runs passed, with
``lookup_ready`` and ``cfg_in_ready`` high 259 cycles after the release.

A reset of this block does not reset the forwarding pipelines or the management ring. Each forwarding pipeline must
drop its record of unanswered lookups when it resets this block. On the configuration return stream, an answer cut by
the reset is recognized by the reset notice that follows it, a packet longer than any answer ("Neighbor table
interface", section "Reset notice"). The sender must then treat every packet that it sent without an answer as lost. Words
of a packet that the reset cut on ``cfg_in`` can reach the agent after the reset and are answered as a new packet
after the notice, so the sender also discards answers whose header matches no packet that it sent after the reset.

The constraints bound the wire and buffer delay from ``rst_n`` to the synchronizer's first flop to one ``func`` period
(see The 1.33 GHz grade) without counting the clock, and check no hold on it, so the chip can drive ``rst_n`` from any
clock domain. ``rst_n`` must be held high through scan shift.

Port timing
-----------

The budgets are the delays outside the block, counted from the mean clock arrival at the block's registers. An
external register that is clocked at that arrival has the budget for its wire and logic, and the minimum delay is 0 on
every port. Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to drive 5 fF. Sign-off
times both modes at SS, TT and FF with 5% OCV on cells and wires and 10% on the SRAMs. The port registers must sit
within 5% of the period of the mean arrival (41.65 ps at 1.2 GHz, 37.5 ps at 1.33 GHz), and the block's own goal is
tighter (the last row of the grade table), so that a metal-only change leaves room. In run 28 they were within 21.5 ps
at SS, 13.6 ps at TT and 19.7 ps at FF. The table below gives the 1.2 GHz budgets, and the 1.33 GHz ones are under The
1.33 GHz grade.

The Liberty columns give what the models of run 28 carry with ideal edges, relative to a rising edge at the ``clk``
pin and with the insertion delay included. For inputs they give the largest setup and hold constraint of the group,
and for outputs the earliest change (min library) to the latest delay (max library) at 5 fF. ``make
liberty-summary`` prints them from the built models.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside, ``func``
     - Liberty SS
     - Liberty TT
     - Liberty FF
   * - ``clk``
     - 833 ps period, uncertainty 25 ps setup and 8 ps hold
     - insertion 322 to 433 ps
     - 248 to 333 ps
     - 205 to 282 ps
   * - ``lookup_valid``, ``lookup_index``
     - input 375 ps
     - setup -44 ps, hold 320 ps
     - setup -54 ps, hold 251 ps
     - setup -57 ps, hold 212 ps
   * - ``lookup_ready``
     - output 375 ps
     - 478 to 623 ps
     - 360 to 458 ps
     - 292 to 364 ps
   * - ``resp_*``
     - output 333 ps
     - 443 to 649 ps
     - 334 to 475 ps
     - 268 to 375 ps
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_last``
     - input 458 ps
     - setup -165 ps, hold 314 ps
     - setup -137 ps, hold 249 ps
     - setup -115 ps, hold 214 ps
   * - ``cfg_out_ready``
     - input 458 ps
     - setup -173 ps, hold 300 ps
     - setup -142 ps, hold 241 ps
     - setup -125 ps, hold 208 ps
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_last``
     - output 458 ps
     - 438 to 644 ps
     - 333 to 469 ps
     - 272 to 370 ps
   * - ``scan_in``
     - input 417 ps
     - setup -174 ps, hold 310 ps
     - setup -158 ps, hold 249 ps
     - setup -143 ps, hold 213 ps
   * - ``scan_out``
     - output 417 ps
     - 471 to 703 ps
     - 352 to 534 ps
     - 284 to 437 ps
   * - ``rst_n``
     - 833 ps from the pin to the synchronizer, no hold
     - setup 41 ps
     - setup 28 ps
     - setup 20 ps
   * - ``scan_en``
     - static in both modes
     - no arc
     - no arc
     - no arc

The configuration ports leave more of the cycle outside the block because the management ring is far from it. Every
functional output comes straight from a register. Most functional inputs go straight into one, but ``lookup_valid``,
``cfg_in_valid``, ``cfg_in_last`` and ``cfg_out_ready`` pass through logic inside the block first, within the same
budgets ("Neighbor table design plan", section "Timing budgets"). The scan ports get half the period in ``func``. They
carry no test data in operation, but ``scan_out`` is the output of a working register and toggles. The Liberty models
are written from the ``func`` constraints only. In ``shift`` every port has 5.0 ns, half the shift period, and that
mode is timed on the netlist with the SPEF and the shift SDC of the grade.

Power grid
----------

The block has M1 and M2 rails, M5 straps and an M8 and M9 mesh, and it routes signals on M1 to M7. The supply pins are
its M9 straps, 18 for ``VDD`` and 18 for ``VSS``, and the chip grid connects to them. Since the abstract obstructs M8
and M9 over the whole block, the chip reaches the pins from the layer above, or with M9 straps of its own on the same
tracks, and runs no M8 across the block. The tracks are set in the flow with the widths, pitches and offsets below, and
the centres are those of the run 28 database, in the block's coordinates (origin at the south-west corner of the die,
the core starting 1.08 um in from every edge).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - ``VSS`` centres
     - ``VDD`` centres
     - Length
   * - M9 (pins)
     - vertical
     - 1.6 um
     - 21.6 um
     - x = 5.08 + 21.6 k um, k = 0 to 17 (5.08 to 372.28 um)
     - x = 8.28 + 21.6 k um, k = 0 to 17 (8.28 to 375.48 um)
     - y = 1.071 to 98.289 um
   * - M8
     - horizontal
     - 1.6 um
     - 7.2 um
     - y = 3.08 + 7.2 k um, k = 0 to 13 (3.08 to 96.68 um)
     - y = 6.28 + 7.2 k um, k = 0 to 12 (6.28 to 92.68 um)
     - x = 1.3 to 390.6 um

The first strap of each layer is ``VSS``, at the flow's offset from the core's edge (4.0 um for M9, 2.0 um for M8),
and its ``VDD`` partner follows 3.2 um further on, past a 1.6 um gap. A chip grid on a 21.6 um pitch at the same
offset, or on a multiple of it, lands on every pin or on a regular subset.

The static IR-drop limit of 2.5% per rail (17.5 mV at 0.70 V) is this block's own share, from its M9 pins to its
cells. Sign-off holds every M9 pin at the ideal supply and loads the block with the power of the workload bench at the
grade's clock. In run 28 that was 160.0 mW at 1.33 GHz, 121.2 mW of it in the macros, and 144.2 mW at 1.2 GHz,
109.2 mW of it in the macros.

=======  =========================  =========================  ===============================================
Rail     Worst drop, 1.33 GHz       Worst drop, 1.2 GHz        Where
=======  =========================  =========================  ===============================================
VDD      15.1 mV (2.16%)            13.6 mV (1.94%)            reorder SRAM of slice 7, x = 387.4 um, y = 15.0 um
VSS      16.7 mV (2.38%)            15.0 mV (2.15%)            same place
=======  =========================  =========================  ===============================================

The worst point lies about 12 um east of the last M9 pair, so the current covers that distance on M8. The drop of the
chip grid up to the M9 pins adds to the block's own, so the chip budget must leave room for both. The power budget is
given in "Neighbor table design plan", section "Power grid".

Scan
----

Every flop except the first stage of the reset synchronizer is a mux-D scan flop on one of eight chains, 10,147 flops
in all in run 28, 68 of them the spare flops (``spare_NN_flop_I``, see Metal-only changes). Once the clock tree is
built, the flops of one clock leaf net are stitched one after another, the leaves are dealt to eight bands of equal
count by height, chain 0 in the south, and each chain runs from its ``scan_in`` pin on the west edge to its
``scan_out`` pin on the east edge through the leaves of its band. The ASAP7 scan flops have only an inverted output,
so a chain of odd length inverts the shifted pattern.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` (west, y)
     - ``scan_out`` (east, y)
     - Flops
     - Polarity
     - First and last flop in run 28
   * - 0
     - 1.404 um
     - 4.476 um
     - 1,268
     - non-inverting
     - ``resp_mac[6]``, ``gen_slice[3].u_bank.return_in[17]``
   * - 1
     - 2.076 um
     - 11.244 um
     - 1,268
     - non-inverting
     - ``cfg_out_data[12]``, ``gen_slice[1].u_bank.return_in[11]``
   * - 2
     - 2.748 um
     - 18.012 um
     - 1,269
     - inverting
     - ``cfg_out_data[28]``, ``gen_slice[2].u_bank.return_in[20]``
   * - 3
     - 3.372 um
     - 24.732 um
     - 1,268
     - non-inverting
     - ``config_bus[673]``, ``gen_slice[6].u_tag_delay.tag_line[0][5]``
   * - 4
     - 72.492 um
     - 75.420 um
     - 1,268
     - non-inverting
     - ``config_bus[679]``, ``gen_slice[7].u_tag_delay.tag_line[0][2]``
   * - 5
     - 73.164 um
     - 81.948 um
     - 1,269
     - inverting
     - ``u_agent.high_word[21]``, ``gen_slice[3].u_front.gen_queue[3].entries[1][11]``
   * - 6
     - 73.788 um
     - 88.476 um
     - 1,268
     - non-inverting
     - ``u_agent.take_word[0]``, ``gen_slice[2].u_front.gen_queue[5].entries[0][10]``
   * - 7
     - 74.460 um
     - 95.004 um
     - 1,269
     - inverting
     - ``gen_slice[0].u_front.entry[0]``, ``gen_slice[7].u_front.gen_queue[1].count[2]``

The chains are stitched by placement and by the clock tree, so their members and lengths can change from run to run.
The netlist view is the reference for every run.

``scan_en`` selects shift and is also the test enable of every clock gate, so all internal clocks run while it is
high. Shift runs on ``clk`` at 100 MHz, with ``scan_en`` high and ``rst_n`` held high, and the ``shift`` constraints
give every port 5.0 ns. Capture runs with ``scan_en`` low and is timed as ``func``. In run 28 every shift path met
setup by at least 4.60 ns at SS, and the bound on ``rst_n`` was met by 703.5 ps under the 1.33 GHz constraints and by
786.5 ps under the 1.2 GHz ones. Hold in shift has the same worst paths as in ``func``. ``make scan-shift`` simulates
a shift through every chain of the final netlist, and in run 28 every chain returned its pattern after its length and
with its polarity (1,525 shift cycles in all).

``scan_en`` is under case analysis in both modes, so no path from it is timed. The tester must let it settle before
the next ``clk`` edge, and that time has not been measured.

Metal-only changes
------------------

The block carries 1,000 spare cells in 50 clusters (see "Neighbor table design plan", section "Spare cells"), so
that a functional fix found after the base layers are made can be taken in metal. Every spare's name starts with
``spare_``, followed by its cluster, kind and index (``spare_12_nand2_1``), and its tie nets are
``spare_NN_tie_high`` and ``spare_NN_tie_low``. The floorplan record lists the clusters with their places and cells,
and ``make spare-report`` lists them on any stage database with their reach from the standard cells. In run 28
every spare is unused, every spare flop is in a chain, and every standard cell lies within 28.6 um of a spare of each
kind.

A metal-only change keeps every cell and its place, the power grid (the M1 and M2 rails, the M5 straps and the M8 and
M9 mesh) and the pins. It may change signal routing on M2 to M7 and the vias V1 to V6. A changed net reaches a cell's
M1 pin through a V1 via whose landing is new M1, and no other M1 changes. In ASAP7 a cell's threshold voltage is in
its implant layers, so a fix cannot swap a cell's flavour.

The change is written as an ECO script on the release's final database. The spare gates, their tie cells and tie
nets are ``dont_touch``, and OpenROAD refuses to reconnect a pin of such a cell or net (ODB-0370, ODB-0372), so the
script clears the flag on the spare and on its tie net, makes the edit and sets the flag again. A spare gate's input
is freed by disconnecting it from the tie net and connecting it to its new net. The tie cell keeps driving the
cluster's other tied pins, and the inputs that the fix does not use stay tied at the value that leaves the used
inputs in control. The spare's output has no net until the fix gives it one.

A spare flop is used where it stands in its chain. Its data input leaves the tie-low net for the new logic, and its
``QN`` gains the functional loads beside the scan input of the next flop in the chain, so the chain keeps its length
and polarity and the tree keeps its loads. The flop has only an inverted output and no reset. The internal reset is
synchronous, so a register that must clear with the block takes a spare gate on its data input (an AND of the new
data with the reset, for example). If a flop must leave its chain, the next flop's scan input is joined to the net
that feeds the spare's scan input. It should then come from a chain of 1,269 flops, so that the chains stay within
one flop of each other, and that chain changes polarity, which the pattern generator must be told.

The detailed router moves the wires of neighbouring nets and clock trunks when it routes a few nets on a routed block,
and neither fixed wires nor ``dont_touch`` stop it. Release 1.4's change stage, whose scripts are in commit
``af2cce5`` (``make change`` there) and are kept in ``eco/release_1_4``, therefore routes the changed nets in a
scratch session that reads the edited block from DEF and holds every other net's wires as special wires, and their new
wires are copied into the edited database (``flow/change_route.py``). The router keeps only the layer's own spacing
from special wires, so a held wire under a non-default rule (the clock nets, 36 nm on M2 and M3) is held with its
boxes grown by the rule's extra spacing. Nor does it check corner spacing against them, so a new wire can end on the
track beside a held wire's end and a few nm short of it, 19.7 nm corner to corner where 20 nm is required. The
router's checker therefore looks around the new wires with every wire in place, each such end is drawn on 9 nm past
the held end with a patch rectangle (``flow/change_patch.py``), and the checker runs again and lists what remains
(``flow/change_rounds.py``). The two ends then run side by side at the layer's 18 nm spacing. Release 1.4's change
takes 12 patches on 9 of its nets, listed in ``change_patches.tsv`` beside its final database, and leaves no marker.

After a change, the routed database is extracted again and the block is signed off again as a whole, with a
configuration of its own that carries the same limits and a ``[frozen]`` table whose start is the release's final
database and which keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline`` and the layers above M7. That proves
the change metal-only. M1 is not judged, because every net routed again gains V1 landings. The figure
``nets_rerouted`` counts the nets whose wires changed, and ``change_routed_nets.txt`` beside the final database names
them (32 in release 1.4). Sign-off then covers timing at SS and FF in both modes, slew and capacitance, the power grid and IR drop, DRC and
LVS, the testbench on the new netlist, and equivalence against the RTL with the fix. ``make scan-shift`` checks the
chains, ``make reset-four-state`` the reset of the new netlist, and ``make spare-report`` shows which spares are left.
The hand-off views (netlist, SPEF, timing models, LEF and GDS) are written again. The pin order and the abstract stay
the same.

Known limits
------------

Run 28 is not a release run, as the start of these notes says, and the ``--release`` runs were not made on it. Release
1.4 gave SIGNOFF PASS in run 22 ("Run records", section "Run 22, release 1.4"), release 1.3 in run 20, and releases
1.0 to 1.2 in runs 15, 16 and 18.

Setup at SS passes by 10.5 ps at 750 ps, from ``bank_result[347]`` across the response crossbar to slice 1's reorder
capture register, and by 56.3 ps at 833 ps. Hold passes by 4.0 ps at FF, from ``config_bus[284]`` into the write data
of slice 4's lower bank SRAM, an SRAM path and so an estimate (see below). At the inputs, the worst hold slack of each
port group at FF lies between 5.9 ps (``cfg_in_data[27]`` into ``u_agent.high_word[27]``) and 17.2 ps, so the chip
must not let any input change before the mean clock arrival at the block's registers, the minimum delay of 0 ps that
the budgets allow, with its own clock skew counted. Every register clock pin is within 24.7 ps of slew at TT, and no
pin exceeds the 320 ps slew limit at any corner (299.5 ps at worst, at SS).

The timing models of run 28 were compared with the flat analysis of its final database on every port and kind of arc
at SS, TT and FF (``make liberty-summary MODEL_COMPARE=1``). None of the 1,343 port figures of a corner is optimistic,
and the largest pessimism is 0.01 ps. Under an empty top with the 1.33 GHz ``func`` budgets, the models give every
port group's worst setup and hold slack at SS and FF between 0.02 and 0.70 ps below the flat analysis of the same
budgets (``make view-readback``). The read-back was not made with the 1.2 GHz budgets. These results hold for the
budgets' driver on ``clk``. A stronger clock driver makes hold at the outputs slightly optimistic (see Timing models),
and that case was read back on run 18's views only, not on run 28's. Between the points of a table the analysis
interpolates, which can err by a fraction of a picosecond either way. The models cover the ``func`` mode only.

Timing, power and IR drop rest on the SRAM Liberty, which holds only the typical corner. Its delays are derated by 10%
at every corner, so the SRAM paths are estimates at SS and FF alike, hold at FF among them. Sign-off adds the
specification's power per macro to the Liberty's (2.0 mW per bank SRAM and 1.5 mW per reorder SRAM at 1.2 GHz, 2.23 mW
and 1.67 mW at 1.33 GHz), so the power and the IR drop above are estimates too.

The kit has no LVS deck and no antenna rules, so LVS traces the metal to the cells' pins and no antenna check is made.
The DRC deck ran on 80 of the die's 400 windows, where it judged no marker beyond those that stock blocks also have.
