# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
set started [clock seconds]
proc progress {text} {
  global started
  puts [format "progress: %s (%d s)" $text [expr {[clock seconds] - $started}]]
}

# Kit views, then both levels' final netlists, the partition's first so
# that the top links its copies to it. The hierarchy is kept, because the
# partition's parasitics are read once for each copy.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PIPE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier voq_engine
set block [ord::get_db_block]
progress "linked [llength [$block getInsts]] instances"

# Find the partition copies in the top's netlist
set file [open $::env(TOP_NETLIST)]
set partitions {}
foreach {line name} [regexp -all -inline -line {^\s*voq_pipe\s+(\S+)\s*\(} [read $file]] {
  lappend partitions $name
}
close $file
if {![llength $partitions]} {
  error "the top's netlist holds no voq_pipe"
}

# Read the top's parasitics, and the partition's once for each copy
proc read_parasitics {} {
  global partitions
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PIPE_SPEF)
  }
}

# Read the parasitics before the constraints, so that the port budgets count
# from the mean clock arrival on extracted wires, and again after them,
# because a load that the constraints set is timed wrongly until then.
read_parasitics
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $::env(SDC)}
if {[regexp {not found|does nothing} $sdc_messages]} {
  puts $sdc_messages
  error "constraints name objects that the flat design lacks"
}
read_parasitics
progress "read the $mode constraints and the parasitics of the top and of [join $partitions {, }]"

# List every driver without parasitics. A driver whose net has no load, or a
# tie cell's constant output, changes no timed path and is accepted. Any other
# fails the run, because its timing would be optimistic.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts {}
set drivers {}
set kind ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend drivers [list $kind $name]
  }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] + [dict get $counts "partially unannotated"] != [llength $drivers]} {
  puts $annotation
  error "cannot read the parasitic annotation report"
}

# Classify each driver
set prefix [file join $::env(OUT_DIR) ${mode}_$corner]
set report [open ${prefix}_parasitics.rpt w]
puts $report "Drivers without parasitics, $mode mode at $corner"
set classes {unconnected 0 unloaded 0 tie 0 loaded 0}
foreach entry $drivers {
  lassign $entry kind name
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "cannot find the driver $name"
  }
  if {[get_property $pin is_port]} {
    set master port
    set function ""
  } else {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set function [get_property [get_property $pin liberty_port] function]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    set class unconnected
    set reason "accepted, the output has no net"
  } elseif {![llength [set loads [sta::net_load_pins $net]]]} {
    set class unloaded
    set reason "accepted, net [get_full_name $net] has no load"
  } elseif {$function in {0 1}} {
    set class tie
    set reason "accepted, tie cell output at constant $function on net [get_full_name $net]"
  } else {
    set class loaded
    set reason "FAIL, net [get_full_name $net] has [llength $loads] loads"
  }
  dict incr classes $class
  set line [format "%s %s (%s, %s) %s" $kind $name $master $class $reason]
  puts $line
  puts $report $line
  if {$class eq "loaded"} {
    puts "fail: no parasitics on loaded net [get_full_name $net], driver $name"
  }
}
close $report
set nets [llength [$block getNets]]
puts [format "parasitics: %d of %d nets without parasitics, %d unconnected, %d unloaded, %d tie cells, %d loaded (listed in %s)" \
  [llength $drivers] $nets {*}[dict values $classes] ${prefix}_parasitics.rpt]
# Count a loaded net without parasitics as a failure, and time on, so that
# the run still reports every other figure
set failures 0
if {[dict get $classes loaded]} {
  puts "fail: [dict get $classes loaded] loaded nets without parasitics in $mode at $corner"
  incr failures
}

# Setup and hold slack of each clock's paths, then of every path group
proc slack_line {label side ends} {
  global mode corner failures
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  if {![llength $ends]} {
    error "no $kind paths for $label"
  }
  set worst [get_property [lindex $ends 0] slack]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "result %s %s %-10s %-5s WNS %8.1f ps  TNS %9.1f ps  %d of %d endpoints failing" \
    $mode $corner $label $kind $worst $total $failing [llength $ends]]
  if {$worst < 0} {
    incr failures
  }
}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach side {max min} {
    slack_line $clock $side [find_timing_paths -path_delay $side -path_group $clock \
      -group_path_count 1000000 -sort_by_slack]
  }
}
foreach side {max min} {
  slack_line "all paths" $side [find_timing_paths -path_delay $side -group_path_count 1000000 -sort_by_slack]
}
progress "timed setup and hold"

