# voq_pipe scan shift mode with the scan enable held off

source [file join [file dirname [info script]] .. .. flow pipe voq_pipe_shift.sdc]

# Hold the scan enable at 0, so that no path leaves it
set_case_analysis 0 [get_ports scan_en]
