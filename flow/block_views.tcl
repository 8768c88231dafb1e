# Block timing view

# The model is written on both levels' netlists with both levels'
# parasitics, the partitions flat as scripts/flat_timing.tcl reads them. The
# top's netlist with the partitions' own models would put a model's single
# arc per pin pair in the middle of every port path through a partition.
set corner $::env(CORNER)

# Read the kit views, then the partition's netlist, so that the top links its copies to it
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PIPE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier voq_engine

# Find the partition copies
set file [open $::env(TOP_NETLIST)]
set partitions {}
foreach {line name} [regexp -all -inline -line {^\s*voq_pipe\s+(\S+)\s*\(} [read $file]] {
  lappend partitions $name
}
close $file
if {![llength $partitions]} {
  error "the top's netlist holds no voq_pipe"
}
puts "block views: [llength [[ord::get_db_block] getInsts]] instances, partitions [join $partitions {, }]"

# Read the parasitics before the constraints, so that the port budgets
# count from the mean clock arrival on extracted wires, and again after them
proc read_parasitics {} {
  global partitions
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PIPE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $::env(SDC)}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  error "constraints name objects that the flat block lacks"
}
read_parasitics

# Write the model
write_timing_model -library_name voq_engine_$corner -cell_name voq_engine $::env(OUT)

# Add the recovery and removal checks of a reset that is released
# synchronously, which the model writer leaves out. Each port of
# release_checks (a port and its clock, from the constraints) is timed from
# the clock's edge at the port, with no margin, so the worst recovery slack
# gives the constraint as period minus slack and the worst removal slack as
# its negative. The chip drives the clock port, and the driver's slew moves
# the clock's arrival at the registers, while its delay lies in front of the
# view. The slacks are therefore taken with and without the driver, and the
# driver's delay to the clock port's loads is taken out of the difference.
if {[info exists release_checks]} {
  set file [open $::env(OUT)]
  set model [read $file]
  close $file
  foreach {port clock} $release_checks {
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
    set_input_delay 0 -clock $clock [get_ports $port]
    set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    if {![llength $loads]} {
      error "the clock port $clock drives no pin"
    }
    set worst {}
    foreach driven {0 1} {
      if {$driven} {
        set_driving_cell {*}$release_clock_driver [get_ports $clock]
      }
      set load_arrival ""
      foreach load $loads {
        set arrival [get_property $load arrival_max_rise]
        if {$load_arrival eq "" || $arrival < $load_arrival} {
          set load_arrival $arrival
        }
      }
      dict set worst $driven load $load_arrival
      foreach {delay role} {max recovery min removal} {
        set slack ""
        foreach path [find_timing_paths -rise_from [get_ports $port] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
          if {[get_name [get_property $path endpoint_clock]] ne $clock} {
            continue
          }
          set path_slack [get_property $path slack]
          if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
          }
        }
        if {$slack eq ""} {
          error "no $role check from $port against $clock"
        }
        dict set worst $driven $role $slack
      }
    }
    set driver_delay [expr {[dict get $worst 1 load] - [dict get $worst 0 load]}]
    set period [get_property [get_clocks $clock] period]
    set constraints [dict create \
      recovery [expr {$period - [dict get $worst 1 recovery] + $driver_delay}] \
      removal [expr {-[dict get $worst 1 removal] - $driver_delay}]]
    set arcs ""
    foreach role {recovery removal} {
      append arcs [format "      timing() {\n        related_pin : \"%s\";\n        timing_type : %s_rising;\n        rise_constraint(scalar) {\n          values(\"%.2f\");\n        }\n      }\n" \
        $clock $role [dict get $constraints $role]]
    }
    set start [string first "pin(\"$port\") \{" $model]
    if {$start < 0} {
      error "the model has no pin $port"
    }
    set depth 0
    for {set index [string first "\{" $model $start]} {$index < [string length $model]} {incr index} {
      set character [string index $model $index]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    set line_start [expr {[string last "\n" $model $index] + 1}]
    set model "[string range $model 0 [expr {$line_start - 1}]]$arcs[string range $model $line_start end]"
    puts [format "block views: %s recovery %.2f ps, removal %.2f ps against %s" $port \
      [dict get $constraints recovery] [dict get $constraints removal] $clock]
  }
  set file [open $::env(OUT) w]
  puts -nonewline $file $model
  close $file
}
puts "block views: wrote $::env(OUT)"
