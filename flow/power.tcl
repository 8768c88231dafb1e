# Power grid

source flow/open.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/grid.tcl

pdngen
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
