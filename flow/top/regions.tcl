# voq_engine unit regions

# Each region holds the cells of one step of the data flow, so that global
# placement puts that step by the pins and memories that it serves. The
# regions guide global placement alone and are removed after it, so that
# legalization and the buffers of later steps stand free.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# Find the partitions and the status memories
set partitions {}
set status_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $partition_master {lappend partitions [$inst getName]} \
    $state_master {lappend status_macros $inst}
}
set partitions [lsort -dictionary $partitions]
set status_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $status_macros]

# The spine: between the rows of partitions
set spine_south 0
set spine_north $core_north
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] < [$core yMin] + ([$core yMax] - [$core yMin]) / 2} {
    set spine_south [expr {max($spine_south, [$box yMax] / double($dbu))}]
  } else {
    set spine_north [expr {min($spine_north, [$box yMin] / double($dbu))}]
  }
}
set spine_middle [expr {($spine_south + $spine_north) / 2}]

# x span of a partition's pins whose names match a pattern
proc pin_span {partition pattern} {
  global block dbu
  set low ""
  set high ""
  foreach iterm [[$block findInst $partition] getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x
    set x [expr {$x / double($dbu)}]
    if {$low eq "" || $x < $low} {
      set low $x
    }
    if {$high eq "" || $x > $high} {
      set high $x
    }
  }
  if {$low eq ""} {
    error "$partition has no pin $pattern"
  }
  return [list $low $high]
}

# The half of the spine that faces a partition
proc facing_half {partition} {
  global block dbu spine_south spine_middle spine_north
  if {[[[$block findInst $partition] getBBox] yMin] / double($dbu) < $spine_middle} {
    return [list $spine_south $spine_middle]
  }
  return [list $spine_middle $spine_north]
}

# Make an inclusive region for a set of cells
proc unit_region {name west south east north} {
  global block dbu members
  if {![dict exists $members $name]} {
    error "region $name holds no cell"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($north * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name [llength [dict get $members $name]] \
    $west $south $east $north]
}

# Register name without the escapes that the database keeps before brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Sort the registers into the regions by name
set members {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain_name $inst]
  set region ""
  if {[regexp {^u_status_merge\.g_pipe\[(\d+)\]\.} $name -> pipe]} {
    set region boundary_$pipe
  } elseif {[regexp {^(u_pool_counters|u_cfg_bridge\.g_limit)} $name]} {
    set region pools
  } elseif {[regexp {^u_status_merge\.} $name]} {
    set region tables
  } elseif {[regexp {^u_fs_packer\.} $name]} {
    set region packer
  } elseif {[regexp {^(u_ahb_regs|u_cfg_bridge)\.} $name]} {
    set region bus
  }
  if {$region ne ""} {
    dict lappend members $region $inst
    dict set register_region [$inst getId] $region
  }
}

# Give each logic cell the region of most registers that its output reaches
# within a few levels of logic, or else of those that feed it
proc reached_regions {inst direction} {
  global register_region logic_depth
  set counts {}
  set seen [dict create [$inst getId] 1]
  set front [list $inst]
  for {set level 0} {$level < $logic_depth && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        if {($direction eq "out") != [$iterm isOutputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          if {($direction eq "out") == [$other isOutputSignal]} {
            continue
          }
          set neighbour [$other getInst]
          set id [$neighbour getId]
          if {[dict exists $seen $id]} {
            continue
          }
          dict set seen $id 1
          if {[dict exists $register_region $id]} {
            dict incr counts [dict get $register_region $id]
          } elseif {[[$neighbour getMaster] getType] eq "CORE" && [$neighbour getGroup] eq "NULL"} {
            lappend next $neighbour
          }
        }
      }
    }
    set front $next
  }
  return $counts
}
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|TIE)} [$master getName]]} {
    continue
  }
  set counts [reached_regions $inst out]
  if {![dict size $counts]} {
    set counts [reached_regions $inst in]
  }
  set best ""
  dict for {region count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $region
    }
  }
  if {$best ne ""} {
    dict lappend members $best $inst
    incr logic_count
  }
}
puts "$logic_count logic cells join a region"

# Status memories and the gap between them, where their pins face
set table_west [lindex $status_macros 0]
set table_east [lindex $status_macros 1]
set gap_west [expr {[[$table_west getBBox] xMax] / double($dbu) + $macro_halo}]
set gap_east [expr {[[$table_east getBBox] xMin] / double($dbu) - $macro_halo}]
set table_west_edge [expr {[[$table_west getBBox] xMin] / double($dbu) - $macro_halo}]

# Event skid buffers at each partition's event pins
foreach name $partitions index {0 1 2 3} {
  lassign [pin_span $name evt_*] west east
  lassign [facing_half $name] south north
  unit_region boundary_$index [expr {$west - $region_reach}] $south [expr {$east + $region_reach}] $north
}

# Bus interface by the AHB-Lite pins on the west edge: the registers and the
# fabric side of the bridge. The bridge's core copy of the pool limits goes
# with the pools.
unit_region bus $core_west $spine_south [expr {$core_west + $bus_width}] $spine_north

# Pools between the bus interface and the status memories, facing the
# western partitions' pool pins, with the bridge's core copy of their limits.
# The memories narrow the spine to a few microns above and below them, so
# every bus that crosses them costs tracks there: only the eastern
# partitions' own ports cross, each once and registered at both
# ends.
unit_region pools [expr {$core_west + $bus_width}] $spine_south $table_west_edge $spine_north

# Status table and merge between the memories, whose pins face each other
unit_region tables $gap_west $spine_south $gap_east $spine_north

# Packer under the flow-status pins: its 256-bit cell goes to them, while a
# status of a few bits comes up the channel from the table
unit_region packer $gap_west [expr {$core_north - $packer_reach}] $gap_east $core_north
