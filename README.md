# nbr_table: eight-port neighbor table

`nbr_table` is the neighbor (ARP/ND) table of an 8x400GbE router: eight forwarding pipelines each send a 12-bit
neighbor index and get back the destination MAC address and egress port, in request order. It holds 4,096 SEC-DED
protected entries in sixteen 256x64 bank SRAMs, restores order per port in eight 64x64 reorder SRAMs, and takes
configuration packets on a 32-bit stream. It is one flat block in ASAP7 at 1.2 GHz (833 ps).

![Routed block, run 20](runs/images/final.png)

This is release 1.3, commit bf92d39, which puts 1,000 spare cells into the base layers for later metal-only changes
and brings the port registers within 35 ps of the mean clock arrival. It changes no RTL, pin, outline or power grid.
Run 20, a `make signoff SIGNOFF_FLAGS=--record` of that commit from an empty build folder in a clean clone (8 threads,
with the lock compared), gives **SIGNOFF PASS**, and the own scripts pass. `signoff run --release` on the same build
gives SIGNOFF PASS too. Release 1.2 (commit 853f7ef) and release 1.1 (commit 77819fb) still build from their commits.
The RTL is frozen and passes its testbench, coverage and mutants. `doc/release.rst` is the release note.

## Targets

Figures name their run (records in `runs/runs.rst`) and commit. Run 20 built release 1.3 (commit bf92d39). The bench
figures are the same in runs 15 to 20, since the RTL and the testbench did not change. Timing, power and IR drop rest
on the typical-only SRAM Liberty with a 10% derate and on the SRAM powers of the specification, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, sustained uniform workload | at least 6.0 | 6.36, the same on RTL and on the final netlist | bench `+test=workload`, run 20; `doc/latency.rst` |
| Slowest port, lookups per cycle | at least 0.5 | 0.77 | bench `+test=workload`, run 20 |
| Latency without slot wait, worst port and bank pair | at most 12 cycles | 11, all 512 port, bank and phase cells equal on RTL and netlist | bench `+test=latency`, run 20; `doc/latency.rst` |
| Slot wait, spread over the 8 rotation phases | at most 7 cycles | 7 | bench `+test=latency`, run 20 |
| Empty-queue latency under load (not held behind an earlier response) | at most 19 cycles | 18 | bench `+test=workload`, run 20 |
| Latency spread over banks | 0 | 0 | bench `+test=latency`, run 20 |
| Setup, func, SS, extracted | slack at least 0 | +18.9 ps | sign-off `slack`, run 20 |
| Hold, SS and FF, extracted | slack at least 0 | +14.7 ps at SS, +6.5 ps at FF | sign-off `slack`, run 20 |
| Scan shift, 100 MHz | slack at least 0 | setup +770 ps (the worst is the `rst_n` bound; the shift paths have more), hold as in func | sign-off `slack`, run 20 |
| Farthest crossbar paths, slice 0 to slice 7 | close in one cycle | setup at SS: request +113.2 and +127.4 ps, response +51.9 and +116.4 ps; hold at FF +88.4 ps or more | `make latency-table` on the final database, run 20 |
| Port registers from the mean clock arrival | 5% of the period (41.65 ps); 35 ps at every corner (release 1.3) | 24.5 ps at SS, 15.6 ps at TT, 19.2 ps at FF (0 of 842 over) | sign-off `clocks` and goal `port_skew_ns`, run 20 |
| Clock-pin slew at TT | 60 ps | 21.9 ps, no pin over | sign-off `clocks`, run 20 |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over (worst slew 273 ps at SS) | sign-off `electrical`, run 20 |
| Static IR drop per rail | 2.5% | VDD 1.94%, VSS 2.15% (15.0 mV), estimate | sign-off `ir`, run 20 |
| Power, workload | none set | 144.2 mW, 109.2 mW of it in the macros and 35.0 mW outside them (clock network 13.7 mW, hold delay cells 0.4 mW, spare cells 0.1 mW), estimate | sign-off `power`, run 20 |
| DRC | no class of error beyond a stock block's | none in the 80 of 400 windows that the deck ran on (38,156 markers in 14 rules that stock blocks break too) | sign-off `drc`, run 20 |
| LVS, antennas, routing | clean | pass (metal traced to the cells' pins; the kit has no LVS deck and no antenna rules) | sign-off `lvs`, `antenna`, `routing`, run 20 |
| SLVT share | at most 25% of cells | none of 50,395 cells | `make cell-report`, run 20 |
| Outline | 4:1 at 50% starting utilization, die at most 39,020 um2 | die 392.688 x 99.36 um (39,017.5 um2), core 390.528 x 97.2 um, 49.8%, 56.2% after routing | sign-off `goals`, `make check-floorplan`, run 20 |
| Placed cells | about 51,000 | 42,467 after synthesis, 50,395 routed, plus 1,000 spare cells and 5,546 taps, QUEUE_DEPTH 4 (release 1.2: 51,678) | `make cell-report`, run 20 |
| Spare cells (release 1.3) | about 2% of placed cells; every cell within 30 um of a spare of each logic kind and 50 um of a spare flop | 1,000 in 50 clusters (1.98%): 136 INVx1, 84 BUFx2, 136 NAND2x1, 136 NOR2x1, 102 AOI21x1, 102 OAI21x1, 68 AO22x1, 68 XOR2x2, 68 SDFHx1, 50 tie-high and 50 tie-low; farthest cell 28.4 um (logic), 28.6 um (flop) | `make spare-report`, run 20 |
| Hold delay cells (release 1.3) | no more than release 1.2's 3,476 | 2,500: 547 on scan inputs, 477 on functional register inputs, 1,033 on SRAM inputs, 443 on chains that reach several | `make hold-report`, run 20 |
| Clock network power, power outside the macros (release 1.3) | reported | 13.65 mW (release 1.2: 13.28), 35.0 mW (35.5), of which the spares 0.10 mW | sign-off `power`, run 20 |
| Register clock arrival | reported | 397 to 457 ps at SS (mean 421), 251 to 292 ps at FF (mean 267); release 1.2: 436 to 567 and 267 to 420 ps | `make clock-report`, run 20 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30; control logic 100% | sign-off `mutants`, run 20 |
| Coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | sign-off `coverage`, run 20 |
| Timing models against the flat analysis | never optimistic, the worst port of each group within 5 ps | no optimistic arc of 1,343 port figures at SS, TT and FF (largest pessimism 0.01 ps); under an empty top, every port group's worst slack 0.02 to 0.29 ps below flat at SS and FF | `make liberty-summary MODEL_COMPARE=1`, `make view-readback`, run 20 |

## Status

RTL freeze is declared at commit 1fb0035 with QUEUE_DEPTH 4 (`doc/plan.rst`, section "RTL freeze"), and the outline
is fixed from that synthesis. The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
(`doc/design_review.rst`), the Murphi models (`doc/model_checking.rst`), the reference model, the RTL and the
eleven-run testbench are complete. The hand-off views are built by `make views` and read back by `make
view-readback` (`runs/views_readback.rst`). The integration notes, the floorplan record, the pin order and the latency
table are in `doc/`, written from run 20's final database.

Signed off in run 20 (release 1.3), as in runs 15, 16 and 18 (releases 1.0 to 1.2): every sign-off check passed or
had nothing to judge (frozen, antenna, rebuilt, levels, faults and record), the project's goal of 35 ps on the port
registers among them. The record check wrote `runs/signoff.csv` from run 20, since the wire length moved by more than
its 2%. `signoff/pending` is empty.

Release 1.3 adds spare cells after global placement (`flow/spares.tcl`): clusters of tied gates and scan flops on a
regular pitch in the north and south bands, at both mouths of every bank channel and inside the configuration
agent's channel, `dont_touch` except the flops, which hang on free clock leaves and sit in the chains. The plan
derives their mix, count and reach (`doc/plan.rst`, section "Spare cells"), and the integration notes say how a
metal-only change uses them (`doc/integration.rst`, section "Metal-only changes"). The tree stage's balance now
routes incrementally after its first global route, every global route of the tree and route stages is
resistance-aware, and a last step brings both late and early port registers within 28 ps on the routes it measures.
The first full candidate, run 19, was stopped in detailed routing when a fresh route of its tree showed port
registers 68 ps from the mean, because the default router detours clock trunks differently from route to route
(`runs/runs.rst`, sections "Release 1.3 trials on the tree stage", "Run 19" and "Run 20"). With resistance-aware
routes the tree is 55 ps earlier at SS, its spread fell from 131 to 60 ps, and the hold delay cells from 3,476 to
2,500. Release 1.1 writes the timing models from the block's flat analysis, a max and a min library per corner with
`pg_pin` groups; the sign-off command does not judge a block's Liberty against its layout, so `make liberty-summary
MODEL_COMPARE=1` and `make view-readback` are the checks of the models (`runs/views_readback.rst`).

Limits that stay with the release: the balance puts in 1,177 buffers (926 in release 1.2), and the clock network
takes 0.37 mW more. The timing, power and IR figures rest on the typical-only SRAM Liberty with a 10% derate. The kit
has no LVS deck and no antenna rules, and the DRC deck ran on 80 of the die's 400 windows. The models cover the
`func` mode only, and their case with a `BUFx16f_ASAP7_75t_R` on `clk` was read back on run 18's views only
(`doc/integration.rst`, sections "Timing models" and "Known limits"). The hold margins of the tree and route stages
were set from run 16's measurement; run 20's resistance-aware global routes read the SRAM inputs' hold 42 ps too
optimistic at the 95th percentile, against the 24 ps margin, and hold at FF still passes by 6.5 ps (`runs/runs.rst`,
section "Run 20").

Known weaknesses of the bench: two mutants survive. One changes only a corrected check bit, which no output carries,
and one only rewrites a reorder SRAM word with the value it already holds. The check that catches a port that never
yields assumes that the configuration path to the ports has a fixed length, which the design has but the interface
does not promise. The ingress case of a lookup held behind three older entries cannot be told apart at the ports,
since its response also waits for the earlier ones. A scan chain can still take a leaf that failed the hop test last,
from the east end, which adds a long hop (`doc/design_review.rst`, row 25). A spare flop has no reset, so a fix that
needs one spends a spare gate on it.

Own checks of run 20, on the final database: scan shift through all eight chains (1,268 and 1,269 flops, 1,525
cycles) passes, the four-state reset simulation passes, the SLVT share is 0 at 56.2% utilization, the spare report
and the floorplan check pass. The clock report gives 397 to 457 ps of insertion at SS and 251 to 292 ps at FF for the
registers. The pin order check, the latency table, the read-back of the views with its flat comparison and the model
comparison pass on run 20's final database.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early`, and the floorplan check |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish`, `views` | the flow, one database per stage in `build/nbr_table/`; a stage reruns when the content of its inputs changes |
| `make eco` | extraction of the routed block, then threshold-voltage swaps, one corner a session: to slower cells on hold paths at FF and to faster cells on setup paths at SS; `finish` reads the result |
| `make signoff` | the whole flow from a clean checkout to GDS and views, `signoff run signoff/nbr_table.toml`, then the own checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A release is then judged with `signoff run signoff/nbr_table.toml --release --out build/signoff/release` on the same build |
| `make scan-shift`, `reset-four-state` | Icarus simulations of a scan shift through every chain and of reset from an unknown state |
| `make spare-report` | the spare cells of a stage database by kind and cluster, with checks of their ties, supplies, clocks and chains and their reach from every standard cell |
| `make cell-report`, `clock-report`, `check-floorplan` | SLVT share and utilization, clock insertion and spread at SS and FF with the buffer levels and balance buffers of each register group, and the floorplan and scan targets |
| `make hold-report` | the hold delay cells of a stage database, split by the class of the pins behind them (scan, functional register, SRAM, port) and counted by the pin that each chain delays |
| `make hold-gap` | how far the placement and global-route estimates of hold slack at FF stand from the extraction of the final database, by endpoint class (run after `make clock-report`) |
| `make views`, `view-readback` | the hand-off views in `build/nbr_table/views/` (GDS, LEF, Liberty max and min libraries at SS, TT and FF, netlist, SPEF, SDC of both modes), and their read-back as a macro in an empty top, compared with the flat analysis of the same budgets at SS and FF |
| `make pin-order`, `floorplan-record` | `doc/pin_order.csv`, `doc/floorplan_tables.rst` and `doc/spare_tables.rst` from the final database, with a check of the pin order |
| `make liberty-summary` | the port timing of the Liberty models by port group, as given in the integration notes; with `MODEL_COMPARE=1`, every port's arcs against the flat analysis of the final database at SS, TT and FF, failing on an optimistic arc |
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
