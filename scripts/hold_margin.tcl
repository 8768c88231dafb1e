# Hold slack of the flow against the sign-off

set signoff_dir $::env(SIGNOFF_DIR)
set out $::env(OUT)
set started [clock seconds]
proc progress {text} {
  global started
  puts [format "hold_margin: %s (%d s)" $text [expr {[clock seconds] - $started}]]
}
proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# Share of the sign-off's endpoints that the flow must also time
set least_share 0.98

# Flow slack under which an endpoint counts as near the repair margin
set near_slack 50.0

# Read the worst hold slack of each endpoint in ps from one sign-off result.
# Every line must be a record of tab-separated fields and every slack row must
# parse, and the least slack must equal the file's own worst hold slack.
proc read_signoff {file} {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set ends {}
  set roles {}
  set worst ""
  set number 0
  foreach line $lines {
    incr number
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    if {![regexp {^[a-z_]+$} [lindex $fields 0]]} {
      fail "$file line $number is no record: [string range $line 0 120]"
    }
    if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq "min"} {
      if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
        fail "$file line $number is unparsed: [string range $line 0 120]"
      }
      set worst [expr {[lindex $fields 2] * 1000.0}]
      continue
    }
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - side role port slack endpoint startpoint
    if {[llength $fields] != 7 || $side ni {min max} || $port ni {0 1} || ![string is double -strict $slack]
        || $endpoint eq "" || $startpoint eq ""} {
      fail "$file line $number is unparsed: [string range $line 0 120]"
    }
    if {$side ne "min"} {
      continue
    }
    set slack [expr {$slack * 1000.0}]
    dict incr roles $role
    if {![dict exists $ends $endpoint] || $slack < [lindex [dict get $ends $endpoint] 0]} {
      dict set ends $endpoint [list $slack $startpoint]
    }
  }
  if {![dict size $ends]} {
    fail "$file has no hold slack"
  }
  if {$worst eq ""} {
    fail "$file has no worst hold slack"
  }
  set least [tcl::mathfunc::min {*}[lmap {name end} $ends {lindex $end 0}]]
  if {abs($least - $worst) > 0.001} {
    fail [format "%s: the least endpoint slack %.3f ps is not the worst hold slack %.3f ps" $file $least $worst]
  }
  return [list $ends $roles]
}

# Read the sign-off's results first, so that a broken file stops the run early
set modes {func shift}
set pairs {FF fast SS slow}
foreach mode $modes {
  foreach {signoff_corner corner} $pairs {
    lassign [read_signoff $signoff_dir/timing/$mode/$signoff_corner/sta.tsv] ends roles
    set signoff($mode,$corner) $ends
    set counts [join [lmap {role count} $roles {string cat "$count $role"}] {, }]
    progress "read $mode $signoff_corner of the sign-off: [dict size $ends] endpoints ($counts)"
  }
}

# Open the layout as the change stage does, and time it on its own parasitics
set spef [file rootname $::env(IN)].spef
if {![file isfile $spef]} {
  fail "$spef is missing"
}
set layout_parasitics $spef
source flow/open.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
progress "read $top from $::env(IN) and $spef"

# Read the nets that the change list touched. The sign-off timed them after
# the change, so the endpoints behind them are compared apart.
set eco_nets $::env(ECO_NETS)
if {![file isfile $eco_nets]} {
  fail "$eco_nets is missing"
}
set channel [open $eco_nets]
set names [regexp -all -inline {\S+} [read $channel]]
close $channel
set touched_nets {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net]} {
    lappend touched_nets {*}$net
  }
}
progress "[llength $touched_nets] of the [llength $names] nets in $eco_nets are in this layout"

