# voq_pipe memory placement

# Find the memories by master
set state_macros {}
set profile_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $state_master} {
    lappend state_macros [$inst getName]
  } elseif {$master eq $profile_master} {
    lappend profile_macros [$inst getName]
  }
}
set state_macros [lsort -dictionary $state_macros]
if {[llength $state_macros] != 8 || [llength $profile_macros] != 1} {
  error "expected 8 $state_master and 1 $profile_master, found [llength $state_macros] and [llength $profile_macros]"
}

# Memory size from the LEF
set dbu [$block getDbUnitsPerMicron]
set state_lef [[ord::get_db] findMaster $state_master]
set state_width [expr {[$state_lef getWidth] / double($dbu)}]
set state_height [expr {[$state_lef getHeight] / double($dbu)}]
set profile_lef [[ord::get_db] findMaster $profile_master]
set profile_width [expr {[$profile_lef getWidth] / double($dbu)}]
set profile_height [expr {[$profile_lef getHeight] / double($dbu)}]

# Two columns at each short edge, two memories high. The column gap is two
# halos wide and holds no rows, so the outer column's pins escape through it
# on M5 and cross the inner column on M6.
set column_gap [expr {2 * $macro_halo}]
set outer_left 0.0
set inner_left [clear_pin_tracks [expr {$state_width + $column_gap}] $state_width MY 0.002]
set inner_right [clear_pin_tracks [expr {$die_width - 2 * $state_width - $column_gap}] $state_width R0 -0.002]
set outer_right [expr {$die_width - $state_width}]

# Put a memory edge between M6 strap pairs, or the memory grid's M5 straps
# end half on a strap and get no via.
proc clear_of_straps {y height step} {
  global m6_offset strap_pitch
  while 1 {
    set clear 1
    foreach edge [list $y [expr {$y + $height}]] {
      set phase [expr {fmod($edge - $m6_offset + 10 * $strap_pitch, $strap_pitch)}]
      if {$phase > $strap_pitch - 0.1 || $phase < 0.772} {
        set clear 0
      }
    }
    if {$clear} {
      return $y
    }
    set y [expr {$y + $step}]
  }
}

# Stack them near the bottom and top edges on the M4 track grid, a margin
# from the edge so that their straps do not become pins there.
set lower_y [clear_of_straps $edge_margin $state_height 0.048]
set upper_y [clear_of_straps [expr {floor(($die_height - $state_height - $edge_margin) / 0.048) * 0.048}] $state_height -0.048]

# Banks 0 to 3 stand on the west side, mirrored so their pins face east.
set slots [list \
  [list $inner_left $lower_y MY] [list $inner_left $upper_y MY] \
  [list $outer_left $lower_y MY] [list $outer_left $upper_y MY] \
  [list $inner_right $lower_y R0] [list $inner_right $upper_y R0] \
  [list $outer_right $lower_y R0] [list $outer_right $upper_y R0]]
foreach name $state_macros slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Put the profile memory in the middle, where the decide stage sits.
set x [expr {round(($die_width - $profile_width) / 2 / 0.054) * 0.054}]
set y [clear_of_straps [expr {round(($die_height - $profile_height) / 2 / 0.048) * 0.048}] $profile_height 0.048]
place_macro -macro_name [lindex $profile_macros 0] -location [list $x $y] -orientation R0 -exact

foreach name [concat $state_macros $profile_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}
