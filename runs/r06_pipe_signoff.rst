r06: first whole sign-off of the partition
==========================================

The first whole sign-off run of ``voq_pipe`` was made on the layout of run r05
(``POOL_COUNT`` 20), with the sign-off configuration at commit a0f65aa. It
ended in SIGNOFF FAIL: 20 checks passed and eight failed.

Timing, routing, DRC and LVS passed. The worst setup slack is 44.6 ps at SS
(``u_state.forward1_e4`` to ``u_state.candidate_e5[22]``, the one-ahead
depth loop), and the worst hold slack 16.3 ps at FF. Register clock arrival is
207 ps at SS with 18.9 ps of skew, and the port registers lie within 12 ps of
the mean. Line coverage is 99.1% and branch coverage 98.4%. The virus run
gives 89.3 mW for one partition, of which 82.6 mW is in the register files.

====================== ================================================================ ===============================
Check                  Report                                                           Cause and next step
====================== ================================================================ ===============================
structure              30 unread inputs: ``deq_data[49]`` and 29 more                   reserved bits; now listed
crossings              282 crossings with no entry                                      entries now written
electrical             26 ports meet logic with no buffer: ``adm_valid``, ``cfg_ready``  the flow buffers no port yet
ir                     0.671% on VDD, 0.653% on VSS (limit 0.6%), at the profile memory  straps around it
gatesim                every run fails at time 0 on the top's ``fs_packer`` assertion   assertions act before reset
mutants                23 of 30 and 12 of 20 caught                                     tests of the pending bits
rtl                    1,072 registers differ                                           layout older than the RTL
record                 no row in ``runs/signoff.csv``                                   record once clean
====================== ================================================================ ===============================

The IR figure with the virus activity is higher than the flow's estimate of
run r04 (0.42% and 0.50%), because the flow assumed an activity of 0.2 and
43 mW per partition, against 89 mW here. The top's IR estimate must therefore be
redone with the virus power before it can be trusted.
