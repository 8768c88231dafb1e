# voq_engine changes on the finished layout
#
# One change a line:
#   size INSTANCE CELL          resize, or swap the threshold
#   insert_buffer NET CELL      a buffer at the driver of NET
#   remove_buffer INSTANCE
#   branch NET PIN CELL         feed PIN from NET through a new buffer
#   repair setup|hold|design    with the level's margins
#   remove_hold_buffers         those that no path needs, with the level's hold margin

# Remove the hold buffers whose paths keep the hold margin without them
remove_hold_buffers
