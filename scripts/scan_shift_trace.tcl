# Scan chain tracer
#   tclsh scripts/scan_shift_trace.tcl OUT_DIR TOP {MODEL...} NETLIST...

lassign $argv out_dir top models
set netlists [lrange $argv 3 end]
if {$top eq "" || [llength $netlists] == 0} {
  puts stderr "usage: scan_shift_trace.tcl OUT_DIR TOP MODELS NETLIST..."
  exit 2
}

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Read the pin directions of the cell and memory models
proc read_models {file} {
  global direction width
  set channel [open $file]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
      set module $name
    } elseif {$module ne "" && [regexp {^\s*(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);} $line -> kind range msb lsb names]} {
      foreach name [split $names ,] {
        set name [string trim $name]
        set direction($module,$name) $kind
        if {$range ne ""} {
          set width($module,$name) [list $msb $lsb]
        }
      }
    }
  }
  close $channel
}

foreach file $models {
  read_models $file
}
foreach file $netlists {
  if {![file readable $file]} {
    fail "netlist $file cannot be read"
  }
}
if {[llength $failures]} {
  exit 1
}

# Split a netlist into identifiers, escaped names, numbers and punctuation
proc tokens {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  return [regexp -all -inline {\\[^\s]+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[][(){},;.:=]} $text]
}

# Expand one net reference at token index i into bit names, most significant first
proc net_bits {module list i} {
  global range
  upvar $i index
  set name [lindex $list $index]
  incr index
  if {[string match {[0-9]*} $name]} {
    return [list "const:$name"]
  }
  if {[lindex $list $index] eq "\["} {
    set high [lindex $list [expr {$index + 1}]]
    if {[lindex $list [expr {$index + 2}]] eq ":"} {
      set low [lindex $list [expr {$index + 3}]]
      incr index 5
    } else {
      set low $high
      incr index 3
    }
  } elseif {[info exists range($module,$name)]} {
    lassign $range($module,$name) high low
  } else {
    return [list $name]
  }
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set bit $high} {1} {incr bit $step} {
    lappend bits "$name\[$bit\]"
    if {$bit == $low} {
      break
    }
  }
  return $bits
}

# Expand a connection: a net, a concatenation or nothing
proc expression_bits {module list i} {
  upvar $i index
  if {[lindex $list $index] eq "\{"} {
    incr index
    set bits {}
    while {[lindex $list $index] ne "\}"} {
      if {[lindex $list $index] eq ","} {
        incr index
        continue
      }
      lappend bits {*}[net_bits $module $list index]
    }
    incr index
    return $bits
  }
  if {[lindex $list $index] eq ")"} {
    return {}
  }
  return [net_bits $module $list index]
}

# Parse the netlists into ports, instances and the driver of every net
set modules {}
foreach file $netlists {
  set list [tokens $file]
  set count [llength $list]
  set index 0
  set module ""
  while {$index < $count} {
    set word [lindex $list $index]
    if {$word eq "module"} {
      set module [lindex $list [expr {$index + 1}]]
      lappend modules $module
      set ports($module) {}
      set cells($module) {}
      while {[lindex $list $index] ne ";"} {
        incr index
      }
      incr index
    } elseif {$word eq "endmodule"} {
      set module ""
      incr index
    } elseif {$word in {input output inout wire}} {
      incr index
      set bounds {}
      if {[lindex $list $index] eq "\["} {
        set bounds [list [lindex $list [expr {$index + 1}]] [lindex $list [expr {$index + 3}]]]
        incr index 5
      }
      while {[lindex $list $index] ne ";"} {
        set name [lindex $list $index]
        if {$name ne ","} {
          if {[llength $bounds]} {
            set range($module,$name) $bounds
          }
          if {$word ne "wire"} {
            set direction($module,$name) $word
            if {[llength $bounds]} {
              set width($module,$name) $bounds
            }
            lappend ports($module) $name
          }
        }
        incr index
      }
      incr index
    } elseif {$word eq "assign"} {
      incr index
      set left [expression_bits $module $list index]
      incr index
      set right [expression_bits $module $list index]
      foreach bit $left source $right {
        set driver($module,$bit) [list assign $source]
      }
      incr index
    } else {
      # Instance: CELL NAME ( .PIN ( EXPR ) , ... ) ;
      set cell $word
      set name [lindex $list [expr {$index + 1}]]
      incr index 3
      set pins {}
      while {[lindex $list $index] ne ")"} {
        if {[lindex $list $index] eq ","} {
          incr index
          continue
        }
        set pin [lindex $list [expr {$index + 1}]]
        incr index 3
        dict set pins $pin [expression_bits $module $list index]
        incr index
      }
      incr index 2
      lappend cells($module) $name
      set master($module,$name) $cell
      set connection($module,$name) $pins
    }
  }
}

