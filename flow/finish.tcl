# Fill and final timing

source flow/open.tcl
source flow/reports.tcl

# Fill the rows, decaps first
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set grid_check {}
set port_check 1
source flow/checks.tcl

# Write the layout before extraction, which drops the router's patches
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v

# Time the routed wires at both corners. The timer takes the extraction
# only through a SPEF file.
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef [file rootname $::env(OUT)].spef
read_spef [file rootname $::env(OUT)].spef
report_stage_timing final
