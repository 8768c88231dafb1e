# Placed cells by kind, added buffers by cause and power by kind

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

# Kit views
foreach lef $::env(LEFS) {
  read_lef $lef
}

# Stage databases in flow order, up to the final one
set stages {5_global_place 6_scan_stitch 7_detail_place 8_cts 9_global_route 10_detail_route 11_finish 12_eco}
set final_index [lsearch -exact $stages $::env(STAGE)]
if {$final_index < 0} {
  fail "$::env(STAGE) is not among the stages [join $stages {, }]"
}
set earlier_stages [lrange $stages 0 [expr {$final_index - 1}]]
set trace_stages [list 2_floorplan 3_power 4_scan_swap {*}$earlier_stages]
foreach stage $trace_stages {
  if {![file exists $level_dir/$stage.odb]} {
    fail "$level_dir/$stage.odb is missing"
  }
  if {![file exists $level_dir/$stage.log]} {
    fail "$level_dir/$stage.log is missing"
  }
}

# Collect the repair buffer names and the standard cell masters of each
# earlier stage. The session holds one database at a time, so each stage is
# read alone and cleared again.
set repair_name {^(rebuffer|split|wire|max_cap|load_slew|max_length)\d+$}
set stage_names {}
set stage_masters {}
foreach stage $trace_stages {
  set path $level_dir/$stage.odb
  read_db $path
  set names {}
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp $repair_name [lindex [split $name /] end]]} {
      dict set names $name 1
    }
    if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      dict set masters $name $master
    }
  }
  dict set stage_names $stage $names
  dict set stage_masters $stage $masters
  progress "found [dict size $names] repair buffer names and [dict size $masters] standard cells in $path"
  ord::clear
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}

# Routed database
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
      dict set synthesized $prefix$name $cell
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
  scan_enable    "scan_enable_* buffer of the designed scan enable tree"
  hold           "hold* buffer from hold repair"
  port           "input* or output* buffer from port buffering"
  repair         "rebuffer*, split*, wire*, max_cap*, load_slew*, max_length* buffer or inverter"
  change         "eco_buffer* or eco_branch_buffer_* buffer from the change list under eco/"
  tap            "master TAPCELL*, LEF class CORE WELLTAP"
  tie            "master TIEHI* or TIELO*"
  spare          "spare_* of the spare groups, any master"
  fill           "master FILLER* or DECAP*, LEF class CORE SPACER"
  physical       "other physical-only LEF class"
  memory         "block master among the level's memories"
  partition      "block master of the partition"
}
set labels {
  logic "logic" remapped "logic remapped by setup repair" scan_flop "scan flops" other_flop "other flops"
  clock_gate "clock gates" clock_tree "clock tree buffers and inverters" scan_enable "scan enable tree buffers"
  hold "hold buffers"
  port "port buffers" repair "repair buffers" change "change-list buffers" tap "tap cells" tie "tie cells" spare "spare cells"
  fill "fill and decap cells"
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
set repairs {}
set instance_kinds {}
set instance_handles {}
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
  if {$inserted && [string match BUF* $cell] && [regexp {^scan_enable_(port_buffer|(group|trunk|branch)_\d+)$} $leaf]} {
    lappend matches scan_enable
  }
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

  # A spare is its own kind, whatever its master
  if {$inserted && [regexp {^spare_\d+_\w+$} $leaf]} {
    set matches {spare}
  }

  if {[llength $matches] != 1} {
    lappend problems [format "%s (%s) meets %s" $name $cell [expr {[llength $matches] ? "several rules: [join $matches {, }]" : "no rule"}]]
    continue
  }
  set kind [lindex $matches 0]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set instance_kinds $name $kind
  dict set instance_handles $name $inst
  if {$kind eq "hold"} {
    dict set holds $name $inst
  }
  if {$kind eq "repair"} {
    dict set repairs $name $inst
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

# Repairs that each stage runs, from the stage scripts under flow/
set stage_repairs {
  5_global_place  "repair_design inside timing-driven global placement"
  7_detail_place  "repair_design, then repair_timing -setup, before detailed placement"
  8_cts           "repair_design, then setup and hold repair, after the clock tree"
  9_global_route  "repair_design, then setup and hold repair, on global routes"
  10_detail_route "design, setup and hold repair on extracted wires"
}

# The change list repairs only where one of its lines asks for it
if {![file readable $::env(ECO_CHANGES)]} {
  fail "the change list $::env(ECO_CHANGES) is missing"
}
set file [open $::env(ECO_CHANGES)]
set asked {}
foreach line [split [read $file] \n] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] eq "repair" && [lindex $words 1] in {design setup}} {
    lappend asked [join $words]
  }
}
close $file
if {[llength $asked]} {
  dict set stage_repairs 12_eco "[join $asked {, }] in the change list $::env(ECO_CHANGES)"
}

# Find the stage in which each repair buffer appears, and stays to the end
set first_stages {}
set unknown {}
dict for {name inst} $repairs {
  set first $::env(STAGE)
  foreach stage [lreverse $earlier_stages] {
    if {![dict exists $stage_names $stage $name]} {
      break
    }
    set first $stage
  }
  dict set first_stages $name $first
  if {![dict exists $stage_repairs $first]} {
    lappend unknown "$name ([[$inst getMaster] getName]) first appears in $first, where no step repairs"
  }
}
if {[llength $unknown]} {
  foreach problem [lrange $unknown 0 19] {
    puts "unknown repair: $problem"
  }
  fail "[llength $unknown] of [dict size $repairs] repair buffers of $top come from no repair of the flow"
}
progress "traced [dict size $repairs] repair buffers to the stage that added them"

