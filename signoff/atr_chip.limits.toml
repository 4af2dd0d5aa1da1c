# ------------------------------------------------------------------
# atr_chip.limits.toml      Specification limits of the Durance-ATR chip
# ------------------------------------------------------------------
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 66.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["adc_d*"]
modes = ["func"]
input_ns = [2.0, 30.0]
against = "pin"

[[timing.port]]
name = ["adc_cs_n*", "adc_cnv"]
modes = ["func"]
output_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = ["adc_cs_n*", "adc_cnv", "adc_rd_n"]
load_ff = 10000

# One butterfly lane: a pass of 32 Doppler shifts may take 450,000
# cycles, and four passes a hydrophone fit the 30 ms of a window step.
[[goal]]
figure = "bench_pass_cycles"
max = 450000

# Square core at 52% starting utilization inside the 58-pad ring.
[[goal]]
figure = "die_area_um2"
max = 9520000
