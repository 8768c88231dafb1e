r20: port budgets from the extracted wires, the table and packer by their pins, and the sign-off of record of release 1.2
=========================================================================================================================

Run r18 signed off a first layout of release 1.2. Run r17's later trials
showed that its status-table and packer regions cost wire, so the table's
region now ends at the spine and the packer's takes the top 40 um of the
channel under the flow-status pins (run r17). This run records that layout
and the fix to the flow's port timing that it needed, and signs both levels
off with ``make signoff SIGNOFF_FLAGS=--record`` at commit aca26a4.

Port budgets on the extracted wires
-----------------------------------

The first top of the new regions passed the flow's change stage with +8.1 ps
of hold at the fast corner, and failed the sign-off's ``slack`` check::

   FAIL  slack        40 of 42 items passed
   figures: period_ns=1 setup_slack_ns=0.058289 hold_slack_ns=-0.001703
   func FF -1.7 fs_credit -> u_fs_packer.credit_return_q
   func FF -0.4 p1_deq_data[36] -> u_pipe1

Every failing path came from an input port. A port's budget counts from the
register nearest the mean clock arrival, which the constraints pick when
they are read. Each stage reads them when it opens the database, so the
change stage picked that register on estimated wires and kept it after it
read the extracted ones; the sign-off picks it on the extracted wires. On
``fs_credit`` the two registers' clocks differed by about 10 ps at FF.
``make hold-margin`` showed the same: on this layout the flow read up to
12.7 ps better than the sign-off at FF on endpoints within 50 ps of failing,
nearly all of them port paths. A hold margin of 13 ps at the top still left
+0.9 ps at sign-off.

The change stage and the hold margin script now read the layout's
parasitics before the constraints and again after them, as the sign-off
does (``layout_parasitics`` in ``flow/open.tcl``), and both change lists
start with ``repair hold``, so that the port paths that the routing stage
left short on estimated wires are repaired on the extracted ones before the
removal. The hold margin stays 6 ps.

========== ========== ======= ===== ==== ====== =================== =========
Level      Mode, cor. Matched Worst 99%  Median Within 50 ps, worst Sign-off
                                                                    hold
========== ========== ======= ===== ==== ====== =================== =========
voq_pipe   func FF    6,920   4.8   2.8  0.6    3.6                 +6.4 ps
voq_pipe   func SS    6,920   9.9   6.9  1.4    2.9                 +15.1 ps
voq_engine func FF    9,132   9.0   5.3  0.7    3.3                 +7.3 ps
voq_engine func SS    9,132   22.3  11.6 1.6    2.9                 +24.6 ps
========== ========== ======= ===== ==== ====== =================== =========

Differences are the flow's hold slack less the sign-off's, in ps, on the
endpoints that the change list did not touch. On the endpoints within 50 ps
of failing the flow now reads at most 3.6 ps better than the sign-off,
inside the 6 ps margin. The larger differences lie on long paths, about 4%
of their arrival.

Layout
------

========================= =================== ===================
Figure                    voq_pipe            voq_engine
========================= =================== ===================
hold buffers, before and  361, 330            143, 56
after the change list
touched nets              236                 278
flow hold at FF, before   +5.7, +7.0 ps       +8.8, +8.0 ps
and after
flow setup at SS          +46.1 ps            +59.5 ps
routed wire               116,723 um          165,950 um
router markers            0                   0
========================= =================== ===================

The partition's hold at FF before the change list now reads 5.7 ps, against
7.1 ps on estimated port budgets, and ``repair hold`` took it back above the
margin. The scan chains were ordered as in run r18: at the top 2,692 of 2,881
``core_clk`` links stay within a clock leaf and 124 run between groups
(1,169 and 1,616 as stitched), in the partition 2,789 and 188. The top's
scan enable tree has 127 buffers and one hold buffer ahead of it.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt nothing, signed both levels
off and ran every own check, in 46 minutes::

   SIGNOFF PASS voq_pipe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_engine: 31 passed; not applicable: antenna, faults, record
   every level and every own check ran without a failure

