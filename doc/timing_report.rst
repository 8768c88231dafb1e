Hawkbit-VOQ timing report
=========================

This report gives the timing of both levels as signed off and of the block
timed flat across the hierarchy, and then the margin that remains against each
target. The constraints, derates and exceptions that it rests on are described
in the constraints document (Hawkbit-VOQ constraints).

Sources
-------

Every figure names the run it comes from. The sign-off runs of record are run
r14 of each level. The project's own checks ran on the same routed layouts,
the final ``12_eco`` stage of both levels, which the sign-off runs read. The
partition's layout of run r14 is the same as that of run r12, and so are all
its timing figures.

=================== =============================================================================
Source              What it gives
=================== =============================================================================
r14 ``voq_pipe``    the partition's whole sign-off run, SIGNOFF PASS: slack in ``func`` and
                    ``shift`` at SS, TT and FF, clock arrival and skew, exceptions, IR, size
r14 ``voq_engine``  the top's whole sign-off run, SIGNOFF PASS, with each partition timed by
                    its Liberty views
r14 flat            ``make flat-timing``: both levels' routed netlists and parasitics timed as
                    one, in ``func`` and ``shift`` at SS and FF, with insertion and skew at SS
r14 scan enable     ``make scan-enable-timing``: the paths from ``scan_en`` of each level on its
                    own, in ``shift`` at SS, TT and FF
r14 own checks      ``make slvt-share``, ``make pipe-check-floorplan``, ``make cell-kinds``, the
                    flow's global route and detailed route logs of both levels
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
voq_pipe     func    SS     +46.5        0          +33.5       0         r14
voq_pipe     func    TT     +143.4       0          +22.0       0         r14
voq_pipe     func    FF     +190.8       0          +14.5       0         r14
voq_pipe     shift   SS     +396.0       0          +33.5       0         r14
voq_pipe     shift   TT     +606.0       0          +22.0       0         r14
voq_pipe     shift   FF     +714.4       0          +14.5       0         r14
voq_engine   func    SS     +37.2        0          +41.8       0         r14
voq_engine   func    TT     +205.8       0          +28.4       0         r14
voq_engine   func    FF     +272.6       0          +17.5       0         r14
voq_engine   shift   SS     +151.5       0          +41.8       0         r14
voq_engine   shift   TT     +430.4       0          +28.4       0         r14
voq_engine   shift   FF     +583.3       0          +17.5       0         r14
flat         func    SS     +32.0        0          +42.2       0         r14 flat
flat         func    FF     +251.2       0          +16.1       0         r14 flat
flat         shift   SS     +138.1       0          +42.2       0         r14 flat
flat         shift   FF     +578.1       0          +16.1       0         r14 flat
============ ======= ====== ============ ========== =========== ========= ========

The flat runs timed 36,665 setup and 35,684 hold endpoints in ``func``, and
68,807 and 51,755 in ``shift``. Per clock, the flat worst setup slack at SS is
+32.0 ps on ``core_clk`` and +160.9 ps on ``fabric_clk``.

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
     - +46.5, +143.4, +190.8
     - input ``evt_ready`` to ``u_watermark.u_events.body_count[2]``
   * - voq_pipe both
     - hold
     - SS, TT
     - +33.5, +22.0
     - input ``enq_data[47]`` to ``u_enqueue_buffer.g_entry[1].stored[47]``
   * - voq_pipe both
     - hold
     - FF
     - +14.5
     - input ``cfg_wdata[16]`` to ``config_data[16]``
   * - voq_pipe shift
     - setup
     - SS, TT, FF
     - +396.0, +606.0, +714.4
     - ``u_profile_write.held_row[2]`` (``fabric_clk``) to
       ``u_wred.profile_e3[32]`` (``core_clk``), crossing bound
   * - voq_engine func
     - setup
     - SS, TT
     - +37.2, +205.8
     - input ``p2_adm_ready`` to the partition pin ``u_pipe2/adm_ready``
   * - voq_engine func
     - setup
     - FF
     - +272.6
     - ``u_core_reset/rst_n_out`` to output ``fs_valid``
   * - voq_engine both
     - hold
     - SS, TT
     - +41.8, +28.4
     - ``u_pool_counters.hit_q[56]`` to ``u_cfg_bridge.cfg_wdata_q[0]`` SI
   * - voq_engine both
     - hold
     - FF
     - +17.5
     - ``u_fs_packer.cell_q[125]`` to ``u_fs_packer.cell_q[130]`` SI
   * - voq_engine shift
     - setup
     - SS
     - +151.5
     - ``u_cfg_bridge.held_index_q[0]`` (``fabric_clk``) to
       ``u_pool_counters.snapshot_q[17]`` (``core_clk``), crossing bound
   * - voq_engine shift
     - setup
     - TT, FF
     - +430.4, +583.3
     - ``u_cfg_bridge.held_index_q[4]`` to ``u_pool_counters.snapshot_q[17]``,
       crossing bound
   * - flat func
     - setup
     - SS
     - +32.0
     - ``u_pool_counters.hit_q[61]`` to ``u_pool_counters.count_q[47]``
   * - flat func
     - setup
     - FF
     - +251.2
     - ``u_core_reset/rst_n_out`` to output ``fs_valid``
   * - flat both
     - hold
     - SS
     - +42.2
     - ``u_pool_counters.hit_q[56]`` to ``u_cfg_bridge.cfg_wdata_q[0]`` SI
   * - flat both
     - hold
     - FF
     - +16.1
     - ``u_pipe0/u_watermark.u_events.head_data[11]`` to
       ``u_pipe0/u_watermark.u_events.head_data[13]`` SI
   * - flat shift
     - setup
     - SS
     - +138.1
     - ``u_cfg_bridge.held_index_q[0]`` to ``u_pool_counters.snapshot_q[17]``,
       crossing bound
   * - flat shift
     - setup
     - FF
     - +578.1
     - ``u_cfg_bridge.held_index_q[4]`` to ``u_pool_counters.snapshot_q[17]``,
       crossing bound

