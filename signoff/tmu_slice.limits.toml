# twice the planned 24,000 cells of one slice
kind = "block"
kit = "asap7"
cells = 48000

# 2% per rail in total, shared with the top grid
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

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

# the outline at 53% starting utilization, cells and macros over the core; with
# the resume hold that the resume-under-traffic repair adds, 22,133 um2
[[goal]]
figure = "die_area_um2"
max = 22500.0
