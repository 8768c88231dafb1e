# voq_engine power grid

source flow/top/bumps.tcl
set dbu [$block getDbUnitsPerMicron]

# Keep the strap pairs of a layer clear of the partitions' edges across them
# by moving the pattern in track steps. An M7 pair across a side edge gets
# via arrays from both grids side by side, too close for V6, and an M6 pair
# along a top or bottom edge shuts in the partition's pins there.
proc clear_of_edges {offset width spacing pitch step margin edges} {
  set pair [expr {2 * $width + $spacing}]
  for {set tries 0} {$tries * $step < $pitch} {incr tries} {
    set clear 1
    foreach edge $edges {
      set phase [expr {fmod($edge - $offset + $width / 2 + 100 * $pitch, $pitch)}]
      if {$phase < $pair + $margin || $phase > $pitch - $margin} {
        set clear 0
      }
    }
    if {$clear} {
      return $offset
    }
    set offset [expr {$offset + $step}]
  }
  error "no strap offset clears the partition edges by $margin um"
}
set side_edges {}
set end_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend side_edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    lappend end_edges [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
}
set m6_offset [clear_of_edges $m6_offset 0.288 0.096 $strap_pitch 0.064 0.5 $end_edges]
set m7_offset [clear_of_edges $m7_offset $m7_width $m7_spacing $m7_pitch 0.064 0.2 $side_edges]

# Core grid: rails and M5 and M6 straps in the spine and channels as in the
# partitions, and M7 straps across the die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# Bump mesh: the same pattern under every bump column (M9) and row (M8), VDD
# a quarter pitch below the bump centre and VSS a quarter pitch above, so that
# each pad covers three straps of each rail.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m9_offset [expr {fmod($bump_x0 - $mesh_pitch / 4 + 10 * $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y0 - $mesh_pitch / 4 + 10 * $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset \
  -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 at the pitches that the kit's spacing rules accept
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: dense M7 straps over each partition land on its M6 pins and
# carry its current north and south beside M9. M8 and M9 are at their widest
# already, so this is the layer left to lower the drop over the partitions,
# which draw most of the power.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -grid_over_pg_pins
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing $partition_m7_spacing -pitch $partition_m7_pitch \
  -offset $partition_m7_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

source flow/memory_grid.tcl
