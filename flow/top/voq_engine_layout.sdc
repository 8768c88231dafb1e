# voq_engine constraints for the layout flow

source [file join [file dirname [info script]] voq_engine.sdc]

# The scan controls change only between scan patterns, and both sign-off
# modes hold them constant, so the flow drops their setup checks and keeps
# hold. At the functional period the top's wire to four partitions came on
# top of each partition's own 400 ps budget, and each control's delay on one
# clock also reached the other clock's registers as a crossing.
set_false_path -setup -from [get_ports {scan_en test_mode}]
