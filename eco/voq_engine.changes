# voq_engine changes on the finished layout
#
# One change a line:
#   size INSTANCE CELL          resize, or swap the threshold
#   insert_buffer NET CELL      a buffer at the driver of NET
#   remove_buffer INSTANCE
#   branch NET PIN CELL         feed PIN from NET through a new buffer
#   repair setup|hold|design    with the level's margins
#   remove_hold_buffers         those that no path needs, with the level's hold margin
#   recover_threshold L [R]     SLVT cells to LVT, then to RVT, where timing keeps its margins

# Repair hold where the extracted wires leave a path below the margin. The
# routing stage repairs on the port budgets of estimated wires, whose
# reference register can lie 10 ps off the one of the extracted wires.
repair hold

# Remove the hold buffers whose paths keep the hold margin without them
remove_hold_buffers

# Give back the SLVT cells that timing does not need, on the wires as they
# now stand: the swaps only slow cells, so hold can only gain, and their
# twins keep every wire. The setup room that the removed hold buffers gave
# back is theirs to use. RVT is tried after every LVT swap is made.
recover_threshold L R
