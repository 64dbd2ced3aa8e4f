# nbr_table: eight-port neighbor table

`nbr_table` is the neighbor (ARP/ND) table of an 8x400GbE router: eight forwarding pipelines each send a 12-bit
neighbor index and get back the destination MAC address and egress port, in request order. It holds 4,096 SEC-DED
protected entries in sixteen 256x64 bank SRAMs, restores order per port in eight 64x64 reorder SRAMs, and takes
configuration packets on a 32-bit stream. It is one flat block in ASAP7 at 1.2 GHz (833 ps).

![Routed block, run 11](runs/images/final.png)

The block is **not signed off**. The RTL is frozen and passes its testbench, coverage and mutants. Run 9 is the best
`make signoff` from a clean checkout so far (commit 4e2887e, 8 threads, with the lock compared): setup, slew, DRC,
LVS, IR drop, the outline goal and every other check pass, and the own scripts pass. It misses hold at FF by 4.5 ps
on 2 endpoints, the port register rule (64.2 ps at SS against 41.65 ps, 7 of 839 registers) and the clock-pin slew
limit (182 ps at TT on 23 pins), as listed under "Status". Run 10 (commit 3b01d8f) fixed the SRAM hold paths but
failed on one free-tree clock net around slice 3 whose buffer stood 40 to 70 um from its loads (slew 381 ps at SS).
Run 11 (commit 6b91958), the latest clean run, rebuilt the tree stage on global-route estimates: every slew limit is
met again, but hold misses by 31.5 ps at FF on 22 endpoints, port registers stand up to 69.0 ps from the mean (42 of
839), and 4 clock pins reach 106 ps at TT, all but the last on one late branch above the configuration agent
(`runs/runs.rst`, "Run 11"). The targets below keep run 9's figures, the best so far; `runs/signoff.csv` and
`signoff/pending` are run 11's. After run 11 the tree stage also gives registers behind a macro a leaf buffer of
their own (judged on one global route only; no clean run has it).

## Targets