The worst paths between registers come next. In the partition it is
the decide stage, ``u_wred.profile_e4[29]`` to ``u_wred.wred_hit_e5`` at
+63.8 ps, with the update loop into ``u_state.candidate_e5`` from +70.0 ps.
At the top it is the pool counters, ``u_pool_counters.hit_q[61]`` to
``u_pool_counters.count_q[47]`` at +39.7 ps and ``count_q`` to ``full_q``
from +49.8 ps. The top's run also reports the minimum period of the
partition's view at its clock pin, with +50.6 ps at SS.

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
voq_pipe    core_clk     SS     3,011      198.2, 219.9 211.9    21.7     10.8       r14
voq_pipe    core_clk     TT     3,011      138.0, 155.2 148.4    17.2     6.8        r14
voq_pipe    core_clk     FF     3,011      103.5, 119.1 113.0    15.6     5.9        r14
voq_pipe    fabric_clk   SS     59         125.0, 134.8 133.2    9.8      7.7        r14
voq_pipe    fabric_clk   TT     59         86.6, 92.7   91.6     6.2      4.6        r14
voq_pipe    fabric_clk   FF     59         65.0, 69.8   68.9     4.9      3.5        r14
voq_engine  core_clk     SS     2,890      330.5, 392.3 347.3    61.8     13.3       r14
voq_engine  core_clk     TT     2,890      235.4, 275.4 247.7    40.0     9.9        r14
voq_engine  core_clk     FF     2,890      181.8, 210.6 191.7    28.8     9.0        r14
voq_engine  fabric_clk   SS     948        257.7, 280.9 269.3    23.2     11.6       r14
voq_engine  fabric_clk   TT     948        182.9, 198.4 190.6    15.4     7.8        r14
voq_engine  fabric_clk   FF     948        141.0, 152.8 146.9    11.9     5.9        r14
flat        core_clk     SS     14,934     346.7, 414.6          67.9                r14 flat
flat        fabric_clk   SS     1,184      275.0, 303.7          28.7                r14 flat
=========== ============ ====== ========== ============ ======== ======== ========== ========

The sign-off limits port skew to 50 ps on ``core_clk`` and 62.5 ps on
``fabric_clk`` in ``func``. In ``shift`` it counts the scan ports' registers
too, and the top's ``core_clk`` figure rises to 45.0 ps against a limit of
500 ps.

Flat, the latest ``core_clk`` flip-flop is
``u_fs_packer.g_entry[9].entry_data_q[22]`` at the top, at 414.6 ps, and the
earliest is ``u_pipe3/u_state.entry_e6[28]``, at 346.7 ps. The latest in each
partition lies between 368.4 ps (``u_pipe3``) and 378.6 ps (``u_pipe0``). On
``fabric_clk`` the latest is ``u_ahb_regs.g_limit[19].limit_q[24]`` at
303.7 ps. The flat timer's late arrivals run about 6% above the sign-off's
figures on the same flip-flop (414.6 against 392.3 ps).

