# Pin wires in the partition abstract

# The abstract keeps the wire that leaves each pin as an obstruction that
# covers the pin and reaches past it into the block. The level above then
# sees its own wire end on the pin beside a foreign shape, and the router's
# checker reports an end-of-line keepout fault that the GDS doesn't have.
# Metal that touches a pin is that pin's net, so move each such obstruction
# into a port of the pin. The closed rest of each layer, which touches every
# wire at the edge zone's inner side, stays.
#
# The abstract has no cuts, so the level above could then drop a via onto a
# pin right beside the block's own via there. Obstruct the metal layers below
# and above each signal pin's shapes, so that wires of the level above reach
# the pins on the pin's own layer, as they did while the pins were covered.

# Read the abstract
set file [open $lef]
set lines [split [read $file] \n]
close $file

# Collect pin shapes by layer, and the obstruction shapes with their line
set pin_shapes {}
set obstructions {}
set pin ""
set layer ""
set section ""
set index 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set section pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set obs_end $index
    set section ""
  } elseif {$section eq "pin" && [regexp {^\s*USE\s+SIGNAL} $line]} {
    set signal($pin) 1
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {$section eq "pin"} {
      lappend pin_shapes [list $pin $layer $x0 $y0 $x1 $y1]
    } elseif {$section eq "obs"} {
      lappend obstructions [list $index $layer $x0 $y0 $x1 $y1]
    }
  }
  incr index
}
if {![info exists obs_end]} {
  error "pin wires: the abstract $lef has no obstruction section"
}

# Move obstructions that touch a pin on the same layer, leaving out the
# closed interior, which is far larger than any wire
set moved {}
set moved_count 0
foreach obstruction $obstructions {
  lassign $obstruction line_index layer x0 y0 x1 y1
  if {$x1 - $x0 > 2.0 && $y1 - $y0 > 2.0} {
    continue
  }
  foreach shape $pin_shapes {
    lassign $shape name pin_layer px0 py0 px1 py1
    if {$pin_layer eq $layer && $x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
      dict lappend moved $name [list $layer $x0 $y0 $x1 $y1]
      set drop($line_index) 1
      incr moved_count
      break
    }
  }
}

# Blockages beside every signal pin's shapes, moved ones included. The
# supply pins take the level above's grid vias.
set blockages {}
foreach shape $pin_shapes {
  lassign $shape name layer x0 y0 x1 y1
  if {[info exists signal($name)]} {
    lappend blockages [list $layer $x0 $y0 $x1 $y1]
  }
}
dict for {name shapes} $moved {
  if {[info exists signal($name)]} {
    lappend blockages {*}$shapes
  }
}
set blockage_lines {}
set blockage_count 0
foreach blockage $blockages {
  lassign $blockage layer x0 y0 x1 y1
  if {![regexp {^M(\d+)$} $layer -> level]} {
    continue
  }
  foreach neighbour [list M[expr {$level - 1}] M[expr {$level + 1}]] {
    if {$neighbour ne "M0"} {
      lappend blockage_lines "    LAYER $neighbour ;" "     RECT  $x0 $y0 $x1 $y1 ;"
      incr blockage_count
    }
  }
}

# Write the abstract again with the moved shapes in a port of their pin and
# the blockages beside the pins at the end of the obstructions
set output {}
set pin ""
set index 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  }
  if {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    if {[dict exists $moved $pin]} {
      lappend output "    PORT"
      foreach shape [dict get $moved $pin] {
        lassign $shape layer x0 y0 x1 y1
        lappend output "      LAYER $layer ;" "        RECT  $x0 $y0 $x1 $y1 ;"
      }
      lappend output "    END"
    }
    set pin ""
  }
  if {$index == $obs_end} {
    lappend output {*}$blockage_lines
  }
  if {![info exists drop($index)]} {
    lappend output $line
  }
  incr index
}
set file [open $lef w]
puts -nonewline $file [join $output \n]
close $file
puts "pin wires: $moved_count obstruction shapes moved into the ports of [dict size $moved] pins, $blockage_count blockages beside pins"
