# Stage reports

# Print and file the slack of each clock, setup and hold, the clock tree's
# latency and skew, and the threshold mix.
proc report_stage_timing {stage} {
  global block reports
  set file [open $reports/${stage}_timing.txt w]
  set corners {{}}
  if {[info exists ::env(FAST_LIBS)]} {
    set corners {slow fast}
  }
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach corner $corners {
      set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
      foreach {side kind} {max setup min hold} {
        set ends [find_timing_paths -path_delay $side -path_group $clock {*}$scene -group_path_count 100000 -sort_by_slack]
        if {![llength $ends]} {
          continue
        }
        set total 0.0
        set failing 0
        foreach end $ends {
          set slack [get_property $end slack]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        set line [format "%s %s%s: worst slack %.1f ps, total negative slack %.1f ps, %d of %d endpoints failing" \
          $clock $kind [expr {$corner eq "" ? "" : " $corner"}] [get_property [lindex $ends 0] slack] $total $failing [llength $ends]]
        puts $line
        puts $file $line
        foreach end [lrange $ends 0 9] {
          puts $file [format "  %8.1f  %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
    }
  }

  # Every path group together, crossings and asynchronous checks included
  foreach {side kind} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -sort_by_slack]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + min(0.0, [get_property $end slack])}]
    }
    set line [format "all groups %s: worst slack %.1f ps, total negative slack %.1f ps" $kind \
      [get_property [lindex $ends 0] slack] $total]
    puts $line
    puts $file $line
  }

  # Clock latency and skew at each corner
  foreach corner $corners {
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    with_output_to_variable latency {report_clock_latency -digits 1 {*}$scene}
    with_output_to_variable inside {report_clock_latency -digits 1 -include_internal_latency {*}$scene}
    if {$inside ne $latency} {
      append latency "\nwith the latency inside blocks\n$inside"
    }
    with_output_to_variable skew {report_clock_skew -digits 1 {*}$scene}
    puts $file "$corner corner"
    puts $file $latency
    puts $file $skew
    foreach line [split "$latency$skew" \n] {
      if {[regexp {^Clock|latency$|skew$} [string trim $line]]} {
        puts "$corner $line"
      }
    }
  }

  # Threshold mix
  set counts {}
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  dict for {vt count} $counts {
    set line [format "%sVT cells %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
    puts $line
    puts $file $line
  }
  close $file

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/${stage}_hold.txt
}
