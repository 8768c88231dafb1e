# Static IR drop

source flow/open.tcl

# Give M8 and M9 the resistance of the extraction rules, which the kit's wire
# values leave out and without which the solver stops.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Cell power at the stated activity, on placed or routed wires
if {[file exists [file rootname $::env(IN)].spef]} {
  read_spef [file rootname $::env(IN)].spef
} else {
  estimate_parasitics -placement
}
set_power_activity -global -activity $ir_activity
with_output_to_variable cell_report {report_power}
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $cell_report -> total
set power(cells) $total
set power(memories) 0.0
set power(partitions) 0.0

# Memories at the specification's estimates, partitions at their own figure
set partition_power 0.0
if {[info exists ::env(PARTITION_MW)] && $::env(PARTITION_MW) ne ""} {
  set partition_power [expr {$::env(PARTITION_MW) / 1e3}]
} elseif {[info exists ::env(PARTITION_POWER)]} {
  set file [open $::env(PARTITION_POWER)]
  set partition_power [expr {[dict get [read $file] total_mw] / 1e3}]
  close $file
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $memory_power $master]} {
    set watts [dict get $memory_power $master]
    set group memories
  } elseif {[info exists partition_master] && $master eq $partition_master} {
    set watts $partition_power
    set group partitions
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  with_output_to_variable own {report_power -instances [get_cells [$inst getName]]}
  set power($group) [expr {$power($group) + $watts}]
  if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)} [lindex [split [string trim $own] \n] end] -> computed]} {
    set power(cells) [expr {$power(cells) - $computed}]
  }
}
set total [expr {$power(cells) + $power(memories) + $power(partitions)}]
set summary [open $reports/ir_power.txt w]
puts $summary [format "activity %.2f\ncells_mw %.2f\nmemories_mw %.2f\npartitions_mw %.2f\ntotal_mw %.2f" \
  $ir_activity [expr {1e3 * $power(cells)}] [expr {1e3 * $power(memories)}] [expr {1e3 * $power(partitions)}] [expr {1e3 * $total}]]
close $summary
puts [format "power at activity %.2f: cells %.2f mW, memories %.2f mW, partitions %.2f mW, total %.2f mW" \
  $ir_activity [expr {1e3 * $power(cells)}] [expr {1e3 * $power(memories)}] [expr {1e3 * $power(partitions)}] [expr {1e3 * $total}]]

# Solve each rail, from the bumps at the top and over the pins in a partition
set summary [open $reports/ir_hot_spots.txt w]
foreach rail {VDD VSS} {
  set sources {}
  if {[info exists ::env(SOURCES)]} {
    set sources [list -vsrc [file rootname $::env(SOURCES)]_$rail.vsrc]
  } else {
    set sources [list -source_type FULL]
  }
  analyze_power_grid -net $rail {*}$sources -voltage_file $reports/ir_$rail.csv -error_file $reports/ir_$rail.err

  # Rank the instances by drop, and name the worst of each kind
  set nominal [expr {$rail eq "VDD" ? $supply_voltage : 0.0}]
  set file [open $reports/ir_$rail.csv]
  gets $file
  set drops {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name pin layer x y volts
    lappend drops [list [expr {1e3 * abs($volts - $nominal)}] $name $x $y]
  }
  close $file
  set drops [lsort -real -decreasing -index 0 $drops]
  set worst [lindex $drops 0 0]
  puts $summary [format "%s: worst drop %.2f mV (%.2f%% of %.2f V)" $rail $worst [expr {$worst / 10.0 / $supply_voltage}] $supply_voltage]
  set kinds {}
  foreach drop $drops {
    lassign $drop millivolts name x y
    set inst [$block findInst $name]
    set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set kind $master
    } elseif {[regexp {^(clkbuf|memory_clock_buffer)} $name] || [string match ICG* $master]} {
      set kind "clock buffers and gates"
    } else {
      set kind "other cells"
    }
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind 1
      puts $summary [format "  %-26s %6.2f mV at (%.1f, %.1f) %s" $kind $millivolts $x $y $name]
    }
  }
}
close $summary
