Hawkbit-VOQ timing report
=========================

This report gives the timing of both levels as signed off and of the block
timed flat across the hierarchy, and then the margin that remains against each
target. The constraints, derates and exceptions that it rests on are described
in the constraints document (Hawkbit-VOQ constraints).

Sources
-------

Every figure names the run it comes from. The sign-off runs of record are run
r20 of each level (release 1.2). The project's own checks ran on the same
routed layouts, the final ``12_eco`` stage of both levels, which the sign-off
runs read. Both levels' layouts are new in release 1.2: the chains are
ordered by clock leaf, the hold margin is 6 ps and the change stage removes
the hold buffers that no path needs, and the top's units are placed from the
data flow with a scan enable tree of their own. Release 1.1's figures (run
r14) stand beside them in the margin table.

=================== =============================================================================
Source              What it gives
=================== =============================================================================
r20 ``voq_pipe``    the partition's whole sign-off run, SIGNOFF PASS: slack in ``func`` and
                    ``shift`` at SS, TT and FF, clock arrival and skew, exceptions, IR, size
r20 ``voq_engine``  the top's whole sign-off run, SIGNOFF PASS, with each partition timed by
                    its Liberty views
r20 flat            ``make flat-timing``: both levels' routed netlists and parasitics timed as
                    one, in ``func`` and ``shift`` at SS and FF, with insertion and skew at SS
r20 scan enable     ``make scan-enable-timing``: the paths from ``scan_en`` of each level on its
                    own, in ``shift`` at SS, TT and FF
r20 own checks      ``make slvt-share``, ``make pipe-check-floorplan``, ``make cell-kinds``, the
                    ``make hold-margin``, the flow's global route and detailed route logs of
                    both levels
=================== =============================================================================

Flat timing was not run at TT. The flat logs give the worst slack of each
clock but name no path, so the flat paths named below were reported for this
report by the same timer on the same netlists, parasitics and constraints.

Both levels are timed at 5% derate on every cell and net, and 10% on the
register files, whose timing views are typical only. Every path that touches a
register file is therefore an estimate.

Setup and hold
--------------

Setup is the worst of the register and output checks, as the sign-off figure
takes it. In ``shift`` every port has 4,000 ps of a 10 ns period, so the worst
setup path of that mode is a crossing bound of 1,000 ps between the two
clocks. No endpoint fails at any level, mode or corner, so the total negative
slack is 0 everywhere.

============ ======= ====== ============ ========== =========== ========= ========
Level        Mode    Corner Setup WNS ps Setup TNS  Hold WNS ps Hold TNS  Run
============ ======= ====== ============ ========== =========== ========= ========
voq_pipe     func    SS     +53.4        0          +15.1       0         r20
voq_pipe     func    TT     +150.4       0          +10.9       0         r20
voq_pipe     func    FF     +196.3       0          +6.4        0         r20
voq_pipe     shift   SS     +396.2       0          +15.1       0         r20
voq_pipe     shift   TT     +604.0       0          +10.9       0         r20
voq_pipe     shift   FF     +712.1       0          +6.4        0         r20
voq_engine   func    SS     +60.2        0          +24.6       0         r20
voq_engine   func    TT     +223.7       0          +15.2       0         r20
voq_engine   func    FF     +300.7       0          +7.3        0         r20
voq_engine   shift   SS     +187.8       0          +24.6       0         r20
voq_engine   shift   TT     +462.6       0          +15.2       0         r20
voq_engine   shift   FF     +610.7       0          +7.3        0         r20
flat         func    SS     +46.1        0          +24.7       0         r20 flat
flat         func    FF     +281.2       0          +8.8        0         r20 flat
flat         shift   SS     +177.3       0          +24.7       0         r20 flat
flat         shift   FF     +604.9       0          +8.8        0         r20 flat
============ ======= ====== ============ ========== =========== ========= ========

The flat runs timed 36,665 setup and 35,684 hold endpoints in ``func``, and
68,807 and 51,755 in ``shift``. Per clock, the flat worst setup slack at SS is
+46.1 ps on ``core_clk`` and +249.1 ps on ``fabric_clk``. Hold is lower than
in release 1.1 at every level, because the hold margin fell from 15 to 6 ps
and the change stage removed the hold buffers that kept more than that.

Worst paths
~~~~~~~~~~~

The start and end points are those of the runs' path reports. "SI" marks a
scan input, which is timed for hold in both modes.

