# Metal change that taps depth bit 24, which the 24-bit depth lacks
gate floor_generate_n7 NAND2x1 A=u_state.depth_before_e5[24]/D B=u_wred.profile_e4[27]/QN
