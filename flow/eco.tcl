# Engineering change on the finished layout

source flow/open.tcl
source flow/reports.tcl

# Read the change list and check every line before anything changes
set change_file $::env(ECO_CHANGES)
set file [open $change_file]
set lines [split [read $file] \n]
close $file
set changes {}
set number 0
set branch_nets {}
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {![llength $words]} {
    continue
  }
  set place "$change_file line $number"
  lassign $words verb name master
  if {"$verb [llength $words]" ni {{size 3} {insert_buffer 3} {remove_buffer 2} {branch 4} {repair 2}}} {
    error "$place: unknown change '[join $words]'"
  }
  if {$verb eq "branch"} {
    lassign $words verb name pin master
    set net [$block findNet $name]
    if {($net eq "NULL" || [$net getSigType] in {POWER GROUND}) && $name ni $branch_nets} {
      error "$place: no signal net $name"
    }
    lappend branch_nets eco_branch_net_[expr {[llength $branch_nets] + 1}]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      error "$place: no connected input pin $pin"
    }
  }
  if {$verb eq "repair" && $name ni {setup hold design}} {
    error "$place: unknown repair '$name'"
  }
  if {$verb in {size remove_buffer}} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$place: no instance $name"
    }
    set old_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  }
  if {$verb eq "insert_buffer"} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      error "$place: no signal net $name"
    }
  }
  if {$verb in {size insert_buffer branch}} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || [[ord::get_db] findMaster $master] eq "NULL"} {
      error "$place: no cell $master"
    }
  }

  # A barred cell may only take the place of one barred already, such as a
  # scan flip-flop of another threshold.
  if {$verb eq "size"} {
    if {$old_cell eq ""} {
      error "$place: $name has no timing model"
    }
    if {[get_property $cell dont_use] && ![get_property $old_cell dont_use]} {
      error "$place: $master is barred"
    }
    set old_pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
    set new_pins [lsort [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {$mterm getName}]]
    if {$old_pins ne $new_pins} {
      error "$place: $master has other pins than [[$inst getMaster] getName]"
    }
  }
  if {$verb in {insert_buffer branch} && (![get_property $cell is_buffer] || [get_property $cell dont_use])} {
    error "$place: $master is no allowed buffer"
  }
  if {$verb eq "remove_buffer" && ($old_cell eq "" || ![get_property $old_cell is_buffer])} {
    error "$place: $name is no buffer"
  }
  lappend changes $place $words
}
puts "[expr {[llength $changes] / 2}] changes in $change_file"

# Slack at both corners, router markers and cells of the layout in hand
proc slack_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach {side kind} {max setup min hold} {
      dict set figures "$corner $kind worst" [worst_slack -$side -corner $corner]
      dict set figures "$corner $kind total" [total_negative_slack -$side -corner $corner]
    }
  }

  # Follow the scan enable apart, since its paths are rarely the worst. The
  # worst slack above covers them too.
  foreach corner {slow fast} {
    foreach {side kind} {max setup min hold} {
      set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner] 0]
      dict set figures "$corner scan_en $kind" [get_property $path slack]
    }
  }
  return $figures
}
proc router_markers {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
proc cell_count {} {
  global block
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr cells
    }
  }
  return $cells
}

# Time the finished layout on its own parasitics, one corner at a time
set finish_spef [file rootname $::env(IN)].spef
if {![file exists $finish_spef]} {
  error "no parasitics $finish_spef beside the layout"
}
foreach corner {slow fast} {
  read_spef -corner $corner $finish_spef
}
set before [slack_figures]
set markers_before [router_markers $reports/eco_drc_before.rpt]
set cells_before [cell_count]

# Place, master and orientation of each cell, and the pins of each signal net
proc cell_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}
proc net_pins {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Remove the buffers that a branch leaves without a load, back along their inputs
proc drop_unloaded {net} {
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver $iterm
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    puts "removed [$inst getName], which the branch left without a load"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input_net eq "NULL"} {
      return
    }
    set net $input_net
  }
}

