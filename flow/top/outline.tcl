# voq_engine outline

# The partitions stand in two rows with the spine between them. Channels of
# the edge width separate them from the die edges, where the top's wires reach
# their descriptor pins, and a middle channel separates the columns.
set partition [[ord::get_db] findMaster $partition_master]
set dbu [$block getDbUnitsPerMicron]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set die_width [expr {2 * $edge_channel + 2 * $partition_width + $middle_channel}]
set die_height [expr {2 * $edge_channel + 2 * $partition_height + $spine_height}]
puts [format "partition %.3f x %.3f um, outline %.3f x %.3f um" $partition_width $partition_height $die_width $die_height]
