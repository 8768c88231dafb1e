# voq_engine partition and memory placement

# Find the partitions and memories by master
set partitions {}
set status_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    lappend partitions [$inst getName]
  } elseif {$master eq $state_master} {
    lappend status_macros [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set status_macros [lsort -dictionary $status_macros]
if {[llength $partitions] != 4 || [llength $status_macros] != 2} {
  error "expected 4 $partition_master and 2 $state_master, found [llength $partitions] and [llength $status_macros]"
}

# Pipes 0 and 1 in the south row as drawn, 2 and 3 in the north row mirrored
# about the x axis, so that every descriptor edge faces the nearer die edge.
# Their pins stand on the partition's own M5 tracks, so each column starts on
# a whole M5 track of the top as well.
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M5"} {
    set m5_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  }
}
set west [expr {round($edge_channel / $m5_pitch) * $m5_pitch}]
set east [expr {$west + round(($partition_width + $middle_channel) / $m5_pitch) * $m5_pitch}]
set south $edge_channel
set north [expr {$edge_channel + $partition_height + $spine_height}]
set slots [list [list $west $south R0] [list $east $south R0] [list $west $north MX] [list $east $north MX]]
foreach name $partitions slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# The status memories stand upright in the middle of the spine, banks 0 and
# 1 from west to east, pins facing the merge logic between them.
set status_lef [[ord::get_db] findMaster $state_master]
set status_width [expr {[$status_lef getWidth] / double($dbu)}]
set status_height [expr {[$status_lef getHeight] / double($dbu)}]
set y [expr {round(($edge_channel + $partition_height + ($spine_height - $status_height) / 2) / 0.048) * 0.048}]
set middle [expr {$die_width / 2}]
set x0 [clear_pin_tracks [expr {round(($middle - $status_gap / 2 - $status_width) / 0.048) * 0.048}] $status_width MY -0.002]
set x1 [clear_pin_tracks [expr {round(($middle + $status_gap / 2) / 0.048) * 0.048}] $status_width R0 0.002]
place_macro -macro_name [lindex $status_macros 0] -location [list $x0 $y] -orientation MY -exact
place_macro -macro_name [lindex $status_macros 1] -location [list $x1 $y] -orientation R0 -exact

foreach name [concat $partitions $status_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}
