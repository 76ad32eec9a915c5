include = "signoff/tmo_lane.limits.toml"
design = "designs/tmo_lane.json"
# Each tool's time-out twice over: with two configurations and CI on the machine, the lane's timing sessions
# and one bench run were killed at their time-outs.
patience = 2

# Power, and the drop at that power, are taken over the steady state of the power virus.
[power]
workload = "+test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[files]
synth = "build/tmo_lane/synth.v"
def = "build/tmo_lane/6_2_final.def"
gds = "build/tmo_lane/tmo_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmo_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmo_lane.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/sram/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# The lane keeps 40% of the period on each side of its registered pins.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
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
