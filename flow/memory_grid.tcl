# Memory power grids

# M5 straps over each memory reach its M4 supply stripes, and
# stop short of the pin edge so that the strip beside the pins stays free.
set strap_pair 0.312
foreach master $memory_masters {
  set lef [[ord::get_db] findMaster $master]
  set width [expr {[$lef getWidth] / double([$block getDbUnitsPerMicron])}]
  set pitch [dict get $memory_strap_pitch $master]
  set count [expr {int(($width - $pin_strip - 0.3 - $strap_pair) / $pitch) + 1}]
  set east_first [expr {$width - $pin_strip - $strap_pair - ($count - 1) * $pitch}]
  foreach {side orientations first} [list west {R0 MX} $pin_strip east {MY R180} $east_first] {
    set placed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [$inst getOrient] in $orientations} {
        set placed 1
      }
    }
    if {!$placed} {
      continue
    }
    define_pdn_grid -name ${master}_$side -voltage_domains CORE -macro -cells $master -orient $orientations \
      -halo [list $macro_halo [expr {$macro_halo - 0.5}] $macro_halo [expr {$macro_halo - 0.5}]]
    add_pdn_stripe -grid ${master}_$side -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
      -offset $first -number_of_straps $count
    add_pdn_connect -grid ${master}_$side -layers {M4 M5}
    add_pdn_connect -grid ${master}_$side -layers {M5 M6}
  }
}