================================== ================== ==================
Figure                             Run r14            Run r20
================================== ================== ==================
setup at SS, partition / top       +46.5 / +37.2 ps   +53.4 / +60.2 ps
hold at FF, partition / top        +14.5 / +17.5 ps   +6.4 / +7.3 ps
flat setup at SS / hold at FF      +32.0 / +16.1 ps   +46.1 / +8.8 ps
flat insertion, skew, ``core_clk`` 414.6 ps, 67.9 ps  392.1 ps, 48.7 ps
placed cells, partition / top      15,068 / 28,722    14,203 / 20,431
placed cells, block                88,994             77,243
top repair and hold buffers        6,905 + 2,562      1,026 + 56
partition hold buffers             1,206              330
hold buffers on scan links,        712 / 1,993        3 / 5
partition / top
top ``scan_en`` buffers, latency   731, up to         128, 158.0 to
at SS                              1,346.8 ps         501.1 ps
cell area, partition / top         2,273.8 / 3,748.1  2,208.5 / 3,115.7
                                   um2                um2
wire, partition / top              119,096 /          116,723 /
                                   164,036 um         165,950 um
power, partition / block           90.200 / 386.943   90.098 / 386.051
                                   mW                 mW
IR at virus power, top VDD / VSS   1.379 / 1.359%     1.375 / 1.350%
IR at 1.25 times, both levels      2.273 / 2.237%     2.269 / 2.227%
SLVT, partition / top / block      1.7 / 3.5 / 2.3%   1.7 / 8.4 / 3.5%
================================== ================== ==================

Power by kind at the virus activity, in mW (``make cell-kinds``); the top's
rows leave out its four partitions:

========== ==== ======== ===== ========= ===== ====== ===== ===== ===========
Level      Run  Memories Clock Registers Logic Repair Hold  Port  Scan enable
========== ==== ======== ===== ========= ===== ====== ===== ===== ===========
voq_pipe   r14  82.631   1.703 3.904     0.977 0.750  0.141 0.094 0
voq_pipe   r20  82.632   1.701 3.895     0.975 0.763  0.036 0.095 0
voq_engine r14  19.029   1.668 2.982     0.628 1.390  0.193 0.252 0
voq_engine r20  19.025   1.712 3.160     0.933 0.536  0.009 0.285 0.000
========== ==== ======== ===== ========= ===== ====== ===== ===== ===========

The top's own cells draw 25.66 mW against 26.14 mW. Its added buffers draw
1.01 mW less, and its logic and registers 0.48 mW more: where a buffer went,
the wire behind it is now switched by the logic or register that drives it.
The scan enable tree draws nothing at the virus activity, in which
``scan_en`` is held at 0.

The top's 1,026 repair buffers come from detailed placement's repair (782,
median fanout 7 and 80.7 um of wire for its slew buffers) and from the clock
tree stage (244). The partition's 606 are those of release 1.1's placement
passes, which it keeps (run r17).

IR
--

The top's worst drops are the partitions' nodes, as before, and both fell a
little: ``u_pipe3`` 9.63 mV on VDD (9.65 in run r14) and ``u_pipe0`` 9.45 mV
on VSS (9.46). The spine's VSS spot over the status table, the top's worst
in run r14 at 9.51 mV, reads 9.32 mV. The packer now stands at the top of the
channel between pipes 2 and 3, and the VDD drop there rose from 8.82 to
9.02 mV near (123.2, 167.1) um, 0.61 mV below the level's worst. The bus
interface's and the pools' areas changed by 0.4 mV or less. The partition's
worst spot is its profile memory, 3.08 mV on VDD as before. The IR report
(Hawkbit-VOQ static IR drop) records the spots.

Not run here: the hand-off views, made by the release run (run r21).
