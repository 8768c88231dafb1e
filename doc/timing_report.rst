Hawkbit-VOQ timing report
=========================

This report gives the timing of both levels as signed off and of the block
timed flat across the hierarchy, and then the margin that remains against each
target. The constraints, derates and exceptions that it rests on are described
in the constraints document (Hawkbit-VOQ constraints).

Sources
-------

Every figure names the run it comes from. The sign-off runs of record are run
r12 of each level. The project's own checks ran on the same routed layouts,
the final ``12_eco`` stage of both levels, which the sign-off runs read.

=================== =============================================================================
Source              What it gives
=================== =============================================================================
r12 ``voq_pipe``    the partition's whole sign-off run, SIGNOFF PASS: slack in ``func`` and
                    ``shift`` at SS, TT and FF, clock arrival and skew, exceptions, IR, size
r12 ``voq_engine``  the top's whole sign-off run, SIGNOFF PASS, with each partition timed by
                    its Liberty views
r12 flat            ``make flat-timing``: both levels' routed netlists and parasitics timed as
                    one, in ``func`` and ``shift`` at SS and FF, with insertion and skew at SS
r12 scan enable     ``make scan-enable-timing``: the paths from ``scan_en`` of each level on its
                    own, in ``shift`` at SS, TT and FF
r12 own checks      ``make slvt-share``, ``make pipe-check-floorplan``, the flow's global route
                    and detailed route logs of both levels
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
voq_pipe     func    SS     +46.5        0          +33.5       0         r12
voq_pipe     func    TT     +143.4       0          +22.0       0         r12
voq_pipe     func    FF     +190.8       0          +14.5       0         r12
voq_pipe     shift   SS     +396.0       0          +33.5       0         r12
voq_pipe     shift   TT     +606.0       0          +22.0       0         r12
voq_pipe     shift   FF     +714.4       0          +14.5       0         r12
voq_engine   func    SS     +45.8        0          +42.1       0         r12
voq_engine   func    TT     +209.9       0          +27.0       0         r12
voq_engine   func    FF     +285.4       0          +17.3       0         r12
voq_engine   shift   SS     +148.8       0          +42.1       0         r12
voq_engine   shift   TT     +433.8       0          +27.0       0         r12
voq_engine   shift   FF     +590.1       0          +17.3       0         r12
flat         func    SS     +35.2        0          +42.6       0         r12 flat
flat         func    FF     +270.0       0          +16.1       0         r12 flat
flat         shift   SS     +135.7       0          +42.6       0         r12 flat
flat         shift   FF     +584.4       0          +16.1       0         r12 flat
============ ======= ====== ============ ========== =========== ========= ========

The flat runs timed 36,665 setup and 35,684 hold endpoints in ``func``, and
68,807 and 51,755 in ``shift``. Per clock, the flat worst setup slack at SS is
+35.2 ps on ``core_clk`` and +138.8 ps on ``fabric_clk``.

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
     - +45.8, +209.9
     - input ``p0_adm_ready`` to the partition pin ``u_pipe0/adm_ready``
   * - voq_engine func
     - setup
     - FF
     - +285.4
     - ``u_core_reset/rst_n_out`` to output ``fs_valid``
   * - voq_engine both
     - hold
     - SS
     - +42.1
     - ``u_pool_counters.delta_q[58]`` to ``u_pool_counters.hit_q[28]`` SI
   * - voq_engine both
     - hold
     - TT
     - +27.0
     - ``u_pool_counters.hit_q[55]`` to ``u_pool_counters.hit_q[26]`` SI
   * - voq_engine both
     - hold
     - FF
     - +17.3
     - ``u_status_merge.g_pipe[2].u_skid.head_valid_q`` to
       ``u_status_merge.g_pipe[2].u_skid.head_data_q[13]`` SI
   * - voq_engine shift
     - setup
     - SS, TT, FF
     - +148.8, +433.8, +590.1
     - ``u_cfg_bridge.held_index_q[2]`` (``fabric_clk``) to
       ``u_pool_counters.snapshot_q[2]`` (``core_clk``), crossing bound
   * - flat func
     - setup
     - SS
     - +35.2
     - input ``p0_adm_ready`` to ``u_pipe0/u_admission.u_results.head_data[31]``
   * - flat func
     - setup
     - FF
     - +270.0
     - ``u_core_reset/rst_n_out`` to output ``fs_valid``
   * - flat both
     - hold
     - SS
     - +42.6
     - ``u_pipe0/u_state.candidate_e5[1]`` to ``u_pipe0/u_state.candidate_e5[2]`` SI
   * - flat both
     - hold
     - FF
     - +16.1
     - ``u_pipe0/u_watermark.u_events.head_data[11]`` to
       ``u_pipe0/u_watermark.u_events.head_data[13]`` SI
   * - flat shift
     - setup
     - SS, FF
     - +135.7, +584.4
     - ``u_cfg_bridge.held_index_q[2]`` to ``u_pool_counters.snapshot_q[2]``,
       crossing bound

