include = "signoff/nbr_table.limits.toml"
design = "design.json"
patience = 4

# The released block: release 1.3's final database with the counters' change made in metal, against the synthesis
# of the changed RTL
[files]
synth = "build/nbr_table/synth.v"
odb = "build/change/final.odb"
gds = "build/change/final.gds"

# Metal-only change
# The cells and their places, the pins and the layers above M7 stay as release 1.3 built them. Signal routing on M2 to
# M7, the vias up to V6 and the M1 landings of new V1 vias may change. M1 holds no signal wire in this block, but every
# net routed again reaches its pins through new V1 vias, so M1 is not kept here.
[frozen]
start = "build/base/src/build/nbr_table/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the counters' change reuses release 1.3's base layers and changes signal routing only"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nbr_table_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbr_table_shift.sdc"]

# Scan ports in functional mode
# They carry nothing while scan_en is low, and the SDC still gives them half the period so that every path from
# and to them is timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

# Memories, with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# Reset pin
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizer's second stage is a scan flop and the reset pin is held inactive by the tester"

[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Port registers within 35 ps of the mean clock arrival at every corner, tighter than the 5% of the period that the
# clocks check allows, because a metal-only change cannot balance the tree again
[[goal]]
figure = "port_skew_ns"
max = 0.035

# A READ command counted again, as in release 1.3
[[fault]]
patch = "tests/faults/count_read_commands.patch"
fails = "bench"

