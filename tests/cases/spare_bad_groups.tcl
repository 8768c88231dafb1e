# Spare group list with one line cut short or left out

lassign $argv mode in out line_number
set file [open $in]
set lines [split [string trimright [read $file] \n] \n]
close $file

# Drop the line's last field, or the whole line
set index [expr {$line_number - 1}]
set line [lindex $lines $index]
if {[llength $line] != 7} {
  error "$in has no group at line $line_number"
}
switch $mode {
  cut {lset lines $index [lrange $line 0 end-1]}
  drop {set lines [lreplace $lines $index $index]}
  default {error "unknown mode $mode"}
}
set file [open $out w]
puts $file [join $lines \n]
close $file
puts "$mode line $line_number of $in: $line"
