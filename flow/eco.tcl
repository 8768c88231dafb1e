# Engineering change on the finished layout

set layout_parasitics [file rootname $::env(IN)].spef
if {![file exists $layout_parasitics]} {
  error "no parasitics $layout_parasitics beside the layout"
}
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
  if {"$verb [llength $words]" ni {{size 3} {insert_buffer 3} {remove_buffer 2} {branch 4} {repair 2}
      {remove_hold_buffers 1} {recover_threshold 2} {recover_threshold 3}}} {
    error "$place: unknown change '[join $words]'"
  }
  if {$verb eq "recover_threshold" && [lrange $words 1 end] ni {L {L R}}} {
    error "$place: recover_threshold takes L, or L then R"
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
  if {[info exists threshold_place]} {
    error "$place: no change may follow recover_threshold on $threshold_place"
  }

  # Swap thresholds once the other changes are routed. A swap within the
  # incremental route marks the cell's nets, and the router then lays them
  # anew, which cost 2 ps of setup on nets that needed no change.
  if {$verb eq "recover_threshold"} {
    set threshold_place $place
    set threshold_flavours [lrange $words 1 end]
    continue
  }
  lappend changes $place $words
}
puts "[expr {[llength $changes] / 2 + [info exists threshold_place]}] changes in $change_file"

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
      set slacks [lmap path [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner] {
        get_property $path slack
      }]
      dict set figures "$corner scan_en $kind" [tcl::mathfunc::min {*}$slacks]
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

# Name of a kit cell without its threshold flavour, and the flavour
proc threshold_base {master} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master {}]
}
proc threshold_flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}
proc slvt_count {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [threshold_flavour [[$inst getMaster] getName]] eq "SL"} {
      incr count
    }
  }
  return $count
}
proc hold_buffer_count {} {
  global block
  return [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold\d+$}]]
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
set holds_before [hold_buffer_count]
set slvt_before [slvt_count]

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

# Hold slack of a buffer's worst path at a corner, with and without the
# buffer's own delay on it; empty where no hold path runs through it. The
# timer gives a worst path for each clock, so every one is looked at.
proc hold_room {name corner} {
  set room {}
  foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner] {
    set arrivals {}
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} {
      continue
    }
    set slack [get_property $path slack]
    set without [expr {$slack - [dict get $arrivals $name/Y] + [dict get $arrivals $name/A]}]
    if {![llength $room] || $without < [lindex $room 1]} {
      set room [list $slack $without]
    }
  }
  return $room
}

