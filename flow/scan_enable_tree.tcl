# Scan enable tree

# Leave the tree to repair where the level has no settings for it
if {![info exists scan_tree_group_size]} {
  return
}

set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]

# Return the timing model of a master, or nothing
set timing_models {}
proc lib_cell {master} {
  global timing_models
  set name [$master getName]
  if {![dict exists $timing_models $name]} {
    dict set timing_models $name [lindex [get_lib_cells -quiet */$name] 0]
  }
  dict get $timing_models $name
}

# Tell whether a timing model is a scan flip-flop's
proc scan_flop {cell} {
  expr {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}
}

# Walk from the port through the buffers and inverters of repair, counting
# inversions, since the tree takes only pins that see the port's own level
set old_buffers {}
set enables {}
set branch_pins {}
set nets [list [list $port_net 0]]
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net inversions
    if {$net ne $port_net && [llength [$net getBTerms]]} {
      error "scan_en reaches a port through net [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [lib_cell $master]
      set pin [[$iterm getMTerm] getName]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        lappend old_buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inversions + [get_property $cell is_inverter]}]]
          }
        }
        continue
      }
      if {$inversions % 2} {
        error "[$inst getName]/$pin takes scan_en inverted"
      }
      if {$pin eq "SE" && [scan_flop $cell]} {
        lappend enables $iterm
      } elseif {[$master isBlock] && $pin eq "scan_en"} {
        lappend branch_pins $iterm
      } else {
        error "scan_en reaches [$inst getName]/$pin ([$master getName]), which is neither a scan flip-flop nor a partition"
      }
    }
  }
  set nets $next
}

# Check that every scan flip-flop hangs on scan_en
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && [scan_flop [lib_cell [$inst getMaster]]]} {
    incr scan_flops
  }
}
if {$scan_flops != [llength $enables]} {
  error "scan_en reaches [llength $enables] of $scan_flops scan flip-flops"
}
puts "scan enable tree: $scan_flops scan flip-flops, [llength $branch_pins] partition pins,\
  [llength $old_buffers] buffers and inverters of repair to remove"

# Remove the old buffers and inverters with their nets
foreach iterm [concat $enables $branch_pins] {
  $iterm disconnect
}
foreach inst $old_buffers {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
}

# Place a cell centred at x y, in the core and off the blocks
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
proc place_cell {inst x y} {
  global block blocks
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {round($x) - $width / 2}]
  set y [expr {round($y) - $height / 2}]
  foreach other $blocks {
    set box [$other getBBox]
    if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $y + $height <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set moves [list \
      [list [expr {[$box xMin] - $width}] $y [expr {$x + $width - [$box xMin]}]] \
      [list [$box xMax] $y [expr {[$box xMax] - $x}]] \
      [list $x [expr {[$box yMin] - $height}] [expr {$y + $height - [$box yMin]}]] \
      [list $x [$box yMax] [expr {[$box yMax] - $y}]]]
    lassign [lindex [lsort -integer -index 2 $moves] 0] x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Make a buffer with a net of its own
set tree_insts {}
set tree_nets {}
proc tree_buffer {name master} {
  global block tree_insts tree_nets
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  lappend tree_insts $inst
  lappend tree_nets $net
  return $inst
}

# Split points {x y item} into groups of size within a square of box. Each
# cut leaves whole groups of the size on one side, so few come out small.
proc split_points {points size box} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count <= $size && $width <= $box && $height <= $box} {
    return [list $points]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {$count * ($parts / 2) / $parts}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $size $box] \
    [split_points [lrange $sorted $cut end] $size $box]
}

# Return the mean place of points
proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Group the scan enable pins by place
set points {}
foreach iterm $enables {
  lassign [$iterm getAvgXY] found x y
  lappend points [list $x $y $iterm]
}
set groups [split_points $points $scan_tree_group_size [expr {round($scan_tree_group_box * $dbu)}]]
set group_points {}
set number 0
foreach group $groups {
  set buffer [tree_buffer scan_enable_group_[incr number] $scan_tree_group_buffer]
  foreach point $group {
    [lindex $point 2] connect [[$buffer findITerm Y] getNet]
  }
  lassign [centre $group] x y
  place_cell $buffer $x $y
  lappend group_points [list $x $y $buffer]
}

# Group the group buffers under trunk buffers
set trunks {}
set number 0
foreach cluster [split_points $group_points $scan_tree_trunk_size [expr {round($scan_tree_trunk_box * $dbu)}]] {
  set buffer [tree_buffer scan_enable_trunk_[incr number] $scan_tree_trunk_buffer]
  foreach point $cluster {
    [[lindex $point 2] findITerm A] connect [[$buffer findITerm Y] getNet]
  }
  lassign [centre $cluster] x y
  place_cell $buffer $x $y
  lappend trunks [list $x $y $buffer]
}

# Put the port's buffer at the port
set port_buffer [tree_buffer scan_enable_port_buffer $scan_tree_trunk_buffer]
[$port_buffer findITerm A] connect $port_net
set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
place_cell $port_buffer $port_x $port_y

# Return the joined node that should drive x y: of those within reach, the
# one fewest buffers from the port, and the nearest where none is in reach
proc driver_node {nodes x y reach} {
  set ranked {}
  foreach node $nodes {
    lassign $node node_x node_y buffer depth
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    set far [expr {$distance > $reach}]
    lappend ranked [list $far [expr {$far ? 0 : $depth}] $distance $node]
  }
  lindex [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]] 0 3
}

# Join the trunk buffers from the port outwards
set reach [expr {round($scan_tree_trunk_reach * $dbu)}]
set nodes [list [list $port_x $port_y $port_buffer 0]]
set ordered [lsort -integer -index 3 [lmap trunk $trunks {
  lassign $trunk x y
  list {*}$trunk [expr {abs($x - $port_x) + abs($y - $port_y)}]
}]]
foreach trunk $ordered {
  lassign $trunk x y buffer
  lassign [driver_node $nodes $x $y $reach] - - driver depth
  [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
  lappend nodes [list $x $y $buffer [expr {$depth + 1}]]
}
set depth [tcl::mathfunc::max {*}[lmap node $nodes {lindex $node 3}]]

# Branch each partition pin off the trunk
set number 0
foreach iterm $branch_pins {
  lassign [$iterm getAvgXY] found x y
  set buffer [tree_buffer scan_enable_branch_[incr number] $scan_tree_branch_buffer]
  $iterm connect [[$buffer findITerm Y] getNet]
  place_cell $buffer $x $y
  set driver [lindex [driver_node $nodes $x $y $reach] 2]
  [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
}
puts "scan enable tree: [llength $groups] groups, [llength $trunks] trunk buffers up to $depth deep,\
  [llength $branch_pins] branches"

# Legalize and connect supplies
detailed_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Keep the tree from repair. The port's own net stays free, so that hold
# repair can still add delay ahead of the whole tree.
foreach inst $tree_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Check slews against the target
estimate_parasitics -placement
set worst 0.0
set worst_pin ""
foreach net $tree_nets {
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "scan enable tree: %d buffers, worst slew %.1f ps at %s, target %.1f ps" \
  [llength $tree_insts] $worst $worst_pin $scan_tree_slew_target]
if {$worst > $scan_tree_slew_target} {
  error [format "scan enable tree slew %.1f ps at %s is over the target of %.1f ps" $worst $worst_pin $scan_tree_slew_target]
}
