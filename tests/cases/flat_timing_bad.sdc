# Read after the functional constraints: margins that no boundary path can meet.
set_clock_uncertainty -setup 900 [get_clocks clk]
set_clock_uncertainty -hold 300 [get_clocks clk]