Figures name their run (records in `runs/runs.rst`) and commit. Timing, power and IR drop rest on the typical-only
SRAM Liberty with a 10% derate and on the SRAM powers of the specification, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, sustained uniform workload | at least 6.0 | 6.36, the same on RTL and on the final netlist | bench `+test=workload`, run 9, commit 4e2887e; `doc/latency.rst` |
| Slowest port, lookups per cycle | at least 0.5 | 0.77 | bench `+test=workload`, run 9 |
| Latency without slot wait, worst port and bank pair | at most 12 cycles | 11, all 512 port, bank and phase cells equal on RTL and netlist | bench `+test=latency`, run 9; `doc/latency.rst` |
| Slot wait, spread over the 8 rotation phases | at most 7 cycles | 7 | bench `+test=latency`, run 9 |
| Empty-queue latency under load (not held behind an earlier response) | at most 19 cycles | 18 | bench `+test=workload`, run 9 |
| Latency spread over banks | 0 | 0 | bench `+test=latency`, run 9 |
| Setup, func, SS, extracted | slack at least 0 | +10.2 ps | sign-off `slack`, run 9 |
| Hold, SS and FF, extracted | slack at least 0 | +7.0 ps at SS, -4.5 ps at FF (2 endpoints) | sign-off `slack`, run 9 |
| Scan shift, 100 MHz | slack at least 0 | setup +765 ps (the worst is the `rst_n` bound; the shift paths have more), hold as in func | sign-off `slack`, run 9 |
| Farthest crossbar paths, slice 0 to slice 7 | close in one cycle | setup at SS: request +113.4 and +165.1 ps, response +70.5 and +15.2 ps; hold at FF +72.9 ps or more | `make latency-table` on the final database, run 9 |
| Port registers from the mean clock arrival | 5% of the period (41.65 ps) | 64.2 ps at SS, 70.7 ps at TT, 74.2 ps at FF (7 of 839 over) | sign-off `clocks`, run 9 |
| Clock-pin slew at TT | 60 ps | 182.0 ps on 23 pins | sign-off `clocks`, run 9 |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over | sign-off `electrical`, run 9 |
| Static IR drop per rail | 2.5% | VDD 1.94%, VSS 2.15% (15.0 mV), estimate | sign-off `ir`, run 9 |
| Power, workload | none set | 146.4 mW, 109.2 mW of it in the macros, estimate | sign-off `power`, run 9 |
| DRC | no class of error beyond a stock block's | none in the 80 of 400 windows that the deck ran on (33,329 markers in 15 rules that stock blocks break too) | sign-off `drc`, run 9 |
| LVS, antennas, routing | clean | pass (metal traced to the cells' pins; the kit has no LVS deck and no antenna rules) | sign-off `lvs`, `antenna`, `routing`, run 9 |
| SLVT share | at most 25% of cells | 0% (the ECO stage may use SLVT and needed none) | `make cell-report`, run 9 |
| Outline | 4:1 at 50% starting utilization, die at most 39,020 um2 | die 392.688 x 99.36 um (39,017.5 um2), core 390.528 x 97.2 um, 49.8%, 57.3% after routing | sign-off `goals`, `make check-floorplan`, run 9 |
| Placed cells | about 51,000 | 42,467 after synthesis, 43,255 placed, 50,697 after the clock tree, 53,275 routed (5,435 of them hold delay cells), plus 5,546 taps, QUEUE_DEPTH 4 | run 9 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30; control logic 100% | sign-off `mutants`, run 9 |
| Coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | sign-off `coverage`, run 9 |

## Status

RTL freeze is declared at commit 1fb0035 with QUEUE_DEPTH 4 (`doc/plan.rst`, section "RTL freeze"), and the outline
is fixed from that synthesis. The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
(`doc/design_review.rst`), the Murphi models (`doc/model_checking.rst`), the reference model, the RTL and the
eleven-run testbench are complete. The hand-off views are built by `make views` and read back by `make
view-readback` (`runs/views_readback.rst`); the integration notes, the floorplan record, the pin order and the latency
table are in `doc/`, and the release note draft in `doc/release.rst`. Release 1.0 is not declared, since the block is
not signed off.

In run 9 sign-off found no failing item in size, design, bench, coverage, mutants, gate-level simulation,
equivalence, structure, crossings, placement, macros, grid, routing, antennas (the kit has no antenna rules), power,
IR drop, DRC, LVS (metal traced to the cells' pins, as the kit has no LVS deck), corners, parasitics, constraints,
exceptions, goals and lock. Its electrical check failed only because its pending row had nothing left to cover, and
that row is now removed. The record check wrote `runs/signoff.csv` from run 9.

Open, each in `signoff/pending` with its figure and cause; the pending rows give run 11's figures, the list below
run 9's, and "Run 10" and "Run 11" in `runs/runs.rst` give the later runs' causes (in run 11 one late branch above
the configuration agent, seen at FF and not by the tree stage trials, which judged at SS):

- Hold at FF (-4.5 ps, 2 endpoints): two register paths into slice 7's reorder SRAM that met the route stage's 10 ps
  margin on global-route estimates. The ECO stage's hold step can only swap cells to slower flavours, and these paths
  have no LVT cell. Delay cells with an ECO route were tried on run 9's routed database and stopped at 1,436 routing
  violations after the first pass, so they are not in the flow.
- Port registers (64.2 ps at SS, 7 of 839 over 41.65 ps): once routed, one branch of the free tree around slice 3 and
  the leaves under slice 3's read gate arrive up to 479 ps against a mean of 398 ps, though the tree stage held every
  register to 400 to 438 ps on placement estimates. Run 6 passed and runs 7 and 9 failed on the same register
  (`gen_slice[3].u_reorder.resp_valid`), so this rule has had three well-founded attempts (port alignment in run 5,
  the balance in runs 6 and 7, the balance with leaf splits in run 9) and is not met.
- Clock-pin slew (182 ps at TT, 23 pins): two bank return leaf nets whose BUFx24 stands 40 um from its registers,
  next to the tree builder's dummy load. The tree stage's leaf move and leaf split skipped any net that drives a
  buffer, so they took neither net. The tree stage now moves a dummy load with its buffer; on run 9's placement that
  put both buffers among their registers, but no clean run has it yet.

Known weaknesses of the bench: two mutants survive. One changes only a corrected check bit, which no output carries,
and one only rewrites a reorder SRAM word with the value it already holds. The check that catches a port that never
yields assumes that the configuration path to the ports has a fixed length, which the design has but the interface
does not promise. The ingress case of a lookup held behind three older entries cannot be told apart at the ports,
since its response also waits for the earlier ones.

Own checks of run 9, on the final database: scan shift through all eight chains (1,260 and 1,261 flops) passes, the
four-state reset simulation passes, the SLVT share is 0% at 57.3% utilization, and the floorplan check passes. The
clock report gives 331 to 479 ps of insertion at SS and 203 to 329 ps at FF. The read-back of the views, the pin
order check and the latency table pass on run 9's final database.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early`, and the floorplan check |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish`, `views` | the flow, one database per stage in `build/nbr_table/`; a stage reruns when the content of its inputs changes |
| `make eco` | extraction of the routed block, then threshold-voltage swaps, one corner a session: to slower cells on hold paths at FF and to faster cells on setup paths at SS; `finish` reads the result |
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
