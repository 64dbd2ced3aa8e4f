Neighbor table release 1.0
==========================

Release 1.0 delivers ``nbr_table``, the eight-port neighbor (ARP/ND) table of the router, as one flat hard block in
ASAP7 at 1.2 GHz. It holds 4,096 SEC-DED protected entries in sixteen 256x64 bank SRAMs and restores request order per
port in eight 64x64 reorder SRAMs. The release is commit ``RELEASE_COMMIT``, and its figures come from run
``RELEASE_RUN``, a clean ``make signoff`` of that commit. Until that run is recorded, the figures below are those of
run 6 (commit ``71a6937``), and each names its run.

The block is not signed off. Sign-off leaves three items open, listed under Open items below.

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
     - Setup misses by 21.8 ps at SS on the SEC-DED correction into the bank result registers, and hold by 10.2 ps at
       FF, worst from ``cfg_out_ready`` into ``cfg_out_last``. The ECO stage, added after run 6, met setup on run 6's
       routed database (+0.4 ps, trial 6E), which the next clean run has to confirm.
   * - ``electrical``
     - 33 pins over the 320 ps slew limit at SS, on response crossbar nets by up to 32 ps, and on one ``scan_en``
       input of a clock gate at 496 ps.
   * - ``clocks``
     - Clock-pin slew up to 89.5 ps at TT against 60 ps on 17 pins of the bank return branches. The port registers
       passed in run 6 but not in run 7 (75.9 ps on 3 of 840), so that rule has no margin yet.
