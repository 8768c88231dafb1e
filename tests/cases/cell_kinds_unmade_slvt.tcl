# Partition database with a cell that turns SLVT in a stage that sizes none

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(IN)
set block [ord::get_db_block]

# Take the named cell, or else the first synthesized RVT gate by name
set chosen ""
if {[info exists ::env(INSTANCE)]} {
  set chosen [$block findInst $::env(INSTANCE)]
  if {$chosen eq "NULL"} {
    puts "FAIL no instance $::env(INSTANCE) in $::env(IN)"
    exit 1
  }
} else {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^_\d+_$} [$inst getName]] && [string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    set inst [$block findInst $name]
    if {[[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]] ne "NULL"} {
      set chosen $inst
      break
    }
  }
}
if {$chosen eq ""} {
  puts "FAIL no RVT gate with an SLVT twin in $::env(IN)"
  exit 1
}

# Swap it to its SLVT twin in place
set old [[$chosen getMaster] getName]
set new [regsub {_(R|L)$} $old _SL]
$chosen swapMaster [[ord::get_db] findMaster $new]
puts "swapped [$chosen getName] from $old to $new"

write_db $::env(OUT)
