r23: sign-off of record of release 1.3
======================================

Release 1.3 adds spare cells to the base layers of both levels (run r22), a
lone-lost-event phase to the testbench's flood run, and the change lists'
``recover_threshold L R``, which gives back the SLVT cells that timing does
not need after every other change is routed. This run rebuilt both levels
from an empty build folder at commit c309635 and signed them off with ``make
signoff SIGNOFF_FLAGS=--record``, in 64 minutes on 15 cores::

   SIGNOFF PASS voq_pipe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_engine: 31 passed; not applicable: antenna, faults, record
   every level and every own check ran without a failure

Figures
-------

================================== ================== ==================
Figure                             Run r20 (1.2)      Run r23 (1.3)
================================== ================== ==================
setup at SS, partition / top       +53.4 / +60.2 ps   +53.2 / +62.8 ps
hold at FF, partition / top        +6.4 / +7.3 ps     +7.1 / +6.9 ps
flat setup at SS, ``core_clk`` /   +46.1 / +249.1 ps  +50.9 / +108.1 ps
``fabric_clk``
flat hold at FF                    +8.8 ps            +7.6 ps
flat insertion, skew, ``core_clk`` 392.1 ps, 48.7 ps  390.2 ps, 47.6 ps
flat insertion, skew,              302.2 ps, 31.4 ps  327.9 ps, 31.9 ps
``fabric_clk``
placed cells, partition / top      14,203 / 20,431    14,335 / 21,022
placed cells, block                77,243             78,362
spare cells, partition / top       0 / 0              184 / 469
top repair and hold buffers        1,026 + 56         1,150 + 194
partition hold buffers             330                338
cell area, partition / top         2,208.5 / 3,115.7  2,242.7 / 3,187.7
                                   um2                um2
wire, partition / top              116,723 /          116,989 /
                                   165,950 um         167,974 um
power, partition / block           90.098 / 386.051   90.299 / 387.010
                                   mW                 mW
IR at virus power, top VDD / VSS   1.375 / 1.350%     1.378 / 1.375%
IR at 1.25 times, both levels      2.269 / 2.227%     2.273 / 2.258%
SLVT, partition / top / block      1.7 / 8.4 / 3.5%   1.0 / 1.9 / 1.2%
================================== ================== ==================

The IR figure at 1.25 times adds the two levels' drops (partition 0.440%
and 0.431%) and scales the sum by 1.25.

Spare cells
-----------

``make spare-cells`` on the finished layouts:

.. code-block:: text

   voq_pipe, 7 groups, 184 spare cells (177 free, 0 used)
   spare cell area 23.85 um2, 0.53% of the standard-cell area (4470 um2 of rows less keep-outs),
     1.06% of the cell area without fill, decap and taps (2243 um2)
     sdfhx1    18 free  largest distance   27.0 um at 72.5 72.5
     bufx4      9 free  largest distance   29.5 um at 23.5 0.5
   voq_engine, 32 groups, 469 spare cells (437 free, 0 used)
   spare cell area 54.62 um2, 0.47% of the standard-cell area (11564 um2 of rows less keep-outs),
     1.71% of the cell area without fill, decap and taps (3188 um2)
     sdfhx1    26 free  largest distance   27.9 um at 53.5 117.5  99.9 um in the edge strip
     bufx4     32 free  largest distance   29.2 um at 25.5 198.5

Every other type lies between these, and no point of either level's
standard-cell area is more than 30 um from a free cell of any type (the
flip-flops in the top's edge strip aside, as planned). The "free" counts
leave out the groups' ties. The top holds 13 coverage groups (four of them
at the bus interface, the bridge, the packer and the merge) and 19 edge
groups, two groups fewer than the trial layouts of run r22, since the
coverage grid follows global placement. The spares draw 0.022 mW in the
partition and 0.031 mW at the top at the virus activity, mostly in the clock
pins of the spare flip-flops.

SLVT cells
----------

