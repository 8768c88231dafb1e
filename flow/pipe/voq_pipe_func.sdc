# voq_pipe functional mode

# Hold scan shift and test mode off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] voq_pipe.sdc]
