# voq_pipe outline

# Measure the synthesized cells and memories against the fixed outline
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / $dbu / $dbu}]

# Check that two memories stand in each column with their margins
set state_lef [[ord::get_db] findMaster $state_master]
set stack_height [expr {2 * ([$state_lef getHeight] / double($dbu) + $edge_margin)}]
if {$die_height < $stack_height} {
  error [format "outline height %.3f um holds no two memories of %.3f um with their margins" $die_height $stack_height]
}
puts [format "cells and memories %.1f um2, outline %.3f x %.3f um, starting utilization %.1f%%" \
  $area $die_width $die_height [expr {100 * $area / ($die_width * $die_height)}]]
