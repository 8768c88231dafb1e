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

# Stop if much of the design lacks parasitics, since its timing would be
# optimistic
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set nets [llength [$block getNets]]
puts "parasitics: $unannotated of $nets nets unannotated"
if {$unannotated > 0.01 * $nets} {
  error "over 1% of the nets have no parasitics"
}

set failures 0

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
