# Placed cells by kind and hold buffers by cause

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set out $::env(OUT)
set started [clock seconds]
proc progress {text} {
  global started
  puts [format "cell_kinds: %s (%d s)" $text [expr {[clock seconds] - $started}]]
}
proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# Memory and partition masters and the hold margin of the level
source flow/$level/settings.tcl
if {![info exists partition_master]} {
  set partition_master ""
}

# Kit views and the routed database
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $level_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]
set instances [llength [$block getInsts]]
progress "read $top from $level_dir/$::env(STAGE).odb, $instances instances"

# Read the synthesized netlist: cells and submodule instances by module
set file [open $level_dir/1_synth.v]
set contents {}
set module ""
foreach line [split [read $file] \n] {
  if {[regexp {^\s*module\s+([\w$]+)} $line -> name]} {
    set module $name
    dict set contents $module {}
  } elseif {[regexp {^\s*endmodule} $line]} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][\w$]*)\s+\\?([^\s(]+)\s*\($} $line -> cell name]
            && $cell ni {module input output inout wire reg assign}} {
    dict lappend contents $module $cell $name
  }
}
close $file
if {![dict exists $contents $top]} {
  fail "$level_dir/1_synth.v holds no module $top"
}

# Flatten the kept modules into the names that the layout gives their cells
proc flatten {module prefix} {
  global contents synthesized
  foreach {cell name} [dict get $contents $module] {
    if {[dict exists $contents $cell]} {
      flatten $cell $prefix$name/
    } else {
      dict set synthesized $prefix$name 1
    }
  }
}
set synthesized {}
flatten $top ""
progress "read [dict size $synthesized] synthesized instances from $level_dir/1_synth.v"

# Kinds in report order, each with its rule
set kinds {
  logic          "in the synthesized netlist, combinational core cell"
  remapped       "remap* by setup repair, combinational core cell"
  scan_flop      "master SDF*"
  other_flop     "master DFF*"
  clock_gate     "master ICG*"
  clock_tree     "clkbuf_* or memory_clock_buffer_*, buffer or inverter driving a CLOCK net"
  hold           "hold* buffer from hold repair"
  port           "input* or output* buffer from port buffering"
  repair         "rebuffer*, split*, wire*, max_cap*, load_slew*, max_length* buffer or inverter"
  change         "eco_buffer* or eco_branch_buffer_* buffer from the change list under eco/"
  tap            "master TAPCELL*, LEF class CORE WELLTAP"
  tie            "master TIEHI* or TIELO*"
  fill           "master FILLER* or DECAP*, LEF class CORE SPACER"
  physical       "other physical-only LEF class"
  memory         "block master among the level's memories"
  partition      "block master of the partition"
}
set labels {
  logic "logic" remapped "logic remapped by setup repair" scan_flop "scan flops" other_flop "other flops"
  clock_gate "clock gates" clock_tree "clock tree buffers and inverters" hold "hold buffers"
  port "port buffers" repair "repair buffers" change "change-list buffers" tap "tap cells" tie "tie cells" fill "fill and decap cells"
  physical "other physical cells" memory "memories" partition "partitions"
}
foreach {kind rule} $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}

