# Open a level

set level $::env(LEVEL)
set top $::env(TOP)
source flow/$level/settings.tcl

# Kit views
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Design
if {[file extension $::env(IN)] eq ".odb"} {
  read_db $::env(IN)
} else {
  read_verilog $::env(IN)
  link_design $top
}

# Constraints: a name that matches nothing stops the run
with_output_to_variable sdc_messages {read_sdc $::env(SDC)}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  error "constraints name objects that the design lacks"
}

# Wire values, barred cells and routing layers
source $::env(KIT)/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set reports $::env(BUILD_DIR)/reports