# Threshold flavour of a standard cell, and its name without it
proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}
proc base_cell {master} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]
}

# Sizing counts of each step, read from the stage logs
set log_steps {
  design {RSZ-0039\] Resized (\d+) instances\.()}
  setup  {RSZ-0051\] Resized (\d+) instances: .* (\d+) VT}
  hold   {RSZ-0132\] Resized (\d+) instances\.()}
}
set step_labels {design "design repair" setup "setup repair" hold "hold repair"}
set log_sizing {}
foreach stage [list {*}$trace_stages $::env(STAGE)] {
  set path $level_dir/$stage.log
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  foreach {step pattern} $log_steps {
    foreach {whole resized swapped} [regexp -all -inline -line $pattern $text] {
      dict lappend log_sizing $stage [list $step $resized $swapped]
    }
  }
}

# Steps of each stage that may give a cell its threshold, from the stage scripts
set sizing_stages {
  4_scan_swap     "scan flop swap"
  5_global_place  "timing repair inside global placement"
  7_detail_place  "port buffering, scan enable tree, design repair, setup repair"
  8_cts           "clock tree, design repair, setup repair, hold repair"
  9_global_route  "design repair, setup repair, hold repair"
  10_detail_route "setup and hold repair on extracted wires"
}
set file [open $::env(ECO_CHANGES)]
set sizing_asked {}
foreach line [split [read $file] \n] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] eq "size" || ([lindex $words 0] eq "repair" && [lindex $words 1] in {setup hold design})} {
    lappend sizing_asked [join $words]
  }
}
close $file
if {[llength $sizing_asked]} {
  dict set sizing_stages 12_eco "[join $sizing_asked {, }] in the change list"
}

# Repair that gave a cell its threshold in a stage: a new cell by its name,
# and a cell of another threshold by the stage's sizing steps, or by setup
# repair alone where the stage's log counts its threshold swaps
proc new_cell_repair {leaf} {
  foreach {pattern repair} {
    {^hold\d+$}                                   "hold repair"
    {^(input|output)\d+$}                         "port buffering"
    {^scan_enable_}                               "scan enable tree"
    {^(rebuffer|split|remap)\d+$}                 "setup repair"
    {^(load_slew|max_cap|max_length|wire)\d+$}    "design repair"
    {^(clkbuf_|memory_clock_buffer_)}             "clock tree"
    {^eco_}                                       "change list"
  } {
    if {[regexp $pattern $leaf]} {
      return $repair
    }
  }
  return "other new cell"
}
proc resize_repair {stage swap} {
  global log_sizing
  switch $stage {
    4_scan_swap {return "scan flop swap"}
    5_global_place {return "placement timing repair"}
    7_detail_place {set steps "design or setup repair"}
    10_detail_route {return "repair on extracted wires"}
    12_eco {return "change list"}
    default {set steps "design, setup or hold repair"}
  }
  if {$swap && [dict exists $log_sizing $stage]} {
    foreach record [dict get $log_sizing $stage] {
      lassign $record step resized swapped
      if {$step eq "setup" && $swapped ne "" && $swapped > 0} {
        return "setup repair"
      }
    }
  }
  return $steps
}

# Trace each SLVT cell back to the stage from which it stays SLVT to the end
set final_masters {}
set level_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    incr level_cells
    dict set final_masters [string map {\\ {}} [$inst getName]] $master
  }
}
set history [list [list 1_synth $synthesized]]
foreach stage $trace_stages {
  lappend history [list $stage [dict get $stage_masters $stage]]
}
set flow_stages [list {*}$trace_stages $::env(STAGE)]
set slvt_rows {}
set slvt_total 0
set unmade {}
dict for {name master} $final_masters {
  if {[flavour $master] ne "SL"} {
    continue
  }
  incr slvt_total
  set origin $::env(STAGE)
  set before ""
  foreach record [lreverse $history] {
    lassign $record stage masters
    set earlier [expr {[dict exists $masters $name] ? [dict get $masters $name] : ""}]
    if {[flavour $earlier] ne "SL"} {
      set before $earlier
      break
    }
    set origin $stage
  }
  if {$origin eq "1_synth"} {
    set key [list -1 1_synth synthesis "as synthesized" -]
  } else {
    if {![dict exists $sizing_stages $origin]} {
      lappend unmade "$name ($master) became SLVT in $origin, where no step sizes cells"
      continue
    }
    set leaf [lindex [split $name /] end]
    if {$before eq ""} {
      set repair [expr {$origin eq "5_global_place" ? "placement timing repair" : [new_cell_repair $leaf]}]
      set key [list [lsearch -exact $flow_stages $origin] $origin $repair "new cell" -]
    } else {
      set swap [expr {[base_cell $before] eq [base_cell $master]}]
      set change [expr {$swap ? "threshold swap" : "resized"}]
      set key [list [lsearch -exact $flow_stages $origin] $origin [resize_repair $origin $swap] $change [flavour $before]]
    }
  }
  dict incr slvt_rows $key
}
if {[llength $unmade]} {
  foreach problem [lrange $unmade 0 19] {
    puts "unknown threshold: $problem"
  }
  fail "[llength $unmade] of $slvt_total SLVT cells of $top became SLVT in a stage that sizes no cells"
}
progress "traced $slvt_total SLVT cells of $level_cells standard cells to the stage that chose them"

