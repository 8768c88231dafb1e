Runs
====

Each row is one run of the flow that decided something. Slack is the flow's
own report at the slow corner (setup) and the fast corner (hold), in ps, after
the stage named; extraction is the flow's own until the sign-off runs. Area is
the die outline in um. Records of the runs are the files beside this one.

==== ============ ============ ================= ============ ========== ========== ========= ===== ================
Run  Level        Stage        Commit            WNS core/fab TNS        Hold       Overflow  DRC   Area
==== ============ ============ ================= ============ ========== ========== ========= ===== ================
r01  voq_pipe     placement    0b8fe8b           +52 / +221   0          n/a        n/a       n/a   109.3 x 73.4
r01  voq_engine   placement    0b8fe8b           -1.2 / +255  -1.2       n/a        n/a       n/a   240.2 x 198.7
r02  voq_engine   placement IR 5eda03a           n/a          n/a        n/a        n/a       n/a   240.2 x 198.7
r03  voq_pipe     route        5eda03a           +46 / +222   0          +17 / +17  0         0     109.3 x 73.4
r03  voq_engine   route        5eda03a           +32 / +119   0          +18 / +21  0         0     240.2 x 198.7
r04  voq_engine   route IR     5eda03a           n/a          n/a        n/a        n/a       n/a   240.2 x 198.7
r05  voq_pipe     route        POOL_COUNT 20     +37 / +221   0          +18 / +15  0         0     109.3 x 73.4
r05  voq_engine   route        POOL_COUNT 20     +32 / +187   0          +18 / +21  0         0     240.2 x 198.7
r06  voq_pipe     sign-off     a0f65aa           +44.6 / +208 0          +16.3      0         0     109.3 x 73.4
r07  voq_pipe     sign-off*    ba6c1f6           +50.2        0          +15.0      0         0     109.3 x 73.4
r07  voq_engine   sign-off*    ba6c1f6           +29.3        0          +13.1      1 edge    0     240.2 x 198.7
r07  flat         flat timing  ba6c1f6           +31.1 / n/a  0          +16.9      n/a       n/a   n/a
r08  voq_pipe     sign-off     ff6e17e           +50.2        0          +15.0      0         0     109.3 x 73.4
r09  voq_engine   sign-off     7bedf17           +29.3        0          +13.1      1,162 *   0     240.2 x 198.7
r10  voq_engine   sign-off     fb2a620           +36.3        0          +19.2      0         28    240.2 x 198.7
r10  voq_engine   sign-off     f9adb31           +37.1        0          +16.8      0         0      240.2 x 198.7
r10  flat         flat timing  f9adb31           +36.3 / +180 0          +16.9      n/a       n/a   n/a
r11  voq_pipe     make signoff 7cfc758           +50.2        0          +15.0      0         0     109.3 x 73.4
r11  voq_engine   make signoff 7cfc758           +37.1        0          +16.8      0         0     240.2 x 198.7
r12  voq_pipe     sign-off     0685a38           +46.5        0          +14.5      0         0     109.3 x 73.4
r12  voq_engine   sign-off     0685a38           +45.8        0          +17.3      0         0     240.2 x 198.7
r12  flat         flat timing  0685a38           +35.2 / +139 0          +16.1      n/a       n/a   n/a
r13  voq_pipe     release      1cf3cc0           +46.5        0          +14.5      0         0     109.3 x 73.4
r13  voq_engine   release      1cf3cc0           +45.8        0          +17.3      0         0     240.2 x 198.7
r14  voq_pipe     sign-off     4655547           +46.5        0          +14.5      0         0     109.3 x 73.4
r14  voq_engine   sign-off     4655547           +37.2        0          +17.5      0         0     240.2 x 198.7
r14  flat         flat timing  4655547           +32.0 / +161 0          +16.1      n/a       n/a   n/a
r15  voq_pipe     release      71f7d8e           +46.5        0          +14.5      0         0     109.3 x 73.4
r15  voq_engine   release      71f7d8e           +37.2        0          +17.5      0         0     240.2 x 198.7
r16  both         causes       layouts of r14    n/a          n/a        n/a        n/a       n/a   n/a
r17  voq_engine   route        trial west        +44.4 / n/a  0          +7.0       0         0     240.2 x 198.7
r17  voq_engine   route        no regions        +38.9 / n/a  0          +7.9       0         0     240.2 x 198.7
r18  voq_pipe     sign-off     a8cc3e4           +53.0        0          +5.0       0         0     109.3 x 73.4
r18  voq_engine   sign-off     a8cc3e4           +55.6        0          +7.8       0         0     240.2 x 198.7
r18  flat         flat timing  a8cc3e4           +46.1 / +204 0          +7.0       n/a       n/a   n/a
r19  both         release *    c203483           n/a          n/a        n/a        n/a       n/a   n/a
r20  voq_pipe     sign-off     aca26a4           +53.4        0          +6.4       0         0     109.3 x 73.4
r20  voq_engine   sign-off     aca26a4           +60.2        0          +7.3       0         0     240.2 x 198.7
r20  flat         flat timing  aca26a4           +46.1 / +249 0          +8.8       n/a       n/a   n/a
r21  voq_pipe     release      05d4f2e           +53.4        0          +6.4       0         0     109.3 x 73.4
r21  voq_engine   release      05d4f2e           +60.2        0          +7.3       0         0     240.2 x 198.7
r22  voq_pipe     change stage 3d681ba           +50.8        0          +7.1       0         0     109.3 x 73.4
r22  voq_engine   change stage 3d681ba           +60.3        0          +7.8       0         0     240.2 x 198.7
r23  voq_pipe     sign-off     c309635           +53.2        0          +7.1       0         0     109.3 x 73.4
r23  voq_engine   sign-off     c309635           +62.8        0          +6.9       0         0     240.2 x 198.7
r23  flat         flat timing  c309635           +50.9 / +108 0          +7.6       n/a       n/a   n/a
r24  voq_pipe     release      f46ae75           +53.2        0          +7.1       0         0     109.3 x 73.4
r24  voq_engine   release      f46ae75           +62.8        0          +6.9       0         0     240.2 x 198.7
r25  voq_pipe     metal change d7e2f53           +50.2 / +240 0          +7.1       n/a       0     109.3 x 73.4
r25  voq_engine   metal change d7e2f53           +56.7 / +108 0          +7.0       n/a       0     240.2 x 198.7
r26  voq_pipe     sign-off     60309a1 (1.3.1)   +53.1        0          +7.1       0         0     109.3 x 73.4
r26  voq_engine   sign-off     60309a1 (1.3.1)   +62.8        0          +6.9       0         0     240.2 x 198.7
r26  flat         flat timing  60309a1 (1.3.1)   +50.2 / +108 0          +6.8       n/a       n/a   n/a
r27  voq_pipe     release      60309a1 (1.3.1)   +53.1        0          +7.1       0         0     109.3 x 73.4
r27  voq_engine   release      60309a1 (1.3.1)   +62.8        0          +6.9       0         0     240.2 x 198.7
r28  voq_pipe     release      7589107 (1.3)     +53.2        0          +7.1       0         0     109.3 x 73.4
r28  voq_engine   release      7589107 (1.3)     +62.8        0          +6.9       0         0     240.2 x 198.7
r28  voq_pipe     release      7589107 (1.3.1)   +53.1        0          +7.1       0         0     109.3 x 73.4
r28  voq_engine   release      7589107 (1.3.1)   +62.8        0          +6.9       0         0     240.2 x 198.7
r29  voq_pipe     make signoff 407d135 (1.3.2)   +50.9        0          +8.0       0         0     109.3 x 73.4
r29  voq_engine   make signoff 407d135 (1.3.2)   +40.3        0          +7.6       0         0     240.2 x 198.7
==== ============ ============ ================= ============ ========== ========== ========= ===== ================

