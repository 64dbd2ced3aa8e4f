# nbr_table: eight-port neighbor table

`nbr_table` is the neighbor (ARP/ND) table of an 8x400GbE router: eight forwarding pipelines each send a 12-bit
neighbor index and get back the destination MAC address and egress port, in request order. It holds 4,096 SEC-DED
protected entries in sixteen 256x64 bank SRAMs, restores order per port in eight 64x64 reorder SRAMs, and takes
configuration packets on a 32-bit stream. It is one flat block in ASAP7 at 1.2 GHz (833 ps).

![Placed block, run 2](runs/images/place.png)

The block is **not signed off**. The RTL passes its testbench at full size and the layout has been taken through
placement, the clock tree and global routing, where the response select still misses setup by 331 ps. Routing, the hand-off views and a whole sign-off run are still open (see "Status").

## Targets

Figures name their run (records in `runs/runs.rst`) and commit. Timing figures are the flow's own at the slow
corner and rest on the typical-only SRAM Liberty with a 10% derate, so they are estimates until sign-off times the
routed block.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, sustained uniform workload | at least 6.0 | 6.36 | bench `+test=workload`, commit c374b85 |
| Slowest port, lookups per cycle | at least 0.5 | 0.77 | bench `+test=workload`, commit c374b85 |
| Latency without slot wait, worst port and bank pair | at most 12 cycles | 11 | bench `+test=latency`, commit c374b85 |
| Slot wait, spread over the 8 rotation phases | at most 7 cycles | 7 | bench `+test=latency`, commit c374b85 |
| Empty-queue latency under load (not held behind an earlier response) | at most 19 cycles | 18 | bench `+test=workload`, commit c374b85 |
| Latency spread over banks | 0 | 0 | bench `+test=latency`, commit c374b85 |
| Setup at SS, func, 833 ps | slack at least 0 | -32 ps after placement, -31 ps after the clock tree, -331 ps after global routing (estimates) | runs 2, 3 and 4 |
| Hold at SS and FF | slack at least 0 | -17.5 ps after the clock tree, -82 ps after global routing (estimates) | runs 3 and 4 |
| Port registers from the mean clock arrival | 30 ps | not measured | sign-off `clocks` not run |
| Static IR drop per rail | 2.5% | not measured | sign-off `ir` not run |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | synthesis, run 2 |
| Outline | 4:1 at 50% starting utilization | core 390.5 x 97.5 um, 50.0% | run 2, `make check-floorplan` |
| Placed cells | about 51,000 | 41,507 after synthesis, 42,350 placed, 50,900 after the clock tree (5,991 hold delay cells), QUEUE_DEPTH 4 | runs 2 and 3 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30; control logic passed | `signoff --only mutants`, commit dce824d |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage`, commit c330296 |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the
Murphi models of the ordering protocol (`doc/model_checking.rst`), the reference model, the RTL at full size, and the
testbench with eleven runs, which all pass (`signoff run --only lock,design,bench`: PASS).

Known weaknesses of the bench: three mutants survive. Two change only a corrected check bit, which no output
carries, and one only rewrites a reorder SRAM word with the value it already holds. The check that catches a port
that never yields assumes that the configuration path to the ports has a fixed length, which the design has but the
interface does not promise. The ingress case of a lookup held behind three older entries cannot be told apart at
the ports, since its response also waits for the earlier ones.

Open, each listed in `signoff/pending` with its figure:

- Timing after global routing: the response crossbar's select, driven from the rotation counter, misses setup by
  331 ps, and `cfg_out_ready` to the answer registers by 82 ps (run 4). The fixes are in the run record.
- Clock tree: the gated branches arrive from 206 to 530 ps against the root, which the hold repair absorbs with delay
  cells. The tree builder balances the 362 clock gates only coarsely.
- Routing, fill, GDS, the hand-off views and a whole sign-off run (timing with extracted parasitics, power, IR drop,
  DRC, LVS, equivalence, gate-level simulation) have not completed yet.
- The four-state reset simulation (`make reset-four-state`) fails: `cfg_out_last` is unknown after reset, since it
  has no reset of its own. The scan shift through every chain (`make scan-shift`) passes on the placed and clock-tree
  databases (chains of 1,284 and 1,285 flops).
- RTL freeze is not declared.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs: the function checks of sign-off, the flow through global placement with its constraint checks, `signoff run --early`, and the floorplan check |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `finish`, `views` | the flow, one database per stage in `build/nbr_table/`; a stage reruns when the content of its inputs changes |
| `make signoff` | the whole flow from a clean checkout to GDS and views, then `signoff run signoff/nbr_table.toml` |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |
| `make model-test`, `make model-schedule` | the reference model's self-test and the scheduling model |
| `make check-floorplan` | the placed block against the floorplan and scan targets |

The test command is `.ci/run`, which installs what it uses and runs `make ci`. `THREADS` sets the thread count of
every tool (default 8). `build/` may be a link to a scratch folder.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator,
KLayout and the ASAP7 platform files of OpenROAD-flow-scripts in `/opt/orfs/flow/platforms/asap7`, none of which is
copied here. Python 3 runs the project's own scripts. ImageMagick scales the pictures in `runs/`.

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
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | run table, run records and pictures |
