# Metal change that puts two spares in series with the D input of
# wred_hit_e5, the partition's worst setup path
gate late_n NAND2x1 A=u_wred.wred_hit_e5/D B=tie1
gate late INVx2 A=late_n
connect u_wred.wred_hit_e5/D late
