# Partition views for the level above

source flow/open.tcl

estimate_parasitics -placement
write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $::env(OUT)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
