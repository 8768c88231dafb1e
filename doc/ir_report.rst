Hawkbit-VOQ static IR drop
==========================

The block takes VDD and VSS from a bump array at 50 um pitch onto the top's M9
and M8 mesh. The top's M7 straps carry the supply down onto each partition's
M6 pins, and the partition's own grid takes it from there to its cells and
register files. The requirement is a static drop of at most 3% of 0.7 V on
each rail at 1.25 times the virus power.

A partition's grid hangs from the top's grid at its pins, so the drops of the
two levels add. The limit is therefore shared out as the integration notes
(Hawkbit-VOQ integration notes, Power) state: 0.6% for a partition and 1.8%
for the top at the virus power. Together that is 2.4%, which becomes 3% at
1.25 times the power. Each level's sign-off configuration holds its share as
its IR limit.

Method
------

The sign-off command's ``ir`` check decides. It solves each rail statically,
with every instance drawing its average power as a constant current:

- The partition is fed with ideal supplies on its 42 M6 pin shapes of each
  rail, as the top's straps feed it.
- The top is fed from the bumps, and each partition draws the power of its
  own sign-off run as one instance.
- The cells' power comes from the testbench's virus run, in which all pipes
  are busy every cycle, the descriptors toggle, the VOQs cross all three
  watermarks both ways, WRED, spills and pool limits act in every pipe, the
  status table's rows and the flow-status cells change in nearly every cycle,
  and AHB-Lite carries a transfer in every fabric cycle (the virus activity
  report, Hawkbit-VOQ virus activity, gives what the run reaches). The
  activity is counted over the run's steady state, from 7,927 to 14,377 ns. It comes from a simulation
  without cell delays, so glitch power is left out.
- The register files have no real power data. Sign-off adds the
  specification's estimates (4 mW for each 128x64 and 1.5 mW for the 32x46)
  to the placeholder figure of their Liberty view, which more than doubles
  them. The figures below are therefore estimates on the high side.

A static solve is linear in current. The drop at 1.25 times the power is
exactly 1.25 times the drop at the virus power, so the figures at 1.25 times
are the sign-off figures multiplied by 1.25. The flow's own solver, which can
scale the power, confirms this (see Flow's solver below).

================================ ============== ============== ==============
Power in the virus run           Partition      Top            Block
================================ ============== ============== ==============
cells                            7.67 mW        6.79 mW        37.46 mW
register files                   82.63 mW       19.02 mW       349.55 mW
partitions                                      361.20 mW
total                            90.30 mW       387.01 mW      387.01 mW
total in release 1.2 (run r20)   90.10 mW       386.05 mW      386.05 mW
total in release 1.1 (run r14)   90.20 mW       386.94 mW      386.94 mW
total in release 1.0 (run r12)   89.97 mW       384.89 mW      384.89 mW
================================ ============== ============== ==============

Each 128x64 register file counts 5.52 mW from Liberty and 4.0 mW from the
specification, and the 32x46 counts 4.97 mW and 1.5 mW. The figures are
those of the sign-off runs of record of release 1.3 (run r23), both of which
passed. Release 1.3's spare cells draw 0.02 mW in each partition and 0.03 mW
at the top, mostly in the spare flip-flops' clock pins, and its partition's
cells draw 0.20 mW more than release 1.2's, its top's own cells 0.15 mW more
(run r23).

Results
-------

The table gives the worst drop of each rail as a share of 0.7 V. "Both" is
the sum of the two levels' worst drops, an upper bound, since the worst spots
of the two levels lie in different places.

=============== ========= ========= ========= ========= ========= ========= =========
VDD             Limit     Sign-off  Limit     Sign-off  Sign-off  Flow      Flow
                at 1.0    at 1.0    at 1.25   at 1.25   at 1.25,  at 1.0,   at 1.25,
                                                        run r20   run r20   run r20
=============== ========= ========= ========= ========= ========= ========= =========
partition       0.6%      0.440%    0.75%     0.550%    0.550%    0.522%    0.653%
top             1.8%      1.378%    2.25%     1.723%    1.719%    1.935%    2.418%
both            2.4%      1.818%    3%        2.273%    2.269%    2.457%    3.071%
=============== ========= ========= ========= ========= ========= ========= =========

=============== ========= ========= ========= ========= ========= ========= =========
VSS             Limit     Sign-off  Limit     Sign-off  Sign-off  Flow      Flow
                at 1.0    at 1.0    at 1.25   at 1.25   at 1.25,  at 1.0,   at 1.25,
                                                        run r20   run r20   run r20
=============== ========= ========= ========= ========= ========= ========= =========
partition       0.6%      0.431%    0.75%     0.539%    0.539%    0.515%    0.643%
top             1.8%      1.375%    2.25%     1.719%    1.688%    1.679%    2.099%
both            2.4%      1.806%    3%        2.258%    2.227%    2.194%    2.742%
=============== ========= ========= ========= ========= ========= ========= =========

The sign-off columns are those of run r23 (release 1.3), beside run r20's
at 1.25 times; the flow's solver was last run on release 1.2's layouts. At
1.25 times the virus power the block's drop is 2.273% on VDD and 2.258% on
VSS, which leaves 0.73 and 0.74 points of the 3% limit. The partition's worst
spot is the profile memory (3.08 mV on VDD at (54.7, 36.9) um), as in every
release. The top's worst VDD spot is the node of ``u_pipe3`` (9.65 mV, 9.63
mV in run r20), which the path from the bumps to its pins sets. Its worst
VSS spot is now on the die's west edge below ``u_pipe0``, 9.63 mV at
(3.0, 20.5) um, just above the node of ``u_pipe0`` (9.47 mV; release 1.2's
worst VSS spot at 9.45 mV). Release 1.3's spots are compared with release
1.2's node by node below (Release 1.3's spare cells). The flow's columns are
its own solver's screen at an assumed activity (see Flow's solver below); on
VDD at 1.25 times it read above 3%, at the packer's cells in the channel
between pipes 2 and 3, where the virus run's activity gives 9.05 mV.

