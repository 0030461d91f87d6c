# Emporia-EQ sign-off limits, from the specification
kind = "block"
kit = "asap7"
# planned size: the synthesized count of the frozen RTL with LANES = 2
cells = 236000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# SRAM and PLL power, taken as accessed every cycle
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2
bbpll = 4.0

# Clocks
[[timing.clock]]
name = ["clk_bb"]
modes = ["func"]
period_ns = 1.041667
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_ref"]
period_ns = 25.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# Functional ports
[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["out_valid", "out_data"]
modes = ["func"]
output_ns = [0.0, 0.470]

# Clock outputs to the FFT block and the decoder, each a generated clock on its own port
[[timing.port]]
name = ["fft_clk", "dec_clk"]
modes = ["func", "shift"]
output_ns = [0.0, 0.0]
against = "pin"
optional = true

# Every port in scan shift, against the test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Boundary cells of the neighbors
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Bench figures
[[goal]]
figure = "bench_max_latency_cycles"
max = 40

[[goal]]
figure = "bench_symbol_cycles"
max = 2100

# Outline at 52% utilization of the routed cell, tap and macro area, about 2:1
[[goal]]
figure = "die_area_um2"
min = 115000
max = 122000
