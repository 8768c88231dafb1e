# Power table with a broken row
#   tclsh tests/cases/cell_kinds_bad_power.tcl ghost|double IN OUT
# ghost renames the first logic cell's row to a cell that no database holds,
# double doubles the first memory's power, so the kinds no longer add up to
# the run's figure.

lassign $argv mode in out
set file [open $in]
set rows [split [string trimright [read $file] \n] \n]
close $file

# Pick the row
set pattern [dict get {ghost {^_\d+_\t} double {\tfakeregfile_\w+\t}} $mode]
set index [lsearch -regexp $rows $pattern]
if {$index < 0} {
  puts "FAIL no row of $in matches $pattern"
  exit 1
}
set fields [split [lindex $rows $index] \t]

# Break it
if {$mode eq "ghost"} {
  lset fields 0 ghost_cell
  puts "renamed row [expr {$index + 1}] of $in to ghost_cell"
} else {
  lset fields 5 [expr {2 * [lindex $fields 5]}]
  puts "doubled the power of [lindex $fields 0] in row [expr {$index + 1}] of $in"
}
lset rows $index [join $fields \t]

file mkdir [file dirname $out]
set file [open $out w]
puts $file [join $rows \n]
close $file
