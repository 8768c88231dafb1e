# Detailed routing

source flow/open.tcl
source flow/reports.tcl

# Route, and go on from the wires while faults are left and the count falls
proc route_faults {} {
  global reports
  set file [open $reports/route_drc.rpt]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set faults [route_faults]
for {set round 1} {$faults > 0 && $round <= $route_rounds} {incr round} {
  puts "routing again: $faults faults left"
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set left [route_faults]
  if {$left >= $faults} {
    set faults $left
    break
  }
  set faults $left
}
puts "router faults left: $faults"

# Repair setup and hold on extracted wires, routing each round again
repair_routed $setup_margin $hold_margin $::env(KIT)/rcx_patterns.rules

# Count the faults afresh and stop on any
detailed_route -check_only -output_drc $reports/route_drc.rpt
set faults [route_faults]
puts "router faults left after repair: $faults"
if {$faults} {
  error "$faults router faults left, see $reports/route_drc.rpt"
}
check_antennas -report_file $reports/antennas.txt

set grid_check {}
set port_check 1
source flow/checks.tcl

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
