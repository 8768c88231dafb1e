# Global routing

source flow/open.tcl
source flow/reports.tcl

# Route with room left on every layer for the detailed router
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on routed wires, then route the changed nets again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Protect long nets into gates
repair_antennas

set grid_check {}
set port_check 1
source flow/checks.tcl

estimate_parasitics -global_routing
report_stage_timing global_route

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
