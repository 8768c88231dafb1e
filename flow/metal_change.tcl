# Metal change on the finished layout

set layout_parasitics [file rootname $::env(IN)].spef
if {![file exists $layout_parasitics]} {
  error "no parasitics $layout_parasitics beside the layout"
}
source flow/open.tcl
source flow/spare_mix.tcl
set dbu [$block getDbUnitsPerMicron]
set out [file rootname $::env(OUT)]
file delete $::env(OUT) $out.unchecked.odb $out.def $out.v ${out}_logic.v $out.spef
file mkdir $reports

# Look up a cell by its name in the layout, or a register by its name
# in the RTL, which synthesis keeps but for a suffix ($_DFF_P_ and the like)
set registers {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $plain {} register]} {
    dict set registers $register $inst
  }
}
set named_cells {}
proc find_cell {name} {
  global block registers named_cells
  if {[dict exists $named_cells $name]} {
    return [dict get $named_cells $name]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" && [dict exists $registers $name]} {
    set inst [dict get $registers $name]
  }
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

# Find a pin by CELL/PIN, the cell as above or named by a cell line
proc find_pin {text} {
  set split [string last / $text]
  if {$split < 1} {
    error "$text is no CELL/PIN"
  }
  set inst [find_cell [string range $text 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin [string range $text [expr {$split + 1}] end]"
  }
  return $iterm
}

# Find a source: tie0, tie1, a gate of the list above, the net on a pin, or
# a net by its name, as the layout stands before the change
proc find_source {text gates} {
  global block
  if {$text in {tie0 tie1}} {
    return [list $text]
  }
  if {[dict exists $gates $text]} {
    return [list gate $text]
  }
  if {[string first / $text] > 0} {
    if {[catch {find_pin $text} iterm]} {
      error "no net on $text: $iterm"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      error "no signal net on $text"
    }
    return [list net $net [$iterm getInst]]
  }
  set net [$block findNet $text]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    error "no net or gate $text"
  }
  set driver [$net getFirstOutput]
  return [list net $net [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]]
}

# Spare masters by type, the name up to the kit's suffix (NAND2x1)
set spare_masters {}
foreach {master count} [concat $spare_coverage_group $spare_change_group $spare_edge_group] {
  dict set spare_masters [regsub {_ASAP7_75t_.*$} $master {}] $master
}

# Read the change list and check every line before anything changes
set change_file $::env(METAL_CHANGES)
set file [open $change_file]
set lines [split [read $file] \n]
close $file
set changes {}
set gates {}
set gate_loads {}
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {![llength $words]} {
    continue
  }
  set place "$change_file line $number"
  set verb [lindex $words 0]
  if {[catch {
    switch -- $verb {
      cell {
        if {[llength $words] != 4} {
          error "cell takes NAME TYPE PIN"
        }
        lassign $words verb name type pin
        set driver [[find_pin $pin] getNet]
        if {$driver ne "NULL"} {
          set driver [$driver getFirstOutput]
        }
        if {$driver eq "NULL"} {
          error "no cell drives $pin"
        }
        set inst [$driver getInst]
        if {![string match ${type}x* [[$inst getMaster] getName]]} {
          error "$pin is driven by [$inst getName], a [[$inst getMaster] getName], not a $type"
        }
        if {[dict exists $named_cells $name] || [dict exists $gates $name]} {
          error "$name is named twice"
        }
        dict set named_cells $name $inst
        lappend changes $place [list cell $name $inst]
      }
      gate {
        lassign $words verb name type
        if {[llength $words] < 4} {
          error "gate takes NAME TYPE PIN=SOURCE ..."
        }
        if {![dict exists $spare_masters $type]} {
          error "no spare of type $type (types: [join [dict keys $spare_masters]])"
        }
        if {[dict exists $gates $name] || [dict exists $named_cells $name] || [$block findNet $name] ne "NULL" ||
            $name in {tie0 tie1}} {
          error "$name is named twice or names a net of the layout"
        }
        set master [[ord::get_db] findMaster [dict get $spare_masters $type]]
        set inputs {}
        foreach assignment [lrange $words 3 end] {
          if {![regexp {^([A-Z0-9]+)=(\S+)$} $assignment -> pin source]} {
            error "$assignment is no PIN=SOURCE"
          }
          set mterm [$master findMTerm $pin]
          if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT" || $pin in {CLK SE SI}} {
            error "$type has no data input $pin"
          }
          dict set inputs $pin [find_source $source $gates]
        }
        dict set gates $name [dict create type $type master $master inputs $inputs place $place]
        lappend changes $place [list gate $name]
      }
      connect {
        if {[llength $words] != 3} {
          error "connect takes PIN SOURCE"
        }
        lassign $words verb pin source
        set iterm [find_pin $pin]
        if {[$iterm getIoType] ne "INPUT"} {
          error "$pin is no input"
        }
        lappend changes $place [list connect $iterm [find_source $source $gates]]
        if {[dict exists $gates $source]} {
          dict lappend gate_loads $source [$iterm getInst]
        }
      }
      size {
        if {[llength $words] != 3} {
          error "size takes CELL MASTER"
        }
        set inst [find_cell [lindex $words 1]]
        if {[[ord::get_db] findMaster [lindex $words 2]] eq "NULL"} {
          error "no master [lindex $words 2]"
        }
        lappend changes $place [list size $inst [lindex $words 2]]
      }
      move {
        if {[llength $words] != 4 || ![string is double [lindex $words 2]] || ![string is double [lindex $words 3]]} {
          error "move takes CELL X Y in um"
        }
        lappend changes $place [list move [find_cell [lindex $words 1]] {*}[lrange $words 2 3]]
      }
      default {
        error "unknown change '[join $words]'"
      }
    }
  } message]} {
    error "$place: $message"
  }
}
puts "[llength [dict keys $gates]] gates and [expr {[llength $changes] / 2 - [dict size $gates]}] other lines in $change_file"

