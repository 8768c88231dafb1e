# Spare cells of one level

fconfigure stdout -buffering line
source flow/$::env(LEVEL)/settings.tcl
source flow/spare_mix.tcl
set failures {}

# The plan's bound in um. It holds the base layers; after a change has used
# spares (SPARE_BOUND=report), a distance over it is listed and not failed.
set bound 30.0
set bound_report [expr {[info exists ::env(SPARE_BOUND)] && $::env(SPARE_BOUND) eq "report"}]

# Print and keep a failure
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Stop on an unreadable input
proc stop {message} {
  puts "FAIL $message"
  puts "spare_cells $::env(LEVEL): FAIL"
  exit 1
}

# Read the layout
foreach path [concat $::env(LEFS) $::env(DEF) $::env(SPARE_GROUPS)] {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
puts "spare_cells: reading $::env(DEF)"
if {[catch {read_def $::env(DEF)} message] || [ord::get_db_block] eq "NULL"} {
  stop "$::env(DEF) can't be read: $message"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set design [$block getName]

# Read the flow's list of groups
puts "spare_cells: reading $::env(SPARE_GROUPS)"
set file [open $::env(SPARE_GROUPS)]
set lines [split [string trimright [read $file] \n] \n]
close $file
if {[lindex $lines 0] ne "group kind unit clock x_um y_um cells"} {
  stop "$::env(SPARE_GROUPS) line 1 is not the header: [lindex $lines 0]"
}
set groups [dict create]
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  if {![regexp {^(spare_\d+) (\w+) (\w+) (\w+) [\d.]+ [\d.]+ \d+$} $line -> group kind unit] ||
      ![info exists spare_${kind}_group]} {
    stop "$::env(SPARE_GROUPS) line $number can't be parsed: $line"
  }
  dict set groups $group [dict create kind $kind unit $unit]
}

# Spare types of the plan
set types [dict create]
foreach {master count} [concat $spare_coverage_group $spare_change_group $spare_edge_group] {
  regexp {^([A-Za-z0-9]+)_} $master -> type
  dict set types $master [string tolower $type]
}

# Count the loads of a net
proc loads {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Judge a spare free or used. A spare flip-flop stays on its clock tree and
# in its scan chain, so only its data input tells whether a change took it.
proc spare_state {inst tie} {
  set master [$inst getMaster]
  set free 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[$master getName] eq $::spare_tie_low} {
        set free [expr {$free && $net ne "NULL" && [$net getName] eq $tie}]
      } elseif {![$master isSequential] && [loads $net] > 0} {
        set free 0
      }
    } elseif {$net eq "NULL"} {
      fail "[$inst getName] input $pin has no net"
      set free 0
    } elseif {(![$master isSequential] || $pin eq "D") && [$net getName] ne $tie} {
      set free 0
    }
  }
  if {[$master getName] eq $::spare_tie_low} {
    return [expr {$free ? "tie" : "used"}]
  }
  return [expr {$free ? "free" : "used"}]
}

# Find the spares and their states
set cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_\d+)_} $name -> group]} {
    continue
  }
  if {![dict exists $groups $group]} {
    fail "$name belongs to no group of $::env(SPARE_GROUPS)"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set master [[$inst getMaster] getName]
  set state [spare_state $inst ${group}_tie_low]
  dict set cells $name [dict create group $group master $master x $x y $y state $state box [list \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] area [expr {[$box getDX] * [$box getDY] / $dbu / $dbu}]]
}
if {![dict size $cells]} {
  stop "no spare cell in $::env(DEF)"
}
puts "spare_cells: [dict size $cells] spare cells in [dict size $groups] groups"

# Check the mix of each group
dict for {group properties} $groups {
  set plan [list $spare_tie_low 1 $spare_tie_high 1 {*}[set spare_[dict get $properties kind]_group]]
  foreach {master count} $plan {
    for {set index 0} {$index < $count} {incr index} {
      if {$master eq $spare_tie_low} {
        set name ${group}_tielo
      } elseif {$master eq $spare_tie_high} {
        set name ${group}_tiehi
      } else {
        set name ${group}_[dict get $types $master]_$index
      }
      if {![dict exists $cells $name]} {
        fail "group $group lacks $master: $name is missing"
      } elseif {[dict get $cells $name master] ne $master} {
        fail "group $group lacks $master: $name is [dict get $cells $name master]"
      }
    }
  }
}

