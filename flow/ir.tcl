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

# Scale of every instance's power
set scale 1.0
if {[info exists ::env(IR_SCALE)] && $::env(IR_SCALE) ne ""} {
  set scale $::env(IR_SCALE)
}
if {![string is double -strict $scale] || $scale <= 0} {
  error "IR_SCALE must be a positive number, not '$scale'"
}

# Partition power at scale 1. A partition's report holds its figures at the
# scale of its own run, so divide by that scale.
set partition_power 0.0
if {[info exists ::env(PARTITION_MW)] && $::env(PARTITION_MW) ne ""} {
  set partition_power [expr {$::env(PARTITION_MW) / 1e3}]
} elseif {[info exists ::env(PARTITION_POWER)]} {
  set file [open $::env(PARTITION_POWER)]
  set figures [read $file]
  close $file
  set partition_power [expr {[dict get $figures total_mw] / [dict get $figures scale] / 1e3}]
}

# Read each cell's own power
with_output_to_variable cell_report {report_power -instances [get_cells *] -digits 6}
set own_power [dict create]
foreach line [split $cell_report \n] {
  if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([-+.0-9eE]+)\s+(\S+)$} $line -> watts name]} {
    dict set own_power $name $watts
  }
}

# Set every instance's power, memories at the specification's estimates
array set power {cells 0.0 memories 0.0 partitions 0.0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $memory_power $master]} {
    set watts [dict get $memory_power $master]
    set group memories
  } elseif {[info exists partition_master] && $master eq $partition_master} {
    set watts $partition_power
    set group partitions
  } elseif {[dict exists $own_power $name]} {
    set watts [dict get $own_power $name]
    set group cells
  } else {
    error "no power reported for $name"
  }
  set watts [expr {$scale * $watts}]
  set_pdnsim_inst_power -inst $name -power $watts
  set power($group) [expr {$power($group) + $watts}]
}
set total [expr {$power(cells) + $power(memories) + $power(partitions)}]
set summary [open $reports/ir_power.txt w]
puts $summary [format "scale %.4g\nactivity %.2f\ncells_mw %.3f\nmemories_mw %.3f\npartitions_mw %.3f\ntotal_mw %.3f" \
  $scale $ir_activity [expr {1e3 * $power(cells)}] [expr {1e3 * $power(memories)}] [expr {1e3 * $power(partitions)}] [expr {1e3 * $total}]]
close $summary
puts [format "power at activity %.2f and scale %.4g: cells %.2f mW, memories %.2f mW, partitions %.2f mW, total %.2f mW" \
  $ir_activity $scale [expr {1e3 * $power(cells)}] [expr {1e3 * $power(memories)}] [expr {1e3 * $power(partitions)}] [expr {1e3 * $total}]]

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
  puts $summary [format "%s: worst drop %.2f mV (%.3f%% of %.2f V) at scale %.4g" $rail $worst [expr {$worst / 10.0 / $supply_voltage}] $supply_voltage $scale]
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
