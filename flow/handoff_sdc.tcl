# Hand-off constraints of a level

# Read the kit views at one corner and the level's final netlist. With two
# corners loaded the writer names the slow library in every driving cell,
# which a session at another corner lacks.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Read the constraints behind the clock tree. A name that matches nothing
# stops the run.
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $::env(SDC)}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  error "$::env(SDC) names objects that $::env(TOP) lacks"
}
puts "hand-off constraints: read $::env(SDC) on $::env(NETLIST)"

# Write them out with every budget resolved to its port and reference pin
if {[info exists ::env(OUT)]} {
  write_sdc -digits 4 $::env(OUT)
  puts "hand-off constraints: wrote $::env(OUT)"
}