# Connect the cells without clock nets and scan pins, as flow/picture.py does
array set sinks {}
array set sources {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND CLOCK}} {
    continue
  }
  set outputs {}
  set inputs {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    set mterm [$iterm getMTerm]
    if {[$iterm isOutputSignal]} {
      lappend outputs $name
    } elseif {[$iterm isInputSignal] && [$mterm getName] ni {SI SE} && [$mterm getSigType] ne "CLOCK"} {
      lappend inputs $name
    }
  }
  foreach name $outputs {
    lappend sinks($name) {*}$inputs
  }
  foreach name $inputs {
    lappend sources($name) {*}$outputs
  }
}

# Unit of a named cell: the instance under the level that holds it, or the
# level itself for its own registers
proc name_unit {name} {
  global top
  set parts [split $name ./]
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return $top
}

# Sort the cells: added buffers are passed over, named cells and memories
# vote for their unit, and unnamed logic takes a unit by connectivity
set passing_kinds {clock_tree hold port repair change}
array set passing {}
array set votes {}
array set unnamed {}
dict for {name kind} $instance_kinds {
  set named [string match {*[./]*} $name]
  if {$kind in $passing_kinds} {
    set passing($name) 1
  } elseif {$kind in {memory scan_flop other_flop clock_gate} || ($kind in {logic remapped} && $named)} {
    set votes($name) [name_unit $name]
  } elseif {$kind in {logic remapped}} {
    set unnamed($name) 1
  }
}

# Cells beyond the added buffers next to a cell, one way
array set forward_memo {}
array set backward_memo {}
proc beyond {direction name} {
  upvar #0 ${direction}_memo memo
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  upvar #0 [expr {$direction eq "forward" ? "sinks" : "sources"}] links
  global passing
  set found {}
  set seen [dict create $name 1]
  set stack [expr {[info exists links($name)] ? $links($name) : {}}]
  while {[llength $stack]} {
    set other [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $other]} {
      continue
    }
    dict set seen $other 1
    if {[info exists passing($other)]} {
      if {[info exists links($other)]} {
        lappend stack {*}$links($other)
      }
    } else {
      lappend found $other
    }
  }
  set memo($name) $found
  return $found
}

# Count the units of the voting cells within four logic levels, one way
proc tally {direction start} {
  global votes unnamed
  set counts {}
  set frontier [list $start]
  set seen [dict create $start 1]
  for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
    set following {}
    foreach name $frontier {
      foreach other [beyond $direction $name] {
        if {[dict exists $seen $other]} {
          continue
        }
        dict set seen $other 1
        if {[info exists votes($other)]} {
          dict incr counts $votes($other)
        } elseif {[info exists unnamed($other)]} {
          lappend following $other
        }
      }
    }
    set frontier $following
  }
  return $counts
}

# Unit with the most votes, the first by name among equals
proc winner {counts} {
  set best ""
  foreach unit [lsort [dict keys $counts]] {
    if {$best eq "" || [dict get $counts $unit] > [dict get $counts $best]} {
      set best $unit
    }
  }
  return $best
}

# Give each unnamed logic cell the unit of most registers and memories that
# its output reaches, or else of most that feed it. A cell with neither takes
# the unit of most of its attributed neighbours, repeated until none changes.
array set chosen {}
foreach name [array names unnamed] {
  set unit_counts [tally forward $name]
  if {![dict size $unit_counts]} {
    set unit_counts [tally backward $name]
  }
  if {[dict size $unit_counts]} {
    set chosen($name) [winner $unit_counts]
  }
}
while 1 {
  set found {}
  foreach name [array names unnamed] {
    if {[info exists chosen($name)]} {
      continue
    }
    set unit_counts {}
    foreach other [concat [beyond forward $name] [beyond backward $name]] {
      if {[info exists chosen($other)]} {
        dict incr unit_counts $chosen($other)
      }
    }
    if {[dict size $unit_counts]} {
      dict set found $name [winner $unit_counts]
    }
  }
  if {![dict size $found]} {
    break
  }
  array set chosen $found
}
progress "gave [array size chosen] of [array size unnamed] unnamed logic cells a unit by connectivity"