At the top, the 24 flip-flops of ``u_fs_packer`` entry 9 arrive at 390 to
392 ps in the sign-off run, while every other ``core_clk`` flip-flop of the
top arrives by 364.9 ps. The entry's flip-flops lie in two groups that span
about 51 by 44 um, 16 along the north edge above ``u_pipe3`` and 8 down the
channel between pipes 2 and 3. Its clock gate, an ``ICGx1``
(``u_fs_packer.g_entry[9].u_gate.u_icg``), stands on the north edge, 21 um
from the first buffer of its branch. In the flat timer at SS this gate takes
61 ps and its branch 95 ps, where the other nine entries' gates take 38 to
45 ps and their branches 81 to 89 ps. This branch sets the top's skew and the
flat insertion and skew.

Scan enable
-----------

``scan_en`` is timed in ``shift`` with its 4,000 ps input budget at the 10 ns
shift period, into the scan enable pin of every scan flip-flop, against the
flip-flop's own clock. Latency runs from the port to the pins, least and
greatest.

========== ====== ============ =========== ============== ======= ================= ================
Level      Corner Setup WNS ps Hold WNS ps Latency ps     Buffers Sign-off setup ps Sign-off hold ps
========== ====== ============ =========== ============== ======= ================= ================
voq_pipe   SS     +5,231.4     +71.1       130.7, 559.6   120     +5,240.8          +69.3
voq_pipe   TT     +5,483.5     +49.7       90.7, 374.6    120     +5,487.8          +48.4
voq_pipe   FF     +5,615.3     +33.3       68.1, 273.5    120     +5,618.1          +32.5
voq_engine SS     +4,315.5     +80.8       137.5, 1,346.8 731     +4,334.9          +74.9
voq_engine TT     +4,860.5     +50.5       95.6, 898.5    731     +4,871.2          +48.6
voq_engine FF     +5,157.5     +31.7       71.2, 654.4    731     +5,164.1          +30.8
flat       SS     +4,315.6     +80.7       137.5, 1,346.8 1,211   not timed         not timed
flat       FF     +5,157.1     +31.9       71.2, 654.4    1,211   not timed         not timed
========== ====== ============ =========== ============== ======= ================= ================

The first six rows are the scan enable timing of run r14 and the last two the
flat run. The sign-off columns are the worst ``scan_en`` paths of the r14
sign-off runs, which time no flat block. The flat run times 16,071 scan
flip-flops. The worst setup endpoints are ``u_watermark.event_e6`` in the
partition and ``u_cfg_bridge.g_limit[14].limit_q[4]`` at the top. The worst
hold endpoints are ``u_watermark.u_pending.pending[2][31]`` in the partition and
registers of ``u_ahb_regs`` at the top. At the top, the partitions' pins see
``scan_en`` 97.3 to 250.7 ps after the port at SS.

Timing exceptions
-----------------

Each level's sign-off files hold 11 exceptions: the case analysis of
``scan_en`` and ``test_mode`` in ``func``, that of ``test_mode`` in ``shift``,
and eight lines common to both modes. The reason and backing of each stand in
the constraints document (Hawkbit-VOQ constraints, Timing exceptions). The
table gives the endpoints that each line covers in the r14 runs, from the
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
     - +32.0 ps flat, +37.2 ps top, +46.5 ps partition (r14)
     - 0
     - 32.0 ps
     - the pool counters' sum into ``count_q`` (flat), ``adm_ready`` from
       the top's port into the partition's result queue (top, and +40.8 ps
       flat), and ``evt_ready`` into the partition's event queue (partition)
   * - Setup, ``fabric_clk``
     - +160.9 ps flat (r14)
     - 0
     - 160.9 ps
     - AHB read data, ``u_cfg_bridge.pending_pool_q[17]`` to
       ``u_ahb_regs.hrdata_q[21]``
   * - Crossing bounds
     - +138.1 ps flat (r14)
     - 1,000 ps
     - 138.1 ps
     - the pool level snapshot, ``held_index_q[0]`` to ``snapshot_q[17]``
   * - Hold
     - +14.5 ps partition, +16.1 ps flat, +17.5 ps top, at FF (r14)
     - 0
     - 14.5 ps
     - the flow's hold repair stops 15 ps above the constraints, and the
       inputs have a minimum delay of 0
   * - Insertion, flat
     - 414.6 ps ``core_clk``, 303.7 ps ``fabric_clk`` (r14 flat)
     - 595 ps
     - 180.4 ps
     - the gated branch of ``u_fs_packer`` entry 9
   * - Skew, flat
     - 67.9 ps ``core_clk``, 28.7 ps ``fabric_clk`` (r14 flat)
     - 100 ps
     - 32.1 ps
     - the same branch, against the state pipeline of ``u_pipe3`` at
       346.7 ps
   * - SLVT share
     - 1.7% partition, 3.5% top's own cells, 2.3% block (r14 own checks)
     - 28%
     - 24.5 points
     - setup repair, which puts SLVT cells on the tightest paths, such as
       those from ``evt_ready`` and ``adm_ready``
   * - Static IR at 1.25 times, VDD
     - 2.273%: partition 0.550%, top 1.723% (r14)
     - 3%
     - 0.73 points
     - the top's grid at the pins of ``u_pipe3``
   * - Static IR at 1.25 times, VSS
     - 2.237%: partition 0.539%, top 1.699% (r14)
     - 3%
     - 0.76 points
     - the top's grid over the status table's logic in the spine, at
       (128.1, 114.5) um
   * - Starting utilization
     - 51.8% partition (r14 own checks)
     - 52%, within 1 point
     - 0.8 points
     - the outline at RTL freeze, 8,026.7 of 8,030 um2
   * - Routing congestion
     - no overflow at either level after global route, and 0 router
       markers (r14)
     - 0 markers
     - 6% and 0% of the fullest cell
     - global route cells near (17.1, 14.8) um in the partition and
       (119.7, 161.9) um at the top, in the channel between pipes 2 and 3
   * - Size, partition
     - 12,196 synthesized, 15,068 placed (r14)
     - 48,000
     - 32,932 placed
     - far from it, the estimate was 24,000
   * - Size, top
     - 17,722 synthesized, 28,722 placed (r14)
     - 36,000
     - 7,278 placed
     - 6,905 repair and 2,562 hold buffers, the estimate was 18,000

