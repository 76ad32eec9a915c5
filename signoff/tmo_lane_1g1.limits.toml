# Speed grade 1.1 GHz of the lane partition: the release's limits with the core clock at 0.908 ns and
# the SRAM power of one access per cycle scaled to that clock.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M7"

# 1.2 mW at one access per cycle at 1.0 GHz, scaled to 0.908 ns and rounded up
[power.macro_mw]
fakeram7_256x34 = 1.33

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.908
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The release's outline, 56% utilization at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 8759.0
