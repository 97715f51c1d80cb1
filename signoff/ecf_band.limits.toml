# Band partition: the specification's limits, placed four times in ecf_top
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the 16,000-cell estimate

[limits]
ir_drop_pct = 1.5              # half of the 3% per digital rail; the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["bypass", "shift"]
period_ns = 40.0               # the reference clock through the top's clock mux
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ref_clk"
modes = ["func", "bypass", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]