# Unit of an instance, and of a port by its name up to the bus index
proc unit_of {name} {
  global instance_kinds votes chosen
  switch [dict get $instance_kinds $name] {
    partition {return $name}
    memory {return "$votes($name) memory"}
    tie {return "tie cell"}
    spare {return "spare cell"}
  }
  if {[info exists votes($name)]} {
    return $votes($name)
  }
  if {[info exists chosen($name)]} {
    return $chosen($name)
  }
  return "logic reaching no register"
}
proc port_unit {name} {
  set base [lindex [split $name {[}] 0]
  if {[regexp {^(p\d+_[a-z]+)_} $base -> group]} {
    return "port $group"
  }
  return "port $base"
}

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

# The path of least slack among those that the timer gives, one per clock group
proc least_slack {paths} {
  set least ""
  foreach path $paths {
    if {$least eq "" || [get_property $path slack] < [get_property $least slack]} {
      set least $path
    }
  }
  return $least
}

foreach corner {slow fast} {
  set path [least_slack [find_timing_paths -path_delay min -corner $corner]]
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
    set path [least_slack [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]]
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

# Read the slew and load limits of every Liberty pin at the slow corner, in ps
# and fF. A bus carries the limits of its bits, and a library's defaults hold
# for the pins that give none.
array set limits {}
foreach library $::env(LIBS) {
  if {![file readable $library]} {
    fail "the library $library is missing"
  }
  set pattern {^[[:space:]]*(cell|bus|pin)[[:space:]]*\(|max_transition|max_capacitance|time_unit|capacitive_load_unit}
  if {[catch {exec bash -c {set -o pipefail; zcat -f -- "$1" | { grep -E "$2" || test $? -eq 1; }} bash $library $pattern} text]} {
    fail "cannot read $library: $text"
  }
  set time_scale ""
  set load_scale ""
  set defaults {}
  set cells {}
  set entries {}
  set cell ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {time_unit\s*:\s*"?1\s*(ps|ns)} $line -> unit]} {
      set time_scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    } elseif {[regexp -nocase {capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)} $line -> unit]} {
      set load_scale [expr {[string tolower $unit] eq "pf" ? 1000.0 : 1.0}]
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
      set pin ""
      lappend cells $cell
    } elseif {[regexp {^\s*(?:bus|pin)\s*\(\s*"?([^")\s]+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {(default_)?max_(transition|capacitance)\s*:\s*([-+0-9.eE]+)} $line -> default what value]} {
      if {$default ne ""} {
        dict set defaults $what $value
      } elseif {$cell ne "" && $pin ne ""} {
        lappend entries $cell $pin $what $value
      }
    }
  }
  if {$time_scale eq "" || $load_scale eq "" || ![llength $cells]} {
    fail "$library gives no time unit, no load unit or no cell"
  }
  set scales [dict create transition $time_scale capacitance $load_scale]
  foreach {cell pin what value} $entries {
    set limits($cell,$pin,$what) [expr {$value * [dict get $scales $what]}]
  }
  foreach cell $cells {
    set limits($cell,) 1
    dict for {what value} $defaults {
      set limits($cell,,$what) [expr {$value * [dict get $scales $what]}]
    }
  }
}

# Limit of a Liberty port at the slow corner: its own, its bus's or the
# library's, or none
proc port_limit {port what} {
  global limits
  set cell [get_name [$port cell]]
  if {![info exists limits($cell,)]} {
    fail "no library at the slow corner holds $cell"
  }
  set name [get_name $port]
  foreach key [list $name [lindex [split $name {[}] 0] ""] {
    if {[info exists limits($cell,$key,$what)]} {
      return $limits($cell,$key,$what)
    }
  }
  return ""
}

# Worst slew in ps over the load pins of a net, and the highest share of
# their limits that it takes
set slow [sta::find_scene slow]
set unlimited {}
proc load_slews {net} {
  global unlimited
  set worst 0.0
  set use ""
  foreach pin [sta::net_load_pins $net] {
    set slew [expr {1e12 * max([$pin slew rise max], [$pin slew fall max])}]
    set worst [expr {max($worst, $slew)}]
    set port [$pin liberty_port]
    set limit [expr {$port eq "NULL" ? "" : [port_limit $port transition]}]
    if {$limit eq "" || $limit <= 0} {
      dict set unlimited [get_full_name $pin] 1
      continue
    }
    set use [expr {$use eq "" ? $slew / $limit : max($use, $slew / $limit)}]
  }
  return [list $worst $use]
}

# Load in fF on the driver of a net, with the driver's limit and its share
set unlimited_drivers {}
proc driver_load {net} {
  global slow unlimited_drivers
  set load [expr {1e15 * [$net capacitance $slow max]}]
  set driver [lindex [sta::net_driver_pins $net] 0]
  set limit ""
  if {$driver ne "" && [$driver liberty_port] ne "NULL"} {
    set limit [port_limit [$driver liberty_port] capacitance]
  }
  if {$limit eq "" || $limit <= 0} {
    dict set unlimited_drivers [expr {$driver eq "" ? [get_full_name $net] : [get_full_name $driver]}] 1
    return [list $load "" ""]
  }
  return [list $load $limit [expr {$load / $limit}]]
}

# Outlines of the partitions and memories, less a margin for the wires that
# come to their pins at the edge
set block_margin [expr {int(2.0 * $dbu)}]
set outlines {}
dict for {name kind} $instance_kinds {
  if {$kind in {partition memory}} {
    set box [[dict get $instance_handles $name] getBBox]
    lappend outlines $kind [expr {[$box xMin] + $block_margin}] [expr {[$box yMin] + $block_margin}] \
      [expr {[$box xMax] - $block_margin}] [expr {[$box yMax] - $block_margin}]
  }
}

# Routed length in um of a net, its layers, the kinds of block whose pins it
# reaches and of those it runs over
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc net_wires {net} {
  global dbu outlines shapes shape instance_kinds
  set reached {}
  foreach iterm [$net getITerms] {
    set kind [dict get $instance_kinds [string map {\\ {}} [[$iterm getInst] getName]]]
    if {$kind in {partition memory}} {
      dict set reached $kind 1
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list 0.0 {} [dict keys $reached] {}]
  }
  set layers {}
  set over {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    dict set layers [[$shape getTechLayer] getName] 1
    foreach {kind x1 y1 x2 y2} $outlines {
      if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
        dict set over $kind 1
      }
    }
  }
  set layers [lsort -dictionary [dict keys $layers]]
  return [list [expr {double([$wire getLength]) / $dbu}] $layers [dict keys $reached] [dict keys $over]]
}

# Walk back through the added buffers to the unit that drives a cell
proc driving_unit {inst} {
  global passing
  for {set step 0} {$step < 1000} {incr step} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq ""} {
      return "no driver"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [port_unit [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "no driver"
    }
    set name [string map {\\ {}} [$driver getName]]
    if {![info exists passing($name)]} {
      return [unit_of $name]
    }
    set inst $driver
  }
  fail "the added buffers ahead of [$inst getName] form a loop"
}

# Walk forward through the added buffers to the units that a cell feeds
proc receiving_units {inst} {
  global passing
  set units {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set units [port_unit [$bterm getName]] 1
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set name [string map {\\ {}} [[$load getInst] getName]]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[info exists passing($name)]} {
          lappend pending [$load getInst]
        } else {
          dict set units [unit_of $name] 1
        }
      }
    }
  }
  return [lsort [dict keys $units]]
}

