# voq_engine changes on the finished layout
#
# One change a line:
#   size INSTANCE CELL          resize, or swap the threshold
#   insert_buffer NET CELL      a buffer at the driver of NET
#   remove_buffer INSTANCE
#   branch NET PIN CELL         feed PIN from NET through a new buffer
#   repair setup|hold|design    with the level's margins
#   remove_hold_buffers         those that no path needs, with the level's hold margin

# The flow's repair strings the scan enable along the spine's registers, so
# each partition's pin sits at the end of a chain of about 25 buffers. Feed
# every partition from the port on a branch of its own, and let repair buffer
# the new wires.
branch scan_en u_pipe0/scan_en BUFx4_ASAP7_75t_R
branch scan_en u_pipe1/scan_en BUFx4_ASAP7_75t_R
branch scan_en u_pipe2/scan_en BUFx4_ASAP7_75t_R
branch scan_en u_pipe3/scan_en BUFx4_ASAP7_75t_R
repair design

# Remove the hold buffers whose paths keep the hold margin without them
remove_hold_buffers
