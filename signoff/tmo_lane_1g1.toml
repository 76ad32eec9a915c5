# Release 2.0, the 1.1 GHz speed grade of the lane, implemented again from release 1.1's sources. The
# design file names the patched copy and the grade's clock. The [frozen] table holds the grade to
# release 1.0's routed lane, whose outline and pins it keeps.
include = ["signoff/tmo_lane_1g1.limits.toml"]
name = "tmo_lane_1g1"
design = "build/tmo_lane_1g1/design.json"
# Each tool's time-out twice over: with two configurations and CI on the machine, the lane's timing sessions
# and one bench run were killed at their time-outs.
patience = 2

[frozen]
start = "build/tmo_lane/6_2_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the SoC floorplan in place of release 1.0's lane"

# Power, and the drop at that power, are taken over the steady state of the power virus.
[power]
workload = "+test=virus +cases=build/delphos_tmo_line_event/src/tests/cases"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[files]
synth = "build/tmo_lane_1g1/synth.v"
def = "build/tmo_lane_1g1/6_2_final.def"
gds = "build/tmo_lane_1g1/tmo_lane_1g1.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmo_lane_1g1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmo_lane_1g1.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/sram/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# The lane keeps 40% of the 908 ps period on each side of its registered pins.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# The bench runs the lane inside the top, whose macros need only their models here.
[[macro]]
name = "fakeram_256x64"
model = ["models/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/sram/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram/fakeregfile_128x64.sv"]
