# Global placement

source flow/open.tcl

# Regions of the level's units, where it has them
if {[file exists flow/$level/regions.tcl]} {
  source flow/$level/regions.tcl
}

# Spread the cells for timing and routing room
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow $placement_repair_overflow

# Drop the regions: they guide global placement alone
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Report area and slack on estimated wires
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
