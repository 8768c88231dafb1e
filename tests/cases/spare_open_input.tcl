# Layout with one input of a spare cell left without a net

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Disconnect the input from the group's low tie
set inst [$block findInst $::env(CELL)]
if {$inst eq "NULL" || [$inst findITerm $::env(PIN)] eq "NULL"} {
  error "no pin $::env(CELL)/$::env(PIN) in $::env(DEF)"
}
[$inst findITerm $::env(PIN)] disconnect
puts "disconnected $::env(CELL)/$::env(PIN)"

write_def $::env(OUT)
