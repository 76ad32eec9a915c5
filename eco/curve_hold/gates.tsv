# Gate-level form of rtl.patch on the spare kinds, against release 2.1's routed top. Each line is a cell of
# the change: its name, spare kind, the existing cells that it serves (its spare is the nearest free one of
# the kind to them) and its inputs. A source is an existing net (alternatives joined by |, the nearest to
# the spare is taken), the net on an existing pin, the output of another cell of the change, the nearest
# leaf of a clock gate's tree, or the spare's own free-running clock; avoid= leaves out spare groups.
# Inputs that are not named stay on the group's tie-low net. A cell that serves several cells takes the
# spare nearest to their centre, and its recorded distance is that to the farthest of them. Every spare
# flop has only QN, and each register keeps the true value of its RTL register, so that every register of
# the change matches its RTL register bit for bit.
#
# Existing nets were found by random simulation of the routed netlist cut at its registers
# (flow/eco_signals.py, 256 patterns, biased towards the decoded address where needed; make check-hold-signals
# repeats it):
#   hwdata[16] and its buffered copies   wdata[16] of the register file
#   net12757 and 18 more                 hrst_n of the register file (the fabric reset synchronizer's output)
#   _20950_, net8040                     read_after_write
#   _21088_ and copies                   read_index == CLIP_LIMIT
# Enables are read at their clock gate's ENA pin, which is the RTL's enable expression.

# REGISTER BIT (hclk)
# D = E ? (wdata[16] & hrst_n) : q, with E = clip_limit_write | ~hrst_n at the CLIP_LIMIT gate.
reg_clear   nand2  u_control.u_register_file.u_clip_limit.u_gate.u_icg  A=net:hwdata[16]|net1155|net1156|net18600  B=net:net12757|net12745|_09642_|net2559|net21151|net9878|net21776|net2560|net2567|net2565|net22538|net2571|net22761|net2564|net22537|net2561|net2562|net22760|net21938
reg_enable  inv    u_control.u_register_file.u_clip_limit.u_gate.u_icg  A=pin:u_control.u_register_file.u_clip_limit.u_gate.u_icg/ENA
reg_next    aoi22  u_control.u_register_file.u_clip_limit.u_gate.u_icg  A1=pin:u_control.u_register_file.u_clip_limit.u_gate.u_icg/ENA  A2=cell:reg_clear  B1=cell:reg_enable  B2=cell:reg
reg         flop   u_control.u_register_file.u_clip_limit.u_gate.u_icg  D=cell:reg_next  CLK=clock:hclk  scan=clock:hclk

# COMMITTED IMAGE (hclk)
# Held on its free-running leaf by the recirculating AOI22 on the image gate's enable.
image_enable  inv    u_control.u_settings_fabric.u_image_gate.u_icg  A=pin:u_control.u_settings_fabric.u_image_gate.u_icg/ENA
image_next    aoi22  u_control.u_settings_fabric.u_image_gate.u_icg  A1=pin:u_control.u_settings_fabric.u_image_gate.u_icg/ENA  A2=cell:reg  B1=cell:image_enable  B2=cell:image
image         flop   u_control.u_settings_fabric.u_image_gate.u_icg  D=cell:image_next  CLK=clock:hclk  scan=clock:hclk

# PENDING COPY (clk)
# On a leaf of the core's image capture gate, like the rest of the image, so the crossing keeps its scheme.
pending_data  inv   u_control.u_settings_core.u_image_gate.u_icg  A=cell:image
pending       flop  u_control.u_settings_core.u_image_gate.u_icg  D=cell:pending_data  CLK=tree:u_control.u_settings_core.u_image_gate.u_icg  scan=clock:clk

# ACTIVE COPY (clk)
# On a leaf of the input stage's settings gate: its enable comes from pix_in_valid and pix_in_sof and has no
# room for a recirculating gate at 0.908 ns.
active_data  inv   u_input.u_settings_gate.u_icg  A=cell:pending
active       flop  u_input.u_settings_gate.u_icg  D=cell:active_data  CLK=tree:u_input.u_settings_gate.u_icg  scan=clock:clk

