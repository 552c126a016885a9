kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.2

# clocks
[[timing.clock]]
name = "clk_mesh"
modes = ["func"]
period_ns = 1.071
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# functional port budgets
[[timing.port]]
name = ["snp0_*", "snp1_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "core_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# throughput and latency from the workload run
[[goal]]
figure = "bench_snoop_lookups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_marks_per_cycle"
min = 2.0

[[goal]]
figure = "bench_outstanding_misses_peak"
min = 48

[[goal]]
figure = "bench_snoop_latency_max_cycles"
max = 5

# outline of the lower strip, 337.068 by 50.760 um
[[goal]]
figure = "die_area_um2"
min = 17109
max = 17110

# power at sign-off, 90% of release 1.5's
[[goal]]
figure = "power_mw"
max = 60.9