# Record the driver of every net: an input port or an instance output
foreach module $modules {
  foreach port $ports($module) {
    if {$direction($module,$port) eq "input"} {
      set index 0
      foreach bit [net_bits $module [list $port] index] {
        set driver($module,$bit) [list port $bit]
      }
    }
  }
  foreach name $cells($module) {
    set cell $master($module,$name)
    dict for {pin bits} $connection($module,$name) {
      if {![info exists direction($cell,$pin)] || $direction($cell,$pin) ne "output"} {
        continue
      }
      if {[info exists width($cell,$pin)]} {
        lassign $width($cell,$pin) high low
        set bit $high
        foreach net $bits {
          set driver($module,$net) [list cell $name "$pin\[$bit\]"]
          incr bit [expr {$high >= $low ? -1 : 1}]
        }
      } else {
        set driver($module,[lindex $bits 0]) [list cell $name $pin]
      }
    }
  }
}

if {$top ni $modules} {
  puts "FAIL: module $top is not in the netlists"
  exit 1
}

# Net on one bit of an instance pin
proc pin_net {module name pin} {
  global connection master width
  set cell $master($module,$name)
  if {[regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
    if {![dict exists $connection($module,$name) $base]} {
      return ""
    }
    set bits [dict get $connection($module,$name) $base]
    lassign $width($cell,$base) high low
    set offset [expr {$high >= $low ? $high - $bit : $bit - $high}]
    return [lindex $bits $offset]
  }
  if {![dict exists $connection($module,$name) $pin]} {
    return ""
  }
  return [lindex [dict get $connection($module,$name) $pin] 0]
}

# Follow a clock pin back through buffers, inverters and clock gates to a port
proc clock_port {module net} {
  global driver master clock_memo
  set start $net
  if {[info exists clock_memo($module,$start)]} {
    return $clock_memo($module,$start)
  }
  set result ""
  for {set steps 0} {$steps < 200} {incr steps} {
    if {![info exists driver($module,$net)]} {
      break
    }
    lassign $driver($module,$net) kind what pin
    if {$kind eq "port"} {
      set result $what
      break
    }
    if {$kind eq "assign"} {
      set net $what
      continue
    }
    set cell $master($module,$what)
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [pin_net $module $what A]
    } elseif {[string match ICG* $cell]} {
      set net [pin_net $module $what CLK]
    } else {
      break
    }
  }
  set clock_memo($module,$start) $result
  return $result
}

# Trace one chain of a module back from an output port bit. The result is a
# dict: length, inversion, start port, clocks and the flip-flops in shift order.
proc trace_chain {module port} {
  global driver master chain_memo hardened
  if {[info exists chain_memo($module,$port)]} {
    return $chain_memo($module,$port)
  }
  set net $port
  set length 0
  set invert 0
  set flops {}
  set own {}
  set clocks {}
  set seen {}
  set result {}
  while {1} {
    if {[dict exists $seen $net]} {
      set result [dict create error "$module $port: the chain loops at net $net"]
      break
    }
    dict set seen $net 1
    if {![info exists driver($module,$net)]} {
      set result [dict create error "$module $port: net $net has no driver"]
      break
    }
    lassign $driver($module,$net) kind what pin
    if {$kind eq "port"} {
      set result [dict create length $length invert $invert start $what clocks $clocks \
        flops [lreverse $flops] own $own]
      break
    }
    if {$kind eq "assign"} {
      if {[string match const:* $what]} {
        set result [dict create error "$module $port: the chain is tied to a constant"]
        break
      }
      set net $what
      continue
    }
    set cell $master($module,$what)
    if {[regexp {^(BUF|HB)} $cell] && $pin eq "Y"} {
      set net [pin_net $module $what A]
    } elseif {[regexp {^INV} $cell] && $pin eq "Y"} {
      set invert [expr {!$invert}]
      set net [pin_net $module $what A]
    } elseif {[string match SDFH* $cell] && $pin eq "QN"} {
      incr length
      set invert [expr {!$invert}]
      lappend flops $what
      lappend own $what
      set clock [clock_port $module [pin_net $module $what CLK]]
      if {$clock eq ""} {
        set result [dict create error "$module $port: the clock of $what cannot be traced to a port"]
        break
      }
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set net [pin_net $module $what SI]
    } elseif {[info exists hardened($cell)]} {
      # A hardened block: take its own chain and continue from its scan input
      set inner [trace_chain $cell $pin]
      if {[dict exists $inner error]} {
        set result [dict create error "$module $port: [dict get $inner error]"]
        break
      }
      incr length [dict get $inner length]
      set invert [expr {$invert ^ [dict get $inner invert]}]
      foreach flop [lreverse [dict get $inner flops]] {
        lappend flops "$what/$flop"
      }
      foreach clock [dict get $inner clocks] {
        set outer [clock_port $module [pin_net $module $what $clock]]
        if {$outer eq ""} {
          set result [dict create error "$module $port: clock $clock of $what cannot be traced to a port"]
          break
        }
        if {$outer ni $clocks} {
          lappend clocks $outer
        }
      }
      if {[llength $result]} {
        break
      }
      set net [pin_net $module $what [dict get $inner start]]
    } else {
      set result [dict create error "$module $port: the chain reaches $cell $what pin $pin"]
      break
    }
    if {$net eq ""} {
      set result [dict create error "$module $port: an open pin on the chain"]
      break
    }
  }
  set chain_memo($module,$port) $result
  return $result
}