# Place, master and orientation of every cell, fill and taps included
proc cell_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Pins and wires of each signal net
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
proc net_wires {} {
  global block
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}

# Cells added, removed, moved or resized against the layout before
proc cell_faults {before} {
  global dbu
  set after [cell_places]
  set faults {}
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
      continue
    }
    lassign $place master x y orient
    lassign [dict get $after $name] new_master new_x new_y new_orient
    if {$new_master ne $master} {
      lappend faults "$name resized from $master to $new_master"
    }
    if {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
      lappend faults [format "%s moved by %.3f um" $name [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]]
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added ([lindex $place 0])"
    }
  }
  return $faults
}

# Worst slack through some nets at a corner
proc worst_through {nets side corner} {
  set worst 1e9
  foreach path [find_timing_paths -through $nets -path_delay $side -corner $corner] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc level_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach {side kind} {max setup min hold} {
      dict set slacks "$kind $corner" [worst_slack -$side -corner $corner]
    }
  }
  return $slacks
}

# Find the free spares: every input on the group's low tie, flip-flops but
# for clock and scan, and no load on the output
proc spare_group {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> group
  return $group
}
proc free_spare {inst} {
  set tie [spare_group $inst]_tie_low
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in {CLK SE SI}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$sequential} {
        continue
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ne $tie} {
      return 0
    }
  }
  return 1
}
proc free_spares {} {
  global block spare_masters
  set free {}
  set masters [dict values $spare_masters]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && $master in $masters && [free_spare $inst]} {
      dict lappend free $master $inst
    }
  }
  return $free
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set before_places [cell_places]
set before_pins [net_pins]
set before_wires [net_wires]
set before_slacks [level_slacks]
set spares_before [free_spares]
set spares_free $spares_before

# Move a pin onto a net. Spares, their ties and tie nets are kept from
# repair (dont_touch), which also bars a new connection: the mark is lifted
# for the move and put back.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# Take a tie of a spare's own group: the low tie's net, or the high tie's
# output on a net of its own
proc group_tie {inst level} {
  global block
  set group [spare_group $inst]
  if {$level eq "tie0"} {
    return [$block findNet ${group}_tie_low]
  }
  foreach iterm [[$block findInst ${group}_tiehi] getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block ${group}_tie_high]
        rewire $iterm $net
        $net setDoNotTouch 1
      }
      return [$iterm getNet]
    }
  }
}

