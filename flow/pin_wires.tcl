# Pin wires in the partition abstract

# The abstract keeps the wire that leaves each pin as an obstruction touching
# the pin. The level above then sees its own wire end on the pin beside a
# foreign shape, and the router's checker reports an end-of-line keepout fault
# that the GDS doesn't have. Metal that touches a pin is that pin's net, so
# move each such obstruction into the pin's port. The closed rest of each
# layer, which touches every wire at the edge zone's inner side, stays.

# Read the abstract
set file [open $lef]
set lines [split [read $file] \n]
close $file

# Collect pin shapes by layer, and the obstruction lines with their layer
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

# Find obstructions that touch a pin on the same layer, leaving out the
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

# Write the abstract again with the moved shapes in a port of their pin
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
  if {![info exists drop($index)]} {
    lappend output $line
  }
  incr index
}
set file [open $lef w]
puts -nonewline $file [join $output \n]
close $file
puts "pin wires: $moved_count obstruction shapes moved into the ports of [dict size $moved] pins"
