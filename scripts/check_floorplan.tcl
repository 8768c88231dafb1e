# Floorplan and scan check

set level $::env(LEVEL)
source flow/$level/settings.tcl
foreach lef $::env(LEFS) {
  read_lef $lef
}
puts "reading $::env(DEF)"
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set failures 0
proc verdict {name faults} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $name"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    if {[llength $faults] > 20} {
      puts "  and [expr {[llength $faults] - 20}] more"
    }
  } else {
    puts "pass $name"
  }
}

# Whether two boxes share area, each given as {xMin yMin xMax yMax}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Targets of the plan
set targets(pipe) {
  utilization 0.52 tolerance 0.01 top_layer M6 halo 2.0 strip 1.0
  bottom {enq_* deq_* adm_*}
  top {evt_* pool_* cfg_* prof_*}
  middle {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode scan_in* scan_out*}
  left {}
  chains {0 core_clk 1 core_clk 2 core_clk 3 fabric_clk}
}
set targets(top) {
  utilization 0.0 tolerance 1.0 top_layer M7 halo 2.0 strip 1.0
  bottom {p0_* p1_*}
  top {p2_* p3_* fs_* core_clk}
  middle {}
  left {ahb_* fabric_clk}
  chains {16 core_clk 17 core_clk 18 core_clk 19 fabric_clk}
}
array set target $targets($level)

if {$::env(CHECK) eq "start"} {

  # Starting utilization: synthesized cells and memories over the core
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  # The core fills the die at both levels.
  set utilization [expr {$area / ([$die dx] * double([$die dy]))}]
  puts [format "starting utilization %.1f%%, outline %s x %s um" [expr {100 * $utilization}] \
    [microns [$die dx]] [microns [$die dy]]]
  set faults {}
  if {abs($utilization - $target(utilization)) > $target(tolerance)} {
    lappend faults [format "%.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target(utilization)}]]
  }
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {$level eq "pipe" && abs($ratio - 1.5) > 0.1} {
    lappend faults [format "aspect ratio %.2f against 1.5" $ratio]
  }
  verdict "starting utilization and outline" $faults
  exit [expr {$failures > 0}]
}

# Routing layers of the settings and of every pin
set faults {}
set top_level [[[ord::get_db_tech] findLayer $target(top_layer)] getRoutingLevel]
set layers [split $signal_layers -]
if {[lindex $layers end] ne $target(top_layer)} {
  lappend faults "signals route up to [lindex $layers end], not $target(top_layer)"
}
if {[lindex [split $clock_layers -] end] ne $target(top_layer)} {
  lappend faults "clocks route up to [lindex [split $clock_layers -] end], not $target(top_layer)"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$bterm getSigType] eq "SIGNAL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "routing layers" $faults

# Pin sides
set faults {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side bottom
  } elseif {[$box yMax] == [$die yMax]} {
    set side top
  } elseif {[$box xMin] == [$die xMin]} {
    set side left
  } else {
    set side right
  }
  set want ""
  foreach edge {bottom top left middle} {
    foreach pattern $target($edge) {
      if {$want eq "" && [string match $pattern $name]} {
        set want $edge
      }
    }
  }
  if {$want eq "middle"} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle) / double($dbu)}]
    if {$side ne "top" || $offset > 0.1 * [$die dx] / $dbu} {
      lappend faults "$name is on the $side edge, [format %.1f $offset] um from the middle"
    }
  } elseif {$want ne "" && $want ne $side} {
    lappend faults "$name is on the $side edge, not the $want edge"
  }
}
verdict "pin sides" $faults

# Memories: upright, pins towards the middle, inside the die, apart
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  set pins_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pin_count
    }
  }
  set pins_x [expr {$pins_x / $pin_count}]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  if {abs($pins_x - $centre_x) > 0.25 * [$box getDX] && ($pins_x - $centre_x) * ($die_centre_x - $centre_x) < 0} {
    lappend faults "$name has its pins away from the middle"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict "memory placement and orientation" $faults

# Halos: no cell within the halo of a memory
set faults {}
set halo [expr {int($target(halo) * $dbu)}]
if {$macro_halo < $target(halo)} {
  lappend faults "the settings give a halo of $macro_halo um"
}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [overlap $keepout [corners [$cell getBBox]]]} {
      lappend faults "[$cell getName] lies within the halo of [$inst getName]"
    }
  }
}
verdict "memory halos" $faults

# Strap-free strip along each memory's pin edge
set faults {}
set strip [expr {int($target(strip) * $dbu)}]
foreach inst $macros {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] in {R0 MX}}]
  set edge [expr {$west ? [$box xMin] : [$box xMax]}]
  set low [expr {$edge - ($west ? $halo : $strip)}]
  set high [expr {$edge + ($west ? $strip : $halo)}]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$wire xMax] > $low && [$wire xMin] < $high && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          lappend faults "[$net getName] strap at x [microns [$wire xMin]] beside the pins of [$inst getName]"
        }
      }
    }
  }
}
verdict "strap-free pin strips" $faults

# Scan chains: trace each from its input port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Registers that reach a data pin through gates and repair buffers
proc registers_behind {inst pin} {
  set found {}
  set nets [list [[$inst findITerm $pin] getNet]]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        continue
      }
      if {[$source findITerm CLK] ne "NULL"} {
        lappend found $source
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# A first synchronizer stage samples a register of the other clock.
proc first_stage {inst} {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  foreach source [registers_behind $inst D] {
    if {[clock_port [[$source findITerm CLK] getNet]] ne $clock} {
      return 1
    }
  }
  return 0
}

# A second stage samples a first stage.
proc second_stage {inst} {
  foreach source [registers_behind $inst D] {
    if {[string match DFFHQN* [[$source getMaster] getName]] && [first_stage $source]} {
      return 1
    }
  }
  return 0
}

# The scan flip-flop whose SI a net reaches, through repair buffers
proc scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [$iterm getInst]
        }
        set inst [$iterm getInst]
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# The scan flip-flop behind a net, through repair buffers
proc scan_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set faults {}
set stitched {}
foreach {chain clock} $target(chains) {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend faults "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set next [scan_load $net]
    if {$next eq ""} {
      break
    }
    incr length
    dict set stitched [$next getName] $chain
    if {![string match SDFH* [[$next getMaster] getName]]} {
      lappend faults "chain $chain holds [$next getName], which is no scan flip-flop"
    }
    set own [clock_port [[$next findITerm CLK] getNet]]
    if {$own ne $clock} {
      lappend faults "chain $chain on $clock holds [$next getName] on $own"
    }
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} {
      break
    }
  }
  set end ""
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out ne "NULL" && [$out getNet] ne "NULL"} {
    set end [scan_source [$out getNet]]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$last eq "" || $end ne $last} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[first_stage $last]} {
    lappend faults "chain $chain ends on [$last getName], a first synchronizer stage"
  }
  puts "chain $chain on $clock: $length flip-flops"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $stitched [$inst getName]]} {
    lappend faults "[$inst getName] is in no chain"
  }
  if {[string match DFFHQN* $master] && ![first_stage $inst] && ![second_stage $inst]} {
    lappend faults "[$inst getName] is a plain flip-flop outside the synchronizers"
  }
}
verdict "scan chains" $faults

exit [expr {$failures > 0}]
