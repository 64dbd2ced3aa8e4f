# nbr_table: eight-port neighbor table

`nbr_table` is the neighbor (ARP/ND) table of an 8x400GbE router: eight forwarding pipelines each send a 12-bit
neighbor index and get back the destination MAC address and egress port, in request order. It holds 4,096 SEC-DED
protected entries in sixteen 256x64 bank SRAMs, restores order per port in eight 64x64 reorder SRAMs, and takes
configuration packets on a 32-bit stream. It is one flat block in ASAP7 at 1.2 GHz (833 ps).

![Routed block, run 18](runs/images/final.png)

This is release 1.2, commit 853f7ef, which takes area and power back from the scan chains and the clock tree of
release 1.1 (commit 77819fb) and changes no RTL, pin, outline or power grid. Run 18, a `make signoff
SIGNOFF_FLAGS=--record` of that commit from an empty build folder in a clean clone (8 threads, with the lock
compared), gives **SIGNOFF PASS**, and the own scripts pass. `signoff run --release` on the same build gives SIGNOFF
PASS too. Against release 1.1 the hold delay cells fell from 6,114 to 3,476, the clock network power from 15.9 to
13.3 mW (16%) and the placed cells from 54,319 to 51,678. The hold cells stay over the release's target of 3,000
(`signoff/pending`). The RTL is frozen and passes its testbench, coverage and mutants. `doc/release.rst` is the
release note.

## Targets