The worst paths between registers come next. In the partition it is
the decide stage, ``u_wred.profile_e4[29]`` to ``u_wred.wred_hit_e5`` at
+63.8 ps, with the update loop into ``u_state.candidate_e5`` from +70.0 ps.
At the top it is the pool counters, ``u_pool_counters.delta_q[45]`` to
``u_pool_counters.count_q[175]`` at +54.8 ps and ``count_q`` to ``full_q``
from +58.4 ps. The top's run also reports the minimum period of the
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
voq_pipe    core_clk     SS     3,011      198.2, 219.9 211.9    21.7     10.8       r12
voq_pipe    core_clk     TT     3,011      138.0, 155.2 148.4    17.2     6.8        r12
voq_pipe    core_clk     FF     3,011      103.5, 119.1 113.0    15.6     5.9        r12
voq_pipe    fabric_clk   SS     59         125.0, 134.8 133.2    9.8      7.7        r12
voq_pipe    fabric_clk   TT     59         86.6, 92.7   91.6     6.2      4.6        r12
voq_pipe    fabric_clk   FF     59         65.0, 69.8   68.9     4.9      3.5        r12
voq_engine  core_clk     SS     2,890      326.8, 401.4 340.9    74.6     10.2       r12
voq_engine  core_clk     TT     2,890      232.8, 279.9 242.6    47.1     8.4        r12
voq_engine  core_clk     FF     2,890      179.6, 211.5 187.1    31.9     7.5        r12
voq_engine  fabric_clk   SS     948        249.8, 264.6 257.0    14.8     7.6        r12
voq_engine  fabric_clk   TT     948        175.4, 187.4 181.5    12.0     6.0        r12
voq_engine  fabric_clk   FF     948        133.4, 144.5 139.2    11.1     5.9        r12
flat        core_clk     SS     14,934     350.2, 422.9          72.7                r12 flat
flat        fabric_clk   SS     1,184      260.4, 288.9          28.5                r12 flat
=========== ============ ====== ========== ============ ======== ======== ========== ========

The sign-off limits port skew to 50 ps on ``core_clk`` and 62.5 ps on
``fabric_clk`` in ``func``. In ``shift`` it counts the scan ports' registers
too, and the top's ``core_clk`` figure rises to 60.6 ps against a limit of
500 ps.

Flat, the latest ``core_clk`` flip-flop is
``u_fs_packer.g_entry[6].entry_data_q[3]`` at the top, at 422.9 ps, and the
earliest is ``u_pool_counters.count_q[381]``, at 350.2 ps. The latest in each
partition lies between 378.6 ps (``u_pipe3``) and 394.6 ps (``u_pipe0``). On
``fabric_clk`` the latest is ``u_ahb_regs.g_limit[13].limit_q[20]`` at
288.9 ps. The flat timer's late arrivals run about 5% above the sign-off's
figures on the same flip-flop (422.9 against 401.4 ps).

