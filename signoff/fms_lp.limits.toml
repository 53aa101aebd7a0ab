# Khunjerab-FMS 1.0 GHz product with its power recovered: the specification's limits
# same function, clock, outline, pins, port budgets and rules as the 1.0 GHz block

kind = "block"
kit = "asap7"

# planned size: about 36,000 cells (release 1.1 netlist, macro clock gates and spare cells); this bound is twice that
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tb_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.030]

# scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# descriptor input, west edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

# time input, north edge
[[timing.port]]
name = "tb_time*"
modes = ["func"]
input_ns = [0.0, 1.3]
driver = "BUFx4_ASAP7_75t_R"

# mirror requests and responses, east edge
[[timing.port]]
name = "mir_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 5.0

# other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# outline and pins of release 1.0, so the block drops into the same chip floorplan: die 195.48 x 97.74 um
[[goal]]
figure = "die_area_um2"
min = 19106.0
max = 19106.5

# power on the sustained workload at TT: about 35% below release 1.1 (118.2 mW);
# the macro clock gates give about 77.7 mW, and the standard cells give up about 1 mW more
[[goal]]
figure = "power_mw"
max = 77.0