# Net of a source, once the gates above it are made
proc source_net {source inst} {
  global gates
  lassign $source kind net
  switch -- $kind {
    tie0 - tie1 {return [group_tie $inst $kind]}
    gate {return [dict get $gates $net net]}
    default {return $net}
  }
}

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Make the changes in the order of the list. A gate takes the free spare of
# its type nearest the centre of the logic it joins: the cells named for its
# inputs, the spares of gates that feed it and the cells it drives.
set used {}
foreach {place change} $changes {
  set verb [lindex $change 0]
  if {[catch {
    switch -- $verb {
      gate {
        set name [lindex $change 1]
        set gate [dict get $gates $name]
        set points {}
        dict for {pin source} [dict get $gate inputs] {
          lassign $source kind net inst
          if {$kind eq "net" && $inst ne "NULL"} {
            lappend points [centre $inst]
          } elseif {$kind eq "gate"} {
            lappend points [centre [dict get $gates $net spare]]
          }
        }
        if {[dict exists $gate_loads $name]} {
          foreach inst [dict get $gate_loads $name] {
            lappend points [centre $inst]
          }
        }
        if {![llength $points]} {
          error "$name joins no logic"
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set master [[dict get $gate master] getName]
        if {![dict exists $spares_free $master] || ![llength [dict get $spares_free $master]]} {
          error "no free spare $master left"
        }
        set best ""
        foreach inst [dict get $spares_free $master] {
          lassign [centre $inst] spare_x spare_y
          set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set spare $inst
          }
        }
        dict set spares_free $master [lsearch -all -inline -not -exact [dict get $spares_free $master] $spare]
        set farthest 0.0
        lassign [centre $spare] spare_x spare_y
        foreach point $points {
          set farthest [expr {max($farthest, abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1]))}]
        }

        # Output on a net of the gate's name, inputs off the tie. A flip-flop
        # keeps its output net, which carries on its scan chain.
        set net ""
        foreach iterm [$spare getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          if {[$iterm getNet] ne "NULL" && [[$spare getMaster] isSequential]} {
            set net [$iterm getNet]
          } else {
            set net [odb::dbNet_create $block $name]
            rewire $iterm $net
          }
        }
        dict for {pin source} [dict get $gate inputs] {
          rewire [$spare findITerm $pin] [source_net $source $spare]
        }
        dict set gates $name spare $spare
        dict set gates $name net $net
        lappend used [list $name [dict get $gate type] [$spare getName] [expr {$best / $dbu}] [expr {$farthest / $dbu}]]
        puts [format "%s: %s %s on %s, %.1f um from the centre of its logic" $place [dict get $gate type] $name \
          [$spare getName] [expr {$best / $dbu}]]
      }
      connect {
        lassign $change verb iterm source
        set net [source_net $source [$iterm getInst]]
        rewire $iterm $net
        puts "$place: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] onto [$net getName]"
      }
      size {
        lassign $change verb inst master
        set marked [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch $marked
        puts "$place: [$inst getName] sized to $master"
      }
      move {
        lassign $change verb inst x y
        set marked [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setDoNotTouch $marked
        puts "$place: [$inst getName] moved to $x $y um"
      }
    }
  } message]} {
    error "$place: $message"
  }
}

# Stop on a change of the base layers before any routing
set faults [cell_faults $before_places]
if {[llength $faults]} {
  error "the change list changes cells, not only metal: [join [lrange $faults 0 9] {, }]"
}

# Collect the nets whose pins changed, and take their wires off
set touched {}
set after_pins [net_pins]
dict for {name pins} $after_pins {
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $before_pins] {
  if {![dict exists $after_pins $name]} {
    error "net $name was removed"
  }
}
puts "[dict size $touched] nets touched"
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route the touched nets. The router may mend its own markers in a second
# round, but no net outside the change list may lose its wires for it.
proc router_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
for {set round 1} {1} {incr round} {
  if {[catch {detailed_route -output_drc $reports/metal_drc.rpt -verbose 1} message]} {
    error "routing stopped: $message"
  }
  set markers [router_markers $reports/metal_drc.rpt]
  if {!$markers} {
    break
  }
  if {$round > $route_rounds} {
    error "routing left $markers markers after $route_rounds rounds, see $reports/metal_drc.rpt"
  }
  puts "routing again after round $round: $markers markers"
}
detailed_route -check_only -output_drc $reports/metal_drc.rpt
set markers [router_markers $reports/metal_drc.rpt]
set antennas [check_antennas -report_file $reports/metal_antennas.txt]

# Judge the layout: the same cells in the same places, every other net with
# its wires, no marker and no antenna fault
set faults [cell_faults $before_places]
set after_wires [net_wires]
set rerouted {}
dict for {name wire} $before_wires {
  if {[dict exists $touched $name]} {
    continue
  }
  if {![dict exists $after_wires $name] || [lindex [dict get $after_wires $name] 0] == 0} {
    lappend faults "net $name lost its wires"
  } elseif {[dict get $after_wires $name] ne $wire} {
    lappend rerouted $name
  }
}
foreach name [dict keys $touched] {
  if {[llength [dict get $after_pins $name]] > 1 && ![dict exists $after_wires $name]} {
    lappend faults "net $name was left without wires"
  }
}
if {$markers} {
  lappend faults "$markers router markers, see $reports/metal_drc.rpt"
}
if {$antennas} {
  lappend faults "$antennas antenna faults, see $reports/metal_antennas.txt"
}
if {[llength $faults]} {
  error "the change is not a clean metal change: [join [lrange $faults 0 9] {, }]"
}
puts "[llength $rerouted] nets outside the change list rerouted by the router, every one with its wires"

