# voq_pipe metal change of release 1.3.1
#
# One change a line, names as the finished layout of release 1.3 has them:
#   cell NAME TYPE PIN         names the existing cell of TYPE (AND3, OA332) that drives the net on PIN
#   gate NAME TYPE PIN=NET ... takes the free spare of TYPE nearest the logic it joins, with its
#                              output on a new net NAME; inputs not given stay on the group's low tie
#   connect PIN NET            moves an input pin of an existing cell onto NET
# A PIN is CELL/PIN, where CELL is an instance, a register by its RTL name or a NAME above.
# A NET is the net on a PIN as the layout stands before the change, a gate's NAME, or tie0
# and tie1, the low and high tie of the gate's own spare group.
# Spare types: INVx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x2, AO22x1, BUFx2, BUFx4, SDFHx1.

# WRED applies only where the depth before the enqueue, bits 23:16, is at
# least the profile's wred_min. The depth is the D input of depth_before_e5,
# and wred_min bits 7:0 stand inverted on the QN outputs of profile_e4 bits
# 27:20. The comparison is the carry out of depth + ~wred_min + 1, worked out
# as generate and propagate terms from those nets with no inverter: NAND2
# gives the inverted generate and NOR2 the inverted propagate of each bit.
# Bit 0 has the carry in, so its generate is its propagate.
#
# Depth bits 23, 22 and 19 are taken through buffers. Their nets are driven
# by AO21x1 cells, and direct taps raised their slew by up to 57 ps, which
# cost the average's sample adder (sample_sum_e5), whose side inputs they
# feed, 2.0 ps of setup. With the buffers the partition's worst setup slack
# falls by 0.7 ps instead of 1.0.
gate floor_depth_23 BUFx2 A=u_state.depth_before_e5[23]/D
gate floor_depth_22 BUFx2 A=u_state.depth_before_e5[22]/D
gate floor_depth_19 BUFx4 A=u_state.depth_before_e5[19]/D
gate floor_generate_n7 NAND2x1 A=floor_depth_23 B=u_wred.profile_e4[27]/QN
gate floor_generate_n6 NAND2x1 A=floor_depth_22 B=u_wred.profile_e4[26]/QN
gate floor_generate_n5 NAND2x1 A=u_state.depth_before_e5[21]/D B=u_wred.profile_e4[25]/QN
gate floor_generate_n4 NAND2x1 A=u_state.depth_before_e5[20]/D B=u_wred.profile_e4[24]/QN
gate floor_generate_n3 NAND2x1 A=floor_depth_19 B=u_wred.profile_e4[23]/QN
gate floor_generate_n2 NAND2x1 A=u_state.depth_before_e5[18]/D B=u_wred.profile_e4[22]/QN
gate floor_generate_n1 NAND2x1 A=u_state.depth_before_e5[17]/D B=u_wred.profile_e4[21]/QN
gate floor_propagate_n7 NOR2x1 A=floor_depth_23 B=u_wred.profile_e4[27]/QN
gate floor_propagate_n6 NOR2x1 A=floor_depth_22 B=u_wred.profile_e4[26]/QN
gate floor_propagate_n5 NOR2x1 A=u_state.depth_before_e5[21]/D B=u_wred.profile_e4[25]/QN
gate floor_propagate_n4 NOR2x1 A=u_state.depth_before_e5[20]/D B=u_wred.profile_e4[24]/QN
gate floor_propagate_n3 NOR2x1 A=floor_depth_19 B=u_wred.profile_e4[23]/QN
gate floor_propagate_n2 NOR2x1 A=u_state.depth_before_e5[18]/D B=u_wred.profile_e4[22]/QN
gate floor_propagate_n1 NOR2x1 A=u_state.depth_before_e5[17]/D B=u_wred.profile_e4[21]/QN
gate floor_propagate_n0 NOR2x1 A=u_state.depth_before_e5[16]/D B=u_wred.profile_e4[20]/QN

# Combine pairs of bits: G = g_high | p_high & g_low as an OAI21 (OAI22 with
# B2 on the low tie) and P = p_high & p_low as a NOR2
gate floor_generate_76 OAI22x1 A1=floor_propagate_n7 A2=floor_generate_n6 B1=floor_generate_n7
gate floor_propagate_76 NOR2x1 A=floor_propagate_n7 B=floor_propagate_n6
gate floor_generate_54 OAI22x1 A1=floor_propagate_n5 A2=floor_generate_n4 B1=floor_generate_n5
gate floor_propagate_54 NOR2x1 A=floor_propagate_n5 B=floor_propagate_n4
gate floor_generate_32 OAI22x1 A1=floor_propagate_n3 A2=floor_generate_n2 B1=floor_generate_n3
gate floor_propagate_32 NOR2x1 A=floor_propagate_n3 B=floor_propagate_n2
gate floor_generate_10 OAI22x1 A1=floor_propagate_n1 A2=floor_propagate_n0 B1=floor_generate_n1

# Combine the pairs, inverted again: an AOI21 is an AOI22 with B2 on the high tie
gate floor_generate_n74 AOI22x1 A1=floor_propagate_76 A2=floor_generate_54 B1=floor_generate_76 B2=tie1
gate floor_propagate_n74 NAND2x1 A=floor_propagate_76 B=floor_propagate_54
gate floor_generate_n30 AOI22x1 A1=floor_propagate_32 A2=floor_generate_10 B1=floor_generate_32 B2=tie1

# Carry out: the depth is at least wred_min
gate floor_met OAI22x1 A1=floor_propagate_n74 A2=floor_generate_n30 B1=floor_generate_n74

# The D input of wred_hit_e5 is an AND3 whose slow input, the WRED product
# test, leaves the register about 50 ps of setup slack. The comparison joins
# the enqueue input instead, which has over 700 ps, so the critical path
# keeps its gates and only its neighbours' wires change.
cell wred_hit_and AND3 u_wred.wred_hit_e5/D
gate floor_enqueue_n NAND2x1 A=wred_hit_and/A B=floor_met
gate floor_enqueue INVx2 A=floor_enqueue_n
connect wred_hit_and/A floor_enqueue
