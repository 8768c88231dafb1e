# Synthesis script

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

# Bar cells without a scan twin and the kit's congested sizes
set_dont_use $::env(DONT_USE)

# Keep registers paired with the RTL for equivalence and the sign-off register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep synchronizers whole so that scan can find and skip them
set_keep_hierarchy -ports $::env(KEEP_MODULES)

# Read the design, partitions as black boxes
set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(RTL)
link_design
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort high -stages $out/stages
report_results > $out/synth_report.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/1_synth.v