# Measure each repair buffer: its repair, the units on either side, its nets'
# wires and how near their limits they stand with the buffer in place
set measured {}
dict for {name inst} $repairs {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
      set input_pin $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input in {"" NULL} || $output in {"" NULL}} {
    fail "repair buffer $name is not connected on both sides"
  }
  set master [$inst getMaster]
  regexp {^([a-z_]+)\d+$} [lindex [split $name /] end] -> prefix
  set record [dict create master [$master getName] prefix $prefix stage [dict get $first_stages $name] \
    area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] \
    driving [driving_unit $inst] receiving [receiving_units $inst]]

  # Wires of both nets
  foreach side {in out} net [list $input $output] {
    lassign [net_wires $net] length layers reached over
    dict set record ${side}_length $length
    dict set record ${side}_layers $layers
    foreach kind {partition memory} {
      if {$kind in $reached} {
        dict set record ${kind}_pin 1
      }
      if {$kind in $over} {
        dict set record ${kind}_over 1
      }
    }
  }

  # Slews and loads on both nets, and the load on the driver ahead were the buffer taken out
  set input_net [sta::db_net_to_sta $input]
  set output_net [sta::db_net_to_sta $output]
  lassign [load_slews $output_net] out_slew out_slew_use
  lassign [driver_load $output_net] out_load out_load_limit out_load_use
  lassign [load_slews $input_net] in_slew in_slew_use
  lassign [driver_load $input_net] in_load in_load_limit in_load_use
  set buffer_pin [sta::find_pin [$inst getName]/[[$input_pin getMTerm] getName]]
  if {$buffer_pin in {"" NULL}} {
    fail "the timer has no pin [$inst getName]/[[$input_pin getMTerm] getName]"
  }
  set buffer_port [$buffer_pin liberty_port]
  set merged [expr {$in_load - 1e15 * [$buffer_port capacitance $slow max] + $out_load}]
  set merged_use [expr {$in_load_limit ne "" ? $merged / $in_load_limit : ""}]
  set uses [lsearch -all -inline -not [list $out_slew_use $out_load_use $in_slew_use $in_load_use] ""]
  dict set record fanout [llength [sta::net_load_pins $output_net]]
  dict set record out_slew $out_slew
  dict set record out_slew_use $out_slew_use
  dict set record out_load $out_load
  dict set record out_load_use $out_load_use
  dict set record in_load $in_load
  dict set record in_load_use $in_load_use
  dict set record merged $merged
  dict set record merged_use $merged_use
  dict set record use [expr {[llength $uses] ? [tcl::mathfunc::max {*}$uses] : ""}]
  dict set measured $name $record
}
progress "measured the nets and limits of [dict size $measured] repair buffers"

