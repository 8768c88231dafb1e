# voq_engine bump array

# Centre the array on the die with every pad inside it. Rails alternate like
# a checkerboard, VDD at the south-west corner.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
set die_height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
set bump_columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set bump_x0 [expr {round(($die_width - ($bump_columns - 1) * $bump_pitch) / 2 / 0.08) * 0.08}]
set bump_y0 [expr {round(($die_height - ($bump_rows - 1) * $bump_pitch) / 2 / 0.08) * 0.08}]

set bumps {}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $rail [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}]]
  }
}
