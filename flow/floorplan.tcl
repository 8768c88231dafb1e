# Floorplan

source flow/open.tcl

# Die, rows and tracks
source flow/$level/outline.tcl
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $::env(KIT)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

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

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source flow/$level/pins.tcl

report_design_area
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
