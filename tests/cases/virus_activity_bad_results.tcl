# Partition results with a garbled activity line or a misplaced register
#   tclsh tests/cases/virus_activity_bad_results.tcl garbled|stray|empty|memory|port RESULTS OUT
#
# garbled: the activity line of u_arbiter.last_dequeue's output loses its probability.
# stray: the register u_arbiter.last_dequeue is renamed u_spare.last_dequeue, which no unit lists.
# empty: every u_arbiter register moves into u_state, which leaves the arbiter unit without one.
# memory: the profile memory leaves the power table.
# port: the activity of evt_ready is dropped.
# reads: state memory 0 is read in every cycle, not only for an operation.

lassign $argv mode source out
if {$mode ni {garbled stray empty memory port reads} || $out eq ""} {
  puts stderr "usage: virus_activity_bad_results.tcl garbled|stray|empty|memory|port|reads RESULTS OUT"
  exit 2
}
set files {report.json bench/run.test=virus.log activity/activity.tcl power/instances.tsv layout/final.v}

# Read the files that the activity report reads
foreach name $files {
  if {![file isfile [file join $source $name]]} {
    puts stderr "[file join $source $name] is missing"
    exit 1
  }
  set channel [open [file join $source $name]]
  set text($name) [read $channel]
  close $channel
}

# Change the chosen files
set register {u_arbiter.last_dequeue}
switch $mode {
  garbled {
    set pattern {(set "::so::activity\(u_arbiter\.last_dequeue\\\$[^)]*\.QN\)" \{\S+) \S+\}}
    if {![regsub -line $pattern $text(activity/activity.tcl) {\1} text(activity/activity.tcl)]} {
      puts stderr "$source: no activity line for $register"
      exit 1
    }
  }
  memory -
  port {
    set name [expr {$mode eq "memory" ? "power/instances.tsv" : "activity/activity.tcl"}]
    set pattern [expr {$mode eq "memory" ? {^u_wred\.u_profile\.u_macro\t[^\n]*\n} : {^set "::so::activity\(evt_ready\)"[^\n]*\n}}]
    if {![regsub -line $pattern $text($name) {} text($name)]} {
      puts stderr "$source: $name has no line to drop"
      exit 1
    }
  }
  reads {
    set pattern {^(set "::so::activity\(u_state\.g_bank\\\[0\\\]\.u_memory\.u_macro\.ren_in\)") \{\S+ \S+\}}
    if {![regsub -line $pattern $text(activity/activity.tcl) {\1 {2e+08 1.0}} text(activity/activity.tcl)]} {
      puts stderr "$source: no activity line for the read enable of state memory 0"
      exit 1
    }
  }
  stray -
  empty {
    set map [expr {$mode eq "stray" ? [list $register u_spare.last_dequeue] : [list u_arbiter. u_state.arbiter_]}]
    foreach name {activity/activity.tcl power/instances.tsv layout/final.v} {
      set changed [string map $map $text($name)]
      if {$changed eq $text($name)} {
        puts stderr "$source: $name names no [lindex $map 0]"
        exit 1
      }
      set text($name) $changed
    }
  }
}

# Write the changed copy
foreach name $files {
  file mkdir [file dirname [file join $out $name]]
  set channel [open [file join $out $name] w]
  puts -nonewline $channel $text($name)
  close $channel
}
puts "wrote $out ($mode)"
