# voq_pipe scan shift mode

set scan_shift 1

# Hold scan shift and test mode on, so every clock gate is open and every chain shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] voq_pipe.sdc]