The IR figures are 1.25 times the drops of the r14 sign-off runs, because a
static solve is linear in current. The two levels' worst drops lie in
different places, so their sum is an upper bound. The register files' power
is an estimate on the high side. The IR report (Hawkbit-VOQ static IR drop)
gives the method and the hot spots.

The placed figures leave out fill, decap and tap cells. The sign-off's
``utilisation_pct`` is not a density: in the partition it sets cells, taps
and memories against the row area between the memory groups (63.8 x
73.4 um), where the memories don't stand, and gives 99.3%. Cells and taps
alone fill 49.2% of that area. At the top, cells and taps fill 25.8% of the
area outside the partitions and memories. The global router's fullest cell
reaches 94% (partition) and 100% (top) of what detailed routing can fill, and
the partition's busiest layer, M6, is 35% used. No part of the top's die is
above 100%, and detailed routing left no marker.

The tightest margins are the hold slack, which the flow sets on purpose, the
setup of the pool counters and of the ready paths that cross the partition
boundary, the core skew, and the top's fullest global route cell. These are
what would be tried next:

- Core skew and insertion. Keep the 24 flip-flops of ``u_fs_packer`` entry 9
  together beside their clock gate, as entries 1, 2, 4 to 6 and 8 already are,
  and place the gate next to the first buffer of its branch, or give it a
  stronger gate cell. With those 24 flip-flops arriving with the rest of the
  top, the latest flat flip-flop would be in entry 0 at 390.2 ps, and the flat
  skew about 44 ps.
- The pool counters. The worst flat path runs from ``hit_q[61]`` through 23
  cells, ten of them full adders, to ``count_q[47]`` in 884 ps. It is the sum
  of a count's low 17 bits and the four pipes' masked deltas. ``delta_q``
  feeds the adders of all 20 pools, so a copy of the delta registers for each
  group of pools would cut that fanout. ``full_q`` compares each count with
  its limit from ``u_cfg_bridge``, and placing the limit registers beside the
  counters would shorten those wires.
- The top's ``adm_ready`` path. ``p<p>_adm_ready`` passes the top
  unregistered, through an input buffer and, for pipes 0 and 2, a hold buffer
  (up to 52 ps at SS), to the partition's pin, where the partition's view asks
  for hold. Inside, it takes 385 ps through eleven cells, one of them a buffer
  to 32 loads, to ``u_admission.u_results.head_data``. Compute the result
  queue's next head for both values of ``adm_ready`` and let ``adm_ready``
  choose at the last gate. That takes most of those cells off the path, both
  in the partition's own timing (+63.8 ps on ``adm_ready``) and flat.
- The partition's port paths. ``evt_ready`` reaches
  ``u_watermark.u_events.body_count`` through eleven cells, one of them a
  hold buffer, in 273 ps of the 400 ps that its 600 ps input budget leaves.
  The same change to the event queue, the ready choosing a precomputed next
  state at the last gate, comes first.
- Routing in the channel between pipes 2 and 3. The top's fullest global route
  cell lies beside the eight flip-flops of entry 9 that stand in the channel.
  It routed without a marker, and moving those flip-flops to the north edge
  with the rest of their entry would also take load off that cell.
- Hold. Raising the hold margin would add buffers to the same port paths that
  limit setup, so it is left at 15 ps.
