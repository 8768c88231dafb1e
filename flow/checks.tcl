# Layout checks that stop the flow

set faults {}
if {![info exists grid_check]} {
  set grid_check -floorplanning
}

# Every endpoint timed, every register clocked. An input port that drives
# nothing is listed as an endpoint once its delay counts from a register of
# the tree; it has no path, so it is dropped from the list.
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set untimed {}
foreach line [split $setup_report \n] {
  set name [string trim $line]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
      ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
    continue
  }
  if {![regexp {^Warning: There are \d+ unconstrained endpoints|^\[(INFO|WARNING) } $line] && $name ne ""} {
    lappend untimed $line
  }
}
if {[llength $untimed]} {
  puts [join $untimed \n]
  lappend faults "constraints leave endpoints or registers untimed"
}

# Every port that switches behind a buffer, once the ports are buffered
if {[info exists port_check]} {
  source flow/ports.tcl
  foreach port [bare_ports] {
    lappend faults "port [$port getName] meets logic with no buffer between"
  }
}

# Memories inside the core, on the grid, apart and fixed
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_check -error_file $reports/grid_$net.rpt} message]} {
    lappend faults "$net grid: $message"
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "fault: $fault"
  }
  error "[llength $faults] layout faults"
}
puts "layout checks passed"
