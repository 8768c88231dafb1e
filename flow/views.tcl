# Partition views for the level above

source flow/open.tcl

read_spef [file rootname $::env(IN)].spef
write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $::env(OUT)
if {[info exists ::env(LEF)]} {
  write_partition_abstract $::env(LEF) $abstract_edge_detail
  set lef $::env(LEF)
  source flow/pin_wires.tcl
}
