# nbr_table: eight-port neighbor table

`nbr_table` is the neighbor (ARP/ND) table of an 8x400GbE router: eight forwarding pipelines each send a 12-bit
neighbor index and get back the destination MAC address and egress port, in request order. It holds 4,096 SEC-DED
protected entries in sixteen 256x64 bank SRAMs, restores order per port in eight 64x64 reorder SRAMs, and takes
configuration packets on a 32-bit stream. It is one flat block in ASAP7 at 1.2 GHz (833 ps), and a second speed grade
at 1.33 GHz (750 ps) is being closed as release 1.5.

![Routed block, run 28](runs/images/final.png)

The signed-off release is release 1.4, commit af2cce5: the error counters count the SRAM reads of lookups only, and a
`READ` command reports its outcome in its status word alone ("Neighbor table interface", section "Error counters").
It was made as a metal-only change on release 1.3's base layers, and it builds from its commit with that commit's
Makefile (`make signoff` there rebuilds release 1.3's base from bf92d39 and makes the change; its change stage scripts
are kept in `eco/release_1_4/`). Run 22, a `make signoff SIGNOFF_FLAGS=--record` of af2cce5 from an empty build
folder in a clean clone, gave **SIGNOFF PASS** (30 checks passed), and `signoff run --release` on the same build gave
SIGNOFF PASS too. Release 1.3 (commit bf92d39), 1.2 (853f7ef) and 1.1 (77819fb) still build from their commits.
`doc/release.rst` is the release note.

