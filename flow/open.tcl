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

# Constraints: a name that matches nothing stops the run. Behind the tree the
# port budgets count from the registers' mean clock arrival.
if {[info exists ::env(TREE_BUILT)]} {
  set ::clock_tree_built 1
}
with_output_to_variable sdc_messages {read_sdc $::env(SDC)}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  error "constraints name objects that the design lacks"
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
