# voq_pipe constraints for the layout flow

# The scan enable switches only in shift, at the 10 ns shift clock, and the
# functional mode holds it at 0. Time it here at the shift period and budget,
# ten core or eight fabric periods, so that the flow builds and repairs its
# tree as a shift path. Hold stays at the launch edge.
set scan_enable_budget {4000 4000}
source [file join [file dirname [info script]] voq_pipe.sdc]

set_multicycle_path -setup 10 -from $scan_enable -to [get_clocks core_clk]
set_multicycle_path -hold 9 -from $scan_enable -to [get_clocks core_clk]
set_multicycle_path -setup 8 -from $scan_enable -to [get_clocks fabric_clk]
set_multicycle_path -hold 7 -from $scan_enable -to [get_clocks fabric_clk]

# Test mode is static: it is set before a test starts and both sign-off modes
# hold it constant, so the flow drops its setup checks and keeps hold.
set_false_path -setup -from [get_ports test_mode]
