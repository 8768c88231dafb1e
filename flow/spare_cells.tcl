# Spare cells

# Groups stand first at the units where late changes are likeliest, then
# wherever the standard-cell area is still farther than the reach from every
# group. The strip along the die edge, where the level has one, gets groups
# without flip-flops, since a flip-flop there draws the clock tree out to the
# die's corners. Each group ties the inputs of its gates and the data input of its
# flip-flops to a tie cell of its own and leaves every gate output open. The
# flip-flops take the clock port's net and scan_en here, before the tree and
# the scan enable distribution are built, and the stitching that follows
# puts them in their clock's chains.

source flow/spare_mix.tcl
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Boxes where no standard cell stands: blocks with their halo, and blockages
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Sample the standard-cell area on a square grid, in database units, and
# set apart the samples in the level's strip along the die edge
set step [expr {round($spare_sample_step * $dbu)}]
set die [$block getDieArea]
set strip [expr {round($spare_edge_strip * $dbu)}]
set samples {}
set edge_samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] % $step >= $row_height} {
    continue
  }
  set y [expr {[$box yMin] + $row_height / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set free 1
    foreach keep_out $keep_outs {
      lassign $keep_out x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    if {$x < [$die xMin] + $strip || $x > [$die xMax] - $strip || $y < [$die yMin] + $strip || $y > [$die yMax] - $strip} {
      lappend edge_samples [list $x $y]
    } else {
      lappend samples [list $x $y]
    }
  }
}
if {![llength $samples]} {
  error "no standard-cell area found for spare cells"
}
puts "spare cells: [llength $samples] sample points of the standard-cell area, [llength $edge_samples] more along the die edge"

# Clock port of every flip-flop, through clock gates and buffers
proc flop_clock {inst} {
  clock_port [[$inst findITerm CLK] getNet]
}

# Register of a unit with the most registers of the unit near it, and the
# clock that most of the unit's registers take
proc unit_site {include exclude} {
  global block dbu
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $include $name] ||
        ($exclude ne "" && [string match $exclude $name])} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [flop_clock $inst]]
  }
  if {![llength $registers]} {
    error "no register matches $include"
  }
  set radius [expr {8.0 * $dbu}]
  set best -1
  foreach register $registers {
    lassign $register x y
    set near 0
    foreach other $registers {
      if {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) <= $radius} {
        incr near
      }
    }
    if {$near > $best} {
      set best $near
      set site [list $x $y]
    }
  }
  set clocks {}
  foreach register $registers {
    dict incr clocks [lindex $register 2]
  }
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
  list {*}$site $clock [llength $registers]
}

