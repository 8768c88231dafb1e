# Scan flip-flop swap

source flow/open.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set db [ord::get_db]

# Collect the plain flip-flops outside the synchronizers.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set module [[$inst getModule] getName]
  set synchronizer 0
  foreach name $synchronizer_modules {
    if {$module eq $name || [string match ${name}_* $module]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer} {
    lappend flops [list $inst SDFH${size}_ASAP7_75t_$vt]
  }
}

# Replace each with its scan twin under the same name, shift enable on scan_en.
# The scan input stays open until the chains are stitched after placement.
foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set scan [odb::dbInst_create $block [$db findMaster $twin] ${name}_scan]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
}
puts "swapped [llength $flops] flip-flops to scan flip-flops"

# Report what stays plain
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]]} {
    puts "plain flip-flop [$inst getName] [$master getName]"
    incr plain
  }
}
puts "$plain flip-flops stay plain"

report_design_area
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
