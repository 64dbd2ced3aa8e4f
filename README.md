# nbr_table: eight-port neighbor table

`nbr_table` is the neighbor (ARP/ND) table of an 8x400GbE router: eight forwarding pipelines each send a 12-bit
neighbor index and get back the destination MAC address and egress port, in request order. It holds 4,096 SEC-DED
protected entries in sixteen 256x64 bank SRAMs, restores order per port in eight 64x64 reorder SRAMs, and takes
configuration packets on a 32-bit stream. It is one flat block in ASAP7 at 1.2 GHz (833 ps).

![Routed block, run 5](runs/images/final.png)

The block is **not signed off**. The RTL is frozen and passes its testbench, coverage and mutants. The layout has
been taken through routing to GDS and hand-off views, and one whole `signoff run` has judged it (run 5): it misses
setup by 208 ps and hold by 58 ps, the port register skew, the slew limits and one DRC rule, as listed under
"Status".

## Targets

Figures name their run (records in `runs/runs.rst`) and commit. Timing, power and IR drop rest on the typical-only
SRAM Liberty with a 10% derate and on the SRAM powers of the specification, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, sustained uniform workload | at least 6.0 | 6.36 | bench `+test=workload`, run 5, commit 1fb0035 |
| Slowest port, lookups per cycle | at least 0.5 | 0.77 | bench `+test=workload`, run 5 |
| Latency without slot wait, worst port and bank pair | at most 12 cycles | 11 | bench `+test=latency`, run 5 |
| Slot wait, spread over the 8 rotation phases | at most 7 cycles | 7 | bench `+test=latency`, run 5 |
| Empty-queue latency under load (not held behind an earlier response) | at most 19 cycles | 18 | bench `+test=workload`, run 5 |
| Latency spread over banks | 0 | 0 | bench `+test=latency`, run 5 |
| Setup, func, SS, extracted | slack at least 0 | -208 ps (108 endpoints), estimate | sign-off `slack`, run 5 |
| Hold, SS and FF, extracted | slack at least 0 | -18 ps at SS, -58 ps at FF, estimate | sign-off `slack`, run 5 |
| Scan shift, 100 MHz | slack at least 0 | setup 745 ps, hold as in func | sign-off `slack`, run 5 |
| Farthest crossbar paths, slice 0 to slice 7, SS | close in one cycle | request +141 and +129 ps, response +32 and -93 ps | `scripts/report_crossbar.tcl` on the final database, run 5 |
| Port registers from the mean clock arrival | 5% of the period (41.65 ps) | 172 ps at SS, 145 ps at FF | sign-off `clocks`, run 5 |
| Clock-pin slew at TT | 60 ps | 219 ps on 127 pins | sign-off `clocks`, run 5 |
| Static IR drop per rail | 2.5% | VDD 2.01%, VSS 2.28% (16.0 mV), estimate | sign-off `ir`, run 5 |
| Power, workload | none set | 145.8 mW, 109.2 mW of it in the macros, estimate | sign-off `power`, run 5 |
| DRC | no class of error beyond a stock block's | 299 markers of M6.W.2 in the 80 of 400 windows that the deck ran on | sign-off `drc`, run 5 |
| LVS, antennas, routing | clean | pass (metal traced to the cells' pins; the kit has no LVS deck and no antenna rules) | sign-off `lvs`, `antenna`, `routing`, run 5 |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | `make cell-report`, run 5 |
| Outline | 4:1 at 50% starting utilization | core 390.528 x 97.2 um, 49.8%, 57.1% after routing | `make check-floorplan`, run 5 |
| Placed cells | about 51,000 | 42,467 after synthesis, 43,255 placed, 52,578 routed, plus 5,546 taps, QUEUE_DEPTH 4 | run 5 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30; control logic 100% | sign-off `mutants`, run 5 |
| Coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | sign-off `coverage`, run 5 |

## Status

RTL freeze is declared at commit 1fb0035 with QUEUE_DEPTH 4 (`doc/plan.rst`, section "RTL freeze"), and the outline
is fixed from that synthesis. The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
(`doc/design_review.rst`), the Murphi models (`doc/model_checking.rst`), the reference model, the RTL and the
eleven-run testbench are complete. In run 5 sign-off found no failing item in lock, size, design, bench, coverage,
mutants, gate-level simulation, equivalence, structure, crossings, placement, macros, grid, routing, antennas (the
kit has no antenna rules), power, IR drop, LVS (metal traced to the cells' pins, as the kit has no LVS deck),
corners, parasitics, constraints, exceptions and goals, other than pending rows that had become stale and are now
removed. The record check wrote `runs/signoff.csv` in that run, so its first comparison is still to come.

Open, each in `signoff/pending` with its figure and cause:

- Setup (-208 ps) and slew (397 pins over 320 ps): each corrected result bit is broadcast to the selects of all
  eight ports, and its buffer tree was sized on placement estimates. `make eco` repairs the routed block on
  extracted parasitics and reroutes what it changed. On run 5 it met setup, but its detailed route started from
  775,825 violations and was stopped (run record "ECO trial on run 5"), so `finish` does not read it yet.
- Hold (-58 ps at FF, 226 endpoints): on scan inputs between registers of different clock branches, and on the
  configuration inputs, whose registers the port register alignment moved late.
- Port register skew (172 ps) and clock-pin slew (219 ps): the tree builder delays the free registers by about
  100 ps to match the gated branches, and the alignment in `flow/port_clock.tcl` aimed at the latest port register
  instead of the mean of all registers, which is the reference of the port budgets.
- DRC: the via stacks from the M5 straps to the 1.6 um M8 straps leave M6 pads wider than the 640 nm maximum.

Known weaknesses of the bench: two mutants survive. One changes only a corrected check bit, which no output carries,
and one only rewrites a reorder SRAM word with the value it already holds. The check that catches a port that never
yields assumes that the configuration path to the ports has a fixed length, which the design has but the interface
does not promise. The ingress case of a lookup held behind three older entries cannot be told apart at the ports,
since its response also waits for the earlier ones.

Own checks of run 5, on the final database: scan shift through all eight chains (1,260 and 1,261 flops) passes, the
four-state reset simulation passes, the SLVT share is 0%, and the floorplan check passes. The clock report gives
302 to 560 ps of insertion at SS and 189 to 393 ps at FF.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early`, and the floorplan check |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `finish`, `views` | the flow, one database per stage in `build/nbr_table/`; a stage reruns when the content of its inputs changes |
| `make eco` | timing repair of the routed block on extracted parasitics (a trial stage that `finish` does not read yet) |
| `make signoff` | the whole flow from a clean checkout to GDS and views, `signoff run signoff/nbr_table.toml`, then the own checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make scan-shift`, `reset-four-state` | Icarus simulations of a scan shift through every chain and of reset from an unknown state |
| `make cell-report`, `clock-report`, `check-floorplan` | SLVT share and utilization, clock insertion and spread at SS and FF, and the floorplan and scan targets |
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
