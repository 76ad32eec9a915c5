# Speed grade 1.1 GHz of the top: the release's limits with the core clock at 0.908 ns, the crossing
# bound at one core period, the SRAM power of one access per cycle scaled to that clock, and the
# throughput of four pixels a cycle at that clock.
kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 0.908

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3.5, 1.8 and 2.2 mW at one access per cycle at 1.0 GHz, scaled to 0.908 ns and rounded up
[power.macro_mw]
fakeram7_2048x39 = 3.86
fakeram_256x64 = 1.99
fakeregfile_128x64 = 2.43

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.908
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_gpixels_per_s"
min = 4.4

[[goal]]
figure = "bench_latency_cycles"
max = 24

# The release's outline: four partitions at 56% utilization and the spine
[[goal]]
figure = "die_area_um2"
max = 70820.0