# Read the power of every instance at the virus activity from the sign-off run
set power_file $::env(POWER)
if {![file readable $power_file]} {
  fail "the power table $power_file is missing"
}
set file [open $power_file]
set rows [split [string trimright [read $file] \n] \n]
close $file
if {[lindex $rows 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_file has an unknown header: [lindex $rows 0]"
}
set powers {}
set number 1
foreach row [lrange $rows 1 end] {
  incr number
  set fields [split $row \t]
  lassign $fields name cell internal switching leakage watts
  if {[llength $fields] != 6 || ![string is double -strict $watts] || ![string is double -strict $internal]
      || ![string is double -strict $switching] || ![string is double -strict $leakage]} {
    fail "$power_file line $number does not parse: $row"
  }
  if {![dict exists $instance_kinds $name]} {
    fail "$power_file line $number names $name, which $level_dir/$::env(STAGE).odb lacks"
  }
  set master [[[dict get $instance_handles $name] getMaster] getName]
  if {$cell ne $master} {
    fail "$power_file line $number gives $name as $cell, the database as $master"
  }
  if {[dict exists $powers $name]} {
    fail "$power_file line $number names $name a second time"
  }
  dict set powers $name [expr {$watts * 1e3}]
}
set unpowered {}
foreach name [dict keys $instance_kinds] {
  if {![dict exists $powers $name]} {
    lappend unpowered $name
  }
}
if {[llength $unpowered]} {
  fail "$power_file has no row for [llength $unpowered] instances of the database, such as [lindex $unpowered 0]"
}

# Memory estimates that the sign-off run adds, from the files that its configuration includes
proc toml_read {path} {
  if {![file readable $path]} {
    fail "the sign-off configuration $path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
set config signoff/$top.toml
set memory_estimates {}
if {![regexp {(?n)^\s*include\s*=\s*(\[[^\]]*\]|"[^"]*")} [toml_read $config] -> included]} {
  fail "$config includes no limits"
}
foreach {whole included_file} [regexp -all -inline {"([^"]+)"} $included] {
  if {[regexp {(?n)^\s*macro_mw\s*=\s*\{([^\}]*)\}} [toml_read $included_file] -> pairs]} {
    foreach {whole memory milliwatts} [regexp -all -inline {([\w$]+)\s*=\s*([0-9.eE+-]+)} $pairs] {
      dict set memory_estimates $memory $milliwatts
    }
  }
}

# Sign-off figure of a run, from its report
proc signoff_power {results} {
  set path $results/report.json
  if {![file readable $path]} {
    fail "the sign-off report $path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set figures [regexp -all -inline {"power_mw":\s*([-0-9.eE+]+)} $text]
  if {[llength $figures] != 2} {
    fail "$path gives no single power_mw"
  }
  return [lindex $figures 1]
}

# Add up the power by kind. A memory adds its estimate to what its Liberty
# model states, and a partition counts with the total of its own run.
set signoff_results [file dirname [file dirname $power_file]]
set level_power [signoff_power $signoff_results]
set partition_power 0.0
if {$partition_master ne "" && [dict get $counts partition]} {
  set partition_power [signoff_power [file dirname $signoff_results]/$partition_master]
}
foreach kind [dict keys $kinds] {
  dict set kind_powers $kind 0.0
}
dict for {name milliwatts} $powers {
  dict set kind_powers [dict get $instance_kinds $name] [expr {[dict get $kind_powers [dict get $instance_kinds $name]] + $milliwatts}]
}
set memory_liberty [dict get $kind_powers memory]
set memory_added 0.0
dict for {name kind} $instance_kinds {
  set master [[[dict get $instance_handles $name] getMaster] getName]
  if {$kind eq "memory" && [dict exists $memory_estimates $master]} {
    set memory_added [expr {$memory_added + [dict get $memory_estimates $master]}]
  }
}
dict set kind_powers memory [expr {$memory_liberty + $memory_added}]
set partition_liberty [dict get $kind_powers partition]
dict set kind_powers partition [expr {$partition_liberty + [dict get $counts partition] * $partition_power}]
set power_total [tcl::mathop::+ {*}[dict values $kind_powers]]
if {abs($power_total - $level_power) > 0.001 * $level_power} {
  fail [format "the power by kind adds up to %.3f mW, the sign-off run in %s reports %.3f mW" $power_total $signoff_results $level_power]
}
progress [format "read the power of %d instances from %s, %.2f mW with the memory estimates and partitions" \
  [dict size $powers] $power_file $power_total]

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

# Percentage of a count, and a share that may be missing
proc percent {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}
proc share {value} {
  return [expr {$value eq "" ? "-" : [format %.0f [expr {100.0 * $value}]]}]
}

# Gather the repair buffers by repair and stage, in flow order
set repair_groups {}
dict for {name record} $measured {
  dict lappend repair_groups [list [lsearch -exact $stages [dict get $record stage]] [dict get $record prefix]] $name
}
lappend lines ""
lappend lines "Repair buffers by repair and stage"
lappend lines "Each repair buffer counts under the prefix of its name and the first stage database in"
lappend lines "which it stands, unbroken up to $::env(STAGE). Its power is taken at the virus activity. The"
lappend lines "fanout and the routed lengths in um of the buffer's input and output nets are medians."
lappend lines "The next four columns give the share of buffers whose input or output net reaches a pin"
lappend lines "of a partition (P) or memory (M), or runs over one more than [format %g [expr {double($block_margin) / $dbu}]] um inside its outline."
lappend lines "Limit use is the highest share of a Liberty limit at the slow corner that the two nets"
lappend lines "take with the buffer in place, from the slew at their load pins and the load on their"
lappend lines "drivers. The next column gives the median share of its load limit that the driver ahead"
lappend lines "would take were the buffer taken out, estimated as the two nets' loads joined, less the"
lappend lines "buffer's input pin. The last three columns count the buffers under half of every limit,"
lappend lines "those at or over a limit, and those whose removal would load the driver ahead beyond its"
lappend lines "limit. The slew without the buffer is not estimated. Pins without a limit are left out,"
lappend lines "as a port has none. There are [dict size $unlimited] such load pins and [dict size $unlimited_drivers] such drivers on these nets."
lappend lines ""
lappend lines "Repairs of the flow by stage"
dict for {stage text} $stage_repairs {
  lappend lines [format "  %-16s %s" $stage $text]
}
lappend lines ""
lappend lines [format "%-10s %-15s %7s %8s %8s %6s %6s %6s %5s %5s %5s %5s %5s %5s %6s %6s %6s" repair stage buffers \
  "area um2" "power mW" fanout "in um" "out um" "pin P" "over P" "pin M" "over M" "use %" "w/o %" "< 50%" ">=100%" "w/o >"]
set all_area 0.0
set all_power 0.0
foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $repair_groups]]] {
  set names [dict get $repair_groups $key]
  set area 0.0
  set milliwatts 0.0
  set flags [dict create partition_pin 0 partition_over 0 memory_pin 0 memory_over 0]
  set uses {}
  set merged_uses {}
  set inside 0
  set beyond 0
  set needed 0
  foreach name $names {
    set record [dict get $measured $name]
    set area [expr {$area + [dict get $record area]}]
    set milliwatts [expr {$milliwatts + [dict get $powers $name]}]
    foreach flag [dict keys $flags] {
      if {[dict exists $record $flag]} {
        dict incr flags $flag
      }
    }
    set use [dict get $record use]
    if {$use ne ""} {
      lappend uses $use
      if {$use < 0.5} {
        incr inside
      } elseif {$use >= 1.0} {
        incr beyond
      }
    }
    set merged_use [dict get $record merged_use]
    if {$merged_use ne ""} {
      lappend merged_uses $merged_use
      if {$merged_use > 1.0} {
        incr needed
      }
    }
  }
  set all_area [expr {$all_area + $area}]
  set all_power [expr {$all_power + $milliwatts}]
  set record [dict get $measured [lindex $names 0]]
  set count [llength $names]
  lappend lines [format "%-10s %-15s %7d %8.2f %8.3f %6s %6.1f %6.1f %5.0f %5.0f %5.0f %5.0f %5s %5s %6d %6d %6d" \
    [dict get $record prefix] [dict get $record stage] $count $area $milliwatts \
    [median [lmap name $names {dict get $measured $name fanout}]] \
    [median [lmap name $names {dict get $measured $name in_length}]] \
    [median [lmap name $names {dict get $measured $name out_length}]] \
    [percent [dict get $flags partition_pin] $count] [percent [dict get $flags partition_over] $count] \
    [percent [dict get $flags memory_pin] $count] [percent [dict get $flags memory_over] $count] \
    [expr {[llength $uses] ? [share [median $uses]] : "-"}] \
    [expr {[llength $merged_uses] ? [share [median $merged_uses]] : "-"}] $inside $beyond $needed]
}
lappend lines [format "%-26s %7d %8.2f %8.3f" total [dict size $measured] $all_area $all_power]

