# Spare cell mix

# A coverage group holds two cells of each spare type and one buffer of
# each strength. A change group holds twice the flip-flops and three times
# the simpler gates, so that two of them take a change of about 30 gates,
# such as an 8-bit comparison, with room to spare. An edge group, in the
# strip along the die edge, holds one gate of each type and no flip-flop. The kit has no two-input multiplexer:
# AO22 with a spare inverter on one select serves.
set spare_coverage_group {
  SDFHx1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  XOR2x2_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1
}
set spare_change_group {
  SDFHx1_ASAP7_75t_R 4
  INVx2_ASAP7_75t_R 6
  NAND2x1_ASAP7_75t_R 6
  NOR2x1_ASAP7_75t_R 6
  AOI22x1_ASAP7_75t_R 4
  OAI22x1_ASAP7_75t_R 4
  XOR2x2_ASAP7_75t_R 4
  AO22x1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_R 2
}
set spare_edge_group {
  INVx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1
}

# Every input of a free spare sits on the group's low tie. The high tie's
# output stays open for a change that needs a constant 1.
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# Sampling of the standard-cell area in um, the share of samples tried as a
# group's place, and the width of a group's rows in um
set spare_sample_step 2.0
set spare_candidate_stride 1
set spare_group_width 5.0