.. list-table::
   :header-rows: 1
   :widths: 13 9 9 18 51

   * - Level, mode
     - Check
     - Corners
     - Slack ps
     - Start point to end point
   * - voq_pipe func
     - setup
     - SS, TT, FF
     - +53.4, +150.4, +196.3
     - input ``evt_ready`` to ``u_watermark.u_events.body_count[2]``
   * - voq_pipe both
     - hold
     - SS, TT, FF
     - +15.1, +10.9, +6.4
     - input ``deq_data[22]`` to ``u_dequeue_buffer.g_entry[1].stored[22]``
   * - voq_pipe shift
     - setup
     - SS, TT, FF
     - +396.2, +604.0, +712.1
     - ``u_profile_write.held_row[2]`` (``fabric_clk``) to
       ``u_wred.profile_e3[2]`` (``core_clk``), crossing bound
   * - voq_engine func
     - setup
     - SS, TT
     - +60.2, +223.7
     - input ``p2_adm_ready`` to the partition pin ``u_pipe2/adm_ready``
   * - voq_engine func
     - setup
     - FF
     - +300.7
     - the partition pin ``u_pipe1/deq_ready`` to output ``p1_deq_ready``
   * - voq_engine both
     - hold
     - SS
     - +24.6
     - ``u_pool_counters.hit_q[3]`` to ``u_pool_counters.count_q[173]``
   * - voq_engine both
     - hold
     - TT
     - +15.2
     - input ``ahb_hwdata[12]`` to ``u_ahb_regs.wm1_q[12]``
   * - voq_engine both
     - hold
     - FF
     - +7.3
     - input ``p1_enq_data[7]`` to the partition pin ``u_pipe1/enq_data[7]``
   * - voq_engine shift
     - setup
     - SS, TT, FF
     - +187.8, +462.6, +610.7
     - ``u_cfg_bridge.held_index_q[1]`` (``fabric_clk``) to
       ``u_pool_counters.snapshot_q[5]`` (``core_clk``; ``held_index_q[3]``
       at FF), crossing bound
   * - flat func
     - setup
     - SS
     - +46.1
     - ``u_pipe0/u_wred.forward1_e5`` to ``u_pipe0/u_wred.average_e6[6]``
   * - flat func
     - setup
     - FF
     - +281.2
     - ``u_pipe1/u_core_reset/rst_n_out`` to output ``p1_deq_ready``
   * - flat both
     - hold
     - SS, FF
     - +24.7, +8.8
     - ``u_pool_counters.hit_q[3]`` to ``u_pool_counters.count_q[173]`` SI
   * - flat shift
     - setup
     - SS, FF
     - +177.3, +604.9
     - ``u_cfg_bridge.held_index_q[1]`` to ``u_pool_counters.snapshot_q[5]``
       (``held_index_q[3]`` at FF), crossing bound

The worst paths between registers come next. In the partition it is
the average's forward, ``u_wred.forward1_e5`` to ``u_state.entry_e6[36]``
and ``u_wred.average_e6[12]`` at +54.1 ps. At the top it is the pool
counters, ``u_pool_counters.count_q[179]`` to ``u_pool_counters.count_q[178]``
at +77.9 ps. The top's run also reports the minimum period of the partition's
view at its clock pin, with +46.1 ps at SS.

Clock insertion and skew
------------------------

Insertion is the clock arrival at each flip-flop, from the level's clock port
at the sign-off runs and from the block's clock port in the flat run. Skew is
the greatest arrival less the least, and the table gives the least and the
greatest insertion. Memories and clock gates are left out, and the top's rows
count its own flip-flops without the partitions'.
Both modes build the same trees, so ``shift`` gives the same figures as
``func``. Port skew is the sign-off's largest distance of a port register's
arrival from their mean, in ``func``.

