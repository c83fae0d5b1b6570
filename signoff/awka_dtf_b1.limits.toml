# Awka-DTF sign-off limits of revision B1, from the partition hand-off sheet (Targets)
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets, from the mean clock arrival at the port registers
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "txn_*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "trace_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Throughput, from the workload run of the testbench
[[goal]]
figure = "bench_records_per_cycle"
min = 4.0

[[goal]]
figure = "bench_drain_bytes_per_cycle"
min = 32.0

# Outline, fixed at RTL freeze: core 204.498 x 157.680 um (1.3:1, 53% of the
# frozen netlist's area), die 208.818 x 162.000 um
[[goal]]
figure = "die_area_um2"
min = 33828.0
max = 33829.0

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.29
max = 1.31
