# Block abstract for the chip

source $::env(LAYOUT_HOOKS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef $::env(OUT)

# Write the abstract as the partition's is written, shapes near the edge as
# drawn and the rest of each layer closed
set abstract_edge_detail 1.0
write_partition_abstract $lef $abstract_edge_detail

# Find the top supply layer: the highest routing layer of the supply straps
set supply_nets {}
set supply_level 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supply_nets [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
        set supply_level [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
}
set supply_layer [[[ord::get_db_tech] findRoutingLayer $supply_level] getName]

# Collect each supply net's straps on that layer
set straps {}
foreach name $supply_nets {
  set rects {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} {
        continue
      }
      lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
    }
  }
  if {![llength $rects]} {
    error "block abstract: no $supply_layer straps on $name"
  }
  dict set straps $name $rects
}

# The chip connects the supply on the top layer only, so each supply pin is
# that layer's straps. The writer's own supply shapes are the lower layers'
# strap ends at the die edge: they become obstructions, so that no chip wire
# runs into them.
set file [open $lef]
set lines [split [read $file] \n]
close $file
set output {}
set edge_shapes {}
set pin ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && [dict exists $straps $name]} {
    set pin $name
    lappend output $line
    continue
  }
  if {$pin ne ""} {
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      lappend output "    PORT" "      LAYER $supply_layer ;" {*}[dict get $straps $pin] "    END" $line
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s} $line]} {
      lappend edge_shapes "    LAYER $layer ;" "     [string trim $line]"
    } elseif {![regexp {^\s*(PORT|END)\s*$} $line]} {
      lappend output $line
    }
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    lappend output $line {*}$edge_shapes
    set edge_shapes {}
    continue
  }
  lappend output $line
}
if {[llength $edge_shapes]} {
  error "block abstract: $lef has no obstruction section"
}
set file [open $lef w]
puts -nonewline $file [join $output \n]
close $file
dict for {name rects} $straps {
  puts "block abstract: $name on [llength $rects] $supply_layer straps"
}

# Move the pin wires into the ports and block the layers beside the signal pins
source flow/pin_wires.tcl
