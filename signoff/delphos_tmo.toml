include = "signoff/delphos_tmo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/delphos_tmo/synth.v"
def = "build/delphos_tmo/3_3_repair.def"

[[mode]]
name = "func"
sdc = ["constraints/delphos_tmo.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/delphos_tmo.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/sram/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/sram/fakeram7_256x34.sv"]

[[macro]]
name = "tmo_lane"
lef = "build/tmo_lane/tmo_lane.lef"
lib = { slow = "build/tmo_lane/tmo_lane_ss.lib", typical = "build/tmo_lane/tmo_lane_tt.lib", fast = "build/tmo_lane/tmo_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Chain 10 is on hclk, the others on clk.
[[timing.port]]
name = ["scan_in[10]", "scan_out[10]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "pix_out_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