# Worst slack of the paths through some pins or nets at a corner
proc worst_through {objects side corner} {
  set worst 1e9
  if {[llength $objects]} {
    foreach path [find_timing_paths -through $objects -path_delay $side -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Put a removed buffer back in its place, on the pins that it had. The
# buffer's two nets became one, and the pins of the side that lost its net
# move to a new net of the old name.
proc put_back {record} {
  global block
  lassign $record name master location orient input_name output_name input_pins output_pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  if {[$block findNet $input_name] ne "NULL"} {
    set kept_net [$block findNet $input_name]
    set new_net [odb::dbNet_create $block $output_name]
    set moved $output_pins
    [$inst findITerm A] connect $kept_net
    [$inst findITerm Y] connect $new_net
  } else {
    set kept_net [$block findNet $output_name]
    set new_net [odb::dbNet_create $block $input_name]
    set moved $input_pins
    [$inst findITerm A] connect $new_net
    [$inst findITerm Y] connect $kept_net
  }
  foreach pin $moved {
    $pin disconnect
    $pin connect $new_net
  }
}

# Pins that a removed buffer drove, and those of later removed buffers in
# its place
proc final_load_names {name} {
  global removed_loads
  set names {}
  foreach pin [dict get $removed_loads $name] {
    set owner [join [lrange [split $pin /] 0 end-1] /]
    if {[dict exists $removed_loads $owner]} {
      lappend names {*}[final_load_names $owner]
    } else {
      lappend names $pin
    }
  }
  return $names
}
proc final_loads {name} {
  set names [final_load_names $name]
  if {![llength $names]} {
    return {}
  }
  return [concat [get_pins -quiet $names] [get_ports -quiet $names]]
}

# Remove the hold buffers (hold<N>) that no path needs. They are tried one
# at a time, those with the most room first, so that a chain loses as many
# as its paths allow. A removal stands when the hold paths through the loads
# keep the margin at both corners and no setup path through the nets falls
# below the setup margin, the level's worst setup slack or its own slack
# before. Otherwise the buffer is put back. A buffer with no hold path stays,
# since it may serve a check that the layout constraints leave out.
proc remove_hold_buffers {margin} {
  global block setup_margin rewired hold_outcomes removed_loads before
  set started [clock seconds]
  foreach corner {slow fast} {
    set setup_floor($corner) [expr {max($setup_margin, [dict get $before "$corner setup worst"])}]
  }

  # Keep 1 ps more than the margin. A merged net is timed on estimated wires
  # until it is routed, and on release 1.1's partition at a 5 ps margin the
  # routed hold slack near the margin came out up to 1 ps below the estimate.
  set hold_floor [expr {$margin + 1.0}]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {[regexp {^hold\d+$} $name] && $cell ne "" && [get_property $cell is_buffer] && ![$inst isDoNotTouch]} {
      lappend names $name
    }
  }

  # Order the buffers by their least room at either corner
  set order {}
  foreach name $names {
    set least ""
    foreach corner {slow fast} {
      set room [hold_room $name $corner]
      if {[llength $room] && ($least eq "" || [lindex $room 1] < $least)} {
        set least [lindex $room 1]
      }
    }
    lappend order [list $name [expr {$least eq "" ? -1e9 : $least}]]
  }
  puts "[llength $names] hold buffers, timed in [expr {[clock seconds] - $started}] s"

  set removed 0
  set tried 0
  foreach item [lsort -real -decreasing -index 1 $order] {
    set name [lindex $item 0]
    set inst [$block findInst $name]

    # Time the buffer's paths without its delay, as they stand now
    set rooms {}
    foreach corner {slow fast} {
      set room [hold_room $name $corner]
      if {![llength $room]} {
        break
      }
      dict set rooms $corner $room
    }
    if {[dict size $rooms] < 2} {
      dict set hold_outcomes $name [list "no hold path"]
      continue
    }
    set least [tcl::mathfunc::min [lindex [dict get $rooms slow] 1] [lindex [dict get $rooms fast] 1]]
    if {$least < $hold_floor} {
      dict set hold_outcomes $name [list needed {*}[dict get $rooms slow] {*}[dict get $rooms fast]]
      continue
    }

    # Note the buffer's place and pins, and the setup slack through its nets
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set input_pins {}
    set output_pins {}
    foreach {net side} [list $input_net input_pins $output_net output_pins] {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend $side $iterm
        }
      }
      lappend $side {*}[$net getBTerms]
    }
    set record [list $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$input_net getName] [$output_net getName] $input_pins $output_pins]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]]]
    set nets [list [get_nets -of_objects [get_pins $name/A]] [get_nets -of_objects [get_pins $name/Y]]]
    foreach corner {slow fast} {
      set setup_before($corner) [worst_through $nets max $corner]
    }

    # Remove it and time the paths through its loads again
    incr tried
    remove_buffers [sta::find_instance $name]
    if {[$block findInst $name] ne "NULL"} {
      dict set hold_outcomes $name [list stays]
      continue
    }
    dict set rewired [lindex $record 4] 1
    dict set rewired [lindex $record 5] 1
    set merged [get_nets -of_objects [lindex $loads 0]]
    set after {}
    set failed 0
    foreach corner {slow fast} {
      set hold [worst_through $loads min $corner]
      set setup [worst_through $merged max $corner]
      lappend after $hold
      if {$hold < $hold_floor || $setup < min($setup_before($corner), $setup_floor($corner))} {
        set failed 1
      }
    }
    if {$failed} {
      put_back $record
      dict set hold_outcomes $name [list "put back" {*}[dict get $rooms slow] {*}[dict get $rooms fast] {*}$after]
      continue
    }
    incr removed
    dict set hold_outcomes $name [list removed {*}[dict get $rooms slow] {*}[dict get $rooms fast]]
    dict set removed_loads $name [lmap pin $loads {get_full_name $pin}]
    if {$removed % 100 == 0} {
      puts "removed $removed of $tried hold buffers tried ([expr {[clock seconds] - $started}] s)"
    }
  }

  # Time the loads of every removed buffer once all are out
  foreach name [dict keys $removed_loads] {
    foreach corner {slow fast} {
      dict lappend hold_outcomes $name [worst_through [final_loads $name] min $corner]
    }
  }
  puts [format "removed %d of %d hold buffers with a hold margin of %s ps, %d tried (%d s)" $removed \
    [llength $names] $margin $tried [expr {[clock seconds] - $started}]]
}

