# voq_pipe constraints for its timing views

# Leave the port drivers out, because the timing model would count the
# driver of the clock port into every arc.
set port_drivers 0

source [file join [file dirname [info script]] voq_pipe.sdc]

# The raw resets reach only the partition's own synchronizers, so the view
# carries no check at their pins. A check there would take the top's
# unclocked reset wire for an unconstrained path.
set_false_path -from [get_ports {core_rst_n fabric_rst_n}]