Memory power at the specification's figures
-------------------------------------------

With the specification's figures alone, without the Liberty placeholder, a
partition draws 7.47 + 8 x 4.0 + 1.5 = 40.97 mW, and the block 4 x 40.97 +
6.64 + 2 x 4.0 = 178.50 mW (run r20). Taking the drop in proportion to the
power, which scales the register files' share by their lower figure, gives:

=============== =================== ===================
Level           VDD at 1.0, 1.25    VSS at 1.0, 1.25
=============== =================== ===================
partition       0.200%, 0.250%      0.196%, 0.245%
top             0.636%, 0.795%      0.624%, 0.780%
both            0.836%, 1.045%      0.820%, 1.025%
=============== =================== ===================

These are estimates, not solver runs. The drop at a spot does not scale
exactly with the total. The partition's worst spot sits on the profile memory,
whose drop is mostly its own current, so it falls further than the total.
The cells near (85.5, 32.1) um, whose drop owes more to the cells' own
current, would then lead. On
the layouts of release 1.0 the flow's solver, run on the top with 40.84 mW a
partition, gave 1.10% on VDD and 0.98% on VSS, because there the top's own
cells at its assumed activity lead (see below); it was not run again.

Flow's solver
-------------

The layout flow has its own static solver, run on the final layout of each
level:

.. code-block:: text

   make pipe-ir top-ir PARTITION_MW=90.098
   rm build/pipe/reports/ir_power.txt
   make pipe-ir top-ir PARTITION_MW=90.098 IR_SCALE=1.25

``IR_SCALE`` multiplies the power of every instance, cells, register files and
partitions alike, and the log, ``reports/ir_power.txt`` and
``reports/ir_hot_spots.txt`` give it. The partition's run repeats only when
its layout or scripts change, so you must remove its ``ir_power.txt`` before
you run it at another scale.
``PARTITION_MW`` is the partition's power at the virus power. The scale
applies to it too, so at 1.25 each partition draws 112.62 mW. Without
``PARTITION_MW``, the top takes the partition's own flow estimate at scale 1
from the partition's report.

The flow's solver does not use the virus run. It puts every cell at a
switching activity of 0.2 and the register files at the specification's
figures, so the partition draws 43.27 mW (9.77 mW in cells) and the top's own
logic 21.61 mW (13.61 mW in cells, run r20). Its cells therefore draw more than in the
virus run and its register files less. Its figures are a screen for layout
changes, not the measure of the limit.

