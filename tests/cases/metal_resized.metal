# Metal change that swaps a spare for its LVT twin. The twin has the same
# footprint and pins, but another threshold implant.
gate floor_generate_n7 NAND2x1 A=u_state.depth_before_e5[23]/D B=u_wred.profile_e4[27]/QN
size spare_00_nand2x1_0 NAND2x1_ASAP7_75t_L