# Collect the keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Measure the length that intervals cover
proc covered {intervals} {
  set length 0
  set end -1e18
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval x0 x1
    if {$x1 > $end} {
      set length [expr {$length + $x1 - max($x0, $end)}]
      set end $x1
    }
  }
  return $length
}

# Measure the rows less the keep-outs
set area 0.0
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach keep_out $keep_outs {
    foreach edge [lmap index {1 3} {lindex $keep_out $index}] {
      if {$edge > $y0 && $edge < $y1} {
        lappend edges $edge
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set blocked {}
    foreach keep_out $keep_outs {
      lassign $keep_out kx0 ky0 kx1 ky1
      if {$ky0 <= $middle && $middle <= $ky1 && $kx1 > $x0 && $kx0 < $x1} {
        lappend blocked [list [expr {max($kx0, $x0)}] [expr {min($kx1, $x1)}]]
      }
    }
    set area [expr {$area + ($top - $bottom) * ($x1 - $x0 - [covered $blocked]) / $dbu / $dbu}]
  }
  dict lappend row_spans [expr {int(floor($y0 / $dbu))}] [list $x0 $y0 $x1 $y1]
}

# Tell whether a point lies in a keep-out
proc kept_out {x y} {
  foreach keep_out $::keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Sample the area at 1 um, each sample marked when it lies in the level's
# strip along the die edge, which edge groups serve without flip-flops
set samples {}
lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x die_y
set strip [expr {$spare_edge_strip * $dbu}]
for {set j 0} {$j < $die_y / $dbu} {incr j} {
  set y [expr {round(($j + 0.5) * $dbu)}]
  set spans {}
  if {[dict exists $row_spans $j]} {
    set spans [dict get $row_spans $j]
  }
  for {set i 0} {$i < $die_x / $dbu} {incr i} {
    set x [expr {round(($i + 0.5) * $dbu)}]
    set inside 0
    foreach span $spans {
      lassign $span x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y < $y1} {
        set inside 1
        break
      }
    }
    if {$inside && ![kept_out $x $y]} {
      set edge [expr {$x < $strip || $y < $strip || $x > $die_x - $strip || $y > $die_y - $strip}]
      lappend samples [expr {$i + 0.5}] [expr {$j + 0.5}] $edge
    }
  }
}
if {![llength $samples]} {
  stop "no standard-cell area in $::env(DEF)"
}
puts [format "spare_cells: %d sample points of %.0f um2 of standard-cell area" [expr {[llength $samples] / 3}] $area]

# Types that the edge groups hold
set edge_types {}
foreach {master count} $spare_edge_group {
  lappend edge_types $master
}

# Box the cells of each group
dict for {group properties} $groups {
  set box {1e18 1e18 -1e18 -1e18}
  dict for {name cell} $cells {
    if {[dict get $cell group] eq $group} {
      lassign [dict get $cell box] x0 y0 x1 y1
      set box [list [expr {min([lindex $box 0], $x0 / $dbu)}] [expr {min([lindex $box 1], $y0 / $dbu)}] \
        [expr {max([lindex $box 2], $x1 / $dbu)}] [expr {max([lindex $box 3], $y1 / $dbu)}]]
    }
  }
  dict set groups $group box $box
  if {[lindex $box 0] < 1e17} {
    dict set groups $group x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    dict set groups $group y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  }
}

# Name the group nearest a point
proc nearest_group {x y} {
  set best ""
  dict for {group properties} $::groups {
    if {[dict exists $properties x]} {
      set distance [expr {hypot([dict get $properties x] - $x, [dict get $properties y] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set found $group
      }
    }
  }
  if {$best eq ""} {
    return "no group"
  }
  format "%s (%s, %s) %.1f um away" $found [dict get $::groups $found kind] [dict get $::groups $found unit] $best
}

# Find the largest distance for each type
set reach {}
dict for {master type} $types {
  puts "spare_cells: distances to $type"
  set free {}
  dict for {name cell} $cells {
    if {[dict get $cell master] eq $master && [dict get $cell state] eq "free"} {
      lappend free [dict get $cell x] [dict get $cell y]
    }
  }
  if {![llength $free]} {
    fail "no free $master"
    lappend reach [list $type $master 0 inf [expr {[llength $samples] / 3}] "" "" ""]
    continue
  }

  # A type that no edge group holds is bound outside the strip only, and its
  # largest distance in the strip is given beside
  set largest -1
  set beyond 0
  set strip_largest ""
  foreach {x y edge} $samples {
    set nearest 1e18
    foreach {cell_x cell_y} $free {
      set nearest [expr {min($nearest, hypot($cell_x - $x, $cell_y - $y))}]
    }
    if {$edge && $master ni $edge_types} {
      if {$strip_largest eq "" || $nearest > $strip_largest} {
        set strip_largest $nearest
      }
      continue
    }
    if {$nearest > $bound} {
      incr beyond
    }
    if {$nearest > $largest} {
      set largest $nearest
      set worst [list $x $y]
    }
  }
  lassign $worst x y
  set near [nearest_group $x $y]
  set strip_text [expr {$strip_largest eq "" ? "" : [format "%.1f um in the edge strip" $strip_largest]}]
  lappend reach [list $type $master [expr {[llength $free] / 2}] $largest $beyond "$x $y" $near $strip_text]
  if {$largest > $bound} {
    set message [format "%s largest distance %.1f um is over %.0f um, at %.1f %.1f um, nearest %s" \
      $master $largest $bound $x $y $near]
    if {$bound_report} {
      puts "spare_cells: after the change, $message"
    } else {
      fail $message
    }
  }
}

# Sum the areas
set spare_area 0.0
set counts {free 0 used 0 tie 0}
dict for {name cell} $cells {
  set spare_area [expr {$spare_area + [dict get $cell area]}]
  dict incr counts [dict get $cell state]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}

# Write the report
set report [open $::env(OUT) w]
puts $report "Spare cells of $design from $::env(DEF)"
puts $report ""
puts $report "group     kind      unit       centre_um        box_um                            cells"
dict for {group properties} $groups {
  set members [lsort [dict keys [dict filter $cells script {name cell} {expr {[dict get $cell group] eq $group}}]]]
  if {[dict exists $properties x]} {
    puts $report [format "%-9s %-9s %-10s %7.2f %7.2f  %7.2f %7.2f %7.2f %7.2f  %d" $group [dict get $properties kind] \
      [dict get $properties unit] [dict get $properties x] [dict get $properties y] {*}[dict get $properties box] [llength $members]]
  } else {
    puts $report [format "%-9s %-9s %-10s no cells" $group [dict get $properties kind] [dict get $properties unit]]
  }
  foreach name $members {
    set cell [dict get $cells $name]
    puts $report [format "  %-22s %-22s %7.2f %7.2f  %s" $name [dict get $cell master] [dict get $cell x] [dict get $cell y] \
      [dict get $cell state]]
  }
}
puts $report ""
puts $report [format "%d groups, %d spare cells: %d free, %d used, %d low ties" [dict size $groups] [dict size $cells] \
  [dict get $counts free] [dict get $counts used] [dict get $counts tie]]
set shares [format "spare cell area %.2f um2, %.2f%% of the standard-cell area (%.0f um2 of rows less keep-outs), %.2f%% of the cell area without fill, decap and taps (%.0f um2)" \
  $spare_area [expr {100 * $spare_area / $area}] $area [expr {100 * $spare_area / $cell_area}] $cell_area]
puts $report $shares
puts $report ""
puts $report "Distance from the standard-cell area, sampled at 1 um, to the nearest free cell of each type"
puts $report "type     master                  free  largest_um  beyond_um2  worst point (um)  nearest group"
foreach line $reach {
  lassign $line type master free largest beyond worst near strip_text
  puts $report [format "%-8s %-22s %5d  %10.1f  %10d  %-16s  %s" $type $master $free $largest $beyond $worst $near]
  if {$strip_text ne ""} {
    puts $report "         not in edge groups: $strip_text"
  }
}
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report "$design: $verdict (bound [format %.0f $bound] um)"
close $report

# Print the summary
puts [format "spare_cells: %s, %d groups, %d spare cells (%d free, %d used)" $design [dict size $groups] [dict size $cells] \
  [dict get $counts free] [dict get $counts used]]
puts "spare_cells: $shares"
foreach line $reach {
  lassign $line type master free largest beyond worst near strip_text
  puts [format "  %-8s %3d free  largest distance %6.1f um at %-12s %5d um2 beyond %.0f um  %s" $type $free $largest $worst \
    $beyond $bound $strip_text]
}
puts "spare_cells $::env(LEVEL): $verdict, report in $::env(OUT)"
exit [expr {$verdict eq "FAIL"}]