=========== ============ ====== ========== ============ ======== ======== ========== ========
Level       Clock        Corner Flip-flops Insertion ps Mean ps  Skew ps  Port skew  Run
=========== ============ ====== ========== ============ ======== ======== ========== ========
voq_pipe    core_clk     SS     3,011      196.8, 218.6 210.0    21.9     7.8        r20
voq_pipe    core_clk     TT     3,011      137.4, 154.3 147.1    16.9     6.6        r20
voq_pipe    core_clk     FF     3,011      103.3, 118.3 111.9    14.9     5.8        r20
voq_pipe    fabric_clk   SS     59         124.2, 135.3 133.2    11.1     8.9        r20
voq_pipe    fabric_clk   TT     59         86.0, 93.3   91.7     7.2      5.6        r20
voq_pipe    fabric_clk   FF     59         64.6, 70.3   69.0     5.7      4.3        r20
voq_engine  core_clk     SS     2,890      333.1, 363.1 345.2    30.0     14.1       r20
voq_engine  core_clk     TT     2,890      234.9, 254.7 243.3    19.8     7.5        r20
voq_engine  core_clk     FF     2,890      179.1, 194.9 185.7    15.9     5.3        r20
voq_engine  fabric_clk   SS     948        259.0, 278.5 269.5    19.5     10.5       r20
voq_engine  fabric_clk   TT     948        183.9, 197.4 191.0    13.5     7.1        r20
voq_engine  fabric_clk   FF     948        141.4, 152.3 147.1    11.0     5.7        r20
flat        core_clk     SS     14,934     343.3, 392.1          48.7                r20 flat
flat        fabric_clk   SS     1,184      270.9, 302.2          31.4                r20 flat
=========== ============ ====== ========== ============ ======== ======== ========== ========

The sign-off limits port skew to 50 ps on ``core_clk`` and 62.5 ps on
``fabric_clk`` in ``func``. In ``shift`` it counts the scan ports' registers
too, and the top's ``core_clk`` figure rises to 45.0 ps against a limit of
500 ps.

Flat, the latest ``core_clk`` flip-flop is
``u_fs_packer.g_entry[1].entry_data_q[4]`` at the top, at 392.1 ps, and the
earliest is ``u_pipe2/u_state.entry_e6[28]``, at 343.3 ps. The latest in each
partition lies between 366.2 ps (``u_pipe2``) and 368.5 ps (``u_pipe0``). On
``fabric_clk`` the latest is ``u_ahb_regs.g_limit[18].limit_q[17]`` at
302.2 ps. The flat timer's late arrivals run above the sign-off's figures on
the same level (392.1 against 363.1 ps at the top), since they add the load
of the partitions' clock pins and trees.

In release 1.1 the gated branch of ``u_fs_packer`` entry 9 set the top's
skew at 61.8 ps at SS. With the packer at the top of the channel under the
flow-status pins, the top's own ``core_clk`` skew is 30.0 ps; the branches
were not examined one by one again.

Scan enable
-----------

``scan_en`` is timed in ``shift`` with its 4,000 ps input budget at the 10 ns
shift period, into the scan enable pin of every scan flip-flop, against the
flip-flop's own clock. Latency runs from the port to the pins, least and
greatest.

========== ====== ============ =========== ============== ======= ================= ================
Level      Corner Setup WNS ps Hold WNS ps Latency ps     Buffers Sign-off setup ps Sign-off hold ps
========== ====== ============ =========== ============== ======= ================= ================
voq_pipe   SS     +5,179.0     +78.2       139.1, 612.6   122     +5,186.1          +77.6
voq_pipe   TT     +5,440.3     +54.3       95.8, 414.5    122     +5,443.4          +54.4
voq_pipe   FF     +5,582.6     +37.3       70.9, 307.8    122     +5,583.9          +36.4
voq_engine SS     +4,782.6     +80.2       158.0, 501.1   128     +4,785.2          +78.0
voq_engine TT     +5,161.8     +54.8       109.6, 350.7   128     +5,163.8          +54.7
voq_engine FF     +5,364.3     +39.7       83.2, 272.0    128     +5,363.8          +36.8
flat       SS     +4,616.7     +69.2       158.0, 1,031.7 616     not timed         not timed
flat       FF     +5,275.2     +39.1       83.2, 534.8    616     not timed         not timed
========== ====== ============ =========== ============== ======= ================= ================

The first six rows are the scan enable timing of run r20 and the last two the
flat run. The sign-off columns are the worst ``scan_en`` paths of the r20
sign-off runs, which time no flat block. The flat run times 16,071 scan
flip-flops. The top's 128 buffers are its designed tree, 127 buffers in
groups of at most 44 pins, a trunk along the spine, a buffer at the port and
a branch to each partition (``flow/scan_enable_tree.tcl``), and one hold
buffer that repair put ahead of the port buffer. In release 1.1 repair had
strung 731 buffers along the spine, with a latency of up to 1,346.8 ps at SS.
The worst setup endpoint is ``u_pipe1/scan_en`` at the top, at the end of the
trunk. At the top, the partitions' pins see ``scan_en`` 171.6 to 419.3 ps
after the port at SS. The partition's own distribution is repair's, as in
release 1.1.