# Take a pin off its net and feed it from another net through a new buffer,
# placed at that net's driver. Repair of the design then buffers the new
# net's wire to the pin.
proc branch_pin {source pin master number} {
  global block
  set source_net [$block findNet $source]
  set iterm [$block findITerm $pin]
  set net [odb::dbNet_create $block eco_branch_net_$number]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_branch_buffer_$number]
  foreach mterm [[$buffer getMaster] getMTerms] {
    switch [$mterm getIoType] {
      INPUT {[$buffer getITerm $mterm] connect $source_net}
      OUTPUT {[$buffer getITerm $mterm] connect $net}
    }
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  drop_unloaded $old_net
  set bterms [$source_net getBTerms]
  if {[llength $bterms]} {
    set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[[$source_net getFirstOutput] getInst] getLocation] x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set touched {}
set largest_move 0.0
set moved_cell none
if {[llength $changes]} {
  set places_before [cell_places]
  set nets_before [net_pins]

  # Take out the fill, so that new and larger cells find room
  remove_fillers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -start_incremental

  # Make the changes in the order of the list
  set branches 0
  foreach {place words} $changes {
    lassign $words verb name master
    puts "$place: [join $words]"
    set failed [catch {
      switch $verb {
        size {
          if {![replace_cell [sta::find_instance $name] $master]} {
            error "$name keeps its cell"
          }
        }
        insert_buffer {
          insert_buffer -net $name -buffer_cell $master -buffer_name eco_buffer -net_name eco_net
        }
        branch {
          branch_pin $name [lindex $words 2] [lindex $words 3] [incr branches]
        }
        remove_buffer {
          remove_buffers [sta::find_instance $name]
          if {[$block findInst $name] ne "NULL"} {
            error "$name stays"
          }
        }
        repair {
          switch $name {
            setup {repair_timing -setup -setup_margin $setup_margin}
            hold {repair_timing -hold -hold_margin $hold_margin}
            design {repair_design}
          }
        }
      }
    } message]
    if {$failed} {
      error "$place: $message"
    }
  }

  # Legalize the new and changed cells. Fill is out, so the others keep
  # their places unless a larger cell pushes them aside.
  global_connect
  set move_limit 5
  detailed_placement -max_displacement $move_limit
  check_placement -verbose

  # Collect the nets whose pins changed or moved
  set places_after [cell_places]
  set nets_after [net_pins]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {name place} $places_after {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
      continue
    }
    if {[dict exists $places_before $name]} {
      lassign [dict get $places_before $name] old_master old_x old_y
      set move [expr {(abs([lindex $place 1] - $old_x) + abs([lindex $place 2] - $old_y)) / double($dbu)}]
      if {$move > $largest_move} {
        set largest_move $move
        set moved_cell $name
      }
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  puts [format "largest move of a cell %.3f um (%s)" $largest_move $moved_cell]
  if {$largest_move > $move_limit} {
    error "legalization moved $moved_cell by $largest_move um"
  }
  puts "[dict size $touched] nets touched"

  # Take the touched nets' wires off, so that the router lays them anew
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Route the touched nets. A route on a routed block can stop on a pin of a
  # net that was not touched, or leave markers on one: those nets lose their
  # wires too, and the route runs again.
  for {set round 1} {1} {incr round} {
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
    if {!$failed} {
      set faults [router_markers $reports/eco_drc.rpt]
      if {!$faults} {
        break
      }
      set file [open $reports/eco_drc.rpt]
      set message [read $file]
      close $file
    }
    if {$round > $route_rounds} {
      error "routing left faults after $route_rounds rounds: [string range $message 0 400]"
    }
    set blocked {}
    foreach word [regexp -all -inline {[^\s,;:()'\"]+} [string map {net: "" inst: ""} $message]] {
      set net [$block findNet $word]
      set inst [$block findInst $word]
      if {[string first / $word] > 0} {
        set inst [$block findInst [string range $word 0 [expr {[string last / $word] - 1}]]]
      }
      if {$net ne "NULL"} {
        lappend blocked $net
      }
      if {$inst ne "NULL"} {
        lappend blocked {*}[lmap iterm [$inst getITerms] {$iterm getNet}]
      }
    }
    set cleared 0
    foreach net [lsort -unique $blocked] {
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "routing again after round $round, with $cleared more nets cleared"
    if {!$cleared && $failed} {
      error "routing stopped: $message"
    }
  }

  # Fill the rows again, decaps first
  filler_placement $fill_cells
  check_placement -verbose
}
global_connect
set markers_after [router_markers $reports/eco_drc.rpt]
set cells_after [cell_count]

set grid_check {}
set port_check 1
source flow/checks.tcl

# List the touched nets
set file [open $reports/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# Write the layout before extraction, which drops the router's patches. The
# database keeps a name of its own until the timing is judged, so that a
# failed change leaves none behind.
set out [file rootname $::env(OUT)]
set unchecked $out.unchecked.odb
write_db $unchecked
write_def $out.def
write_verilog $out.v

# Write the netlist again without fill and taps. These cells have no timing
# model, so the writer can't leave them out: their lines are dropped here.
set physical_cells {}
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_cells [[$inst getMaster] getName] 1
    incr physical_count
  }
}
set file [open $out.v]
set netlist [split [read $file] \n]
close $file
set logic {}
foreach line $netlist {
  if {![regexp {^\s*(\S+)\s+\S+\s*\(\);$} $line -> master] || ![dict exists $physical_cells $master]} {
    lappend logic $line
  }
}
if {[llength $netlist] - [llength $logic] != $physical_count} {
  error "[expr {[llength $netlist] - [llength $logic]}] lines of fill and taps in $out.v, not $physical_count"
}
set file [open ${out}_logic.v w]
puts -nonewline $file [join $logic \n]
close $file

# Extract and time again at both corners
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out.spef
}
set after [slack_figures]
report_stage_timing after_eco

# Compare before and after. Slack may not fall by over 1 ps, no total
# negative slack may grow, and no router marker may stay.
set faults {}
set table [format "%-24s %10s %10s" "" before after]
dict for {key old} $before {
  set new [dict get $after $key]
  append table \n [format "%-24s %10.1f %10.1f" "$key ps" $old $new]
  if {[string match *worst $key] && $new < $old - 1.0} {
    lappend faults [format "%s slack fell from %.1f to %.1f ps" $key $old $new]
  }
  if {[string match *total $key] && round($new * 100) < round($old * 100)} {
    lappend faults [format "%s negative slack grew from %.2f to %.2f ps" $key $old $new]
  }
}
append table \n [format "%-24s %10d %10d" "router markers" $markers_before $markers_after]
append table \n [format "%-24s %10d %10d" "cells without fill" $cells_before $cells_after]
append table \n [format "%-24s %10s %10d" "touched nets" "" [dict size $touched]]
append table \n [format "%-24s %10s %10.3f %s" "largest move um" "" $largest_move $moved_cell]
if {$markers_after} {
  lappend faults "$markers_after router markers left, see $reports/eco_drc.rpt"
}
puts $table
set file [open $reports/eco_timing.txt w]
puts $file $table
close $file

if {[llength $faults]} {
  foreach fault $faults {
    puts "fault: $fault"
  }
  file delete $unchecked $out.def $out.v ${out}_logic.v $out.spef
  error "the change list made the layout worse: [join $faults {, }]"
}
file rename -force $unchecked $::env(OUT)
puts "wrote $::env(OUT)"
