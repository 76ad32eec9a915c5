# CLOCK
create_clock -name clk -period 10000 [get_ports clk] ;# ps
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds the scan flops on their scan inputs.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds every clock gate open, so all registers shift.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The curve banks have a typical view alone, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs] ;# fF

# PORT BUDGETS
# The tester shifts at 10 ns. Ports keep their functional budgets, which are far inside that period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pixel in
set_input_delay {*}$outside -max 545 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# pixel out
set_output_delay {*}$outside -max 545 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# bank load
set_input_delay {*}$outside -max 545 [get_ports ld_*]
set_input_delay {*}$outside -min 0 [get_ports ld_*]

# configuration bus
set_input_delay {*}$outside -max 545 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# memory test
set_input_delay {*}$outside -max 545 [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set_output_delay {*}$outside -max 545 [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail*}]

# reset, synchronized in the spine
set_input_delay {*}$outside -max 545 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max 545 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 545 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
