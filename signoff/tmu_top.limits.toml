# twice the planned 14,000 cells of the spine
kind = "block"
kit = "asap7"
cells = 28000

# 2% per rail in total, shared with the slices
[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# header stream, reset and scan; each ready carries its stream's budget back
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.675]
output_ns = [0.0, 0.675]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# lower of the two ingress rates at 800 MHz, from the sustained workload
[[goal]]
figure = "bench_ingress_mops"
min = 800.0

[[goal]]
figure = "bench_idle_latency_cycles"
max = 14

[[goal]]
figure = "bench_bucket_interval_cycles"
max = 2

# the outline of four slices at 53% around the spine, from the first full pass,
# grown with the slice's outline for the resume hold (about 108,100 um2)
[[goal]]
figure = "die_area_um2"
max = 110000.0