The run at 1.25 times gives 1.25 times the drop of the run at 1.0 at every
node of both levels, to the 1 uV resolution of the voltage files, which
confirms the scaling of the sign-off figures (run r12). On the rebuilt top of
run r14 the worst drops of the two runs are in the same ratio (11.93 and
14.92 mV on VDD, 11.80 and 14.75 mV on VSS); the nodes were not compared
there. On the layouts of run r14 the flow's figures lie above the
sign-off's by 0.21 points in the partition and 0.33 points at the top on VDD
at the virus power, and by 0.26 and 0.41 points at 1.25 times. The gap comes from
the flow's higher cell power, which moves its worst spot onto cells: in the
partition the row of cells beside ``memory_clock_buffer_6`` at (86.5, 32.1) um
(4.52 mV on VDD), and at the top the buffers in the north channel near (122.9, 184.4) um
(11.93 mV in run r14, 11.99 mV near (121.9, 182.2) um in run r12). The partition's flow figure
of 0.645% is above its 0.6% share, but only on the estimated activity. At
the virus activity the same spot draws less and the sign-off figure is 0.440%.

On the layouts of run r20 the partition's flow figure falls to 0.522%, with
its hold buffers, and the top's rises to 1.935% on VDD at 1.0 and 2.418% at
1.25 times (16.93 mV), at the packer's registers near (122.7, 184.4) um,
which now stand together at the top of the channel between pipes 2 and 3.
The sum of the two levels' flow figures on VDD at 1.25 times is then 3.071%,
above the limit on the flow's assumed activity alone. The sign-off at the
virus activity reads 9.02 mV there, and 2.269% over both levels at 1.25
times.

Hot spots
---------

Each hot spot in the two tables below was found by one of the two solvers,
cleared by a change to the grid or to the clock-buffer placement, and
measured again with the same solver. The last subsection gives the spots that
release 1.1's virus run moved. Drops are given as recorded, in mV or as a share of
0.7 V. Slack is the worst setup slack at SS and the worst hold slack at FF on
the core clock.

Partition
~~~~~~~~~

========= ================================ ============= ============= ===================================
Run       Spot                             VDD before,   VSS before,   Change
                                           after         after
========= ================================ ============= ============= ===================================
r04       memory clock buffers together    2.00%, 0.42%  1.20%, 0.50%  each memory clock buffer placed
          at a row end beside a memory                                 beside an M5 strap pair
          halo (flow, 43.4 mW)
r07       profile memory                   4.70, 3.08 mV 4.57, 3.01 mV M5 straps over the profile memory at
          ``u_wred.u_profile`` at (54.7,                               a 0.5 um pitch, eight pairs instead
          36.9) um (sign-off, virus run)                               of four
r07       worst of the level               0.671%,       0.653%,       as above
          (sign-off, virus run)            0.440%        0.431%
========= ================================ ============= ============= ===================================

========= ======================== ======================== ================================================
Run       Setup before, after      Hold before, after       Source
========= ======================== ======================== ================================================
r04       not recorded, +45.8 ps   not recorded, +16.5 ps   after: run r03, the flow's routed report at the
                                                            commit that holds the change
r07       +44.6 ps, +50.2 ps       +16.3 ps, +15.0 ps       before: sign-off run r06; after: the sign-off
                                                            ``slack`` check of run r07, on a layout that
                                                            also gained its port buffers
========= ======================== ======================== ================================================

Top
~~~

========= ================================ ============= ============= ===================================
Run       Spot                             VDD before,   VSS before,   Change
                                           after         after
========= ================================ ============= ============= ===================================
r02       clock gate in the north channel, 2.02%, 1.75%  1.77%, 1.56%  M8 and M9 mesh straps from 1.6 to
          the worst of the first grid                                  2.0 um, M7 pitch from 10.8 to
          (flow, placed, 183 mW)                                       5.4 um, M5 straps over the memories
                                                                       from 2.0 to 1.0 um pitch
r04       memory clock buffer at a row end 1.33%, 1.25%  1.63%, 1.18%  each memory clock buffer placed
          away from the straps (flow,                                  beside an M5 strap pair
          195.5 mW)
r09, r10  partitions, worst pin (flow,     15.95,        16.97,        M7 strap pairs over each partition
          89.94 mW a partition)            11.10 mV      11.77 mV      at a 1.344 um pitch instead of one
                                                                       pair every 5.4 um, and nine source
                                                                       rows a bump instead of five
r09, r10  die corners, row ends and fill   14.76 mV, not 16.11,        as above
          (flow)                           recorded      11.60 mV
r09, r10  clock buffers in the north       12.71,        12.57,        as above
          channel (flow)                   11.78 mV      10.31 mV
r09, r10  packer registers in the north    under 12.7,   under 16.1,   as above
          channel (flow)                   11.95 mV      under 11.6 mV
r09, r10  status-table memories (flow)     8.27, 7.40 mV 8.20, 7.39 mV as above
r09, r10  worst of the level (sign-off,    2.73%, 1.37%  2.86%, 1.35%  as above
          virus run)