# Two masters are threshold twins when they differ in flavour alone, with
# the same size and the same pin shapes, so that a swap leaves the wires fit
proc threshold_twins {old_name new_name} {
  if {$old_name eq $new_name || [threshold_base $old_name] ne [threshold_base $new_name]} {
    return 0
  }
  set old [[ord::get_db] findMaster $old_name]
  set new [[ord::get_db] findMaster $new_name]
  if {$old eq "NULL" || $new eq "NULL" || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach master [list $old $new] side {old new} {
    set shapes($side) {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes($side) [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [expr {[lsort $shapes(old)] eq [lsort $shapes(new)]}]
}

# Worst setup and hold slack through each pin, and the floor that each may
# not fall below: the floor given, or the pin's own slack where it was lower
proc pin_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $slacks
}
proc port_slack {pins} {
  set worst 1e9
  foreach ends [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    foreach path [find_timing_paths -through $pins {*}$ends -path_delay max] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc slacks_hold {before after setup_floor hold_floor} {
  foreach {setup_before hold_before} $before {setup_after hold_after} $after {
    if {$setup_after < min($setup_before, $setup_floor) || $hold_after < min($hold_before, $hold_floor)} {
      return 0
    }
  }
  return 1
}

# Give SLVT cells back to a slower flavour where timing does not need them.
# Clock tree cells, registers and gates on clock nets, spare cells and cells
# kept from repair stay. Each cell is swapped alone, most setup room first,
# and the swap stands when the worst setup slack through its output and
# through the outputs that drive its inputs keeps the setup margin and the
# level's worst setup slack, and hold there keeps the hold margin; a pin
# already below a floor may not fall. The level's own worst setup and hold
# slack are held to the same floors too, because on release 1.2's top one
# swap took 0.2 ps off a path that runs through none of these pins. Paths
# from an input port or to an output port may not lose any slack, since the
# level above times them against its own budget: on the partition such
# swaps took 27 ps from the top's worst setup path, which ends at a
# partition's admission ready pin. The twins share their footprint and
# pins, so no wire changes. With R, the cells that took L try R in a second
# pass, so that the larger saving of SLVT to LVT comes first.
proc recover_threshold {flavours} {
  global block setup_margin hold_margin before threshold_outcomes
  set started [clock seconds]
  set setup_floor [expr {max($setup_margin, [dict get $before "slow setup worst"])}]
  set hold_floor $hold_margin

  # Collect the SLVT cells that may change, with the pins to watch
  set candidates {}
  set skipped [dict create clock 0 spare 0 kept 0 "no twin" 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[threshold_flavour $master] ne "SL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      dict incr skipped clock
      continue
    }
    if {[string match spare_* [lindex [split $name /] end]]} {
      dict incr skipped spare
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict incr skipped kept
      continue
    }
    set twin [regsub {_SL$} $master _L]
    if {![threshold_twins $master $twin] || [lindex [get_lib_cells -quiet */$twin] 0] eq ""} {
      dict incr skipped "no twin"
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
      } elseif {[$iterm isInputSignal]} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
          }
        }
      }
    }
    dict set candidates $name $pins
  }
  puts "[dict size $candidates] SLVT cells to try, [join [lmap {key count} $skipped {string cat $count " " $key}] {, }] left as they are"

  set passes [list SL [lindex $flavours 0]]
  if {[llength $flavours] > 1} {
    lappend passes [lindex $flavours 0] [lindex $flavours 1]
  }
  foreach {from to} $passes {

    # Order the cells by their worst setup slack, most room first
    set order {}
    dict for {name pins} $candidates {
      if {[threshold_flavour [[[$block findInst $name] getMaster] getName]] eq $from} {
        lappend order [list $name [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]]
      }
    }
    set kept 0
    foreach item [lsort -real -decreasing -index 1 $order] {
      set name [lindex $item 0]
      set pins [dict get $candidates $name]
      set master [[[$block findInst $name] getMaster] getName]
      set twin [regsub "_$from\$" $master _$to]
      if {![threshold_twins $master $twin] || [lindex [get_lib_cells -quiet */$twin] 0] eq ""} {
        dict lappend threshold_outcomes $name "$to: no twin"
        continue
      }
      set slacks_before [list {*}[pin_slacks $pins] [worst_slack -max] [worst_slack -min]]
      set port_before [port_slack $pins]
      replace_cell [sta::find_instance $name] $twin
      set slacks_after [list {*}[pin_slacks $pins] [worst_slack -max] [worst_slack -min]]
      set port_after [port_slack $pins]
      set setup [tcl::mathfunc::min {*}[lmap {setup hold} [lrange $slacks_after 0 end-2] {set setup}]]
      set hold [tcl::mathfunc::min {*}[lmap {setup hold} [lrange $slacks_after 0 end-2] {set hold}]]
      if {[slacks_hold $slacks_before $slacks_after $setup_floor $hold_floor] && $port_after >= $port_before} {
        incr kept
        dict lappend threshold_outcomes $name [format "%s: kept %.1f %.1f" $to $setup $hold]
      } else {
        replace_cell [sta::find_instance $name] $master
        dict lappend threshold_outcomes $name [format "%s: put back %.1f %.1f" $to $setup $hold]
      }
    }
    puts [format "%d of %d %s cells took %s (%d s)" $kept [llength $order] $from $to [expr {[clock seconds] - $started}]]
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set touched {}
set rewired {}
set hold_outcomes {}
set threshold_outcomes {}
set removed_loads {}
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
        remove_hold_buffers {
          remove_hold_buffers $hold_margin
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

  # Removing a buffer takes the wires off its nets, so those nets are routed
  # again even where a buffer was put back on the pins it had
  foreach name [dict keys $rewired] {
    if {[$block findNet $name] ne "NULL"} {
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
if {[info exists threshold_place]} {
  puts "$threshold_place: recover_threshold [join $threshold_flavours]"
  recover_threshold $threshold_flavours
}
global_connect
set markers_after [router_markers $reports/eco_drc.rpt]
set cells_after [cell_count]
set holds_after [hold_buffer_count]
set slvt_after [slvt_count]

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

# List the hold buffers that the change list tried to remove, with the hold
# slack through the loads of each removed one on the new wires
if {[dict size $hold_outcomes]} {
  set file [open $reports/eco_hold_buffers.txt w]
  puts $file "Hold buffers tried for removal with a hold margin of $hold_margin ps. Worst hold slack"
  puts $file "in ps at the slow and fast corners through the buffer, through it without its own"
  puts $file "delay, and through its loads after removal: on estimated wires once every removal"
  puts $file "was made, or as tried for a buffer put back, and on the new wires."
  puts $file [format "%-12s %-12s %7s %7s %7s %7s %7s %7s %7s %7s" buffer outcome slow without fast without \
    "est slow" fast "routed" fast]
  dict for {name outcome} $hold_outcomes {
    set figures [lrange $outcome 1 end]
    if {[dict exists $removed_loads $name]} {
      foreach corner {slow fast} {
        lappend figures [worst_through [final_loads $name] min $corner]
      }
    }
    set figures [lmap value $figures {
      if {$value < 1e9} {format %7.1f $value} else {format %7s -}
    }]
    puts $file [format "%-12s %-12s %s" $name [lindex $outcome 0] [join $figures " "]]
  }
  close $file
}

# List the SLVT cells that the change list tried on slower flavours, with
# the worst setup and hold slack in ps through the cell and its drivers
if {[dict size $threshold_outcomes]} {
  set file [open $reports/eco_thresholds.txt w]
  puts $file "SLVT cells tried on a slower flavour, with the worst setup and hold slack in ps through"
  puts $file "the cell's outputs and its drivers' outputs with the swap in place, as the stage timed"
  puts $file "them before extraction. The setup floor is the margin of $setup_margin ps or the level's worst"
  puts $file "setup slack before, whichever is higher, and the hold floor the margin of $hold_margin ps."
  puts $file [format "%-50s %-22s %s" cell "master now" "flavour: outcome setup hold"]
  dict for {name outcomes} $threshold_outcomes {
    puts $file [format "%-50s %-22s %s" $name [[[$block findInst $name] getMaster] getName] [join $outcomes ", "]]
  }
  close $file
}

# Compare before and after. Slack may not fall by over 1 ps, no total
# negative slack may grow, and no router marker may stay. Hold slack may fall
# as far as the hold margin but never below it, because removing hold buffers
# spends the slack above the margin on purpose. A level that is already below
# the margin keeps the 1 ps bound. The setup slack of the corner that does not
# bind may fall as far as the level's worst setup slack before the change,
# since rerouted nets move it by a few ps and the level's setup stays as it was.
set faults {}
set table [format "%-24s %10s %10s" "" before after]
set level_setup_before [expr {min([dict get $before "slow setup worst"], [dict get $before "fast setup worst"])}]
dict for {key old} $before {
  set new [dict get $after $key]
  append table \n [format "%-24s %10.1f %10.1f" "$key ps" $old $new]
  set floor [expr {$old - 1.0}]
  if {[string match "* hold worst" $key] && $old >= $hold_margin} {
    set floor $hold_margin
  }
  if {[string match "* setup worst" $key] && $floor > $level_setup_before} {
    set floor $level_setup_before
  }
  if {[string match *worst $key] && $new < $floor} {
    lappend faults [format "%s slack fell from %.1f to %.1f ps" $key $old $new]
  }
  if {[string match *total $key] && round($new * 100) < round($old * 100)} {
    lappend faults [format "%s negative slack grew from %.2f to %.2f ps" $key $old $new]
  }
}
append table \n [format "%-24s %10d %10d" "router markers" $markers_before $markers_after]
append table \n [format "%-24s %10d %10d" "cells without fill" $cells_before $cells_after]
append table \n [format "%-24s %10d %10d" "hold buffers" $holds_before $holds_after]
append table \n [format "%-24s %10d %10d" "SLVT logic cells" $slvt_before $slvt_after]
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
