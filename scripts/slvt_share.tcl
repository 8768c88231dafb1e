# SLVT count of one level

foreach lef $::env(LEFS) {
  read_lef $lef
}
puts "reading $::env(DEF)"
read_def $::env(DEF)
set block [ord::get_db_block]

# Count standard cells by threshold flavour. Fill, decap and tap cells carry
# no logic and are left out, and so are memories and partitions, which are
# counted on their own.
set cells 0
set slvt 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $::env(PARTITION)} {
    incr partitions
    continue
  }
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no standard cells in $::env(DEF)"
}
puts "count cells $cells slvt $slvt partitions $partitions"