Timing exceptions
-----------------

Each level's sign-off files hold 11 exceptions: the case analysis of
``scan_en`` and ``test_mode`` in ``func``, that of ``test_mode`` in ``shift``,
and eight lines common to both modes. The reason and backing of each stand in
the constraints document (Hawkbit-VOQ constraints, Timing exceptions). The
table gives the endpoints that each line covers in the r20 runs (the same as
in the r14 runs), from the
sign-off's audit at SS. The sign-off counts an endpoint once for each line
and mode that covers it, which gives its figure of excepted endpoints:
9,394 in the partition and 14,617 at the top.

.. list-table::
   :header-rows: 1
   :widths: 38 11 11 11 11 18

   * - Exception
     - voq_pipe func
     - voq_pipe shift
     - voq_engine func
     - voq_engine shift
     - Why
   * - ``set_max_delay 10000`` from ``fabric_clk`` through ``scan_en`` to
       ``core_clk``
     - 0
     - 3,007
     - 0
     - 2,888
     - the copy of ``scan_en`` that the other clock launches is bounded by
       the shift period
   * - the same, ``core_clk`` to ``fabric_clk``
     - 0
     - 55
     - 0
     - 943
     - as above
   * - ``set_max_delay 1000`` from ``core_rst_n`` and ``fabric_rst_n``
     - 4
     - 4
     - 17
     - 17
     - raw resets are asynchronous and reach only their synchronizers
   * - ``set_false_path -hold`` from the same resets
     - 4
     - 4
     - 17
     - 17
     - as above
   * - ``set_max_delay 1000``, ``core_clk`` to ``fabric_clk``
     - 1
     - 56
     - 34
     - 977
     - every crossing goes through a synchronizer or a held register
   * - ``set_max_delay 1000``, ``fabric_clk`` to ``core_clk``
     - 47
     - 3,054
     - 730
     - 3,618
     - as above
   * - ``set_false_path -hold``, ``core_clk`` to ``fabric_clk``
     - 1
     - 56
     - 34
     - 977
     - as above
   * - ``set_false_path -hold``, ``fabric_clk`` to ``core_clk``
     - 47
     - 3,054
     - 730
     - 3,618
     - as above
   * - total
     - 104
     - 9,290
     - 1,562
     - 13,055
     -

In ``func`` the ``scan_en`` bounds cover nothing, because ``scan_en`` is held
at 0. In ``shift`` the crossing bounds also match the ``scan_en`` copies, but
the shift-period bound takes precedence on them. The case analyses cover
every scan enable and clock gate test pin and are not counted as endpoints.

Remaining margin
----------------

The block's targets are timing at SS with 5% OCV and hold also at FF,
insertion at most 595 ps and skew at most 100 ps flat, at most 28% SLVT
cells, static IR at most 3% per rail at 1.25 times the virus power, and 52%
starting utilization. The cell counts are held to the sign-off ceilings of
the specification (Hawkbit-VOQ specification, Sizing).

