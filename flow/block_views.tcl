# Block timing view

# The model is written on both levels' netlists with both levels'
# parasitics, the partitions flat as scripts/flat_timing.tcl reads them. The
# top's netlist with the partitions' own models would put a model's single
# arc per pin pair in the middle of every port path through a partition.
set corner $::env(CORNER)

# Read the kit views, then the partition's netlist, so that the top links its copies to it
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PIPE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier voq_engine

# Find the partition copies
set file [open $::env(TOP_NETLIST)]
set partitions {}
foreach {line name} [regexp -all -inline -line {^\s*voq_pipe\s+(\S+)\s*\(} [read $file]] {
  lappend partitions $name
}
close $file
if {![llength $partitions]} {
  error "the top's netlist holds no voq_pipe"
}
puts "block views: [llength [[ord::get_db_block] getInsts]] instances, partitions [join $partitions {, }]"

# Read the parasitics before the constraints, so that the port budgets
# count from the mean clock arrival on extracted wires, and again after them
proc read_parasitics {} {
  global partitions
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PIPE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $::env(SDC)}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  error "constraints name objects that the flat block lacks"
}
read_parasitics

# Write the model
write_timing_model -library_name voq_engine_$corner -cell_name voq_engine $::env(OUT)
puts "block views: wrote $::env(OUT)"
