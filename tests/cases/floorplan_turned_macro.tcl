# Floorplan with a turned memory and a stray pin

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Turn the first state memory on its side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R90"
    break
  }
}

# Move the enqueue valid pin to the spine edge
set die [$block getDieArea]
foreach pin [[$block findBTerm enq_valid] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x [$box xMin]
  set width [expr {[$box xMax] - $x}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
  puts "moved enq_valid to the top edge"
}

write_def $::env(OUT)
