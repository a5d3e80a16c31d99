kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.fakeram_256x128 = 3.0 # each table SRAM at full-rate reads

[routing]
top_layer = "M7"
top_supply_layer = "M7"        # M8 and M9 carry the top's power

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "amp_*"
modes = ["func"]
output_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_amplitudes_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 262

# Outline fixed at RTL freeze: 253.8 x 126.9 um, 2:1, from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32207.3
