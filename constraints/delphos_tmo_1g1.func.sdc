# CLOCKS
create_clock -name clk -period 908 [get_ports clk] ;# ps
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
# Functional mode holds the scan flops on their data inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode leaves every clock gate to its own enable.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view alone, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs] ;# fF

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# pixel in, from the decoder's distant buffer
set_input_delay {*}$core -max 450 [get_ports {pix_in_valid pix_in_data* pix_in_sof pix_in_eol}]
set_input_delay {*}$core -min 0 [get_ports {pix_in_valid pix_in_data* pix_in_sof pix_in_eol}]
set_output_delay {*}$core -max 450 [get_ports pix_in_ready]
set_output_delay {*}$core -min 0 [get_ports pix_in_ready]

# pixel out, to the adjacent compositor
set_output_delay {*}$core -max 400 [get_ports {pix_out_valid pix_out_data* pix_out_sof pix_out_eol}]
set_output_delay {*}$core -min 0 [get_ports {pix_out_valid pix_out_data* pix_out_sof pix_out_eol}]
set_input_delay {*}$core -max 400 [get_ports pix_out_ready]
set_input_delay {*}$core -min 0 [get_ports pix_out_ready]

# AHB-Lite slave
set_input_delay {*}$fabric -max 1000 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$fabric -max 1000 [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hresp hrdata* irq}]

# scan chains, functional flops between shifts: 0 to 9 on clk, 10 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[10]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[10]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[10]}]

# RESETS
# rst_n and hresetn are asynchronous at the pins and enter only their two-flop synchronizers,
# so they get a bound on the wire to the first stage instead of a port budget.
set_max_delay -ignore_clock_latency 908 -from [get_ports {rst_n hresetn}]
# The synchronizers take the reset pins at any time, so no hold check applies to them.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CROSSINGS
# clk and hclk are asynchronous. Every crossing passes a two-flop synchronizer or is data held
# stable by a handshake through one, so the bound only keeps the wire and logic short.
set_max_delay -ignore_clock_latency 908 -from [get_clocks clk] -to [get_clocks hclk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from the fabric side into the core.
set_max_delay -ignore_clock_latency 908 -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
