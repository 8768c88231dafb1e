# Partition with every logic cell swapped to SLVT

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each standard cell that has an SLVT twin of the same footprint
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_def $::env(OUT)
