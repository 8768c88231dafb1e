# voq_pipe constraints for the layout flow

source [file join [file dirname [info script]] voq_pipe.sdc]

# The scan controls carry an input delay on each clock, meant for the
# registers of that clock. The layout flow leaves them free, so a delay on one
# clock also reaches the other clock's registers and is bounded as a crossing,
# with one tree's latency inside the delay. No such path exists, and the
# sign-off modes hold both controls constant.
set_false_path -setup -from [get_clocks fabric_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
set_false_path -setup -from [get_clocks core_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks fabric_clk]
