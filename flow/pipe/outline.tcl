# voq_pipe outline

# Size the core for the starting utilization at 1.5:1, from the synthesized
# cells and the memories, on a grid of whole rows and M4 and M5 tracks.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / $dbu / $dbu}]
set core_area [expr {$area / $start_utilization}]
set die_width [expr {round(sqrt($core_area * $aspect_ratio) / 0.432) * 0.432}]
set die_height [expr {round($die_width / $aspect_ratio / 2.16) * 2.16}]

# Two memories stand in each column with their margins.
set state_lef [[ord::get_db] findMaster $state_master]
set stack_height [expr {2 * ([$state_lef getHeight] / double($dbu) + $edge_margin)}]
if {$die_height < $stack_height} {
  set die_height [expr {ceil($stack_height / 2.16) * 2.16}]
}
puts [format "cells and memories %.1f um2, outline %.3f x %.3f um" $area $die_width $die_height]
