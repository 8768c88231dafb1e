# Clock tree

source flow/open.tcl
source flow/reports.tcl

# Walk back from a clock net through buffers and inverters, and return the
# net where the walk stops with the number of inversions on the way.
proc tree_root {net} {
  set inversions 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
      return [list $net $inversions]
    }
    if {$kind ne "BUF"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The nearest core M5 strap pair from x outwards (either way for side 0), at
# height y. A pair counts where both rails pass y outside every memory and
# its halo, since a halo cuts one strap of a pair and leaves the other. A
# buffer at the end of a row beside a halo drew its current along several
# microns of M1 rail and was the worst drop of the level.
proc nearest_strap {x y side} {
  global block macro_halo dbu
  set halo [expr {int($macro_halo * $dbu)}]
  foreach rail {VDD VSS} {
    set centres($rail) {}
    foreach swire [[$block findNet $rail] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" && [$shape yMin] <= $y && [$shape yMax] >= $y} {
          lappend centres($rail) [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
      }
    }
  }
  set best ""
  foreach centre $centres(VDD) {
    if {($centre - $x) * $side < 0} {
      continue
    }
    set paired 0
    foreach other $centres(VSS) {
      if {abs($other - $centre) < 0.4 * $dbu} {
        set paired 1
      }
    }
    set covered 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $centre > [$box xMin] - $halo && $centre < [$box xMax] + $halo &&
          $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set covered 1
      }
    }
    if {$paired && !$covered && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
      set best $centre
    }
  }
  return $best
}

# Take the memories' clock pins off their nets while the tree is built, so
# that it balances the registers alone. The memories are hung on it after.
set memory_clocks {}
set memory_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_clock] && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "[expr {[llength $memory_clocks] / 2}] memory clock pins set aside"

# Build the tree on M5 wires with bounded skew. A partition's clock pins stay
# on the tree, which counts the insertion that the partition's timing model
# gives, so that its registers are balanced against the top's.
set_wire_rc -clock -layer $clock_wire_layer
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_cluster_size

# Collect the leaf nets of the tree that reach registers upright
set leaves {}
foreach net [$block getNets] {
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
      incr flops
    }
  }
  if {!$flops} {
    continue
  }
  lassign [tree_root $net] root inversions
  if {$inversions % 2 == 0} {
    lappend leaves $net $root
  }
}
# Hang each memory on the register tree: a buffer beside a strap near its
# clock pins, driven from a net above the leaf nearest to them, so that the
# memory is clocked with the registers around it, or a little before them for
# hold at its inputs. A leaf that drove the memory pins itself was overloaded
# by their capacitance.
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
set count 0
set buffer_places {}
foreach {iterm original} $memory_clocks {
  set inst [$iterm getInst]
  set key [list [$inst getName] [$original getName]]
  if {![dict exists $memory_nets $key]} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach {net root} $leaves {
      if {$root ne $original} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [$driver getAvgXY] found driver_x driver_y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      error "no leaf of [$original getName] for [$inst getName]"
    }
    set parent [$best getNet]
    for {set level 0} {$level < $memory_clock_levels} {incr level} {
      set driver NULL
      foreach pin [$parent getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set parent [[$driver findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $memory_buffer memory_clock_buffer_$count]
    set net [odb::dbNet_create $block memory_clock_net_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set box [$inst getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    set buffer_x [expr {$x + $side * int(($macro_halo + 0.5) * $dbu)}]
    set strap [nearest_strap $buffer_x $y $side]
    if {$strap ne ""} {
      set buffer_x $strap
    }
    set buffer_y $y
    while {[lsearch -exact $buffer_places [list $buffer_x $buffer_y]] >= 0} {
      set buffer_y [expr {$buffer_y - int(4 * $row_height * $dbu)}]
    }
    lappend buffer_places [list $buffer_x $buffer_y]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    dict set memory_nets $key $net
    puts [format "%s on a buffer from %s, beside leaf %s" [$inst getName] [$parent getName] [[$best getNet] getName]]
    incr count
  }
  $iterm connect [dict get $memory_nets $key]
}
puts "$count memory clock buffers"

# Spread the tree's buffers onto the straps: each one that stands further
# than the set reach from its nearest M5 strap pair moves beside it, and the
# legalizer then keeps them apart.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match memory_clock_buffer* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set strap [nearest_strap $centre_x $centre_y 0]
  if {$strap ne "" && abs($strap - $centre_x) > $clock_buffer_reach * $dbu} {
    $inst setLocation [expr {$strap - [$box dx] / 2}] [$box yMin]
    incr moved
  }
}
puts "$moved clock buffers moved beside straps"

# Join the new buffers to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

source flow/scan_order.tcl

# Keep the spare flip-flops out of repair from here on. Earlier the tree
# builder and the chain order had to connect them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Repair loads, setup at the slow corner and hold at both, with margins
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set grid_check {}
set port_check 1
source flow/checks.tcl

estimate_parasitics -placement
report_stage_timing cts

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