At the top, the 48 flip-flops of ``u_fs_packer`` entries 1 and 6 arrive at
390 to 401 ps in the sign-off run, while every other ``core_clk`` flip-flop of
the top arrives by 361.8 ps. Each of these two entries spreads its 24
flip-flops over about 55 by 50 um of the north channel, and its clock gate, an
``ICGx1`` (``u_fs_packer.g_entry[1].u_gate.u_icg`` and
``u_fs_packer.g_entry[6].u_gate.u_icg``), stands 19 um from the first buffer
of its branch. In the flat timer at SS these gates take
56 ps and their branches 107 ps, where the other eight entries' gates take 35
to 40 ps and their branches 80 to 95 ps. These two branches set the top's skew
and the flat insertion and skew.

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
voq_engine SS     +4,538.2     +68.4       121.0, 1,127.8 584     +4,559.5          +70.5
voq_engine TT     +5,000.0     +47.4       85.6, 761.1    584     +5,011.9          +46.5
voq_engine FF     +5,256.2     +29.9       65.7, 562.4    584     +5,263.6          +29.4
flat       SS     +4,541.1     +70.4       121.0, 1,127.8 1,064   not timed         not timed
flat       FF     +5,256.1     +29.6       65.7, 562.4    1,064   not timed         not timed
========== ====== ============ =========== ============== ======= ================= ================

The first six rows are the scan enable timing of run r12 and the last two the
flat run. The sign-off columns are the worst ``scan_en`` paths of the r12
sign-off runs, which time no flat block. The flat run times 16,071 scan flip-flops. The worst setup
endpoints are ``u_watermark.event_e6`` in the partition and
``u_fs_packer.g_entry[1].entry_data_q[14]`` at the top. The worst hold
endpoints are ``u_watermark.u_pending.pending[2][31]`` in the partition and
registers of ``u_ahb_regs`` at the top. At the top, the partitions' pins see
``scan_en`` 99.7 to 197.0 ps after the port at SS.

Timing exceptions
-----------------

Each level's sign-off files hold 11 exceptions: the case analysis of
``scan_en`` and ``test_mode`` in ``func``, that of ``test_mode`` in ``shift``,
and eight lines common to both modes. The reason and backing of each stand in
the constraints document (Hawkbit-VOQ constraints, Timing exceptions). The
table gives the endpoints that each line covers in the r12 runs, from the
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
     - +35.2 ps flat, +45.8 ps top, +46.5 ps partition (r12)
     - 0
     - 35.2 ps
     - ``adm_ready`` from the top's port into the partition's result queue,
       and ``evt_ready`` into the partition's event queue
   * - Setup, ``fabric_clk``
     - +138.8 ps flat (r12)
     - 0
     - 138.8 ps
     - AHB read data, ``u_cfg_bridge.pending_pool_q[10]`` to
       ``u_ahb_regs.hrdata_q[25]``
   * - Crossing bounds
     - +135.7 ps flat (r12)
     - 1,000 ps
     - 135.7 ps
     - the pool level snapshot, ``held_index_q[2]`` to ``snapshot_q[2]``
   * - Hold
     - +14.5 ps partition, +16.1 ps flat, +17.3 ps top, at FF (r12)
     - 0
     - 14.5 ps
     - the flow's hold repair stops 15 ps above the constraints, and the
       inputs have a minimum delay of 0
   * - Insertion, flat
     - 422.9 ps ``core_clk``, 288.9 ps ``fabric_clk`` (r12 flat)
     - 595 ps
     - 172.1 ps
     - the gated branches of ``u_fs_packer`` entries 1 and 6
   * - Skew, flat
     - 72.7 ps ``core_clk``, 28.5 ps ``fabric_clk`` (r12 flat)
     - 100 ps
     - 27.3 ps
     - the same branches, against the pool counters at 350.2 ps
   * - SLVT share
     - 1.7% partition, 3.2% top's own cells, 2.2% block (r12 own checks)
     - 28%
     - 24.8 points
     - setup repair, which puts SLVT cells on the tightest paths, such as
       those from ``evt_ready`` and ``adm_ready``
   * - Static IR at 1.25 times, VDD
     - 2.264%: partition 0.550%, top 1.714% (r12)
     - 3%
     - 0.74 points
     - the top's grid at the pins of ``u_pipe3``
   * - Static IR at 1.25 times, VSS
     - 2.223%: partition 0.538%, top 1.684% (r12)
     - 3%
     - 0.78 points
     - the top's grid at the pins of ``u_pipe0``
   * - Starting utilization
     - 51.8% partition (r12 own checks)
     - 52%, within 1 point
     - 0.8 points
     - the outline at RTL freeze, 8,026.7 of 8,030 um2
   * - Routing congestion
     - no overflow in the partition, 2 edges 2 tracks over their adjusted
       capacity at the top, with free tracks, and 0 router markers (r12)
     - 0 markers
     - 6% and 4% of the fullest cell
     - global route cells near (17.1, 14.8) um in the partition and
       (131.1, 93.5) um at the top
   * - Size, partition
     - 12,196 synthesized, 15,068 placed (r12)
     - 48,000
     - 32,932 placed
     - far from it, the estimate was 24,000
   * - Size, top
     - 17,761 synthesized, 29,416 placed (r12)
     - 36,000
     - 6,584 placed
     - 6,721 repair and 3,410 hold buffers, the estimate was 18,000

