# voq_engine metal change of release 1.3.1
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

# The ID register reads 0x564F5102: bit 0 falls and bit 1 rises. Synthesis
# folded the constant into the read multiplexer, whose bits 1:0 reach the D
# inputs of hrdata_q[1:0] through an INV and an OA332 each. The OA332's B
# term is B1 | B2 | B3, with B1 high outside a register read and B2 and B3
# both on the inverted multiplexer bit, so during a read the register takes
# the multiplexer bit. The read of ID is decoded from the registered address
# index (ID is index 38, binary 100110), whose QN outputs give the inverted
# bits. An AO22 with both pairs on the high tie is an OR2.
cell read_low INV u_ahb_regs.hrdata_q[0]/D
cell terms_low OA332 read_low/A
cell read_high INV u_ahb_regs.hrdata_q[1]/D
cell terms_high OA332 read_high/A
gate id_index_43_n NAND2x1 A=u_ahb_regs.address_index_q[4]/QN B=u_ahb_regs.address_index_q[3]/QN
gate id_index_431 NOR2x1 A=u_ahb_regs.address_index_q[1]/QN B=id_index_43_n
gate id_index_4310_n NAND2x1 A=id_index_431 B=u_ahb_regs.address_index_q[0]/QN
gate id_index_52_n AO22x1 A1=u_ahb_regs.address_index_q[5]/QN A2=tie1 B1=u_ahb_regs.address_index_q[2]/QN B2=tie1
gate id_select NOR2x1 A=id_index_52_n B=id_index_4310_n
gate id_select_n INVx2 A=id_select

# Bit 0: the decode joins the B term as B3, which forces the bit low
connect terms_low/B3 id_select

# Bit 1: B2 and B3 take the inverted multiplexer bit ANDed with the inverted
# decode, an AO22 with its B pair on the low tie, which forces the bit high
gate id_data_high AO22x1 A1=terms_high/B2 A2=id_select_n
connect terms_high/B2 id_data_high
connect terms_high/B3 id_data_high
