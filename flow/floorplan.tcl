# Floorplan

source flow/open.tcl

# Die, rows and tracks
source flow/$level/outline.tcl
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $::env(KIT)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Move a memory in small steps until no M3 or M5 track runs through its pin
# column, so that every pin is reached on M4. Where an M3 track ran through
# the pins, the router dropped vias into them whose M4 came within the
# spacing of the memory's own M4 supply stripes, and left hundreds of faults
# along that edge.
proc clear_pin_tracks {x width orientation step} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set pin_width 0.024
  set patterns {}
  foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] in {M3 M5}} {
      lassign [$grid getGridPatternX 0] origin count spacing
      lappend patterns [expr {double($origin) / $dbu}] [expr {double($spacing) / $dbu}]
    }
  }
  while 1 {
    set edge [expr {$orientation in {MY R180} ? $x + $width - $pin_width : $x}]
    set clear 1
    foreach {origin spacing} $patterns {
      set phase [expr {fmod($edge - $origin + 1000 * $spacing, $spacing)}]
      if {$phase < 0.002 || $spacing - $phase < $pin_width + 0.002} {
        set clear 0
      }
    }
    if {$clear} {
      return $x
    }
    set x [expr {$x + $step}]
  }
}

# Memories
source flow/$level/macros.tcl

# Halos: no cell within the halo of a memory, in global placement either
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {int($macro_halo * [$block getDbUnitsPerMicron])}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# Keep M5 off each memory's pin column, so that every pin is entered on M4
# from beside the memory. The router otherwise dropped from M6 straight
# into two neighbouring pins, and the two M5 line ends it left there broke
# the end-of-line rule beyond mending.
set m5 [[ord::get_db_tech] findLayer M5]
set margin [expr {int(0.1 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  odb::dbObstruction_create $block $m5 [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
    [expr {$x_max + $margin}] [expr {$y_max + $margin}]
}

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source flow/$level/pins.tcl

report_design_area
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