# LATE COPY (clk)
# It serves the row request and the loader's gate, 67 um apart, so its spares are those nearest the middle.
# Groups 23 and 70 there are left out: with either, the router moved a jog of a neighbouring net (_08280_,
# then net1119) to reach the new pins.
late_data  inv   u_histogram.u_request_gate.u_icg+u_input.frame_complete$_SDFF_PP0_  A=cell:active  avoid=23,70
late       flop  u_histogram.u_request_gate.u_icg+u_input.frame_complete$_SDFF_PP0_  D=cell:late_data  CLK=clock:clk  scan=clock:clk  avoid=23,70

# ROW REQUEST COPY (clk)
request_enable  inv    u_histogram.u_request_gate.u_icg  A=pin:u_histogram.u_request_gate.u_icg/ENA
request_next    aoi22  u_histogram.u_request_gate.u_icg  A1=pin:u_histogram.u_request_gate.u_icg/ENA  A2=cell:late  B1=cell:request_enable  B2=cell:request
request         flop   u_histogram.u_request_gate.u_icg  D=cell:request_next  CLK=clock:clk  scan=clock:clk

# FRAME STORE WRITE ENABLE
# The builder's writes turn into reads while the row is held, never the test's: we & (~hold | bist_sel).
store_hold    inv    u_control.u_mbist_ctrl.bist_sel$_DFF_P_  A=cell:request
store_write   nand2  u_control.u_mbist_ctrl.bist_sel$_DFF_P_  A=cell:store_hold  B=pin:u_control.u_mbist_ctrl.bist_sel$_DFF_P_/QN
# The three write enables lie 144 um of wire from the NAND2, beyond its load and the slew limit at the AO22s,
# so the x4 buffer beside it drives them.
store_drive   buf_x4  u_control.u_mbist_ctrl.bist_sel$_DFF_P_  A=cell:store_write  avoid=28
store_we_0    ao22   rebuffer11552  A1=pin:u_frame_store.macro[0].u_sram.u_macro/we_in  A2=cell:store_drive
store_we_1    ao22   rebuffer11589  A1=pin:u_frame_store.macro[1].u_sram.u_macro/we_in  A2=cell:store_drive
store_we_2    ao22   rebuffer6842   A1=pin:u_frame_store.macro[2].u_sram.u_macro/we_in  A2=cell:store_drive
move  u_frame_store.macro[0].u_sram.u_macro/we_in  cell:store_we_0
move  u_frame_store.macro[1].u_sram.u_macro/we_in  cell:store_we_1
move  u_frame_store.macro[2].u_sram.u_macro/we_in  cell:store_we_2

# FRAME COMPLETE TO THE LOADER
# The loader's gates read ~frame_complete; they take ~(frame_complete & ~hold_late). The scan input of the
# next flop stays on the register's own output.
complete_true  inv    u_input.frame_complete$_SDFF_PP0_  A=pin:u_input.frame_complete$_SDFF_PP0_/QN
complete_held  nand2  _40901_+_40650_  A=cell:complete_true  B=cell:late
move  _40901_/A1  cell:complete_held
move  _40650_/A   cell:complete_held

# READ BACK
# read_data[16] = read_data_base[16] | (clip_limit_read & (read_after_write ? wdata[16] : curve_hold)).
read_hold  inv   _38148_  A=cell:reg
read_bit   ao22  _38148_  A1=net:_20950_|net8040  A2=net:hwdata[16]|net1155|net1156|net18600  B1=net:_21481_|_20954_  B2=cell:read_hold
read_or    ao22  _38148_  A1=net:_21088_|net7824|net11628|net23586  A2=cell:read_bit  B1=net:u_control.u_register_file.read_data_base[16]  B2=tie1
move  _38148_/A1  cell:read_or

# REVISION FIELD
# ID[7:0] from 0x01 to 0x02: bits 0 and 1 move to the other cell of their pairs.
revision  u_control.u_register_file.gen_revision[*].u_revision  0x02
