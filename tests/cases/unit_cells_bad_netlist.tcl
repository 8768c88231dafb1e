# Partition netlist with a unit emptied or renamed
#   tclsh tests/cases/unit_cells_bad_netlist.tcl empty|unknown NETLIST OUT.v
#
# empty: the module voq_pending keeps its ports and loses every cell.
# unknown: the module voq_arbiter is renamed voq_spare, which no unit lists.

lassign $argv mode source out
if {$mode ni {empty unknown} || $out eq ""} {
  puts stderr "usage: unit_cells_bad_netlist.tcl empty|unknown NETLIST OUT.v"
  exit 2
}
set channel [open $source]
set text [read $channel]
close $channel

# Find the module to change
set module [expr {$mode eq "empty" ? "voq_pending" : "voq_arbiter"}]
set start [string first "\nmodule $module\(" $text]
if {$start < 0} {
  puts stderr "$source has no module $module"
  exit 1
}
set start [expr {[string first ";" $text $start] + 1}]
set end [string first "\nendmodule" $text $start]

if {$mode eq "empty"} {
  # Drop every instance of the body, keep its declarations
  set kept {}
  foreach statement [split [string range $text $start [expr {$end - 1}]] ";"] {
    if {[regexp {^\s*(input|output|inout|wire|assign)\s} $statement]} {
      append kept $statement ";"
    }
  }
  set text [string replace $text $start [expr {$end - 1}] $kept]
} else {
  # Rename the module and its instances
  set text [string map [list "\nmodule $module\(" "\nmodule voq_spare(" "\n  $module " "\n  voq_spare "] $text]
  if {[string first "\n  voq_spare " $text] < 0 || [string first "\nmodule voq_spare(" $text] < 0} {
    puts stderr "$source: $module was not renamed"
    exit 1
  }
}

set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "wrote $out ($mode: $module)"
