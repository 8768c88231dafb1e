# voq_pipe scan shift mode

set scan_shift 1

# Hold test mode on, so every clock gate is open. The scan enable stays free
# and is timed into every scan register at the shift clock.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] voq_pipe.sdc]