# Slack of the scan enable's paths in shift, and its worst paths in a report
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  foreach side {max min} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "no $kind paths from scan_en"
    }
    set slacks [lsort -real [lmap end $ends {get_property $end slack}]]
    set worst [lindex $slacks 0]
    set failing 0
    foreach slack $slacks {
      if {$slack < 0} {
        incr failing
      }
    }
    puts [format "scan_en %s %s %-5s WNS %8.1f ps  %d of %d endpoints failing" \
      $mode $corner $kind $worst $failing [llength $slacks]]
    if {$worst < 0} {
      incr failures
    }
  }
  report_checks -from $scan_enable -path_delay min_max -group_path_count 1 -fields {fanout capacitance slew} \
    -digits 1 > ${prefix}_scan_en.rpt

  # Trace the scan enable tree through the buffers and inverters of both
  # levels to the scan flip-flops
  set nets [list [get_nets -of_objects $scan_enable]]
  set stages 0
  set enables {}
  set others {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [sta::net_load_pins $net] {
        if {[get_property $load is_port]} {
          lappend others $load
          continue
        }
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          incr stages
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_property $load name] eq "SE" && [get_property $cell is_sequential] \
          && ![get_property $cell is_clock_gate]} {
          lappend enables $load
        } else {
          lappend others $load
        }
      }
    }
    set nets $next
  }
  foreach load $others {
    puts "scan enable also reaches [get_full_name $load]"
  }

  # Every scan flip-flop's enable must hang on the tree
  set scan_flops 0
  foreach pin [get_pins -hierarchical */SE] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
      incr scan_flops
    }
  }
  if {![llength $enables] || [llength $enables] != $scan_flops} {
    puts "fail: the scan enable tree reaches [llength $enables] of $scan_flops scan flip-flops"
    incr failures
  }

  # Latency from the port to each enable pin, late and early
  set port_pin [sta::find_pin scan_en]
  set port_late [expr {max([get_property $port_pin arrival_max_rise], [get_property $port_pin arrival_max_fall])}]
  set port_early [expr {min([get_property $port_pin arrival_min_rise], [get_property $port_pin arrival_min_fall])}]
  set late {}
  set early {}
  foreach pin $enables {
    set name [get_full_name $pin]
    lappend late [list [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $port_late}] $name]
    lappend early [list [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $port_early}] $name]
  }
  lassign [lindex [lsort -real -index 0 $late] end] greatest greatest_pin
  lassign [lindex [lsort -real -index 0 $early] 0] least least_pin
  foreach value [list $port_late $port_early $greatest $least] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no valid scan_en arrival at $corner"
    }
  }
  puts [format "scan_en %s %s tree  %d scan flip-flops through %d buffers and inverters, latency %.1f to %.1f ps" \
    $mode $corner [llength $enables] $stages $least $greatest]
  puts "  least at $least_pin"
  puts "  greatest at $greatest_pin"
  progress "timed the scan enable"
}

# Insertion delay and skew: the late clock arrival at every flip-flop, from
# the clock port through both levels' trees. Memories and clock gates are
# no flip-flops and are left out.
if {$::env(LATENCY) ne ""} {
  set insertion_limit 595.0
  set skew_limit 100.0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach {edge property} {rise arrival_max_rise fall arrival_max_fall} {
      set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
      foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
          continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            set gate 1
          }
        }
        if {!$gate} {
          lappend latencies [list [expr {[get_property $pin $property] - $edge_time}] [get_full_name $pin]]
        }
      }
    }
    if {![llength $latencies]} {
      error "no flip-flop on $name"
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] least least_pin
    lassign [lindex $latencies end] greatest greatest_pin
    set skew [expr {$greatest - $least}]
    puts [format "latency %s %s: %d flip-flops, insertion %.1f to %.1f ps, skew %.1f ps" \
      $name $corner [llength $latencies] $least $greatest $skew]
    puts "  least at $least_pin"
    puts "  greatest at $greatest_pin"

    # Greatest insertion in each level
    set levels {}
    foreach entry $latencies {
      lassign $entry latency pin
      set level [lindex [split $pin /] 0]
      if {$level ni $partitions} {
        set level "voq_engine"
      }
      dict set levels $level $latency
    }
    foreach level [lsort -dictionary [dict keys $levels]] {
      puts [format "  greatest in %-10s %.1f ps" $level [dict get $levels $level]]
    }

    if {$greatest > $insertion_limit} {
      puts [format "fail: %s insertion %.1f ps is over %.0f ps" $name $greatest $insertion_limit]
      incr failures
    }
    if {$skew > $skew_limit} {
      puts [format "fail: %s skew %.1f ps is over %.0f ps" $name $skew $skew_limit]
      incr failures
    }
  }
  progress "measured insertion and skew"
}

if {$failures} {
  puts "fail: $failures figures out of bounds in $mode at $corner"
  exit 1
}
