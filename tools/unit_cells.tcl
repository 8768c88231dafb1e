# Synthesis that keeps every unit

set top $::env(TOP)
set out $::env(OUT)
file mkdir $out

# Read the slow corner
set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Take the settings of the level's own synthesis
set_dont_use $::env(DONT_USE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -ports $::env(KEEP_MODULES)

# Keep every other module, optimized across its borders, so that each cell stays in its unit
set_keep_hierarchy -all -across

# Read the design, partitions as black boxes
set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(RTL)
link_design
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort high
report_results > $out/units_report.txt
report_cell_usage > $out/units_cells.txt
write_netlist $out/units.v
