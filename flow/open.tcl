# Open a level

set level $::env(LEVEL)
set top $::env(TOP)
source flow/$level/settings.tcl
source $::env(LAYOUT_HOOKS)

# Kit views
foreach lef $::env(LEFS) {
  read_lef $lef
}
if {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

# Design
if {[file extension $::env(IN)] eq ".odb"} {
  read_db $::env(IN)
} else {
  read_verilog $::env(IN)
  link_design $top
}

# Read a routed layout's extracted parasitics at every corner
proc read_parasitics {spef} {
  if {[info exists ::env(FAST_LIBS)]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Constraints: a name that matches nothing stops the run. Behind the tree the
# port budgets count from the registers' mean clock arrival. A script that
# times a routed layout names its parasitics in layout_parasitics, and they
# are read before the constraints as well as after, so that the register
# that the budgets count from is the one nearest the mean on the extracted
# wires, as in the sign-off, and not on the estimated ones.
if {[info exists ::env(TREE_BUILT)]} {
  set ::clock_tree_built 1
}
if {[info exists layout_parasitics]} {
  read_parasitics $layout_parasitics
}
with_output_to_variable sdc_messages {read_sdc $::env(SDC)}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  error "constraints name objects that the design lacks"
}
if {[info exists layout_parasitics]} {
  read_parasitics $layout_parasitics
}

# Wire values, barred cells and routing layers
source $::env(KIT)/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
if {!$neighbour_repair} {
  repair_limits_only
}
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set reports $::env(BUILD_DIR)/reports
