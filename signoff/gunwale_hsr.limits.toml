kind = "block"
kit = "asap7"
cells = 96000
related_clocks = [["clk", "aclk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["aclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# PORT BUDGETS
[[timing.port]]
name = ["tri_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["kill_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_quad_rate_permille"
min = 900

# Outline: a 2:1 core at 53% utilization. The routed area at RTL freeze, 16,364.7 um2 of cells and
# macros, needs a 249.48 x 124.74 um core, or 253.80 x 129.06 um with the 2.16 um die margin.
[[goal]]
figure = "die_area_um2"
max = 32800
