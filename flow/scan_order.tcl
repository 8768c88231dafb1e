# Scan chain order

proc driving_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers and inverters: repair may put a pair of inverters on a link
proc is_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc load_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([driving_pin $net] ne "NULL")}
}

# Clock nets from a net up to its port
proc clock_path {net} {
  set path {}
  while {$net ne "NULL" && $net ni $path} {
    lappend path $net
    set driver [driving_pin $net]
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $path
}

proc clock_port {net} {
  foreach bterm [[lindex [clock_path $net] end] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Registers of another clock up to twelve cells before D
proc samples_other_clock {inst} {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [driving_pin $net]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set source [$driver getInst]
      set clock_pin [$source findITerm CLK]
      if {$clock_pin ne "NULL"} {
        if {[clock_port [$clock_pin getNet]] ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# A chain still ends on a flip-flop that samples its own clock, so that no
# crossing reaches the scan-out port, and that has a synchronous reset and no
# clock gate before it, so that reset reaches it and the port is known after
# reset. A gate that is off during reset holds its registers' old value.
proc can_end_chain {inst} {
  if {![string match {*$_SDFF*} [$inst getName]] || [samples_other_clock $inst]} {
    return 0
  }
  foreach net [clock_path [[$inst findITerm CLK] getNet]] {
    set driver [driving_pin $net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Early and late rising clock at the fast corner
proc net_arrival {net} {
  global arrival
  if {![info exists arrival($net)]} {
    set driver [driving_pin $net]
    if {$driver ne "NULL"} {
      set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    } else {
      set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
    }
    with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival on [$net getName]"
    }
    set arrival($net) [list $early $late]
  }
  return $arrival($net)
}

# Hold that a link between two leaves loses to the clock: the capture leaf's
# late arrival less the launch leaf's early one, less the pessimism on the
# part of the tree that they share
proc lateness {from to} {
  global tree_path lateness_of
  if {![info exists lateness_of($from,$to)]} {
    set common ""
    foreach net $tree_path($to) {
      if {$net in $tree_path($from)} {
        set common $net
        break
      }
    }
    if {$common eq ""} {
      error "leaves [$from getName] and [$to getName] share no clock"
    }
    lassign [net_arrival $from] from_early from_late
    lassign [net_arrival $to] to_early to_late
    lassign [net_arrival $common] common_early common_late
    set lateness_of($from,$to) [expr {$to_late - $from_early - ($common_late - $common_early)}]
  }
  return $lateness_of($from,$to)
}

proc distance {from to} {
  global place
  lassign $place($from) from_x from_y
  lassign $place($to) to_x to_y
  expr {abs($to_x - $from_x) + abs($to_y - $from_y)}
}

# Link length in um plus priced lateness
proc link_cost {from to} {
  global leaf scan_order_lateness_cost scan_order_skew_allowance
  set cost [distance $from $to]
  if {$leaf($from) ne "" && $leaf($to) ne ""} {
    set excess [expr {[lateness $leaf($from) $leaf($to)] - $scan_order_skew_allowance}]
    if {$excess > 0} {
      set cost [expr {$cost + $scan_order_lateness_cost * $excess}]
    }
  }
  return $cost
}

proc path_cost {path} {
  set cost 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set cost [expr {$cost + [link_cost $from $to]}]
  }
  return $cost
}

# List with the cheapest link from 'from'
proc cheapest {from lists} {
  set best 0
  set best_cost ""
  set index 0
  foreach flops $lists {
    foreach flop $flops {
      set cost [link_cost $from $flop]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    incr index
  }
  return $best
}

# Take the cheapest link at each step
proc path_through {flops from} {
  set path {}
  while {[llength $flops]} {
    set index [cheapest $from [lmap flop $flops {list $flop}]]
    set from [lindex $flops $index]
    lappend path $from
    set flops [lreplace $flops $index $index]
  }
  return $path
}

# Turn round each stretch of the path whose ends cross, while that lowers its
# cost. The first flip-flop stays first.
proc untangle {path} {
  set last [expr {[llength $path] - 1}]
  set improved 1
  for {set pass 0} {$improved && $pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last - 1} {incr i} {
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set before [distance [lindex $path $i] [lindex $path $i+1]]
        set after [distance [lindex $path $i] [lindex $path $j]]
        if {$j < $last} {
          set before [expr {$before + [distance [lindex $path $j] [lindex $path $j+1]]}]
          set after [expr {$after + [distance [lindex $path $i+1] [lindex $path $j+1]]}]
        }
        if {$after >= $before - 0.001} {
          continue
        }
        set stretch [lrange $path $i+1 $j]
        set turned [list [lindex $path $i] {*}[lreverse $stretch] {*}[lrange $path $j+1 $j+1]]
        if {[path_cost $turned] < [path_cost [lrange $path $i $j+1]]} {
          set path [lreplace $path $i+1 $j {*}[lreverse $stretch]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Groups, each entered by its cheapest link
proc order_groups {groups from} {
  set order {}
  while {[llength $groups]} {
    set index [cheapest $from $groups]
    set path [untangle [path_through [lindex $groups $index] $from]]
    lappend order {*}$path
    set from [lindex $path end]
    set groups [lreplace $groups $index $index]
  }
  return $order
}

# Links by kind and length
proc link_figures {members figures} {
  global leaf group scan_order_skew_allowance
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    dict set figures length [expr {[dict get $figures length] + [distance $from $to]}]
    if {$leaf($from) eq $leaf($to)} {
      dict incr figures leaf
    } elseif {$group($from) eq $group($to)} {
      dict incr figures group
    } else {
      dict incr figures other
    }
    if {[lateness $leaf($from) $leaf($to)] > $scan_order_skew_allowance} {
      dict incr figures late
    }
  }
  return $figures
}

# Scan input behind a net
proc scan_load {net} {
  set nets [list $net 0]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach {net inversions} $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && $inversions % 2 == 0} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet] [expr {$inversions + [is_inverter $inst]}]
        }
      }
    }
    set nets $next
  }
  return NULL
}

# Buffers driving a net, and their source pin
proc buffers_before {net} {
  set buffers {}
  set inversions 0
  set driver [driving_pin $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    lappend buffers [$driver getInst]
    incr inversions [is_inverter [$driver getInst]]
    set driver [driving_pin [[[$driver getInst] findITerm A] getNet]]
  }
  if {$inversions % 2} {
    set driver NULL
  }
  list $buffers $driver
}

# Remove the buffers and inverters that a net left without loads fed, back
# along their inputs
proc drop_unloaded {net} {
  while {$net ne "NULL" && ![load_count $net] && ![llength [$net getBTerms]]} {
    set driver [driving_pin $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Trace a stitched chain: the net into its first scan input, its flip-flops,
# the buffers on its links, and the pin that takes its last output to the port
proc trace_chain {chain} {
  global block
  set first [scan_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$first eq "NULL"} {
    error "scan_in\[$chain\] reaches no scan input"
  }
  set input [$first getNet]

  # Follow the links
  set members [list [$first getInst]]
  set link_buffers {}
  while {[llength $members] <= 100000} {
    set output [[lindex $members end] findITerm QN]
    set next [scan_load [$output getNet]]
    if {$next eq "NULL"} {
      break
    }
    lassign [buffers_before [$next getNet]] buffers driver
    if {$driver ne $output} {
      error "the scan input of [[$next getInst] getName] is driven by logic"
    }
    lappend link_buffers {*}$buffers
    lappend members [$next getInst]
  }

  # Walk back from the output port through the buffers that serve it alone.
  # An inverter stops the walk, so that the pin found sees the chain's own
  # level; the path behind it may hold a pair of inverters that repair shared
  # with other loads.
  set sink [$block findBTerm "scan_out\[$chain\]"]
  while 1 {
    set driver [driving_pin [$sink getNet]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [is_inverter [$driver getInst]] ||
        [load_count [$sink getNet]] != 1} {
      break
    }
    set sink [[$driver getInst] findITerm A]
  }
  if {[lindex [buffers_before [$sink getNet]] 1] ne [[lindex $members end] findITerm QN]} {
    error "chain $chain does not reach scan_out\[$chain\]"
  }
  list $input $members $link_buffers $sink
}

# Time the new tree
puts "scan chain order at the fast corner"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the place, leaf and group of each scan flip-flop. The flip-flops behind
# a clock gate form one group, whichever leaf under the gate drives them.
set dbu [$block getDbUnitsPerMicron]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set place($inst) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set net [[$inst findITerm CLK] getNet]
  set leaf($inst) $net
  if {![info exists tree_path($net)]} {
    set tree_path($net) [clock_path $net]
  }
  set group($inst) $net
  foreach tree_net $tree_path($net) {
    set driver [driving_pin $tree_net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set group($inst) [$driver getInst]
      break
    }
  }
  dict lappend domains [clock_port $net] $inst
}

set table [open $reports/scan_order.txt w]
puts $table "Scan chains by clock leaf, lateness beyond $scan_order_skew_allowance ps at $scan_order_lateness_cost um per ps"
foreach {clock chains} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flip-flop on $clock"
  }
  set flops [dict get $domains $clock]
  set count [llength $flops]

  # Take the stitched chains apart
  set stitched {length 0.0 leaf 0 group 0 other 0 late 0}
  set traced {}
  set link_buffers {}
  set found 0
  foreach chain $chains {
    lassign [trace_chain $chain] input members buffers sink
    dict set traced $chain [list $input $sink]
    lappend link_buffers {*}$buffers
    incr found [llength $members]
    set stitched [link_figures $members $stitched]
  }
  if {$found != $count} {
    error "the chains of $clock hold $found of its $count scan flip-flops"
  }
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }

  # Order the domain from the first chain's input port
  set groups {}
  foreach inst $flops {
    dict lappend groups $group($inst) $inst
  }
  puts "$clock: $count scan flip-flops in [dict size $groups] groups"
  set port [$block findBTerm "scan_in\[[lindex $chains 0]\]"]
  set box [$port getBBox]
  set place($port) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set leaf($port) ""
  set ordered [order_groups [dict values $groups] $port]

  # Cut the order into chains of equal length
  set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  set reordered {length 0.0 leaf 0 group 0 other 0 late 0}
  foreach chain $chains {
    set members [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]

    # Move the last flip-flop that may end the chain to its end
    set index [expr {[llength $members] - 1}]
    while {$index >= 0 && ![can_end_chain [lindex $members $index]]} {
      incr index -1
    }
    if {$index < 0} {
      error "no flip-flop of chain $chain may end it"
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    # Link each scan input to the previous flip-flop's own output net
    lassign [dict get $traced $chain] previous sink
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect $previous
    drop_unloaded $old_net

    set reordered [link_figures $members $reordered]
    puts $table "chain $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "chain $chain on $clock: [llength $members] flip-flops"
  }

  # Remove link buffers left without loads
  set removed 0
  foreach buffer $link_buffers {
    set net [[$buffer findITerm Y] getNet]
    if {![load_count $net]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "$clock: $removed of [llength $link_buffers] buffers on the stitched links removed"

  # Compare the orders
  foreach {name figures} [list stitched $stitched ordered $reordered] {
    set line [format "%s %s: %d links within a leaf, %d within a gate's group, %d between groups, %d losing more than %.1f ps, %.0f um" \
      $clock $name [dict get $figures leaf] [dict get $figures group] [dict get $figures other] [dict get $figures late] \
      $scan_order_skew_allowance [dict get $figures length]]
    puts $table $line
    puts $line
  }
}
close $table
