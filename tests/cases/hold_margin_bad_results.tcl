# Sign-off timing results with a fault
#   tclsh tests/cases/hold_margin_bad_results.tcl missing|garbled|renamed RESULTS OUT
#
# missing: the shift mode's SS results are left out.
# garbled: the first hold row of the functional FF results loses its startpoint.
# renamed: every second hold endpoint of the functional FF results gets a name that the layout lacks.

lassign $argv mode source out
if {$mode ni {missing garbled renamed} || $out eq ""} {
  puts stderr "usage: hold_margin_bad_results.tcl missing|garbled|renamed RESULTS OUT"
  exit 2
}

# Copy the timing results of both modes and corners
file delete -force $out
foreach name {func/FF func/SS shift/FF shift/SS} {
  set file [file join $source timing $name sta.tsv]
  if {![file isfile $file]} {
    puts stderr "$file is missing"
    exit 1
  }
  if {$mode eq "missing" && $name eq "shift/SS"} {
    continue
  }
  file mkdir [file join $out timing $name]
  file copy $file [file join $out timing $name sta.tsv]
}

# Change the functional FF results
set file [file join $out timing func FF sta.tsv]
set channel [open $file]
set lines [split [read -nonewline $channel] \n]
close $channel
set changed 0
set rows 0
set result {}
foreach line $lines {
  set fields [split $line \t]
  if {[lrange $fields 0 2] eq {slack min hold}} {
    incr rows
    if {$mode eq "garbled" && !$changed} {
      set line [join [lrange $fields 0 end-1] \t]
      incr changed
    }
    if {$mode eq "renamed" && $rows % 2 == 0} {
      set line [join [lreplace $fields 5 5 spare_[lindex $fields 5]] \t]
      incr changed
    }
  }
  lappend result $line
}
if {$mode ne "missing" && !$changed} {
  puts stderr "$file has no hold row to change"
  exit 1
}
set channel [open $file w]
puts $channel [join $result \n]
close $channel
puts "wrote $out ($mode, $changed rows changed)"