# Take the worst hold slack of each endpoint at each corner, and the
# endpoints with a path through a touched net
foreach corner {slow fast} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $ends $endpoint] || $slack < [dict get $ends $endpoint]} {
      dict set ends $endpoint $slack
    }
  }
  if {![dict size $ends]} {
    fail "no hold path at the $corner corner"
  }
  set flow($corner) $ends
  set touched($corner) {}
  if {[llength $touched_nets]} {
    foreach path [find_timing_paths -path_delay min -corner $corner -through $touched_nets \
        -group_path_count 100000000 -endpoint_path_count 1] {
      dict set touched($corner) [string map {\\ {}} [get_full_name [get_property $path endpoint]]] 1
    }
  }
  progress [format "timed %d endpoints at the %s corner, worst hold slack %.1f ps, %d behind touched nets" \
    [dict size $ends] $corner [tcl::mathfunc::min {*}[dict values $ends]] [dict size $touched($corner)]]
}

# Percentile of a sorted list: the value that the given share does not exceed
proc percentile {sorted share} {
  set index [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

# One row of figures on a list of differences
proc figures {differences} {
  global near_slack
  set sorted [lsort -real [lmap difference $differences {lindex $difference 0}]]
  set near [lmap difference $differences {
    if {[lindex $difference 1] >= $near_slack} continue
    lindex $difference 0
  }]
  set near_worst [expr {[llength $near] ? [format %.1f [tcl::mathfunc::max {*}$near]] : "-"}]
  return [format "%7.1f %7.1f %7.1f %7.1f %7s %5d %8.1f %8.1f" [lindex $sorted end] [percentile $sorted 0.99] \
    [percentile $sorted 0.5] [lindex $sorted 0] $near_worst [llength $near] \
    [tcl::mathfunc::min {*}[lmap difference $differences {lindex $difference 1}]] \
    [tcl::mathfunc::min {*}[lmap difference $differences {lindex $difference 2}]]]
}

# Ten lines of the endpoints where the flow is most optimistic
proc worst_ten {differences} {
  set lines [list [format "  %7s %7s %7s  %s" flow signoff diff "endpoint (startpoint)"]]
  foreach difference [lrange [lsort -real -decreasing -index 0 $differences] 0 9] {
    lassign $difference value flow_slack signoff_slack endpoint startpoint
    lappend lines [format "  %7.1f %7.1f %7.1f  %s (%s)" $flow_slack $signoff_slack $value $endpoint $startpoint]
  }
  return $lines
}

# Match endpoints by name and compare: flow minus sign-off, positive where the
# flow is optimistic
set summary {}
set worst_lists {}
set shares {}
set needed 0.0
set needed_at "no endpoint"
foreach mode $modes {
  foreach {signoff_corner corner} $pairs {
    set kept {}
    set behind {}
    dict for {endpoint end} $signoff($mode,$corner) {
      lassign $end signoff_slack startpoint
      if {![dict exists $flow($corner) $endpoint]} {
        continue
      }
      set flow_slack [dict get $flow($corner) $endpoint]
      set difference [list [expr {$flow_slack - $signoff_slack}] $flow_slack $signoff_slack $endpoint $startpoint]
      if {[dict exists $touched($corner) $endpoint]} {
        lappend behind $difference
      } else {
        lappend kept $difference
      }
    }
    set total [dict size $signoff($mode,$corner)]
    set matched [expr {[llength $kept] + [llength $behind]}]
    set share [expr {double($matched) / $total}]
    set flow_only [expr {[dict size $flow($corner)] - $matched}]
    progress [format "%s %s: %d of %d endpoints matched, %d of them behind touched nets" \
      $mode $signoff_corner $matched $total [llength $behind]]
    if {$share < $least_share} {
      lappend shares [format "%s %s: %d of %d sign-off endpoints matched (%.1f%%, the least is %.0f%%)" \
        $mode $signoff_corner $matched $total [expr {100 * $share}] [expr {100 * $least_share}]]
      continue
    }
    if {![llength $kept]} {
      lappend shares "$mode $signoff_corner: every matched endpoint is behind a touched net"
      continue
    }

    lappend summary [format "%-6s %-3s %-7s %9d %8d %6.1f%% %9d %s" $mode $signoff_corner kept $total \
      [llength $kept] [expr {100 * $share}] $flow_only [figures $kept]]
    if {[llength $behind]} {
      lappend summary [format "%-6s %-3s %-7s %9s %8d %7s %9s %s" $mode $signoff_corner touched "" \
        [llength $behind] "" "" [figures $behind]]
    }

    # Keep the largest optimism of each corner and of all
    set worst [lindex [lsort -real -decreasing -index 0 $kept] 0]
    if {[lindex $worst 0] > $needed} {
      set needed [lindex $worst 0]
      set needed_at "[lindex $worst 3] at $signoff_corner in $mode mode"
    }
    if {![info exists corner_needed($signoff_corner)] || [lindex $worst 0] > $corner_needed($signoff_corner)} {
      set corner_needed($signoff_corner) [lindex $worst 0]
    }
    progress [format "%s %s: flow minus sign-off worst %.1f ps on the kept endpoints" $mode $signoff_corner \
      [lindex $worst 0]]

    lappend worst_lists "$mode mode, $signoff_corner against the flow's $corner corner"
    lappend worst_lists {*}[worst_ten $kept] ""
    if {[llength $behind]} {
      lappend worst_lists "$mode mode, $signoff_corner against the flow's $corner corner, behind touched nets"
      lappend worst_lists {*}[worst_ten $behind] ""
    }
  }
}

# Stop where too few endpoints matched
if {[llength $shares]} {
  foreach share $shares {
    puts "FAIL $share"
  }
  exit 1
}

# Write the report
set lines {}
lappend lines "Hold slack of $top: the flow against the sign-off"
lappend lines "Generated by scripts/hold_margin from $::env(IN), $spef, $eco_nets and $signoff_dir/timing"
lappend lines ""
lappend lines "The flow times the layout with the layout constraints at its slow and fast corners,"
lappend lines "as the change stage does. The sign-off times the layout after the change list in"
lappend lines "each mode at SS and FF. Endpoints are matched by name. Differences are the flow's"
lappend lines "worst hold slack minus the sign-off's at the same endpoint, in ps, so a positive"
lappend lines "difference means that the flow is optimistic."
lappend lines ""
lappend lines "Endpoints with a path through a net that the change list touched are timed on"
lappend lines "different wires by the two, so they are shown apart (touched) and left out of the"
lappend lines "margin. Matched counts the endpoints of each set. Flow only counts endpoints that"
lappend lines "the flow times and the sign-off does not, such as scan enable pins in functional"
lappend lines "mode. Near counts the endpoints of the set whose flow slack is under $near_slack ps and"
lappend lines "gives their worst difference. WNS columns give the worst hold slack of the flow"
lappend lines "and of the sign-off on the endpoints of the set."
lappend lines ""
lappend lines [format "%-6s %-3s %-7s %9s %8s %7s %9s %7s %7s %7s %7s %7s %5s %8s %8s" mode "" set sign-off matched \
  share "flow only" worst 99% median least near count "flow wns" "s/o wns"]
lappend lines {*}$summary
lappend lines ""
lappend lines [format "Largest optimism of the flow: %.1f ps at FF, %.1f ps at SS, and %.1f ps in all (%s)." \
  $corner_needed(FF) $corner_needed(SS) $needed $needed_at]
lappend lines [format "Hold margin that it needs: %.1f ps. The settings' hold margin: %s ps." $needed $hold_margin]
lappend lines ""
lappend lines "Endpoints where the flow is most optimistic, slack in ps"
lappend lines {*}$worst_lists

file mkdir $out
set file [open $out/hold_margin.txt w]
puts $file [join $lines \n]
close $file
progress "wrote $out/hold_margin.txt"
progress [format "needed hold margin %.1f ps" $needed]