# Classify every instance: each must meet exactly one rule. A cell is
# combinational when its LEF class is plain CORE and it has no clock pin.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP}
set problems {}
set holds {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set leaf [lindex [split $name /] end]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set block_master [$master isBlock]
  set physical [expr {$type in $physical_types}]
  set combinational [expr {$type eq "CORE" && [$master findMTerm CLK] eq "NULL"}]
  set inserted [expr {![dict exists $synthesized $name]}]
  set buffer [regexp {^(BUF|INV|CKINV)} $cell]
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_net [$iterm getNet]
    }
  }
  set clock_net [expr {$output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"}]

  set matches {}
  if {!$inserted && $combinational} {lappend matches logic}
  if {$inserted && $combinational && [regexp {^remap\d+$} $leaf]} {lappend matches remapped}
  if {[string match SDF* $cell]} {lappend matches scan_flop}
  if {[string match DFF* $cell]} {lappend matches other_flop}
  if {[string match ICG* $cell]} {lappend matches clock_gate}
  if {$inserted && $buffer && $clock_net && [regexp {^(clkbuf_|memory_clock_buffer_)} $leaf]} {lappend matches clock_tree}
  if {$inserted && [string match BUF* $cell] && [regexp {^hold\d+$} $leaf]} {lappend matches hold}
  if {$inserted && [string match BUF* $cell] && [regexp {^(input|output)\d+$} $leaf]} {lappend matches port}
  if {$inserted && $buffer && [regexp {^(rebuffer|split|wire|max_cap|load_slew|max_length)\d+$} $leaf]} {
    lappend matches repair
  }
  if {$inserted && [string match BUF* $cell] && [regexp {^(eco_buffer(_?\d+)?|eco_branch_buffer_\d+)$} $leaf]} {
    lappend matches change
  }
  if {$physical && [string match TAPCELL* $cell]} {lappend matches tap}
  if {[regexp {^TIE(HI|LO)} $cell] && $type in {CORE_TIEHIGH CORE_TIELOW}} {lappend matches tie}
  if {$physical && [regexp {^(FILLER|DECAP)} $cell]} {lappend matches fill}
  if {$physical && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {lappend matches physical}
  if {$block_master && $cell in $memory_masters} {lappend matches memory}
  if {$block_master && $cell eq $partition_master} {lappend matches partition}

  if {[llength $matches] != 1} {
    lappend problems [format "%s (%s) meets %s" $name $cell [expr {[llength $matches] ? "several rules: [join $matches {, }]" : "no rule"}]]
    continue
  }
  set kind [lindex $matches 0]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind eq "hold"} {
    dict set holds $name $inst
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "unclassified: $problem"
  }
  fail "[llength $problems] of $instances instances of $top are unclassified"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total != $instances} {
  fail "the kinds of $top add up to $total cells, the database holds $instances"
}
progress "classified $total instances into [llength [lsearch -all -not [dict values $counts] 0]] kinds"

# Timing at both corners on the extracted wires. The parasitics are read
# before the constraints, so that the port budgets count from the mean clock
# arrival on them, and again after, for the loads that the constraints set.
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_spef $level_dir/$::env(STAGE).spef
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $::env(SDC)}
if {[regexp {not found|does nothing} $sdc_messages]} {
  puts $sdc_messages
  fail "$::env(SDC) names objects that $top lacks"
}
read_spef $level_dir/$::env(STAGE).spef
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner] 0]
  if {$path eq ""} {
    fail "no hold path at the $corner corner"
  }
  set worst($corner) [get_property $path slack]
}
progress [format "timed hold: worst slack %.1f ps slow, %.1f ps fast" $worst(slow) $worst(fast)]

# Link each hold buffer to the one that drives it, and name each chain by its first buffer
set drivers {}
dict for {name inst} $holds {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ {}} [[$iterm getInst] getName]]
      if {[dict exists $holds $driver]} {
        dict set drivers $name $driver
      }
    }
  }
}
proc chain_head {name} {
  global drivers
  while {[dict exists $drivers $name]} {
    set name [dict get $drivers $name]
  }
  return $name
}

# Instance and master of a path's start or end; a port has neither
proc pin_owner {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [list port $name "" ""]
  }
  set cell [get_cells -of_objects $pin]
  return [list pin [get_full_name $cell] [get_property $cell ref_name] [lindex [split $name /] end]]
}

