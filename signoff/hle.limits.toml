kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# MACRO POWER FOR IR
[power]
macro_mw.fakeregfile_32x46 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x128 = 2.0

# CLOCKS
[[timing.clock]]
name = "mclk_hi"
modes = ["full", "econ"]
period_ns = 0.938
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mclk_lo"
modes = ["full", "econ"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "eclk"
modes = ["full"]
period_ns = 0.938
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "eclk"
modes = ["econ"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "lclk"
modes = ["full", "econ"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cclk"
modes = ["full", "econ"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.0]

# PORT BUDGETS
[[timing.port]]
name = "mem*"
modes = ["full"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "mem*"
modes = ["econ"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "lnk_*"
modes = ["full", "econ"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "csr_*"
modes = ["full", "econ"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

# SEARCH RATE, FULL
[[goal]]
figure = "bench_search_mps"
min = 1066

# OUTLINE, FIXED AT RTL FREEZE
# Core 163.080 x 212.220 um at 52% utilization, four rows of margin a side.
[[goal]]
figure = "die_area_um2"
max = 36250