set grid_check {}
set port_check 1
source flow/checks.tcl

# Write the layout before extraction, which drops the router's patches. The
# database keeps a name of its own until the timing is judged, so that a
# failed change leaves none behind.
set unchecked $out.unchecked.odb
write_db $unchecked
write_def $out.def
write_verilog $out.v

# Netlist again without fill and taps, whose lines the writer can't leave out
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

# Extract, and time again at both corners
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out.spef
}
set after_slacks [level_slacks]

# Time the touched nets that carry a signal, ties aside
set timed {}
foreach name [lsort -dictionary [dict keys $touched]] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in [list $spare_tie_low $spare_tie_high]} {
    continue
  }
  set row [list $name]
  set timing_net [sta::find_net $name]
  if {$timing_net eq "NULL" || $timing_net eq ""} {
    error "the timer does not know net $name"
  }
  foreach corner {slow fast} {
    foreach side {max min} {
      lappend row [worst_through $timing_net $side $corner]
    }
  }
  lappend timed $row
}

# Hold the touched paths to the level's margins, and the level's worst slack
# to the margin or its own figure before, whichever is lower
set faults {}
foreach row $timed {
  lassign $row name setup_slow hold_slow setup_fast hold_fast
  if {min($setup_slow, $setup_fast) < $setup_margin} {
    lappend faults [format "setup slack through %s is %.1f ps" $name [expr {min($setup_slow, $setup_fast)}]]
  }
  if {min($hold_slow, $hold_fast) < $hold_margin} {
    lappend faults [format "hold slack through %s is %.1f ps" $name [expr {min($hold_slow, $hold_fast)}]]
  }
}
dict for {key old} $before_slacks {
  set new [dict get $after_slacks $key]
  set margin [expr {[string match setup* $key] ? $setup_margin : $hold_margin}]
  if {$new < min($old, $margin)} {
    lappend faults [format "worst %s slack fell from %.1f to %.1f ps" $key $old $new]
  }
}

# Report the spares, the touched paths and the level
set file [open $reports/metal_change.txt w]
set text "Metal change of $top from $change_file\n\nSpares used, with the distance in um from\
  the centre of the logic each joins and to the farthest cell it joins:"
append text \n [format "%-16s %-8s %-28s %8s %8s" gate type spare centre farthest]
foreach row $used {
  append text \n [format "%-16s %-8s %-28s %8.1f %8.1f" {*}$row]
}
append text "\n\nSpares by type:"
append text \n [format "%-24s %6s %6s" master used left]
set spares_after [free_spares]
dict for {master cells} $spares_before {
  set left [expr {[dict exists $spares_after $master] ? [llength [dict get $spares_after $master]] : 0}]
  append text \n [format "%-24s %6d %6d" $master [expr {[llength $cells] - $left}] $left]
}
append text "\n\nWorst slack in ps through each touched net on the extracted wires, setup and hold at SS and FF:"
append text \n [format "%-30s %9s %9s %9s %9s" net "SS setup" "SS hold" "FF setup" "FF hold"]
foreach row $timed {
  append text \n [format "%-30s %9s %9s %9s %9s" {*}[lmap value $row {
    expr {[string is double $value] ? ($value < 1e8 ? [format %.1f $value] : "-") : $value}
  }]]
}
append text "\n\nLevel worst slack in ps, before and after:"
dict for {key old} $before_slacks {
  append text \n [format "%-14s %9.1f %9.1f" $key $old [dict get $after_slacks $key]]
}
append text \n [format "\nNets touched %d, other nets rerouted by the router %d, router markers %d, antenna faults %d" \
  [dict size $touched] [llength $rerouted] $markers $antennas]
puts $file $text
close $file
puts $text
set file [open $reports/metal_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $reports/metal_rerouted.txt w]
puts $file [join [lsort $rerouted] \n]
close $file

if {[llength $faults]} {
  foreach fault $faults {
    puts "fault: $fault"
  }
  file delete $unchecked $out.def $out.v ${out}_logic.v $out.spef
  error "the metal change misses timing: [join $faults {, }]"
}
file rename -force $unchecked $::env(OUT)
puts "wrote $::env(OUT)"
