Neighbor table release 1.0
==========================

Release 1.0 delivers ``nbr_table``, the eight-port neighbor (ARP/ND) table of the router, as one flat hard block in
ASAP7 at 1.2 GHz. It holds 4,096 SEC-DED protected entries in sixteen 256x64 bank SRAMs and restores request order per
port in eight 64x64 reorder SRAMs. Release 1.0 is not declared yet. It will be the commit of a clean ``make signoff``
whose figures fill this note. Until then the figures below are those of run 6 (commit ``71a6937``) unless a row
names run 9 (commit ``4e2887e``), the best clean run so far. Runs 10 (commit ``3b01d8f``) and 11 (commit
``6b91958``, the latest) are described in "Run records", sections "Run 10" and "Run 11".

The block is not signed off. In run 9 sign-off leaves two items open, listed under Open items below; in run 10 it
leaves three (electrical, slack and clocks), all from one clock net; in run 11 two (slack and clocks), hold and port
skew from one late branch above the configuration agent, and electrical fails only on its pending row, now removed.

Deliverables
------------

Every built file comes from the checkout. ``make signoff`` takes a clean checkout through synthesis, place and route,
GDS and views, runs the sign-off command and then the project's own checks (2 h 9 min on 8 threads in run 6).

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
------------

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
     - run 6
   * - Slowest port, lookups per cycle
     - at least 0.5
     - 0.77
     - run 6
   * - Latency without slot wait, worst port and bank pair
     - at most 12 cycles
     - 11 cycles
     - run 6
   * - Slot wait over the 8 rotation phases
     - at most 7 cycles
     - 7 cycles
     - run 6
   * - Empty-queue latency under load
     - at most 19 cycles
     - 18 cycles
     - run 6
   * - Setup slack, ``func``, SS, extracted
     - at least 0
     - -21.8 ps on 53 endpoints
     - run 6
   * - Hold slack, extracted
     - at least 0
     - +0.6 ps at SS, -10.2 ps at FF on 10 endpoints
     - run 6
   * - Setup slack, ``shift`` at 100 MHz, SS
     - at least 0
     - +761 ps on the 833 ps bound of ``rst_n``, at least 4.55 ns on every other path
     - run 6
   * - Port registers from the mean clock arrival
     - at most 41.65 ps
     - 29.3 ps at SS, 23.1 ps at TT, 27.4 ps at FF
     - run 6
   * - Clock-pin slew at TT
     - at most 60 ps
     - 89.5 ps on 17 pins
     - run 6
   * - Slew at SS
     - at most 320 ps
     - 33 pins over, worst 496 ps
     - run 6
   * - Static IR drop per rail
     - at most 2.5%
     - VDD 1.94%, VSS 2.15% (15.0 mV)
     - run 6
   * - Power, workload
     - none set
     - 145.4 mW, 109.2 mW of it in the macros
     - run 6
   * - DRC
     - no class of error beyond a stock block's
     - none in the 80 of 400 windows that the deck ran on
     - run 6
   * - LVS and routing
     - clean
     - pass, with the metal traced to the cells' pins, as the kit has no LVS deck
     - run 6
   * - Line and branch coverage
     - at least 90%
     - 100% of lines, 98.6% of branches
     - run 6
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 28 of 30, and every mutant in control logic
     - run 6
   * - SLVT share
     - at most 25% of cells
     - 0%
     - run 6
   * - Die
     - at most 39,020 um\ :sup:`2`
     - 392.688 x 99.36 um, 39,017 um\ :sup:`2`
     - run 6
   * - Placed cells
     - about 51,000
     - 51,734 after routing, and 5,546 taps, at 56.9% utilization
     - run 6

Open items
----------

Each item stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Check
     - Open item
   * - ``slack``
     - Hold misses by 4.5 ps at FF on 2 register paths into slice 7's reorder SRAM (run 9). Setup passes, +10.2 ps
       at SS.
   * - ``clocks``
     - The port registers reach 64.2 ps from the mean clock arrival at SS against 41.65 ps (7 of 839), and the
       clock-pin slew 182 ps at TT against 60 ps on 23 pins of two bank return leaf nets (run 9).
