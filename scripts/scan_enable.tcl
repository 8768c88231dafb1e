# Scan enable timing

set level $::env(LEVEL)
set corner $::env(CORNER)
set layout $::env(LEVEL_DIR)/$::env(STAGE)
set started [clock seconds]
proc progress {text} {
  global started
  puts [format "progress: %s (%d s)" $text [expr {[clock seconds] - $started}]]
}
set failures 0
proc fault {text} {
  global failures
  puts "fail: $text"
  incr failures
}

# Partition master of the level, if any
source flow/$level/settings.tcl
if {![info exists partition_master]} {
  set partition_master ""
}

# Kit and partition views of the corner
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Read the parasitics before the constraints, so that the port budgets count
# from the mean clock arrival on extracted wires, and again after them for the
# loads that the constraints set.
read_db $layout.odb
set block [ord::get_db_block]
set top [$block getName]
read_spef $layout.spef
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $::env(SDC)}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  puts "fail: $::env(SDC) names objects that $top lacks"
  exit 1
}
read_spef $layout.spef
progress "read $top from $layout.odb at $corner with $::env(SDC)"

# Keep the worst path of each endpoint. The scan enable's input delays on both
# clocks give most endpoints one path in each of two groups.
set scan_enable [get_ports scan_en]
foreach side {max min} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "fail: no $kind path from scan_en in $top at $corner"
    exit 1
  }
  set worst {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      puts "fail: $kind slack '$slack' at $endpoint is no figure"
      exit 1
    }
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  set ranked [lsort -real -stride 2 -index 1 $worst]
  lassign $ranked endpoint slack
  set failing 0
  foreach {name value} $ranked {
    if {$value < 0} {
      incr failing
    }
  }
  puts [format "scan_en %s %s %s WNS %.1f ps, %d of %d endpoints failing, at %s" \
    $top $corner $kind $slack $failing [dict size $worst] $endpoint]
  if {$slack < 0} {
    fault [format "%s slack %.1f ps from scan_en at %s" $kind $slack $endpoint]
  }
}
report_checks -from $scan_enable -path_delay min_max -group_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $::env(OUT_DIR)/scan_enable_$corner.rpt
progress "timed setup and hold from scan_en"

# Trace the tree through buffers and inverters to the scan flip-flops and
# the partitions' scan enable pins
set nets [get_nets -of_objects $scan_enable]
set stages 0
set enables {}
set partition_pins {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach load [sta::net_load_pins $net] {
      if {[get_property $load is_port]} {
        puts "scan_en also reaches port [get_full_name $load]"
        continue
      }
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr stages
        lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $load name] eq "SE" && [get_property $cell is_sequential] \
          && ![get_property $cell is_clock_gate]} {
        lappend enables $load
      } elseif {$master eq $partition_master && [get_property $load name] eq "scan_en"} {
        lappend partition_pins $load
      } else {
        puts "scan_en also reaches [get_full_name $load] ($master)"
      }
    }
  }
  set nets $next
}
if {![llength $enables]} {
  puts "fail: scan_en reaches no scan flip-flop in $top"
  exit 1
}

# Count the level's scan flip-flops
set scan_flops 0
foreach pin [get_pins -quiet -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
    incr scan_flops
  }
}
if {!$scan_flops || [llength $enables] != $scan_flops} {
  fault "the scan enable tree reaches [llength $enables] of $scan_flops scan flip-flops"
}
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    incr partitions
  }
}
if {[llength $partition_pins] != $partitions} {
  fault "the scan enable tree reaches [llength $partition_pins] of $partitions partitions"
}

# Latency from the port, early and late
proc arrival {pin side} {
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  foreach value [list $rise $fall] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      puts "fail: no $side arrival at [get_full_name $pin]"
      exit 1
    }
  }
  expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}
}
set port_pin [sta::find_pin scan_en]
set port_early [arrival $port_pin min]
set port_late [arrival $port_pin max]
set early {}
set late {}
foreach pin $enables {
  lappend early [list [expr {[arrival $pin min] - $port_early}] [get_full_name $pin]]
  lappend late [list [expr {[arrival $pin max] - $port_late}] [get_full_name $pin]]
}
lassign [lindex [lsort -real -index 0 $early] 0] least least_pin
lassign [lindex [lsort -real -index 0 $late] end] greatest greatest_pin
puts [format "scan_en %s %s latency %.1f to %.1f ps at %d of %d scan flip-flops, earliest at %s, latest at %s" \
  $top $corner $least $greatest [llength $enables] $scan_flops $least_pin $greatest_pin]
puts [format "scan_en %s %s tree %d buffers and inverters" $top $corner $stages]
foreach name [lsort -dictionary [lmap pin $partition_pins {get_full_name $pin}]] {
  set pin [sta::find_pin $name]
  puts [format "scan_en %s %s partition %s latency %.1f to %.1f ps" $top $corner $name \
    [expr {[arrival $pin min] - $port_early}] [expr {[arrival $pin max] - $port_late}]]
}
progress "traced the scan enable tree"

if {$failures} {
  puts "fail: $failures faults in $top at $corner"
  exit 1
}