The IR figures are 1.25 times the drops of the r12 sign-off runs, because a
static solve is linear in current. The two levels' worst drops lie in
different places, so their sum is an upper bound. The register files' power
is an estimate on the high side. The IR report (Hawkbit-VOQ static IR drop)
gives the method and the hot spots.

The placed figures leave out fill, decap and tap cells. The sign-off's
``utilisation_pct`` is not a density: in the partition it sets cells, taps
and memories against the row area between the memory groups (63.8 x
73.4 um), where the memories don't stand, and gives 99.3%. Cells and taps
alone fill 49.2% of that area. At the top, cells and taps fill 26.2% of the
area outside the partitions and memories. The global router's fullest cell
reaches 94% (partition) and 96% (top) of what detailed routing can fill, and
the partition's busiest layer, M6, is 35% used.

The tightest margins are the hold slack, which the flow sets on purpose, the
core skew, and the setup of the ready paths that cross the partition
boundary. These are what would be tried next:

- Core skew and insertion. Keep the 24 flip-flops of ``u_fs_packer``
  entries 1 and 6 together beside their clock gate, as entries 0 and 7 to 9
  already are, and place each gate next to the first buffer of its branch, or
  give it a stronger gate cell. With those 48 flip-flops arriving with the
  rest of the top, the latest flat flip-flop would be in ``u_pipe0`` at
  394.6 ps, and the flat skew about 45 ps.
- The top's ``adm_ready`` path. ``p<p>_adm_ready`` passes the top
  unregistered, through an input buffer and two hold buffers (49 ps at SS),
  to the partition's pin, where the partition's view asks for hold. Inside,
  it takes 385 ps through eleven cells, one of them a buffer to 32 loads, to
  ``u_admission.u_results.head_data``. Compute the result queue's next head
  for both values of ``adm_ready`` and let ``adm_ready`` choose at the last
  gate. That takes most of those cells off the path, both in the
  partition's own timing (+63.8 ps on ``adm_ready``) and flat.
- The partition's port paths. ``evt_ready`` reaches
  ``u_watermark.u_events.body_count`` through eleven cells, one of them a
  hold buffer, in 273 ps of the 400 ps that its 600 ps input budget leaves.
  The same change to the event queue, the ready choosing a precomputed next
  state at the last gate, comes first.
- The pool counters. ``delta_q`` feeds the adders of all 20 pools, so a copy
  of the delta registers for each group of pools would cut that fanout.
  ``full_q`` compares each count with its limit from ``u_cfg_bridge``, and
  placing the limit registers beside the counters would shorten those wires.
- Hold. Raising the hold margin would add buffers to the same port paths that
  limit setup, so it is left at 15 ps.