# SLVT cells by the stage and repair that chose them
lappend lines ""
lappend lines "SLVT cells by stage and repair"
lappend lines "Each SLVT cell counts under the first stage from which it stands SLVT, unbroken up to"
lappend lines "$::env(STAGE), or under synthesis where 1_synth.v gives it as SLVT. A new cell takes its repair"
lappend lines "from its name, and a cell of another threshold (from R or L) from the stage's sizing steps."
lappend lines "Where the stage's log counts threshold swaps by setup repair, a change of threshold alone"
lappend lines "is put to setup repair, the only step that counts them. The share is of the level's"
lappend lines "$level_cells standard cells without fill, decap and tap cells."
lappend lines ""
lappend lines "Steps of each stage that may choose a threshold"
dict for {stage text} $sizing_stages {
  lappend lines [format "  %-16s %s" $stage $text]
}
lappend lines ""
lappend lines [format "%-16s %-36s %-15s %4s %7s %7s" stage repair change from cells "share %"]
foreach key [lsort -index 0 -integer [lsort -index 2 [lsort -index 3 [dict keys $slvt_rows]]]] {
  lassign $key order stage repair change from
  set count [dict get $slvt_rows $key]
  lappend lines [format "%-16s %-36s %-15s %4s %7d %7.2f" $stage $repair $change $from $count [percent $count $level_cells]]
}
lappend lines [format "%-74s %7d %7.2f" "total SLVT cells" $slvt_total [percent $slvt_total $level_cells]]
lappend lines ""
lappend lines "Sizing in the stage logs (cells resized, and of those changed to another threshold)"
lappend lines [format "%-16s %-16s %8s %9s" stage step resized threshold]
foreach stage [list {*}$trace_stages $::env(STAGE)] {
  if {![dict exists $log_sizing $stage]} {
    continue
  }
  foreach record [dict get $log_sizing $stage] {
    lassign $record step resized swapped
    lappend lines [format "%-16s %-16s %8d %9s" $stage [dict get $step_labels $step] $resized [expr {$swapped eq "" ? "-" : $swapped}]]
  }
}

# Largest pairs of driving and receiving unit. A buffer that feeds several
# units counts once for each.
set pair_counts {}
set pair_areas {}
set pair_repairs {}
dict for {name record} $measured {
  foreach receiving [dict get $record receiving] {
    set pair [list [dict get $record driving] $receiving]
    dict incr pair_counts $pair
    dict set pair_areas $pair [expr {([dict exists $pair_areas $pair] ? [dict get $pair_areas $pair] : 0.0) + [dict get $record area]}]
    dict incr pair_repairs [list {*}$pair "[dict get $record prefix] [dict get $record stage]"]
  }
}
lappend lines ""
lappend lines "Repair buffers by driving and receiving unit, the [expr {min(25, [dict size $pair_counts])}] largest of [dict size $pair_counts] pairs"
lappend lines "A unit is an instance under the level, a partition, a memory or a group of ports. Added"
lappend lines "buffers on either side are passed over, and unnamed logic takes the unit of the registers"
lappend lines "that it reaches. A buffer that feeds several units counts once for each."
lappend lines ""
lappend lines [format "%-28s %-28s %7s %8s  %s" "driving unit" "receiving unit" buffers "area um2" "by repair and stage"]
set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $pair_counts]]
foreach {pair count} [lrange $ranked 0 49] {
  set parts {}
  dict for {key repair_count} $pair_repairs {
    if {[lrange $key 0 1] eq $pair} {
      lappend parts "[lindex $key 2] $repair_count"
    }
  }
  lappend lines [format "%-28s %-28s %7d %8.2f  %s" {*}$pair $count [dict get $pair_areas $pair] [join $parts {, }]]
}