Run r05 is at the commit that sets ``POOL_COUNT`` to 20. Rows marked with a
star are the sign-off command's ``slack`` check alone, not a whole run; the
top's figure is on the partition's views. DRC here is the router's own count
until run r07; from run r08 on, rows named sign-off are whole sign-off runs,
their slack is the sign-off command's (setup at SS, hold at FF, the top on the
partition's views), the overflow column gives the sign-off router checker's
markers (starred where they were not overflow but keepout faults), and DRC is
the kit's deck. ``runs/signoff.csv`` holds the figures of the last recorded
run of each level, written by ``signoff run --record``. Runs r13, r15, r21 and r24 are ``make
signoff`` with the release bars in a fresh checkout, then ``make handoff``.
Run r16 measured release 1.1's layouts and rebuilt nothing. Run r17's rows are
the flow's own report of two of its placement trials (its record gives all
of them). Run r19 (starred) rebuilt run r18's layouts byte for byte in a
fresh checkout and was stopped before the end of its sign-off. Run r22's rows
are the flow's change stage report of the chosen spare-cell layouts (its
record gives every trial). Run r25's rows are the
metal change stage's own report on its extracted wires, with the router's
marker count as DRC. Run r26's rows are the sign-off of record of release
1.3.1's change in its own configurations (``make metal-signoff``); its commit
holds the figures that the run recorded. Run r27 is that target with the
release bars in a fresh checkout, then ``make metal-handoff``. Run r28 is
``make signoff`` and then ``make metal-signoff``, both with the release bars,
in one fresh checkout, then ``make metal-handoff``.

Releases are listed by commit, with the runs that give their figures, in
``runs/releases.rst``.
