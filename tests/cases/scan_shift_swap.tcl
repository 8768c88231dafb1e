# Netlist with two scan connections swapped
#   tclsh tests/cases/scan_shift_swap.tcl order|enable NETLIST OUT.v
#
# order: the scan inputs of two flip-flops a third and two thirds down the
# netlist trade nets, which reorders the chains and leaves a loop.
# enable: one flip-flop's scan enable and data pins trade nets, which keeps
# the chain's shape but breaks its shift.

lassign $argv mode source out
if {$mode ni {order enable} || $out eq ""} {
  puts stderr "usage: scan_shift_swap.tcl order|enable NETLIST OUT.v"
  exit 2
}
set channel [open $source]
set text [read $channel]
close $channel

# Find every scan flip-flop and the span of its connections
set flops [regexp -all -indices -inline {\n\s*SDFH\S+\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text]
set count [expr {[llength $flops] / 3}]
if {$count < 3} {
  puts stderr "$source holds only $count scan flip-flops"
  exit 1
}

proc flop_name {index} {
  global flops text
  return [string range $text {*}[lindex $flops [expr {3 * $index + 1}]]]
}

proc pin_span {index pin} {
  global flops text
  lassign [lindex $flops [expr {3 * $index + 2}]] start end
  set body [string range $text $start $end]
  if {![regexp -indices "\\.$pin\\(\\s*(\[^()\]*?)\\s*\\)" $body -> net]} {
    puts stderr "[flop_name $index] has no $pin pin"
    exit 1
  }
  return [list [expr {$start + [lindex $net 0]}] [expr {$start + [lindex $net 1]}]]
}

# Trade the nets of two pin spans, the later span first so that the earlier stays valid
proc trade {first second} {
  global text
  if {[lindex $first 0] > [lindex $second 0]} {
    lassign [list $second $first] first second
  }
  set first_net [string range $text {*}$first]
  set second_net [string range $text {*}$second]
  set text [string replace $text {*}$second $first_net]
  set text [string replace $text {*}$first $second_net]
  return [list $first_net $second_net]
}

if {$mode eq "order"} {
  set one [expr {$count / 3}]
  set two [expr {2 * $count / 3}]
  lassign [trade [pin_span $one SI] [pin_span $two SI]] first_net second_net
  puts "swapped the scan inputs of [flop_name $one] and [flop_name $two] ($first_net, $second_net)"
} else {
  set one [expr {$count / 2}]
  lassign [trade [pin_span $one SE] [pin_span $one D]] first_net second_net
  puts "swapped the scan enable and data pins of [flop_name $one] ($first_net, $second_net)"
}

set channel [open $out w]
puts -nonewline $channel $text
close $channel
