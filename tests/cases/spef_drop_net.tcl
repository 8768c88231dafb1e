# Parasitics with one loaded net left out

lassign $argv in out net
set input [open $in]
set output [open $out w]

# Copy the parasitics, finding the net's index in the name map on the way
set index ""
set section none
set dropped 0
set loads 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*NAME_MAP} $line]} {
    set section map
  } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} {
    if {$name eq $net} {
      set index $key
    }
  } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
    set section [expr {$name eq $net || $name eq $index ? "drop" : "net"}]
  } elseif {[regexp {^\*(PORTS|POWER_NETS|GROUND_NETS)} $line]} {
    set section header
  }

  # Skip the net's section, counting its loads
  if {$section eq "drop"} {
    incr dropped
    if {[regexp {^\*(I\s+\S+\s+I|P\s+\S+\s+O)\M} $line]} {
      incr loads
    }
    if {[regexp {^\*END} $line]} {
      set section net
    }
    continue
  }
  puts $output $line
}
close $input
close $output

# Stop unless a loaded net was left out
if {!$dropped} {
  puts "no *D_NET section for $net in $in"
  exit 1
}
if {!$loads} {
  puts "$net has no loads in $in"
  exit 1
}
puts "dropped $net ($dropped lines, $loads loads) from $in"
