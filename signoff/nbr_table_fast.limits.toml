# Neighbor table block, 1.33 GHz speed grade: the specification's targets with the clock at 750 ps.
# Same block, function, outline and pin order as the 1.2 GHz grade (nbr_table.limits.toml). The lookup and response
# budgets keep their share of the period, since their neighbours run on the same clock; the configuration budget is
# the wire to the far management ring and stays 458 ps. The SRAM powers are the 1.2 GHz figures scaled with the clock.
kind = "block"
kit = "asap7"
cells = 102000                      # twice the planned 51,000 placed cells

[limits]
ir_drop_pct = 2.5                   # static drop per rail

# Functional clock, 1.33 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz on the same pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Lookup requests and their ready, north edge: 45% of the period, as 375 of 833 ps
[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.3377]
output_ns = [0.0, 0.3377]

# Responses, south edge: 40% of the period, as 333 of 833 ps
[[timing.port]]
name = "resp_*"
modes = ["func"]
output_ns = [0.0, 0.300]

# Configuration streams, west edge: the management ring is as far away as at 1.2 GHz
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]

# Scan shift: tester budgets, half the 10 ns period
[[timing.port]]
name = "lookup_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "resp_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # power on M8 and M9

[power.macro_mw]
fakeram_256x64 = 2.23               # bank SRAM, 2.0 mW at 1.2 GHz scaled to 1.33 GHz
fakeregfile_64x64 = 1.67            # reorder buffer, 1.5 mW at 1.2 GHz scaled to 1.33 GHz

# Sustained workload on uniformly random indices, queue depth 4 to 6
[[goal]]
figure = "bench_lookups_per_cycle"
min = 6.0

# Floor: one lookup per port every two cycles
[[goal]]
figure = "bench_port_lookups_per_cycle_min"
min = 0.5

# Accept to response with no slot wait, worst port and bank pair
[[goal]]
figure = "bench_latency_pipeline_cycles"
max = 12

# Wait for the bank's slot with the queue empty
[[goal]]
figure = "bench_slot_wait_max_cycles"
max = 7

# Lookups whose queue was empty, under load: 12 + 7 cycles
[[goal]]
figure = "bench_latency_empty_queue_max_cycles"
max = 19

# Every bank answers in the same cycle count
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# The 1.2 GHz grade's outline: die 392.688 x 99.36 um
[[goal]]
figure = "die_area_um2"
max = 39020
