# Layout with spare groups removed

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Remove every cell of the groups that GROUP matches, and their tie nets
set removed 0
foreach inst [$block getInsts] {
  if {[string match $::env(GROUP)_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match $::env(GROUP)_tie_low [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {!$removed} {
  error "no group matches $::env(GROUP) in $::env(DEF)"
}
puts "removed $removed cells of $::env(GROUP)"

write_def $::env(OUT)
