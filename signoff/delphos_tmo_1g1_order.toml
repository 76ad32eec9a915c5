# Release 2.4, status order: release 2.3's function with the order of levels and events in STATUS mended in the
# RTL and the minor revision 0x04, the top laid out again on the base's lane with the base's spare fabric and
# revision field. The design file names the sources with the status order patches. The [frozen] table holds the
# top to release 2.1's routed top, whose outline, ports and pins releases 2.2 and 2.3 kept.
include = ["signoff/delphos_tmo_1g1.limits.toml", "signoff/delphos_tmo.bumps.toml"]
name = "delphos_tmo_1g1_order"
design = "build/delphos_tmo_1g1_order/design.json"
patience = 4

[frozen]
start = "build/delphos_tmo_1g1_spare/6_2_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 drops into the SoC floorplan in place of release 2.3's top"

# The kit has no simulation model of its tie cells, which the revision field instances in the top's RTL.
[sim]
models = ["models/cells/TIEHIx1_ASAP7_75t_L.sv", "models/cells/TIELOx1_ASAP7_75t_L.sv"]

[files]
synth = "build/delphos_tmo_1g1_order/synth.v"
def = "build/delphos_tmo_1g1_order/6_2_final.def"
gds = "build/delphos_tmo_1g1_order/delphos_tmo_1g1_order.gds"

[[mode]]
name = "func"
sdc = ["constraints/delphos_tmo_1g1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/delphos_tmo_1g1.shift.sdc"]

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

# The base's lane, whose views carry the library names tmo_lane_1g1_spare_ss, _tt and _ff.
[[macro]]
name = "tmo_lane"
lef = "build/tmo_lane_1g1_spare/tmo_lane_1g1_spare.lef"
gds = "build/tmo_lane_1g1_spare/tmo_lane_1g1_spare.gds"
lib = { slow = "build/tmo_lane_1g1_spare/tmo_lane_1g1_spare_ss.lib", typical = "build/tmo_lane_1g1_spare/tmo_lane_1g1_spare_tt.lib", fast = "build/tmo_lane_1g1_spare/tmo_lane_1g1_spare_ff.lib" }
report = "build/signoff/tmo_lane_1g1_spare/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Power, and the drop at that power, are taken over the steady state of the power virus.
[power]
workload = "+test=virus +cases=build/delphos_tmo_1g1_order/src/tests/cases"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "asynchronous reset pins, each taken only by the two-flop reset synchronizer of its own domain (u_core_reset, u_control.u_fabric_reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_settings_fabric.request", "u_control.u_settings_core.acknowledge", "u_control.u_settings_core.replay_wanted"]
reason = "settings transfer: four-phase request and acknowledge, and the core's replay request after its reset, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_gauss_crossing.request", "u_control.u_gauss_crossing.acknowledge"]
reason = "Gaussian table access from AHB: four-phase request and acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_status_crossing.event_toggle"]
reason = "status events SOF_EARLY, BIST_DONE, GRAIN_DONE, APPLIED and LINE_REACHED cross as one toggle each"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_settings_core.core_reset", "u_control.u_settings_core.grain_level", "u_control.u_mbist_ctrl.level", "u_control.u_status_crossing.template_valid_q"]
reason = "status levels: CORE_RESET, TEMPLATE_VALID and the grain and MBIST states that COMMAND reads, each a single bit from a register"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_settings_fabric.image_*", "u_control.u_settings_fabric.carry_image", "u_control.u_settings_fabric.carry_grain", "u_control.u_settings_fabric.carry_bist"]
reason = "settings image with the grain command's parameters: the fabric holds it while the request is up (settings writes wait), and the core takes it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_gauss_crossing.index_q", "u_control.u_gauss_crossing.write_q", "u_control.u_gauss_crossing.wdata_q"]
reason = "Gaussian table index, direction and write data, held from the start of the access until the request has been returned, taken on the core's synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_gauss_crossing.rdata"]
reason = "Gaussian read data, held by the core while its acknowledge is up and taken into hrdata on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_mbist_ctrl.fail"]
reason = "BIST_FAIL bits, final before the BIST_DONE toggle and captured on the fabric side by that toggle's edge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, so htrans[0] is not needed; no register has a field above bit 27"
