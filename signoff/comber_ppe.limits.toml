# Comber-PPE engine, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { tv_sensor = 0.5 }

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 15.088
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clocks, scan shift
[[timing.clock]]
name = "sensor_clk"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "throttle"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Sustained workload and hit latency
[[goal]]
figure = "bench_read_bytes_per_cycle"
min = 30.5

[[goal]]
figure = "bench_write_bytes_per_cycle"
min = 30.5

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline fixed at RTL freeze: 338.688 x 371.52 um bounding box, less the south notch
[[goal]]
figure = "die_area_um2"
max = 125830