========= ================================ ============= ============= ===================================

========= ======================== ======================== ================================================
Run       Setup before, after      Hold before, after       Source
========= ======================== ======================== ================================================
r02       -1.2 ps, not recorded    not timed, not recorded  before: run r01, placed; nearest after: run r03,
                                                            routed at the same commit, +32.3 ps and +17.8 ps
r04       not recorded, +32.3 ps   not recorded, +17.8 ps   after: run r03, the flow's routed report at the
                                                            commit that holds the change
r09, r10  +29.3 ps, +36.3 ps       +13.1 ps, +19.2 ps       sign-off runs r09 and r10 (commit fb2a620), top
                                                            on the partition's views
========= ======================== ======================== ================================================

In runs r09 and r10 the top's own paths went from 12.5 ps to 42.3 ps of setup
slack in the flow's report. The placement changed with the new partition
abstract of the same run, so this gain is not due to the grid.

Release 1.1's virus run
~~~~~~~~~~~~~~~~~~~~~~~

The virus run of release 1.1 drives the status table, the packer and the
AHB-Lite registers, which the run of release 1.0 left nearly idle. Both
levels' drops were compared node by node between the sign-off runs r12 and
r14 (the partition's layout is the same in both, the top's was rebuilt for a
one-line RTL change and kept its grid):

========================== ============== ============== ============== ==============
Spot                       VDD, r12       VDD, r14       VSS, r12       VSS, r14
========================== ============== ============== ============== ==============
partition, profile memory  3.08 mV        3.08 mV        3.01 mV        3.02 mV
top, node of ``u_pipe3``   9.60 mV        9.65 mV        6.25 mV        6.28 mV
top, node of ``u_pipe0``   6.34 mV        6.36 mV        9.43 mV        9.46 mV
top, spine between the     3.82 mV        3.77 mV        8.42 mV        9.51 mV
status-table memories,
within 5 um of (128.1,
114.5) um
========================== ============== ============== ============== ==============

The new activity raises the VSS drop over the status table's logic in the
spine by 1.09 mV, which makes it the top's worst VSS spot, 0.05 mV above the
node of ``u_pipe0``. It was not cleared. The top's worst VSS drop can fall by
no more than those 0.05 mV (0.007 points), because the partition's node
follows, and its drop is set by the path from the bumps to the partition's
pins, not by the spine. The level stays at 1.359% against its 1.8% share and
the block at 2.237% against 3% at 1.25 times the power. A change to the
spine's straps would also take routing tracks from the top's most crowded
area. Denser M5 and M6 straps over the status-table logic are the change to
make if the spine's drop must fall.

The top's worst setup and hold slack went from +45.8 and +17.3 ps (run r12)
to +37.2 and +17.5 ps (run r14). That change comes from the rebuilt layout,
not from the grid, which is unchanged.

Release 1.2's placement
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 placed the top's units anew from the data flow and removed most
of the buffers that the flow had added, with the grid unchanged. The spots
were compared node by node between the sign-off runs r14 and r20, each as the
worst node within 5 um of the point (10 um for the two areas of the spine's
west half, 3 um for the profile memory):

================================ ========= ========= ========= =========
Spot                             VDD, r14  VDD, r20  VSS, r14  VSS, r20
================================ ========= ========= ========= =========
partition, profile memory        3.08 mV   3.08 mV   3.02 mV   3.02 mV
top, node of ``u_pipe3``         9.65 mV   9.63 mV   6.28 mV   6.26 mV
top, node of ``u_pipe0``         6.36 mV   6.35 mV   9.46 mV   9.45 mV
top, spine between the status    3.77 mV   4.29 mV   9.51 mV   9.32 mV
memories, (128.1, 114.5) um
top, packer in the channel       8.82 mV   9.02 mV   4.97 mV   4.58 mV
between pipes 2 and 3,
(123.2, 167.1) um
top, bus interface, (10, 99) um  3.70 mV   3.41 mV   5.07 mV   5.40 mV
top, pools, (60, 99) um          4.52 mV   4.37 mV   5.91 mV   5.96 mV
================================ ========= ========= ========= =========

