# voq_engine constraints for its timing views

# Leave the port drivers out, because the timing model would count the
# driver of the clock port into every arc.
set port_drivers 0

source [file join [file dirname [info script]] voq_engine.sdc]

# The raw resets are asynchronous and reach only the block's own reset
# synchronizers, the AHB address flag and the outputs that they gate, so the
# view carries no check or arc from them. A check at their pins would take
# the chip's unclocked reset wire for an unconstrained path.
set_false_path -from [get_ports {core_rst_n fabric_rst_n}]
