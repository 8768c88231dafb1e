# Metal change that moves a spare nearer to the logic it joins
gate floor_propagate_n7 NOR2x1 A=u_state.depth_before_e5[23]/D B=u_wred.profile_e4[27]/QN
move spare_00_nor2x1_0 38.0 37.8
