Neighbor table release 1.0
==========================

Release 1.0 delivers ``nbr_table``, the eight-port neighbor (ARP/ND) table of the router, as one flat hard block in
ASAP7 at 1.2 GHz. It holds 4,096 SEC-DED protected entries in sixteen 256x64 bank SRAMs and restores request order per
port in eight 64x64 reorder SRAMs. The release is commit ``f209fb9``. The commits after it change records, documents
and the ``liberty-summary`` report target with its scripts, and no design, flow or sign-off file.

Run 15 built that commit with ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, in a clean clone
with the locked limits compared, on 8 threads. Sign-off gave SIGNOFF PASS, the project's own checks passed, and
``signoff run --release`` on the same build gave SIGNOFF PASS as well. Every figure below is run 15's. Earlier runs
are described in "Run records".

Deliverables
------------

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
----------

``signoff/pending`` is empty. These limits stay with the release:

- Hold at FF passes by 0.05 ps, on ``cfg_out_ready`` into ``cfg_out_last``.
- Timing, power and IR drop rest on the typical-only SRAM Liberty with a 10% derate, so they are estimates.
- The kit has no LVS deck and no antenna rules, so LVS traces the metal to the cells' pins and no antenna check is
  made. The DRC deck ran on 80 of the die's 400 windows.
- The Liberty models are optimistic against the block's flat analysis, by up to 35.7 ps at SS on input setup and
  39.0 ps at FF on the earliest change of an output. "Neighbor table integration notes", section "Known limits",
  gives the margin to keep at each port.
- Two mutants survive, and the bench's known weaknesses are listed in the README.
