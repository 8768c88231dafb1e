# Partition database with a repair buffer that no stage made

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(IN)
set block [ord::get_db_block]

# Take the first load of a repair buffer's net
set net ""
foreach inst [$block getInsts] {
  if {[regexp {^rebuffer\d+$} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    break
  }
}
if {$net eq ""} {
  puts "FAIL no repair buffer in $::env(IN)"
  exit 1
}
set load ""
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set load $iterm
    break
  }
}

# Feed that load through a new buffer named as repair names its own
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master rebuffer900000]
set branch [odb::dbNet_create $block rebuffer900000_net]
$load disconnect
$load connect $branch
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $branch
$buffer setLocation {*}[[$load getInst] getLocation]
$buffer setPlacementStatus PLACED
puts "added rebuffer900000 ahead of [[$load getInst] getName]/[[$load getMTerm] getName] in [$block getName]"

write_db $::env(OUT)