# Sample point nearest a place, so that every group stands in the area
proc nearest_sample {x y} {
  global samples
  set best ""
  foreach sample $samples {
    set distance [expr {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $sample
    }
  }
  return $found
}

# Groups at the units
set groups {}
foreach {unit include exclude kind} $spare_unit_groups {
  lassign [unit_site $include $exclude] x y clock registers
  lassign [nearest_sample $x $y] x y
  lappend groups [list $x $y $kind $unit $clock]
  puts [format "spare group %d: %s group at %s (%d registers, %s), %.1f %.1f um" [llength $groups] \
    $kind $unit $registers $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Groups of a kind until every sample lies within reach of a group. Each one
# must reach the sample farthest from every group, and of the samples that
# do, it takes the one that brings the most of those still out of reach
# within reach. That takes fewer groups than a group on the farthest sample.
proc distance_to_groups {sample} {
  global groups
  set nearest 1e12
  foreach group $groups {
    set nearest [expr {min($nearest, hypot([lindex $sample 0] - [lindex $group 0], [lindex $sample 1] - [lindex $group 1]))}]
  }
  return $nearest
}
proc cover {points kind clock} {
  global groups spare_reach spare_candidate_stride dbu
  set reach [expr {$spare_reach * $dbu}]
  set uncovered [lmap point $points {
    if {[distance_to_groups $point] <= $reach} continue
    set point
  }]
  set candidates {}
  set index 0
  foreach point $points {
    if {$index % $spare_candidate_stride == 0} {
      lappend candidates $point
    }
    incr index
  }
  while {[llength $uncovered]} {
    set farthest -1
    foreach point $uncovered {
      set distance [distance_to_groups $point]
      if {$distance > $farthest} {
        set farthest $distance
        lassign $point far_x far_y
      }
    }
    set best -1
    foreach candidate $candidates {
      lassign $candidate x y
      if {hypot($far_x - $x, $far_y - $y) > $reach} {
        continue
      }
      set count 0
      foreach point $uncovered {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
          incr count
        }
      }
      if {$count > $best} {
        set best $count
        set site $candidate
      }
    }
    if {$best <= 0} {
      error "[llength $uncovered] sample points lie out of reach of every candidate"
    }
    lassign $site x y
    lappend groups [list $x $y $kind area $clock]
    set uncovered [lmap point $uncovered {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} continue
      set point
    }]
    puts [format "spare group %d: %s group at %.1f %.1f um, %d points brought within reach" [llength $groups] \
      $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $best]
  }
}
cover $samples coverage $spare_default_clock
cover $edge_samples edge none
set farthest 0
foreach sample [concat $samples $edge_samples] {
  set farthest [expr {max($farthest, [distance_to_groups $sample])}]
}
puts [format "spare cells: %d groups, every sample within %.1f um of one" [llength $groups] [expr {$farthest / double($dbu)}]]

# Create a cell with its supplies, placed at a point
proc spare_cell {name master x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Build each group in rows of about the group's width, centred on its point
# so that the reach counts from the group's middle, and write the list
set report [open $reports/spare_groups.txt w]
puts $report "group kind unit clock x_um y_um cells"
set width_limit [expr {round($spare_group_width * $dbu)}]
set number 0
set spare_insts {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
foreach group $groups {
  lassign $group x y kind unit clock
  set group_width 0
  foreach {master count} [set spare_${kind}_group] {
    incr group_width [expr {$count * [[$db findMaster $master] getWidth]}]
  }
  set group_rows [expr {($group_width + $width_limit - 1) / $width_limit}]
  set x [expr {max([$core xMin], min($x - $width_limit / 2, [$core xMax] - $width_limit))}]
  set y [expr {$y - $row_height / 2 - ($group_rows / 2) * $row_height}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $group_rows * $row_height))}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  set prefix [format spare_%02d $number]
  set low [spare_cell ${prefix}_tielo $spare_tie_low $x $y]
  set high [spare_cell ${prefix}_tiehi $spare_tie_high [expr {$x + [[$low getMaster] getWidth]}] $y]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  foreach iterm [$low getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set cell_x [expr {$x + [[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
  set cell_y $y
  set cells 2
  foreach {master count} [set spare_${kind}_group] {
    regexp {^([A-Za-z0-9]+)_} $master -> type
    for {set index 0} {$index < $count} {incr index} {
      set width [[$db findMaster $master] getWidth]
      if {$cell_x + $width - $x > $width_limit} {
        set cell_x $x
        incr cell_y $row_height
      }
      set inst [spare_cell ${prefix}_[string tolower $type]_$index $master $cell_x $cell_y]
      incr cell_x $width
      incr cells
      lappend spare_insts $inst
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
          continue
        }
        switch $pin {
          CLK {$iterm connect [[$block findBTerm $clock] getNet]}
          SE {$iterm connect $scan_enable_net}
          SI {}
          default {$iterm connect $tie_net}
        }
      }
      if {![string match SDFH* $master]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  $tie_net setDoNotTouch 1
  puts $report [format "%s %s %s %s %.2f %.2f %d" $prefix $kind $unit $clock [expr {$x / double($dbu)}] \
    [expr {($y + $row_height / 2) / double($dbu)}] $cells]
  incr number
}
close $report

# Join the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "spare cells: [expr {[llength $spare_insts] + 2 * $number}] cells in $number groups"