Figures name their run (records in `runs/runs.rst`) and commit. Run 18 built release 1.2 (commit 853f7ef). The bench
figures are the same in runs 15 to 18, since the RTL and the testbench did not change. Timing, power and IR drop rest
on the typical-only SRAM Liberty with a 10% derate and on the SRAM powers of the specification, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, sustained uniform workload | at least 6.0 | 6.36, the same on RTL and on the final netlist | bench `+test=workload`, run 18; `doc/latency.rst` |
| Slowest port, lookups per cycle | at least 0.5 | 0.77 | bench `+test=workload`, run 18 |
| Latency without slot wait, worst port and bank pair | at most 12 cycles | 11, all 512 port, bank and phase cells equal on RTL and netlist | bench `+test=latency`, run 18; `doc/latency.rst` |
| Slot wait, spread over the 8 rotation phases | at most 7 cycles | 7 | bench `+test=latency`, run 18 |
| Empty-queue latency under load (not held behind an earlier response) | at most 19 cycles | 18 | bench `+test=workload`, run 18 |
| Latency spread over banks | 0 | 0 | bench `+test=latency`, run 18 |
| Setup, func, SS, extracted | slack at least 0 | +12.6 ps | sign-off `slack`, run 18 |
| Hold, SS and FF, extracted | slack at least 0 | +15.0 ps at SS, +3.7 ps at FF | sign-off `slack`, run 18 |
| Scan shift, 100 MHz | slack at least 0 | setup +745 ps (the worst is the `rst_n` bound; the shift paths have more), hold as in func | sign-off `slack`, run 18 |
| Farthest crossbar paths, slice 0 to slice 7 | close in one cycle | setup at SS: request +94.8 and +124.9 ps, response +37.7 and +25.3 ps; hold at FF +85.1 ps or more | `make latency-table` on the final database, run 18 |
| Port registers from the mean clock arrival | 5% of the period (41.65 ps) | 41.0 ps at SS, 33.0 ps at TT, 29.8 ps at FF (0 of 843 over) | sign-off `clocks`, run 18 |
| Clock-pin slew at TT | 60 ps | 23.3 ps, no pin over | sign-off `clocks`, run 18 |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over (worst slew 257.6 ps at SS) | sign-off `electrical`, run 18 |
| Static IR drop per rail | 2.5% | VDD 1.94%, VSS 2.15% (15.1 mV), estimate | sign-off `ir`, run 18 |
| Power, workload | none set | 144.7 mW, 109.2 mW of it in the macros and 35.5 mW outside them (clock network 13.3 mW, hold delay cells 0.7 mW), estimate | sign-off `power`, run 18 |
| DRC | no class of error beyond a stock block's | none in the 80 of 400 windows that the deck ran on (33,498 markers in 14 rules that stock blocks break too) | sign-off `drc`, run 18 |
| LVS, antennas, routing | clean | pass (metal traced to the cells' pins; the kit has no LVS deck and no antenna rules) | sign-off `lvs`, `antenna`, `routing`, run 18 |
| SLVT share | at most 25% of cells | none of 51,678 cells | `make cell-report`, run 18 |
| Outline | 4:1 at 50% starting utilization, die at most 39,020 um2 | die 392.688 x 99.36 um (39,017.5 um2), core 390.528 x 97.2 um, 49.8%, 56.3% after routing | sign-off `goals`, `make check-floorplan`, run 18 |
| Placed cells | about 51,000 | 42,467 after synthesis, 51,678 routed, plus 5,546 taps, QUEUE_DEPTH 4 (release 1.1: 54,319) | `make cell-report`, run 18 |
| Hold delay cells (release 1.2) | at most 3,000 | 3,476, missed: 558 on scan inputs, 1,165 on functional register inputs, 1,054 on SRAM inputs, 699 on chains that reach several (release 1.1: 6,114) | `make hold-report`, run 18 |
| Clock network power (release 1.2) | 10% below release 1.1's 15.87 mW | 13.28 mW, 16.3% lower | sign-off `power`, run 18 |
| Register clock arrival (release 1.2) | no later than release 1.1 (427 to 580 ps at SS, 266 to 418 ps at FF) | 436 to 567 ps at SS, 267 to 420 ps at FF; the mean 15 ps later at both | `make clock-report`, run 18 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30; control logic 100% | sign-off `mutants`, run 18 |
| Coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | sign-off `coverage`, run 18 |
| Timing models against the flat analysis | never optimistic, the worst port of each group within 5 ps | no optimistic arc of 1,343 port figures at SS, TT and FF (largest pessimism 0.01 ps); under an empty top, every port group's worst slack 0.02 to 0.28 ps below flat at SS and FF | `make liberty-summary MODEL_COMPARE=1`, `make view-readback`, run 18 |

## Status

RTL freeze is declared at commit 1fb0035 with QUEUE_DEPTH 4 (`doc/plan.rst`, section "RTL freeze"), and the outline
is fixed from that synthesis. The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
(`doc/design_review.rst`), the Murphi models (`doc/model_checking.rst`), the reference model, the RTL and the
eleven-run testbench are complete. The hand-off views are built by `make views` and read back by `make
view-readback` (`runs/views_readback.rst`). The integration notes, the floorplan record, the pin order and the latency
table are in `doc/`, written from run 18's final database.

Signed off in run 18 (release 1.2), as in runs 15 and 16 (releases 1.0 and 1.1): every sign-off check passed or had
nothing to judge (frozen, antenna, rebuilt, levels, faults and record). The record check wrote `runs/signoff.csv` from
run 18, since power and wire length moved by more than its 2%. Release 1.2 stitches the scan chains again by clock
leaf after the tree is built, sizes the buffers below the clock gates down to BUFx12, puts a BUFx24 at the `clk` pin,
sets the hold margins from the measured error of the stage estimates (`make hold-gap`), and takes balance buffers out
above port registers that the last balance round left late (`doc/plan.rst`, section "Clocking, scan and clock
gating"). Run 17, its first full run, missed hold at FF by 4.9 ps and the port register rule by 15 ps, and the last
two changes mend that (`runs/runs.rst`, sections "Release 1.2 trials on the tree stage", "Run 17, release 1.2
candidate" and "Run 18, release 1.2"). Release 1.1 writes the timing models from the block's flat analysis, a max and
a min library per corner with `pg_pin` groups. The sign-off command does not judge a block's Liberty against its
layout, so `make liberty-summary MODEL_COMPARE=1` and `make view-readback` are the checks of the models, and both fail
on a model made optimistic by 1 and 5 ps (`runs/views_readback.rst`, section "Release 1.1 models").

Limits that stay with the release, listed in `signoff/pending` where they are release targets: the hold delay cells
are 3,476 against the target of 3,000, because the functional register and SRAM inputs need 2,219 of them whatever
the chains do; the balance buffers were not reduced (926 against 851), since the gated port registers stand about
60 ps after the mean on global routes; the registers' mean clock arrival is 15 ps later than in release 1.1, and the
port registers stand 0.6 ps inside the 41.65 ps rule at SS. The timing, power and IR figures rest on the
typical-only SRAM Liberty with a 10% derate. The kit has no LVS deck and no antenna rules, and the DRC deck ran on 80
of the die's 400 windows. The timing models fit the budgets' `BUFx4_ASAP7_75t_R` on `clk`; with a
`BUFx16f_ASAP7_75t_R` the checks that use the early clock are at most 0.02 ps optimistic (1.49 ps in release 1.1),
and the models cover the `func` mode only (`doc/integration.rst`, sections "Timing models" and "Known limits").

Known weaknesses of the bench: two mutants survive. One changes only a corrected check bit, which no output carries,
and one only rewrites a reorder SRAM word with the value it already holds. The check that catches a port that never
yields assumes that the configuration path to the ports has a fixed length, which the design has but the interface
does not promise. The ingress case of a lookup held behind three older entries cannot be told apart at the ports,
since its response also waits for the earlier ones. A scan chain can still take a leaf that failed the hop test last,
from the east end, which adds a long hop (`doc/design_review.rst`, row 25).

Own checks of run 18, on the final database: scan shift through all eight chains (1,260 and 1,261 flops, 1,517
cycles) passes, the four-state reset simulation passes, the SLVT share is 0 at 56.3% utilization, and the floorplan
check passes. The clock report gives 436 to 567 ps of insertion at SS and 267 to 420 ps at FF for the registers. The
pin order check, the latency table, the read-back of the views with its flat comparison and the model comparison pass
on run 18's final database.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early`, and the floorplan check |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `finish`, `views` | the flow, one database per stage in `build/nbr_table/`; a stage reruns when the content of its inputs changes |
| `make eco` | extraction of the routed block, then threshold-voltage swaps, one corner a session: to slower cells on hold paths at FF and to faster cells on setup paths at SS; `finish` reads the result |
| `make signoff` | the whole flow from a clean checkout to GDS and views, `signoff run signoff/nbr_table.toml`, then the own checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A release is then judged with `signoff run signoff/nbr_table.toml --release --out build/signoff/release` on the same build |
| `make scan-shift`, `reset-four-state` | Icarus simulations of a scan shift through every chain and of reset from an unknown state |
| `make cell-report`, `clock-report`, `check-floorplan` | SLVT share and utilization, clock insertion and spread at SS and FF with the buffer levels and balance buffers of each register group, and the floorplan and scan targets |
| `make hold-report` | the hold delay cells of a stage database, split by the class of the pins behind them (scan, functional register, SRAM, port) and counted by the pin that each chain delays |
| `make hold-gap` | how far the placement and global-route estimates of hold slack at FF stand from the extraction of the final database, by endpoint class (run after `make clock-report`) |
| `make views`, `view-readback` | the hand-off views in `build/nbr_table/views/` (GDS, LEF, Liberty max and min libraries at SS, TT and FF, netlist, SPEF, SDC of both modes), and their read-back as a macro in an empty top, compared with the flat analysis of the same budgets at SS and FF |
| `make pin-order`, `floorplan-record` | `doc/pin_order.csv` and `doc/floorplan_tables.rst` from the final database, with a check of the pin order |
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
