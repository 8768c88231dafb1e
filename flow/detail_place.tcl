# Detailed placement

source flow/open.tcl
source flow/reports.tcl

# Buffer every port, so that no port meets logic, a memory or a partition directly
buffer_ports -buffer_cell $port_buffer

# Build the scan enable tree where the level has one
source flow/scan_enable_tree.tcl

# Repair slews and loads, the scan enable of a level without a tree among
# them, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

set grid_check {}
set port_check 1
source flow/checks.tcl

# Timing by clock
estimate_parasitics -placement
report_design_area
report_stage_timing place

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