foreach module $modules {
  set hardened($module) 1
}

# Trace every scan output of the top
if {![info exists width($top,scan_out)]} {
  puts "FAIL: $top has no scan_out bus"
  exit 1
}
lassign $width($top,scan_out) high low
set chains {}
for {set chain $low} {$chain <= $high} {incr chain} {
  set result [trace_chain $top "scan_out\[$chain\]"]
  if {[dict exists $result error]} {
    fail "chain $chain cannot be traced: [dict get $result error]"
    continue
  }
  dict set chains $chain $result
}

# Hold each chain to the port plan: scan_in[k] feeds scan_out[k] on one
# clock, which is fabric_clk where k mod 4 is 3 and core_clk elsewhere
set report [open $out_dir/chains.txt w]
puts $report [format "%-6s %-11s %7s %9s  %s" chain clock length inverted "first and last flip-flop"]
dict for {chain result} $chains {
  set start [dict get $result start]
  set clocks [dict get $result clocks]
  set length [dict get $result length]
  set expected [expr {$chain % 4 == 3 ? "fabric_clk" : "core_clk"}]
  if {$start ne "scan_in\[$chain\]"} {
    fail "chain $chain starts at $start, not at scan_in\[$chain\]"
  }
  if {$length == 0} {
    fail "chain $chain holds no flip-flop"
  } elseif {[llength $clocks] != 1} {
    fail "chain $chain mixes clocks: $clocks"
  } elseif {$clocks ne $expected} {
    fail "chain $chain is clocked by $clocks, not by $expected"
  }
  set flops [dict get $result flops]
  puts $report [format "%-6s %-11s %7d %9s  %s ... %s" $chain [join $clocks ,] $length \
    [expr {[dict get $result invert] ? "yes" : "no"}] [lindex $flops 0] [lindex $flops end]]
  puts [format "chain %2d on %s: %d flip-flops, %s" $chain [join $clocks ,] $length \
    [expr {[dict get $result invert] ? "inverted" : "not inverted"}]]
}

# Every scan flip-flop of every module must sit on exactly one chain
set visited {}
foreach key [array names chain_memo] {
  set result $chain_memo($key)
  if {[dict exists $result own]} {
    set module [lindex [split $key ,] 0]
    foreach flop [dict get $result own] {
      dict incr visited "$module/$flop"
    }
  }
}
foreach module $modules {
  set total 0
  set plain 0
  set missing {}
  foreach name $cells($module) {
    set cell $master($module,$name)
    if {[string match SDFH* $cell]} {
      incr total
      set key "$module/$name"
      if {![dict exists $visited $key]} {
        lappend missing $name
      } elseif {[dict get $visited $key] > 1} {
        fail "$module: $name sits on [dict get $visited $key] chains"
      }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $cell]} {
      incr plain
    }
  }
  if {$total == 0 && $plain == 0} {
    continue
  }
  puts $report "$module: $total scan flip-flops, [expr {$total - [llength $missing]}] on chains, $plain other storage cells"
  puts "$module: $total scan flip-flops, [expr {$total - [llength $missing]}] on chains, $plain other storage cells"
  if {[llength $missing]} {
    fail "$module: [llength $missing] scan flip-flops on no chain, first [lindex $missing 0]"
  }
}
close $report

if {[llength $failures]} {
  puts "scan trace failed: [llength $failures] faults"
  exit 1
}

# Chain figures for the testbench
set header [open $out_dir/chains.svh w]
set indices [dict keys $chains]
set lengths {}
set inverts {}
set fabric {}
dict for {chain result} $chains {
  lappend lengths [dict get $result length]
  lappend inverts [dict get $result invert]
  lappend fabric [expr {[dict get $result clocks] eq "fabric_clk"}]
}
puts $header "localparam int CHAIN_COUNT = [llength $indices];"
puts $header "localparam int CHAIN_PORT \[CHAIN_COUNT\] = '{[join $indices {, }]};"
puts $header "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERT \[CHAIN_COUNT\] = '{[join $inverts {, }]};"
puts $header "localparam bit CHAIN_FABRIC \[CHAIN_COUNT\] = '{[join $fabric {, }]};"
close $header

# Device under test with every input the testbench leaves alone tied low
set driven {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode scan_in}
set instance [open $out_dir/dut.svh w]
set connections {}
foreach port $ports($top) {
  set bounds ""
  if {[info exists width($top,$port)]} {
    set bounds "\[[join $width($top,$port) :]\] "
  }
  puts $instance "logic $bounds$port;"
  lappend connections "  .$port ($port)"
  if {$direction($top,$port) eq "input" && $port ni $driven} {
    puts $instance "assign $port = '0;"
  }
}
puts $instance "$top dut (\n[join $connections ",\n"]\n);"
close $instance
puts "scan trace passed: [llength $indices] chains"