In release 1.2 the top's SLVT share rose from 3.5% to 8.4% (1,714 cells,
run r20). ``make cell-kinds`` now sorts every SLVT cell by the stage and
repair that chose it. On release 1.2's top, 465 came from synthesis and 708
from the clock tree stage's setup repair, which swaps LVT cells to SLVT on
the paths that the tree makes late. In release 1.1 global route's repair,
which then buffered against switching neighbours, resized those cells again
and took most of them back. Release 1.2 turned that buffering off (run r17),
so nothing after the clock tree stage re-chose the thresholds, and the tree
stage's swaps stayed.

The change lists now end with ``recover_threshold L R``. It tries each SLVT
logic cell on LVT and then on RVT, most setup room first, re-times the paths
through the cell and its drivers, and keeps a swap only where setup keeps
the margin and the level's worst slack, hold keeps its margin and no port
path loses slack. The swaps only slow cells, so hold can only gain, and the
twins keep every wire. To measure it, the same commit was built once more
with the two ``recover_threshold`` lines removed; the layouts up to
``11_finish`` were byte for byte those of this run, and the sign-off's power
check ran on both (TT, the virus activity):

=================================== ============ ============ ============ ============
Figure                              Partition,   Partition,   Top, before  Top, after
                                    before       after
=================================== ============ ============ ============ ============
SLVT logic cells                    324          139          1,026        395
standard-cell leakage               6.35 uW      4.64 uW      19.19 uW     13.07 uW
leakage of SLVT cells               3.59 uW      1.78 uW      12.24 uW     5.72 uW
standard-cell power                 7.673 mW     7.667 mW     6.810 mW     6.789 mW
level power (sign-off)              90.305 mW    90.299 mW    25.833 mW    25.812 mW
worst setup at SS (flow)            +50.9 ps     +50.9 ps     +56.7 ps     +56.7 ps
=================================== ============ ============ ============ ============

Of the partition's swaps, 185 went to LVT and 81 of those on to RVT; at the
top 631 and 296. Leakage falls by 27% and 32%, and the total by less than
0.1%, because leakage is a small part of the power at TT (it is about seven
times larger at SS). The top's level power here is its own cells and
memories, without the partitions. The SLVT cells left at the top come from
synthesis (253), from detailed placement's setup repair (69), from the
clock tree stage's (17) and from the global route stage's repair (56), each on a path that the swap back would
push below the margin.

Hold buffers and clocks
-----------------------

The top keeps 194 hold buffers, 138 more than release 1.2. The change in the
sinks that the spare flip-flops bring moves the register tree's branches, and
most of the new buffers sit on the status memories' write inputs and on the
paths from the admission data ports into the partitions (``make cell-kinds``,
hold buffers by cause); run r22 showed the count moving by tens with any
change of the top's sinks. The earliest ``core_clk`` flip-flop of the flat
block is now a spare, ``spare_08_sdfhx1_0``, at 342.7 ps, which sets the
skew of 47.6 ps.

Flat ``fabric_clk`` setup fell from +249.1 to +108.1 ps, on the bus read
path from ``u_cfg_bridge.pending_pool_q[17]`` to ``u_ahb_regs.hrdata_q[27]``
(reported for this record by the flat timer on the same netlists and
parasitics). The bus interface's region now also holds two spare groups;
the path was not examined further. It keeps 108 ps of slack and was not
changed.

IR
--

The top's worst VDD node is the pins of ``u_pipe3`` at 9.65 mV (9.63 mV in
run r20). Its worst VSS node is new: 9.63 mV at (3.0, 20.5) um, on the
die's west edge below ``u_pipe0``, at a repair buffer of the strip. In run
r20 the worst VSS node was that of ``u_pipe0``, 9.45 mV. The IR report
(Hawkbit-VOQ static IR drop) compares the spots node by node with release
1.2's layouts. Both stay within the top's share of 1.8%, and the sum at
1.25 times within 3%.

Not run here: the hand-off views, made by the release run (run r24).
