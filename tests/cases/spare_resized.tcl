# Layout with one spare cell resized

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Swap the spare to another master of the same pins
set inst [$block findInst $::env(CELL)]
set master [[ord::get_db] findMaster $::env(MASTER)]
if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
  error "can't resize $::env(CELL) to $::env(MASTER)"
}
puts "resized $::env(CELL) to $::env(MASTER)"

write_def $::env(OUT)
