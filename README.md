# nbr_table: eight-port neighbor table

`nbr_table` is the neighbor (ARP/ND) table of an 8x400GbE router: eight forwarding pipelines each send a 12-bit
neighbor index and get back the destination MAC address and egress port, in request order. It holds 4,096 SEC-DED
protected entries in sixteen 256x64 bank SRAMs, restores order per port in eight 64x64 reorder SRAMs, and takes
configuration packets on a 32-bit stream. It is one flat block in ASAP7 at 1.2 GHz (833 ps).

![Routed block, run 6](runs/images/final.png)

The block is **not signed off**. The RTL is frozen and passes its testbench, coverage and mutants. Run 6 was the
first `make signoff` from a clean checkout (commit 71a6937): it built the block to GDS and hand-off views and ran
every sign-off check and the project's own scripts. It misses setup by 22 ps on 53 endpoints, hold by 10 ps at FF on
10 input paths, the slew limit on 33 pins and the clock-pin slew limit on 17, as listed under "Status". The port
register skew, DRC, IR drop and every other check pass.

## Targets

Figures name their run (records in `runs/runs.rst`) and commit. Timing, power and IR drop rest on the typical-only
SRAM Liberty with a 10% derate and on the SRAM powers of the specification, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, sustained uniform workload | at least 6.0 | 6.36 | bench `+test=workload`, run 6, commit 71a6937 |
| Slowest port, lookups per cycle | at least 0.5 | 0.77 | bench `+test=workload`, run 6 |
| Latency without slot wait, worst port and bank pair | at most 12 cycles | 11 | bench `+test=latency`, run 6 |
| Slot wait, spread over the 8 rotation phases | at most 7 cycles | 7 | bench `+test=latency`, run 6 |
| Empty-queue latency under load (not held behind an earlier response) | at most 19 cycles | 18 | bench `+test=workload`, run 6 |
| Latency spread over banks | 0 | 0 | bench `+test=latency`, run 6 |
| Setup, func, SS, extracted | slack at least 0 | -21.8 ps (53 endpoints, -0.37 ns in all); +0.4 ps after the ECO stage (trial 6E), estimate | sign-off `slack`, run 6 and trial 6E |
| Hold, SS and FF, extracted | slack at least 0 | +0.6 ps at SS, -10.2 ps at FF (10 endpoints), estimate | sign-off `slack`, run 6 |
| Scan shift, 100 MHz | slack at least 0 | setup 761 ps, hold as in func | sign-off `slack`, run 6 |
| Farthest crossbar paths, slice 0 to slice 7, SS | close in one cycle | request +103.5 and +172.3 ps, response +31.5 and +7.2 ps | `scripts/report_crossbar.tcl` on the final database, run 6 |
| Port registers from the mean clock arrival | 5% of the period (41.65 ps) | 29.3 ps at SS, 23.1 ps at TT, 27.4 ps at FF | sign-off `clocks`, run 6 |
| Clock-pin slew at TT | 60 ps | 89.5 ps on 17 pins | sign-off `clocks`, run 6 |
| Static IR drop per rail | 2.5% | VDD 1.94%, VSS 2.15% (15.0 mV), estimate | sign-off `ir`, run 6 |
| Power, workload | none set | 145.4 mW, 109.2 mW of it in the macros, estimate | sign-off `power`, run 6 |
| DRC | no class of error beyond a stock block's | none in the 80 of 400 windows that the deck ran on (32,965 markers in 14 rules that stock blocks break too) | sign-off `drc`, run 6 |
| LVS, antennas, routing | clean | pass (metal traced to the cells' pins; the kit has no LVS deck and no antenna rules) | sign-off `lvs`, `antenna`, `routing`, run 6 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | `make cell-report`, run 6 |
| Outline | 4:1 at 50% starting utilization | core 390.528 x 97.2 um, 49.8%, 56.9% after routing | `make check-floorplan`, run 6 |
| Placed cells | about 51,000 | 42,467 after synthesis, 43,255 placed, 50,281 after the clock tree, 51,734 routed, plus 5,546 taps, QUEUE_DEPTH 4 | run 6 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30; control logic 100% | sign-off `mutants`, run 6 |
| Coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | sign-off `coverage`, run 6 |

## Status

RTL freeze is declared at commit 1fb0035 with QUEUE_DEPTH 4 (`doc/plan.rst`, section "RTL freeze"), and the outline
is fixed from that synthesis. The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
(`doc/design_review.rst`), the Murphi models (`doc/model_checking.rst`), the reference model, the RTL and the
eleven-run testbench are complete. In run 6 sign-off found no failing item in size, design, bench, coverage, mutants,
gate-level simulation, equivalence, structure, crossings, placement, macros, grid, routing, antennas (the kit has no
antenna rules), power, IR drop, DRC, LVS (metal traced to the cells' pins, as the kit has no LVS deck), corners,
parasitics, constraints, exceptions and goals. Its verdict was FAIL rather than OPEN only because the pending row of
`drc` had nothing left to cover, and that row is now removed. The lock check was not applicable in the clean clone,
which has no lock beside it, and passes in the working checkout. The record check wrote `runs/signoff.csv` again, so
its first comparison is still to come.

Open, each in `signoff/pending` with its figure and cause:

- Setup (-21.8 ps, 53 endpoints) on the SEC-DED correction into the bank result registers, whose last gate drives
  23 fF. The route stage's repair left -47 ps on global routes. The ECO stage, which now runs between routing and
  finish, met it on run 6's routed database (+0.4 ps, trial 6E, stages run by hand), so the item waits for the next
  clean run.
- Hold (-10.2 ps at FF, 10 endpoints) on `cfg_out_ready` into the answer and agent registers: a 58 ps input path
  into registers of the free tree that arrive 55 ps after the mean at FF, which the hold repair did not mend
  (RSZ-0064).
- Slew (33 pins over 320 ps): the response crossbar nets by up to 32 ps, which the 10% margin of the repair on global
  routes did not cover, and one `scan_en` input of a clock gate at 496 ps, since `scan_en` is under case analysis in
  both modes and the repair after placement is the only one that sizes its tree.
- Clock-pin slew (89.5 ps at TT against 60 ps, 17 pins) on leaf nets of the bank return branches.
- Port register skew passed in run 6 (29.3 ps) but not in run 7 (75.9 ps, 3 of 840 registers), a second clean run
  with the scan flops sized by the repair, which was no better on any figure and was not kept. The balance holds the
  tree to about 40 ps on placement estimates, and routing moves single branches by more, so the pass has no margin.

`make eco` swaps RVT cells on failing setup paths to their LVT twins, which share the layout, on the routed block's
extraction, and `finish` reads its database. Run 6 predates it; the run record "ECO stage on run 6" gives the trial.

Known weaknesses of the bench: two mutants survive. One changes only a corrected check bit, which no output carries,
and one only rewrites a reorder SRAM word with the value it already holds. The check that catches a port that never
yields assumes that the configuration path to the ports has a fixed length, which the design has but the interface
does not promise. The ingress case of a lookup held behind three older entries cannot be told apart at the ports,
since its response also waits for the earlier ones.

Own checks of run 6, on the final database: scan shift through all eight chains (1,260 and 1,261 flops) passes, the
four-state reset simulation passes, the SLVT share is 0% at 56.9% utilization, and the floorplan check passes. The
clock report gives 352 to 448 ps of insertion at SS and 220 to 287 ps at FF.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early`, and the floorplan check |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish`, `views` | the flow, one database per stage in `build/nbr_table/`; a stage reruns when the content of its inputs changes |
| `make eco` | extraction of the routed block, then threshold-voltage swaps on its failing setup paths; `finish` reads the result |
| `make signoff` | the whole flow from a clean checkout to GDS and views, `signoff run signoff/nbr_table.toml`, then the own checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make scan-shift`, `reset-four-state` | Icarus simulations of a scan shift through every chain and of reset from an unknown state |
| `make cell-report`, `clock-report`, `check-floorplan` | SLVT share and utilization, clock insertion and spread at SS and FF, and the floorplan and scan targets |
| `make hold-report` | the hold delay cells of a stage database, counted by the register pin that each chain delays |
| `make views`, `view-readback` | the hand-off views in `build/nbr_table/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes), and their read-back as a macro in an empty top |
| `make pin-order`, `floorplan-record` | `doc/pin_order.csv` and `doc/floorplan_tables.rst` from the final database, with a check of the pin order |
| `make latency-table LATENCY_RUN="run N"` | the latency table and the workload on the RTL and the final netlist, with the farthest crossbar paths at SS and FF, into `doc/latency.rst` |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |
| `make model-test`, `make model-schedule` | the reference model's self-test and the scheduling model |

The test command is `.ci/run`, which installs what it uses and runs `make ci`. `THREADS` sets the thread count of
every tool (default 8). `build/` may be a link to a scratch folder.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and the ASAP7 platform files of OpenROAD-flow-scripts in `/opt/orfs/flow/platforms/asap7`,
none of which is copied here. Python 3 runs the project's own scripts. ImageMagick scales the pictures in `runs/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `nbr_table` |
| `sim/` | simulation models of the two SRAM macros and the clock gate cell |
| `tb/` | the self-checking testbench |
| `model/` | the reference model, the scheduling model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow, one file per stage |
| `scripts/` | the project's own Python and Tcl checks and helpers |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/cases/` | the own checks' testbenches |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | run table, run records, sign-off record and pictures |