# Cause of a hold path from its start and end
proc cause {path} {
  global memory_masters partition_master
  lassign [pin_owner [get_property $path startpoint]] start_kind start_inst start_master
  lassign [pin_owner [get_property $path endpoint]] end_kind end_inst end_master end_pin
  set from_flop [regexp {^(SDF|DFF)} $start_master]
  if {$end_master in $memory_masters} {
    return a
  }
  if {[string match SDF* $end_master] && $end_pin eq "SI" && $from_flop} {
    return b
  }
  if {$end_pin eq "SE"} {
    return c
  }
  if {$start_kind eq "port" && $end_master eq $partition_master} {
    return "d, input port to a partition input"
  }
  if {$start_kind eq "port"} {
    return d
  }
  if {$from_flop && [regexp {^(SDF|DFF|ICG)} $end_master]} {
    return e
  }
  if {$end_kind eq "port"} {
    return "f, output port"
  }
  if {$end_master eq $partition_master} {
    return "f, partition input"
  }
  if {$start_master eq $partition_master} {
    return "f, from a partition"
  }
  if {$start_master in $memory_masters} {
    return "f, from a memory"
  }
  return "f, $start_master to $end_master $end_pin"
}

# Time the worst hold path through each hold buffer at both corners. The
# slack without the buffers takes the delay from the first buffer's input to
# the last one's output off the arrival, on the path as routed.
set results {}
dict for {name inst} $holds {
  set best ""
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    set runs {}
    set run {}
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      set owner [join [lrange [split $pin /] 0 end-1] /]
      if {[dict exists $holds $owner]} {
        lappend run $owner [get_property $point arrival]
      } elseif {[llength $run]} {
        lappend runs $run
        set run {}
      }
    }
    if {[llength $run]} {
      lappend runs $run
    }
    set own 0.0
    set all 0.0
    set length 0
    foreach run $runs {
      set delay [expr {[lindex $run end] - [lindex $run 1]}]
      set all [expr {$all + $delay}]
      if {[lsearch -exact $run $name] >= 0} {
        set own $delay
        set length [llength [dict keys $run]]
      }
    }
    set without [expr {$slack - $own}]
    if {$best eq "" || $without < [dict get $best without]} {
      set best [dict create corner $corner slack $slack without $without bare [expr {$slack - $all}] \
        length $length cause [cause $path] start [get_full_name [get_property $path startpoint]] \
        end [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$best eq ""} {
    set best [dict create corner - slack {} without {} bare {} length 0 cause "f, no hold path" start - end -]
  }
  dict set best head [chain_head $name]
  dict set best area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  dict set results $name $best
}
progress "traced the worst hold path through each of [dict size $holds] hold buffers"

# Gather the buffers by cause
set causes {
  a "memory input pin"
  b "scan input from the previous flop"
  c "scan enable pin"
  d "path from an input port"
  e "other flop-to-flop path"
}
set groups {}
dict for {name result} $results {
  dict lappend groups [dict get $result cause] $name
}
foreach key [dict keys $groups] {
  if {![dict exists $causes $key]} {
    dict set causes $key [string range $key 3 end]
  }
}

# Median of a list of numbers
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Write the report
set lines {}
lappend lines "Placed cells of $top by kind"
lappend lines "Generated by scripts/cell_kinds from $level_dir/$::env(STAGE).odb, $level_dir/1_synth.v and $level_dir/$::env(STAGE).spef"
lappend lines ""
lappend lines [format "%-34s %7s %11s  %s" kind cells "area um2" rule]
foreach {kind rule} $kinds {
  lappend lines [format "%-34s %7d %11.2f  %s" [dict get $labels $kind] [dict get $counts $kind] [dict get $areas $kind] $rule]
}
lappend lines [format "%-34s %7d %11.2f" total $total [tcl::mathop::+ {*}[dict values $areas]]]
lappend lines [format "%-34s %7d" "database instances" $instances]
lappend lines ""
lappend lines "Hold buffers by cause, each timed on the worst hold path through it at the corner"
lappend lines "where that path's slack without the buffer's chain is least. Worst hold slack of"
lappend lines [format "the level: %.1f ps slow, %.1f ps fast. Repair margin %s ps on top of the constraints." $worst(slow) $worst(fast) $hold_margin]
lappend lines "Slacks in ps: with the chain (worst), without the chain (worst, median, best), and"
lappend lines "without every hold buffer on the path (worst). The last three columns count the"
lappend lines "buffers by their slack without the chain: failing, within the margin, above it."
lappend lines ""
lappend lines [format "%-38s %6s %6s %8s %7s %7s %7s %7s %7s %6s %6s %6s" cause buffers chains "area" with \
  without median best bare "< 0" "margin" "above"]
set samples {}
foreach key [lsort [dict keys $groups]] {
  set names [dict get $groups $key]
  set timed {}
  set area 0.0
  set heads {}
  foreach name $names {
    if {[dict get $results $name slack] ne ""} {
      lappend timed $name
    }
    set area [expr {$area + [dict get $results $name area]}]
    dict set heads [dict get $results $name head] 1
  }
  set label "([string index $key 0]) [dict get $causes $key]"
  if {![llength $timed]} {
    lappend lines [format "%-38s %6d %6d %8.2f %7s" $label [llength $names] [dict size $heads] $area -]
    continue
  }
  set with [lmap name $timed {dict get $results $name slack}]
  set without [lmap name $timed {dict get $results $name without}]
  set bare [lmap name $timed {dict get $results $name bare}]
  set failing 0
  set within 0
  set above 0
  foreach value $without {
    if {$value < 0} {
      incr failing
    } elseif {$value < $hold_margin} {
      incr within
    } else {
      incr above
    }
  }
  lappend lines [format "%-38s %6d %6d %8.2f %7.1f %7.1f %7.1f %7.1f %7.1f %6d %6d %6d" $label [llength $names] \
    [dict size $heads] $area [tcl::mathfunc::min {*}$with] [tcl::mathfunc::min {*}$without] [median $without] \
    [tcl::mathfunc::max {*}$without] [tcl::mathfunc::min {*}$bare] $failing $within $above]

  # Sample the worst, the median and the best buffer of the cause
  set sorted [lsort -real -index 1 [lmap name $timed {list $name [dict get $results $name without]}]]
  set picks [lsort -unique -integer [list 0 [expr {[llength $sorted] / 2}] [expr {[llength $sorted] - 1}]]]
  foreach index $picks {
    dict lappend samples $key [lindex $sorted $index 0]
  }
}
lappend lines ""

# Sample paths, with the endpoint's library hold time from the timer's report
lappend lines "Sample hold buffers of each cause: the worst, the median and the best"
lappend lines "(chain: hold buffers in the run, hold: the endpoint's library hold time in ps)"
lappend lines [format "%-12s %5s %-6s %7s %7s %7s %6s  %s" buffer chain corner with without bare "hold" "start -> end"]
set worst_reports {}
foreach key [lsort [dict keys $samples]] {
  lappend lines "([string index $key 0]) [dict get $causes $key]"
  foreach name [dict get $samples $key] {
    set result [dict get $results $name]
    with_output_to_variable text {
      report_checks -through [get_pins $name/Y] -path_delay min -corner [dict get $result corner] \
        -format full_clock_expanded -fields {slew cap}
    }
    set hold_time -
    regexp {(-?[\d.]+)\s+-?[\d.]+\s+library hold time} $text -> hold_time
    lappend lines [format "%-12s %5d %-6s %7.1f %7.1f %7.1f %6s  %s -> %s" \
      $name [dict get $result length] [dict get $result corner] [dict get $result slack] \
      [dict get $result without] [dict get $result bare] $hold_time [dict get $result start] [dict get $result end]]
    if {$name eq [lindex [dict get $samples $key] 0]} {
      lappend worst_reports "Worst sample of ([string index $key 0]) [dict get $causes $key]: $name" $text
    }
  }
}
lappend lines ""
lappend lines {*}$worst_reports

set file [open $out/cell_kinds.txt w]
puts $file [join $lines \n]
close $file
progress "wrote $out/cell_kinds.txt"