Release 1.4 and every earlier release share one fault. A lookup that reaches its bank queue in the edge in which the
previous lookup of its port and bank leaves it gives up its turn to a waiting configuration access, and is answered a
rotation late (26 cycles after accept against the bound of 12 + 7, in the bench's `hotbank` case). No data is wrong.
Release 1.5 mends it.

Release 1.5 is the 1.33 GHz grade with the mended queue flag: release 1.4's function, the same outline and pin order,
built on all layers from the RTL at 750 ps. Its behavior at the ports is release 1.4's in every cycle but for the
mend (`make lockstep`). This checkout's `make signoff` builds it and judges the one final database under both grades'
configurations, `signoff/nbr_table_fast.toml` (1.33 GHz, with `signoff/nbr_table_fast.limits.toml`) and
`signoff/nbr_table.toml` (1.2 GHz, the specification's limits), so release 1.5 also replaces release 1.4 at 1.2 GHz.

**Release 1.5 is not yet signed off.** Its third attempt, run 28 (commit 763b8a9, a `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder in a clean clone beside the lock), passed every check under both
configurations but one scan path's hold at FF, missed by 0.15 fs, because the ECO stage had taken its launching flop
from RVT to SLVT on one reading of its hold slack. Commit 0c40213 mends the stage, and the run was continued in the
same clone and build folder at 0c40213 from the ECO stage. That database gave **SIGNOFF PASS** under both
configurations, and the own checks passed. A continued build is not a release run, so release 1.5 is declared only
after a clean `make signoff` of 0c40213 or a later commit that changes no stage's input, which builds the same
database, and the `--release` runs on it (`runs/runs.rst`, section "Run 28, release 1.5 attempt 3").

| Figure (run 28, continued at 0c40213) | 1.33 GHz grade | 1.2 GHz grade |
|---|---|---|
| Setup at SS, func | +10.5 ps (`bank_result[347]` to slice 1's reorder capture) | +56.3 ps |
| Hold at FF, TT and SS | +4.0, +9.5 and +6.6 ps (`config_bus[284]` to slice 4's bank SRAM at FF) | the same |
| Slew | none over, worst 299.5 ps against 320 ps | the same |
| Port registers from the mean | 21.5 ps at SS (goal 31 ps), 13.6 at TT, 19.7 at FF | the same (goal 35 ps) |
| Static IR drop, worst rail | 2.38% | 2.15% |
| Power, all and outside the macros | 160.0 and 38.9 mW | 144.2 and 35.0 mW |
| Latency, throughput (bench) | 11 + 7 cycles, spread 0; empty-queue 18 (the worst lookup that joined an empty queue and was not held behind an earlier response, over the workload and its phase of configuration reads and writes; the bound checked in every run); 6.36 lookups per cycle, slowest port 0.77 | the same |
| Placed cells (sign-off's count), SLVT | 52,135; 88 SLVT (0.2%) from the ECO stage | the same database |
| Outline, pin order | die 392.688 x 99.36 um, pin order unchanged | the same database |
| Mutants, coverage | 28 of 30, control 20 of 20; 100% of lines and branches | the same |
| Own checks | scan shift (1,525 cycles), four-state reset, cell, spare and clock reports, floorplan check | the same |
| Views and models | `view-readback` and `liberty-summary MODEL_COMPARE=1` pass (no optimistic arc of 1,343) | the same |

`doc/latency.rst`, `doc/floorplan_tables.rst`, `doc/spare_tables.rst` and `doc/pin_order.csv` are written from run
28's final database, and so are the figures of the integration notes, which name release 1.4's version of the notes.
Not run on run 28: the `--release` runs.

## Targets of release 1.4

Figures name their run (records in `runs/runs.rst`) and commit. The change stage, `make change-paths` and `make
eco-check` named below are those of commit af2cce5. Run 22 built release 1.4: the base from commit bf92d39,
the change from af2cce5. The base is release 1.3's database byte for byte, so the figures that the change cannot move
equal run 20's. Timing, power and IR drop rest on the typical-only SRAM Liberty with a 10% derate and on the SRAM
powers of the specification, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Counting rule (release 1.4) | lookup reads only | the bench's `counters` run passes on the RTL and on the synthesized and final netlists, and fails on release 1.3's RTL | sign-off `bench`, `gatesim`, `faults`, run 22 |
| Metal-only change (release 1.4) | no cell added, removed, resized or moved; base layers, pins, pin order and outline kept | 0, 0, 0, 0; 32 nets routed again, the changed ones; 8 spare AO22 used, 992 spares left | sign-off `frozen`, `make spare-report`, run 22 |
| Lookups per cycle, sustained uniform workload | at least 6.0 | 6.36, the same on RTL and on the final netlist | bench `+test=workload`, run 22 |
| Slowest port, lookups per cycle | at least 0.5 | 0.77 | bench `+test=workload`, run 22 |
| Latency without slot wait, worst port and bank pair | at most 12 cycles | 11, all 512 port, bank and phase cells equal on RTL and netlist | bench `+test=latency`, run 22 |
| Slot wait, spread over the 8 rotation phases | at most 7 cycles | 7 | bench `+test=latency`, run 22 |
| Empty-queue latency under load (not held behind an earlier response) | at most 19 cycles | **missed**: 18 under the earlier check, which took only lookups with no earlier lookup of the port and bank unanswered, in traffic without configuration; release 1.4's RTL answers a lookup that joined an empty queue after 26 cycles in the `hotbank` case | bench `+test=workload`, run 22; bench `+test=hotbank` on release 1.4's port front end |
| Latency spread over banks | 0 | 0 | bench `+test=latency`, run 22 |
| Setup, func, SS, extracted | slack at least 0 | +18.9 ps | sign-off `slack`, run 22 |
| Hold, SS and FF, extracted | slack at least 0 | +14.7 ps at SS, +6.5 ps at FF | sign-off `slack`, run 22 |
| Paths through the changed nets (release 1.4) | slack at least 0 | setup at SS at least +354.3 ps, hold at FF at least +22.5 ps, both modes | `make change-paths`, run 22 |
| Scan shift, 100 MHz | slack at least 0 | setup +770 ps (the worst is the `rst_n` bound; the shift paths have more), hold as in func | sign-off `slack`, run 22 |
| Farthest crossbar paths, slice 0 to slice 7 | close in one cycle | setup at SS: request +112.0 and +127.3 ps, response +51.8 and +116.3 ps; hold at FF +88.4 ps or more | `make latency-table` on the final database, run 22 |
| Port registers from the mean clock arrival | 5% of the period (41.65 ps); 35 ps at every corner | 24.5 ps at SS, 15.6 ps at TT, 19.2 ps at FF (0 of 842 over) | sign-off `clocks` and goal `port_skew_ns`, run 22 |
| Clock-pin slew at TT | 60 ps | 21.9 ps, no pin over | sign-off `clocks`, run 22 |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over (worst slew 273 ps at SS) | sign-off `electrical`, run 22 |
| Static IR drop per rail | 2.5% | VDD 1.94%, VSS 2.15% (15.0 mV), estimate | sign-off `ir`, run 22 |
| Power, workload | none set | 144.3 mW, 109.2 mW of it in the macros and 35.0 mW outside them (clock network 13.7 mW, hold delay cells 0.4 mW, spare cells 0.1 mW), estimate | sign-off `power`, run 22 |
| Wire length (release 1.4) | reported | 444,258 um, of it +491 um in the 32 changed nets (run 20: 443,766 um) | sign-off `routing`, run 22 |
| Routing | clean | pass: 0 violations, opens and shorts; the change stage drew 12 of the changed nets' ends past the held ends that they stopped short of (corner spacing) | sign-off `routing`, run 22 |
| DRC | no class of error beyond a stock block's | pass in the 80 of 400 windows that the deck ran on (38,164 markers in 14 rules that stock blocks break too); two other draws of 80 windows (`--seed 2`, `--seed 3`) on the same final DEF pass as well | sign-off `drc`, run 22 |
| LVS, antennas | clean | pass (metal traced to the cells' pins; the kit has no LVS deck and no antenna rules) | sign-off `lvs`, `antenna`, run 22 |
| SLVT share | at most 25% of cells | none of 50,395 cells | `make cell-report`, run 22 |
| Outline | 4:1 at 50% starting utilization, die at most 39,020 um2 | die 392.688 x 99.36 um (39,017.5 um2), core 390.528 x 97.2 um, 49.8%, 56.2% after routing | sign-off `goals`, `make check-floorplan`, run 22 |
| Placed cells | about 51,000 | 50,395 routed, plus 1,000 spare cells and 5,546 taps, QUEUE_DEPTH 4 (release 1.3's base) | `make cell-report`, run 22 |
| Spare cells | about 2% of placed cells; every cell within 30 um of a spare of each logic kind and 50 um of a spare flop | 1,000 in 50 clusters (1.98%), 8 AO22 used by release 1.4; farthest cell 28.4 um (logic), 28.6 um (flop) from the spares as placed, and 43.1 um from a free AO22 | `make spare-report`, run 22 |
| Hold delay cells | no more than release 1.2's 3,476 | 2,500, those of release 1.3: 547 on scan inputs, 477 on functional register inputs, 1,033 on SRAM inputs, 443 on chains that reach several | `make hold-report`, run 22 |
| Register clock arrival | reported | 397 to 457 ps at SS (mean 421), 251 to 292 ps at FF (mean 267) | `make clock-report`, run 22 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30; control logic 20 of 20 | sign-off `mutants`, run 22 |
| Coverage | 90% of lines and branches | 100% of lines and of branches | sign-off `coverage`, run 22 |
| Timing models against the flat analysis | never optimistic, the worst port of each group within 5 ps | no optimistic arc of 1,343 port figures at SS, TT and FF (largest pessimism 0.01 ps); under an empty top, every port group's worst slack 0.03 to 0.29 ps below flat at SS and 0.02 to 0.18 ps at FF | `make liberty-summary MODEL_COMPARE=1`, `make view-readback`, run 22 |

## Status

RTL freeze is declared at commit 1fb0035 with QUEUE_DEPTH 4 (`doc/plan.rst`, section "RTL freeze"), and the outline
fixed from that synthesis is kept by `flow/floorplan.tcl`. Release 1.4 reopened the freeze for its change of the error
counters, and release 1.5 for changes in the configuration agent that keep the behavior at the ports, each
called for by a path report at 750 ps, and once more for the queue flag of the port front end: a lookup that reaches
its bank queue in the edge in which the previous lookup of its port and bank leaves it now counts as joining an empty
queue, so it never gives up its turn to a configuration access ("Neighbor table interface", section "Latency").
`make lockstep` runs release 1.4's RTL with that one change (`tests/lockstep/queue_flag.patch`) beside the current RTL
on the bench's 12 runs and compares every output port in every cycle, and `make lockstep-fault` sees it fail on a copy
with one response delayed by a cycle; both run in CI. `make lockstep-queue-flag`, outside CI, compares with release
1.4's RTL as it was built, and must differ. The specification (`doc/interface.rst`,
`doc/plan.rst` with the 1.33 GHz grade, its path table and SLVT budget), the review table (`doc/design_review.rst`,
rows 43 to 55 for the grade), the Murphi models (`doc/model_checking.rst`, which do not cover the counters), the
reference model, the RTL and the twelve-run testbench are complete.

The integration notes, the floorplan record, the spare tables, the pin order and the latency table in `doc/` are
written from run 28's final database, the one that release 1.5 is expected to be.

Limits that stay from release 1.4, for release 1.4's block: the balance puts in 1,177 buffers, the timing, power and IR
figures rest on the typical-only SRAM Liberty with a 10% derate, the kit has no LVS deck and no antenna rules, the DRC
deck runs on 80 of the die's 400 windows, and the models cover the `func` mode only (`doc/integration.rst`, sections
"Timing models" and "Known limits"). The hold margins of the route stage are set from run 24's own
measurement (`make hold-gap`): SRAM inputs 34 ps, the 99th percentile of the global-route estimates' optimism (run 24
was built with 24 ps), and register inputs 10 ps. With eight AO22 spares
used, release 1.4's farthest cell stands 43.1 um from a free AO22.

Known weaknesses of the bench: the latency bound is applied only to lookups that can be classed at the ports as
joining an empty queue or not. A lookup whose predecessor of the same port and bank joined a non-empty queue and was
answered directly after the port's previous response has a range of possible turns, and when that range holds the
lookup's accept the bench counts the lookup as undecided and does not bound it. In run 28's sign-off bench the
workload run, where every port offers in every cycle, had 18,651 undecided lookups against 3,875 that joined an empty
queue, and only 18 of those were not held behind an earlier response, so the workload's figure of 18 cycles rests on
18 lookups. Every run prints the same figure, and over all runs it is 18 (29,699 lookups in `saturate` and 6,985 in
`hotbank` not held). Of the 12 runs, 7 fail on the earlier queue flag; the workload, `config`, `race`, `smoke` and
`latency` runs do not. Two mutants survive. One changes only a corrected check bit, which no output carries,
and one only rewrites a reorder SRAM word with the value it already holds. The check that catches a port that never
yields assumes that the configuration path to the ports has a fixed length, which the design has but the interface
does not promise. The ingress case of a lookup held behind three older entries cannot be told apart at the ports,
since its response also waits for the earlier ones. A scan chain can still take a leaf that failed the hop test last,
from the east end, which adds a long hop (`doc/design_review.rst`, row 25). A spare flop has no reset, so a fix that
needs one spends a spare gate on it. The `counters` run checks exact counts only while nothing is in flight, and under
traffic it holds the counters to the scoreboard's ranges and to the exactly-once sum of `CLEAR_COUNTERS`; the order
of a `READ` and a lookup at the bank cannot be seen at the ports, so its sweep judges the order by which is answered
first. The lockstep run starts both copies from zeros, so it does not compare registers that no reset clears before
their first load.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs: sign-off's lock, design, bench, coverage and mutants checks under the fast configuration, the lockstep run and its fault, the flow through global placement at 750 ps with its constraint checks, `signoff run --early`, and the floorplan check |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish`, `views` | the all-layer flow of the RTL in this checkout, one database per stage in `build/nbr_table/`; a stage reruns when the content of its inputs changes |
| `make eco` | extraction of the routed block, then threshold-voltage swaps, one corner a session: to slower cells on hold paths at FF and to faster cells on setup paths at SS; `finish` reads the result |
| `make signoff` | release 1.5 from a clean checkout: every layer from the RTL at 750 ps and the views, then `signoff run` with `signoff/nbr_table_fast.toml` and `signoff/nbr_table.toml` side by side on the one final database, and the own checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A release is then judged with `signoff run CONFIG --release` under each configuration on the same build |
| `make lockstep`, `lockstep-fault` | release 1.4's RTL (af2cce5) with the queue flag of `tests/lockstep/queue_flag.patch` beside the current RTL under the bench's 12 runs, every output port compared in every cycle (Verilator), and the same run required to fail with `tests/faults/lockstep_response_delay.patch` |
| `make lockstep-queue-flag` | the same with release 1.4's RTL as built, which must differ (outside CI) |
| `make scan-shift`, `reset-four-state` | Icarus simulations of a scan shift through every chain and of reset from an unknown state |
| `make spare-report` | the spare cells of a stage database by kind and cluster, with checks of their ties, supplies, clocks and chains and their reach from every standard cell |
| `make cell-report`, `clock-report`, `check-floorplan` | SLVT share and utilization, clock insertion and spread at SS and FF with the buffer levels and balance buffers of each register group, and the floorplan and scan targets |
| `make hold-report` | the hold delay cells of a stage database, split by the class of the pins behind them (scan, functional register, SRAM, port) and counted by the pin that each chain delays |
| `make hold-gap` | how far the placement and global-route estimates of hold slack at FF stand from the extraction of the final database, by endpoint class (run after `make clock-report`) |
| `make views`, `view-readback` | the hand-off views in `build/nbr_table/views/` (GDS, LEF, Liberty max and min libraries at SS, TT and FF, netlist, SPEF, SDC of both modes for each grade), and their read-back as a macro in an empty top, compared with the flat analysis of the same budgets at SS and FF |
| `make pin-order`, `floorplan-record` | `doc/pin_order.csv`, `doc/floorplan_tables.rst` and `doc/spare_tables.rst` from the final database, with a check of the pin order |
| `make liberty-summary` | the port timing of the Liberty models by port group, as given in the integration notes; with `MODEL_COMPARE=1`, every port's arcs against the flat analysis of the final database at SS, TT and FF, failing on an optimistic arc |
| `make latency-table LATENCY_RUN="run N"` | the latency table and the workload on the RTL and the final netlist, with the farthest crossbar paths at SS and FF, into `doc/latency.rst` |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |
| `make model-test`, `make model-schedule` | the reference model's self-test and the scheduling model |

The report targets read `DB_DIR` and `WORK_DIR`, by default the flow's `build/nbr_table/` and `build/flow/`, and the
flow and its reports take the grade's constraints from `SDC_STEM` (default `constraints/nbr_table_fast`).
`scripts/path_groups.tcl` counts the failing setup endpoints of a stage database by pipeline group, with the worst
path of each and the SLVT cells by group. The test command is `.ci/run`, which installs what it uses and runs `make
ci`. `THREADS` sets the thread count of every tool (default 8). `build/` may be a link to a scratch folder.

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
| `constraints/` | SDC for the `func` and `shift` modes of each grade (`nbr_table_fast_*` at 1.33 GHz, `nbr_table_*` at 1.2 GHz) |
| `flow/` | the Tcl flow, one file per stage |
| `scripts/` | the project's own Python and Tcl checks and helpers |
| `signoff/` | the sign-off configurations of both grades, their locked limits and the pending list |
| `tests/faults/` | deliberate faults: one that the sign-off configurations plant to see the bench fail, one that the lockstep run must catch |
| `tests/lockstep/` | the wrapper that runs two versions of the RTL side by side under the bench, and the queue flag change as a patch on release 1.4 |
| `eco/release_1_4/` | release 1.4's metal-only change (its RTL patch and change stage scripts), kept as they run at commit af2cce5 with that commit's Makefile; this checkout neither builds nor tests them |
| `tests/cases/` | the own checks' testbenches |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | run table, run records, sign-off record and pictures |
