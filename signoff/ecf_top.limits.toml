# Top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5              # half of the 3% per digital rail; the band takes the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695              # 115 MHz from the PLL
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ref_clk"
modes = ["func", "bypass", "shift"]
period_ns = 40.0               # 25 MHz reference: ring, PLL bypass and scan shift
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "samp*"
modes = ["func", "bypass", "shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "flow*"
modes = ["func", "bypass", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring*"
modes = ["func", "bypass", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_pixel_rate_mpps"
min = 57.5                     # four bands at 115 MHz and 8 cycles per pixel (requirement 3)
