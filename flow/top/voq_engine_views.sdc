# voq_engine constraints for its timing views

# Leave the port drivers out, because the timing model would count the
# driver of the clock port into every arc.
set port_drivers 0

source [file join [file dirname [info script]] voq_engine.sdc]

# The core reset and the fabric reset's assertion are asynchronous, so the
# view carries no check or arc from them. A check at their pins would take
# the chip's unclocked reset wire for an unconstrained path. The fabric
# reset's release keeps its check against fabric_clk.
set_false_path -from [get_ports core_rst_n]
set_false_path -fall_from [get_ports fabric_rst_n]
set_false_path -rise_from [get_ports fabric_rst_n] -to [get_clocks core_clk]

# The view writer adds the release's recovery and removal checks, with the
# slew of the chip's driver at the clock port
set release_checks {fabric_rst_n fabric_clk}
set release_clock_driver {-lib_cell BUFx4_ASAP7_75t_R -pin Y}
