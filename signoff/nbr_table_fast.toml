include = "signoff/nbr_table_fast.limits.toml"
design = "design_fast.json"
patience = 4

# The released block at the 1.33 GHz grade
[files]
synth = "build/nbr_table/synth.v"
odb = "build/nbr_table/final.odb"
gds = "build/nbr_table/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nbr_table_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbr_table_fast_shift.sdc"]

# Scan ports in functional mode
# They carry nothing while scan_en is low, and the SDC still gives them half the period so that every path from
# and to them is timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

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

# Port registers within 31 ps of the mean clock arrival at every corner, 6.5 ps inside the 37.5 ps that the clocks
# check allows at this period, the margin that metal-only changes kept at 1.2 GHz
[[goal]]
figure = "port_skew_ns"
max = 0.031

# Configuration packets longer than eight words, which the main bench never sends
# The agent's word count stops at its cap, and a count that wrapped would take a 9-word packet for a 1-word one.
[[extra_bench]]
top = "nbr_long_packet_tb"
files = ["tb/nbr_tb_pkg.sv", "tests/cases/nbr_long_packet_tb.sv"]
plusargs = ["+test=long_packet"]

# A READ command counted again, as in release 1.3
[[fault]]
patch = "tests/faults/count_read_commands.patch"
fails = "bench"

