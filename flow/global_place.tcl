# Global placement

source flow/open.tcl

# Spread the cells for timing and routing room
global_placement -timing_driven -routability_driven -density $place_density

# Report area and slack on estimated wires
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
