# Result queue whose head valid flag has no reset
#   tclsh tests/cases/reset_sim_no_reset.tcl rtl/voq_result_queue.sv OUT.sv

lassign $argv source out
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# Find the reset branch of head_valid and drop it, keeping the load branch
set reset [lsearch -regexp $lines {^\s*head_valid\s*<=\s*1'b0\s*;}]
if {$reset < 1} {
  puts stderr "no reset of head_valid in $source"
  exit 1
}
set condition [expr {$reset - 1}]
set load [expr {$reset + 1}]
if {![regexp {^\s*if\s*\(\s*!\s*rst_n\s*\)\s*begin} [lindex $lines $condition]]
    || ![regexp {^(\s*)end\s+else\s+if\s*(\(.*)$} [lindex $lines $load] -> indent rest]} {
  puts stderr "the reset of head_valid in $source has an unexpected form"
  exit 1
}
set lines [lreplace $lines $condition $load "${indent}if $rest"]

set channel [open $out w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "wrote $out: head_valid of the result queue without reset"
