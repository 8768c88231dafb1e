# Layout with one spare gate taken by a change

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Move the gate's first input from the low tie to a net of the design
set inst [$block findInst $::env(CELL)]
set net [$block findNet $::env(NET)]
if {$inst eq "NULL" || $net eq "NULL"} {
  error "no cell $::env(CELL) or net $::env(NET) in $::env(DEF)"
}
set iterm [$inst getFirstInput]
$iterm disconnect
$iterm connect $net
puts "connected $::env(CELL)/[[$iterm getMTerm] getName] to $::env(NET)"

write_def $::env(OUT)