The new placement made one spot worse: the packer, whose cells now stand
together at the top of the channel between pipes 2 and 3 under the
flow-status pins, raised the VDD drop there by 0.20 mV. It was not cleared.
It stays 0.61 mV below the top's worst VDD node, the pins of ``u_pipe3``,
whose drop the path from the bumps sets, so clearing it cannot lower the
level's figure, and the flow's own screen, which puts every cell at an
activity of 0.2, is the only measure that ranks it first (Flow's solver
above). Denser M5 and M6 straps over the top of that channel, or a taller
packer region, are the changes to make if its drop must fall. Every other
spot of the table moved by 0.52 mV or less, and the top's worst drop fell on
both rails. The top's worst setup and hold slack went from +37.2 and +17.5 ps
(run r14) to +60.2 and +7.3 ps (run r20), from the new placement and the
6 ps hold margin, not from the grid.

Release 1.3's spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds spare cells to both levels and gives back SLVT cells, with
the grid unchanged. To compare the spots node by node, release 1.2's layouts
were rebuilt from its commit (b4f1349) on the same machine and its power and
IR checks run again: the sign-off gave exactly run r20's figures (386.051 mW,
1.3751% on VDD and 1.3494% on VSS at the top). Each spot is the worst node
within 5 um of the point (10 um for the spine, the bus interface and the
pools, 3 um for the profile memory), on both rails, release 1.2 against run
r23:

================================ ========= ========= ========= =========
Spot                             VDD, 1.2  VDD, r23  VSS, 1.2  VSS, r23
================================ ========= ========= ========= =========
partition, profile memory        3.08 mV   3.08 mV   3.02 mV   3.02 mV
top, node of ``u_pipe3``         9.63 mV   9.65 mV   6.26 mV   6.27 mV
top, node of ``u_pipe0``         6.35 mV   6.36 mV   9.45 mV   9.47 mV
top, west edge below             2.78 mV   3.17 mV   9.21 mV   9.63 mV
``u_pipe0``, (3.0, 20.5) um
top, spine between the status    5.58 mV   5.38 mV   9.32 mV   8.43 mV
memories, (128.1, 114.5) um
top, packer in the channel       9.02 mV   9.05 mV   4.58 mV   5.20 mV
between pipes 2 and 3,
(123.2, 167.1) um
top, bus interface, (10, 99) um  3.41 mV   3.46 mV   5.40 mV   5.04 mV
top, pools, (60, 99) um          4.20 mV   4.04 mV   5.41 mV   5.77 mV
================================ ========= ========= ========= =========

One spot became the top's worst VSS node: the strip on the die's west edge
below ``u_pipe0``, where two repair buffers now stand within 8 um of the
node (one logic cell in release 1.2), rose from 9.21 to 9.63 mV and passed
the node of ``u_pipe0`` by 0.16 mV. It was not cleared. It lies 0.35 points below the top's share of
1.8%, and the sum of both levels at 1.25 times stays at 2.258%. Straps
added along that edge on M5 and M6, or the strip's buffers moved inward,
are the changes to make if it must fall. The spine's VSS spot fell by
0.89 mV and the packer's rose by 0.62 mV; every other spot moved by
0.4 mV or less. The spares draw 0.02 and 0.03 mW, so the change comes from
the cells that moved around them and the new hold buffers, not from the
spares themselves.

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 changes the function in metal and vias on release 1.3's
layouts, with the grid unchanged. In its sign-off runs of record (run r26)
the partition's worst drops are those of release 1.3 (0.440% on VDD and
0.431% on VSS, at the profile memory), and the top's are 1.379% on VDD at
the node of ``u_pipe3`` and 1.375% on VSS at the west edge below
``u_pipe0``, the same nodes within 0.02 mV. At 1.25 times the virus power the
block's drop is 2.273% on VDD and 2.258% on VSS. The 38 used spares now
switch, and the block draws 0.02 mW more (387.03 mW); no node of the top
moved by more than 0.1 mV on either rail, so no hot spot is new.

The records leave some figures out. Slack before the clock-buffer move of run
r04 was not recorded at either level, nor the slack on the placed top right
after the grid change of run r02. Run r02 gives the level's worst drop, not
the clock gate's own, and run r09 gives no VDD figure for the die corners
after the change. All drops before run r06 rest on the flow's estimated power,
not on the virus run.

Pictures
--------

``make pipe-ir-picture top-ir-picture`` draws both rails' drop over the
straps from the last sign-off IR run, and the pictures are kept as
``runs/pipe_ir_drop.png`` and ``runs/top_ir_drop.png``, drawn from run r23.
They show the drop at the virus power. At 1.25 times every value is 1.25 times larger.

.. figure:: ../runs/pipe_ir_drop.png

   Static drop of VDD and VSS in the partition at the virus power.

.. figure:: ../runs/top_ir_drop.png

   Static drop of VDD and VSS at the top at the virus power.
