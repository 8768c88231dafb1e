# Detailed placement

source flow/open.tcl

# Repair slews, loads and the scan enable tree, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

set grid_check {}
source flow/checks.tcl

# Timing by clock
estimate_parasitics -placement
report_design_area
set worst_paths [open $reports/place_worst_paths.txt w]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -sort_by_slack]
  set worst [get_property [lindex $ends 0] slack]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + min(0.0, [get_property $end slack])}]
  }
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps, %d endpoints" $clock $worst $total [llength $ends]]
  puts $worst_paths "$clock"
  foreach end [lrange $ends 0 19] {
    puts $worst_paths [format "  %8.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $worst_paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.txt

# Threshold mix
set counts {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "%sVT cells %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
