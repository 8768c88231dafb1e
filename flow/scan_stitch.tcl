# Scan chain stitching

source flow/open.tcl

# Trace a clock pin back through clock gates and buffers to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Remove a driver that only fed a net, and the tie or buffer cells behind it.
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Whether a flip-flop samples a register of another clock through gates and buffers
proc samples_other_clock {inst} {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
        continue
      }
      set pin [$driver findITerm CLK]
      if {$pin ne "NULL"} {
        if {[clock_port [$pin getNet]] ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Add the spare cells, so that their flip-flops join the chains
source flow/spare_cells.tcl

# Group the scan flip-flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock $inst
}

# Order each domain along horizontal bands, alternating direction, and cut
# it into chains of equal length.
set band [expr {20 * 0.27}]
set dbu [$block getDbUnitsPerMicron]
set chain_report [open $reports/scan_chains.txt w]
foreach {clock chains} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flip-flop on $clock"
  }
  set placed {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend placed [list $row $key $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {lindex $entry 2}]
  set count [llength $ordered]
  set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]

  foreach chain $chains {
    set members [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]

    # End the chain on a flip-flop that samples its own clock, so that no
    # crossing reaches the scan-out port, and that has a synchronous reset,
    # so that the port is known after reset. Synthesis names such a register
    # after its cell type, $_SDFF.
    for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
      set inst [lindex $members $index]
      if {![samples_other_clock $inst] && [string match {*$_SDFF*} [$inst getName]]} {
        break
      }
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    # Link each flip-flop's output to the next one's scan input
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
      }
      set previous [$output getNet]
    }

    # Hand the last output to the scan-out port in place of its tie-off
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    remove_driver $tied
    odb::dbNet_destroy $tied
    $port connect $previous

    puts $chain_report "chain $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "chain $chain on $clock: [llength $members] flip-flops"
  }
}
close $chain_report

source flow/checks.tcl

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