# Power by kind, in the sign-off run's terms
set power_groups {
  "memories"                                {memory}
  "clock tree buffers, inverters and gates" {clock_tree clock_gate}
  "registers"                               {scan_flop other_flop}
  "logic"                                   {logic remapped}
  "hold buffers"                            {hold}
  "port buffers"                            {port}
  "repair buffers"                          {repair}
  "change-list buffers"                     {change}
  "scan enable tree buffers"                {scan_enable}
  "spare cells"                             {spare}
  "tap, tie, fill and other cells"          {tap tie fill physical}
  "partitions"                              {partition}
}
set own_power [expr {$power_total - [dict get $kind_powers partition]}]
lappend lines ""
lappend lines "Power by kind at the virus activity"
lappend lines "Each instance's power is taken from $power_file. Each memory adds"
lappend lines "to its Liberty figure the estimate that the sign-off configuration $config includes,"
lappend lines [format "so the memories draw %.3f mW from Liberty and %.3f mW added for %d of them." \
  $memory_liberty $memory_added [dict get $counts memory]]
if {[dict get $counts partition]} {
  lappend lines "The partitions' rows there are zero, since their timing view carries no power. The"
  lappend lines [format "sign-off run counts each of the %d with the %.3f mW total of the partition's own run" \
    [dict get $counts partition] $partition_power]
  lappend lines "in [file dirname $signoff_results]/$partition_master/report.json. The last column leaves the partitions out."
}
lappend lines [format "The kinds add up to the sign-off run's %.3f mW in %s/report.json." $level_power $signoff_results]
lappend lines ""
lappend lines [format "%-42s %7s %9s %7s %7s" "power group" cells mW share own]
foreach {label group} $power_groups {
  set cells 0
  set milliwatts 0.0
  foreach kind $group {
    incr cells [dict get $counts $kind]
    set milliwatts [expr {$milliwatts + [dict get $kind_powers $kind]}]
  }
  if {$group eq "partition" && !$cells} {
    continue
  }
  set own [expr {$group eq "partition" ? "-" : [format %.1f%% [percent $milliwatts $own_power]]}]
  lappend lines [format "%-42s %7d %9.3f %6.1f%% %7s" $label $cells $milliwatts [percent $milliwatts $power_total] $own]
}
lappend lines [format "%-42s %7d %9.3f %6.1f%% %7s" total $total $power_total 100.0 \
  [format %.1f%% [percent $own_power $own_power]]]

# Every repair buffer
lappend lines ""
lappend lines "Repair buffers one by one"
lappend lines "Lengths in um and layers are given for the input and output nets. Under blocks, P or M"
lappend lines "marks a net that reaches a partition or memory pin, and p or m one that runs over a"
lappend lines "partition or memory. The slew in ps is the worst at the output net's loads. The loads in"
lappend lines "fF are on the buffer, on the driver ahead, and on that driver were the buffer taken out,"
lappend lines "each followed by its share in % of the limit. Use is the highest share of a limit that"
lappend lines "the two nets take with the buffer in place. Power is in uW."
lappend lines [format "%-24s %-20s %-10s %-15s %-24s %-40s %4s %7s %-14s %7s %-14s %-6s %6s %4s %6s %4s %6s %4s %6s %4s %4s %7s" \
  buffer master repair stage "driving unit" "receiving units" fanout "in um" layers "out um" layers blocks \
  slew % load % ahead % "w/o" % use uW]
foreach name [lsort -dictionary [dict keys $measured]] {
  set record [dict get $measured $name]
  set blocks ""
  foreach {flag letter} {partition_pin P partition_over p memory_pin M memory_over m} {
    if {[dict exists $record $flag]} {
      append blocks $letter
    }
  }
  lappend lines [format "%-24s %-20s %-10s %-15s %-24s %-40s %4d %7.1f %-14s %7.1f %-14s %-6s %6.1f %4s %6.2f %4s %6.2f %4s %6.2f %4s %4s %7.2f" \
    $name [dict get $record master] [dict get $record prefix] [dict get $record stage] [dict get $record driving] \
    [join [dict get $record receiving] ,] [dict get $record fanout] [dict get $record in_length] \
    [join [dict get $record in_layers] ,] [dict get $record out_length] [join [dict get $record out_layers] ,] \
    [expr {$blocks eq "" ? "-" : $blocks}] [dict get $record out_slew] [share [dict get $record out_slew_use]] \
    [dict get $record out_load] [share [dict get $record out_load_use]] [dict get $record in_load] \
    [share [dict get $record in_load_use]] [dict get $record merged] [share [dict get $record merged_use]] \
    [share [dict get $record use]] [expr {1e3 * [dict get $powers $name]}]]
}

set file [open $out/cell_kinds.txt w]
puts $file [join $lines \n]
close $file
progress "wrote $out/cell_kinds.txt"
