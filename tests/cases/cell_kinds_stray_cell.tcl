# Partition database with a stray cell

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(IN)
set block [ord::get_db_block]

# Place a gate that neither synthesis nor any repair step made
set master [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_R]
set gate [odb::dbInst_create $block $master spare_gate]
$gate setLocation 0 0
$gate setPlacementStatus PLACED
puts "added spare_gate to [$block getName]"

write_db $::env(OUT)