.. list-table::
   :header-rows: 1
   :widths: 17 25 11 13 34

   * - Target
     - Measured (run)
     - Limit
     - Margin
     - What limits it
   * - Setup, ``core_clk``
     - +46.1 ps flat, +60.2 ps top, +53.4 ps partition (r20)
     - 0
     - 46.1 ps
     - the average's forward in ``u_wred`` (flat, in ``u_pipe0``),
       ``adm_ready`` from the top's port into the partition's result queue
       (top), and ``evt_ready`` into the partition's event queue (partition)
   * - Setup, ``fabric_clk``
     - +249.1 ps flat (r20)
     - 0
     - 249.1 ps
     - the AHB-Lite inputs into ``u_ahb_regs``
   * - Crossing bounds
     - +177.3 ps flat (r20)
     - 1,000 ps
     - 177.3 ps
     - the pool level snapshot, ``held_index_q[1]`` to ``snapshot_q[5]``
   * - Hold
     - +6.4 ps partition, +8.8 ps flat, +7.3 ps top, at FF (r20)
     - 0
     - 6.4 ps
     - the flow's hold margin of 6 ps, and the inputs' minimum delay of 0
   * - Insertion, flat
     - 392.1 ps ``core_clk``, 302.2 ps ``fabric_clk`` (r20 flat)
     - 595 ps
     - 202.9 ps
     - the packer's gated branches at the top
   * - Skew, flat
     - 48.7 ps ``core_clk``, 31.4 ps ``fabric_clk`` (r20 flat)
     - 100 ps
     - 51.3 ps
     - the packer against the state pipeline of ``u_pipe2`` at 343.3 ps
   * - SLVT share
     - 1.7% partition, 8.4% top's own cells, 3.5% block (r20 own checks)
     - 28%
     - 24.5 points
     - setup repair, which puts SLVT cells on the tightest paths, such as
       those from ``evt_ready`` and ``adm_ready``
   * - Static IR at 1.25 times, VDD
     - 2.269%: partition 0.550%, top 1.719% (r20)
     - 3%
     - 0.73 points
     - the top's grid at the pins of ``u_pipe3``
   * - Static IR at 1.25 times, VSS
     - 2.227%: partition 0.539%, top 1.688% (r20)
     - 3%
     - 0.77 points
     - the top's grid at the pins of ``u_pipe0``
   * - Starting utilization
     - 51.8% partition (r20 own checks)
     - 52%, within 1 point
     - 0.8 points
     - the outline at RTL freeze, 8,026.7 of 8,030 um2
   * - Routing congestion
     - no overflow at either level after global route, and 0 router
       markers (r20)
     - 0 markers
     - 4% of the fullest cell in the partition; 3% over it at the top
     - global route cells near (21.7, 25.1) um in the partition and
       (119.7, 165.3) um at the top, in the channel between pipes 2 and 3
       by the packer
   * - Size, partition
     - 12,196 synthesized, 14,203 placed (r20)
     - 48,000
     - 33,797 placed
     - far from it, the estimate was 24,000
   * - Size, top
     - 17,694 synthesized, 20,431 placed (r20)
     - 36,000
     - 15,569 placed
     - far from it; 1,026 repair and 56 hold buffers, the estimate was 18,000

Release 1.1 (run r14) had +32.0 ps of flat setup and +14.5 ps of hold, 414.6
and 67.9 ps of flat insertion and skew, 28,722 placed cells at the top and
2.273% and 2.237% of IR at 1.25 times.

The IR figures are 1.25 times the drops of the r20 sign-off runs, because a
static solve is linear in current. The two levels' worst drops lie in
different places, so their sum is an upper bound. The register files' power
is an estimate on the high side. The IR report (Hawkbit-VOQ static IR drop)
gives the method and the hot spots.

The placed figures leave out fill, decap and tap cells. The sign-off's
``utilisation_pct`` is not a density: in the partition it sets cells, taps
and memories against the row area between the memory groups (63.8 x
73.4 um), where the memories don't stand, and gives 97.9%. Cells and taps
alone fill 47.2% of that area. At the top, cells and taps fill 20.7% of the
area outside the partitions and memories. The global router's fullest cell
reaches 96% (partition) and 103% (top) of what detailed routing can fill; the
top's lies in the channel between pipes 2 and 3, where the packer now
stands, and no other part of either die is above 100%. The partition's
busiest layer, M6, is 35% used. Detailed routing left no marker.

The tightest margins are the hold slack, which the flow sets on purpose, and
the setup of the ready paths that cross the partition boundary and of the
average's forward in the partition. These are what would be tried next:

- The top's ``adm_ready`` path, now the top's worst. ``p<p>_adm_ready``
  passes the top unregistered, through an input buffer, to the partition's
  pin, and inside the partition runs through about eleven cells to
  ``u_admission.u_results.head_data`` (run r14's analysis). Compute the result
  queue's next head for both values of ``adm_ready`` and let ``adm_ready``
  choose at the last gate.
- The partition's port paths. ``evt_ready`` reaches
  ``u_watermark.u_events.body_count`` through about eleven cells (run r14's
  analysis); the same change to the event queue comes first.
- The average's forward in the partition, ``u_wred.forward1_e5`` to the
  state and average registers (+54.1 ps in the partition, +46.1 ps flat in
  ``u_pipe3``), the block's worst flat setup path.
- Hold. The margin of 6 ps comes from run r16's measurement of the flow
  against the sign-off, and on the layouts of run r20 ``make hold-margin``
  gives the flow at most 3.6 ps better than the sign-off on endpoints within
  50 ps of failing. A larger margin would add buffers to the same port paths
  that limit setup.
- The top's wire. The data-flow placement takes 9.5% more wire than the same
  flow without regions and 1% more than release 1.1's packed placement, and
  the eastern partitions reach the pools over about 100 um (runs r17 and
  r20). The pools east of the memories took more wire still (run r17), so
  the next step is within the western spine, where the bus interface and the
  pools share the rows.
