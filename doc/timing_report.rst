Hawkbit-VOQ timing report
=========================

This report gives the timing of both levels as signed off and of the block
timed flat across the hierarchy, and then the margin that remains against each
target. The constraints, derates and exceptions that it rests on are described
in the constraints document (Hawkbit-VOQ constraints).

Sources
-------

Every figure names the run it comes from. The sign-off runs of record are run
r23 of each level (release 1.3). The project's own checks ran on the same
routed layouts, the final ``12_eco`` stage of both levels, which the sign-off
runs read. Both levels' layouts are new in release 1.3: they carry spare
cells, and the change stage ends by giving back the SLVT cells that timing
does not need. Release 1.2's figures (run r20) stand beside them in the
margin table.

=================== =============================================================================
Source              What it gives
=================== =============================================================================
r23 ``voq_pipe``    the partition's whole sign-off run, SIGNOFF PASS: slack in ``func`` and
                    ``shift`` at SS, TT and FF, clock arrival and skew, exceptions, IR, size
r23 ``voq_engine``  the top's whole sign-off run, SIGNOFF PASS, with each partition timed by
                    its Liberty views
r23 flat            ``make flat-timing``: both levels' routed netlists and parasitics timed as
                    one, in ``func`` and ``shift`` at SS and FF, with insertion and skew at SS
r23 scan enable     ``make scan-enable-timing``: the paths from ``scan_en`` of each level on its
                    own, in ``shift`` at SS, TT and FF
r23 own checks      ``make slvt-share``, ``make pipe-check-floorplan``, ``make cell-kinds``,
                    ``make spare-cells``, the flow's change stage reports of both levels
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
voq_pipe     func    SS     +53.2        0          +19.2       0         r23
voq_pipe     func    TT     +148.9       0          +11.2       0         r23
voq_pipe     func    FF     +194.4       0          +7.1        0         r23
voq_pipe     shift   SS     +396.3       0          +19.2       0         r23
voq_pipe     shift   TT     +603.9       0          +11.2       0         r23
voq_pipe     shift   FF     +711.4       0          +7.1        0         r23
voq_engine   func    SS     +62.8        0          +24.7       0         r23
voq_engine   func    TT     +207.4       0          +13.3       0         r23
voq_engine   func    FF     +254.6       0          +6.9        0         r23
voq_engine   shift   SS     +135.9       0          +24.7       0         r23
voq_engine   shift   TT     +420.7       0          +13.3       0         r23
voq_engine   shift   FF     +578.2       0          +6.9        0         r23
flat         func    SS     +50.9        0          +23.5       0         r23 flat
flat         func    FF     +233.5       0          +7.6        0         r23 flat
flat         shift   SS     +107.8       0          +23.5       0         r23 flat
flat         shift   FF     +564.9       0          +7.6        0         r23 flat
============ ======= ====== ============ ========== =========== ========= ========

The flat runs timed 36,763 setup and 35,782 hold endpoints in ``func``, and
69,101 and 51,951 in ``shift``; the spare flip-flops add 98 of them in
``func``. Per clock, the flat worst setup slack at SS is +50.9 ps on
``core_clk`` and +108.1 ps on ``fabric_clk``.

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
     - +53.2, +148.9, +194.4
     - input ``evt_ready`` to ``u_watermark.u_events.body_count[2]``
   * - voq_pipe both
     - hold
     - SS, TT, FF
     - +19.2, +11.2, +7.1
     - input ``deq_data[26]`` (``deq_data[24]`` at TT and FF) to
       ``u_dequeue_buffer.g_entry[1].stored``
   * - voq_pipe shift
     - setup
     - SS, TT, FF
     - +396.3, +603.9, +711.4
     - ``u_profile_write.held_row[2]`` (``fabric_clk``) to
       ``u_wred.profile_e3[39]`` (``core_clk``; bit 38 at TT and FF),
       crossing bound
   * - voq_engine func
     - setup
     - SS
     - +62.8
     - ``u_pool_counters.hit_q[17]`` to ``u_pool_counters.count_q[559]``
   * - voq_engine func
     - setup
     - TT, FF
     - +207.4, +254.6
     - ``u_core_reset/rst_n_out`` to output ``fs_valid``; the worst register
       path is the input ``p2_adm_ready`` to the partition pin
       ``u_pipe2/adm_ready`` at +236.1 and +310.4 ps
   * - voq_engine both
     - hold
     - SS, TT, FF
     - +24.7, +13.3, +6.9
     - input ``ahb_hwdata[4]`` to ``u_ahb_regs.fs_credits_q[4]``
   * - voq_engine shift
     - setup
     - SS, TT, FF
     - +135.9, +420.7, +578.2
     - ``u_cfg_bridge.held_index_q[1]`` (``fabric_clk``) to
       ``u_pool_counters.snapshot_q[3]`` (``core_clk``), crossing bound
   * - flat func
     - setup
     - SS
     - +50.9
     - ``u_pipe2/u_wred.profile_e5[39]`` to ``u_pipe2/u_state.entry_e6[36]``
   * - flat func
     - setup
     - FF
     - +233.5
     - ``u_core_reset/rst_n_out`` to output ``fs_valid``
   * - flat both
     - hold
     - SS, FF
     - +23.5, +7.6
     - input ``ahb_hwdata[4]`` to ``u_ahb_regs.fs_credits_q[4]``; on
       ``core_clk`` +26.0 ps at SS (``u_pool_counters.hit_q[54]`` to
       ``count_q[301]`` SI) and +9.7 ps at FF (``u_fs_packer`` entry 6 to
       ``cell_q[34]`` SI)
   * - flat shift
     - setup
     - SS, FF
     - +107.8, +564.9
     - ``u_cfg_bridge.held_index_q[1]`` to ``u_pool_counters.snapshot_q[3]``,
       crossing bound
   * - flat func
     - setup, ``fabric_clk``
     - SS
     - +108.1
     - ``u_cfg_bridge.pending_pool_q[17]`` to ``u_ahb_regs.hrdata_q[27]``

The top's run also reports the minimum period of the partition's view at its
clock pin, with +50.9 ps at SS. The bus read path on ``fabric_clk`` lost
141 ps against release 1.2 (+249.1 ps then, from the AHB-Lite inputs)
because of the leakage recovery. Sixteen of its 19 gates were SLVT when the
change stage began, and ``recover_threshold L R`` moved each to LVT and then
to RVT while the slack through it stayed above the stage's floor; the
stage's threshold table lists the last of them with 108.2 ps left (run
r28).

Clock insertion and skew
------------------------

Insertion is the clock arrival at each flip-flop, from the level's clock port
at the sign-off runs and from the block's clock port in the flat run. Skew is
the greatest arrival less the least, and the table gives the least and the
greatest insertion. Memories and clock gates are left out, and the top's rows
count its own flip-flops without the partitions'. The spare flip-flops count,
since they are sinks of the tree like every other register.
Both modes build the same trees, so ``shift`` gives the same figures as
``func``. Port skew is the sign-off's largest distance of a port register's
arrival from their mean, in ``func``.

=========== ============ ====== ========== ============ ======== ======== ========== ========
Level       Clock        Corner Flip-flops Insertion ps Mean ps  Skew ps  Port skew  Run
=========== ============ ====== ========== ============ ======== ======== ========== ========
voq_pipe    core_clk     SS     3,029      200.9, 215.6 207.3    14.7     5.8        r23
voq_pipe    core_clk     TT     3,029      138.3, 151.3 144.7    13.0     5.3        r23
voq_pipe    core_clk     FF     3,029      103.2, 115.9 110.2    12.7     5.1        r23
voq_pipe    fabric_clk   SS     59         123.9, 134.2 132.2    10.3     8.0        r23
voq_pipe    fabric_clk   TT     59         85.9, 92.5   91.1     6.6      4.8        r23
voq_pipe    fabric_clk   FF     59         64.5, 69.8   68.5     5.2      3.6        r23
voq_engine  core_clk     SS     2,914      317.2, 360.1 338.7    42.9     10.6       r23
voq_engine  core_clk     TT     2,914      222.5, 253.9 237.9    31.4     8.3        r23
voq_engine  core_clk     FF     2,914      168.5, 194.7 181.3    26.3     7.4        r23
voq_engine  fabric_clk   SS     950        286.1, 300.2 292.5    14.1     7.7        r23
voq_engine  fabric_clk   TT     950        202.2, 212.3 206.9    10.1     5.4        r23
voq_engine  fabric_clk   FF     950        154.8, 163.4 159.1    8.6      4.3        r23
flat        core_clk     SS     15,030     342.7, 390.2          47.6                r23 flat
flat        fabric_clk   SS     1,186      296.0, 327.9          31.9                r23 flat
=========== ============ ====== ========== ============ ======== ======== ========== ========

The sign-off limits port skew to 50 ps on ``core_clk`` and 62.5 ps on
``fabric_clk`` in ``func``. In ``shift`` it counts the scan ports' registers
too, and the top's ``core_clk`` figure rises to 21.5 ps against a limit of
500 ps.

Flat, the latest ``core_clk`` flip-flop is
``u_cfg_bridge.g_limit[18].limit_q[13]`` at the top, at 390.2 ps, and the
earliest is the spare flip-flop ``spare_08_sdfhx1_0`` at the top, at
342.7 ps. The latest in each partition lies between 361.0 ps (``u_pipe2``)
and 367.0 ps (``u_pipe1``). On ``fabric_clk`` the latest is
``u_ahb_regs.g_limit[13].limit_q[29]`` at 327.9 ps. The top's own
``core_clk`` skew rose from 30.0 to 42.9 ps at SS, and its earliest sink is
that spare flip-flop, which the tree reaches early; the flat skew of 47.6 ps
is about as in release 1.2 (48.7 ps).

Scan enable
-----------

``scan_en`` is timed in ``shift`` with its 4,000 ps input budget at the 10 ns
shift period, into the scan enable pin of every scan flip-flop, against the
flip-flop's own clock. Latency runs from the port to the pins, least and
greatest.

========== ====== ============ =========== ============== =======
Level      Corner Setup WNS ps Hold WNS ps Latency ps     Buffers
========== ====== ============ =========== ============== =======
voq_pipe   SS     +5,163.8     +42.6       101.5, 626.0   121
voq_pipe   TT     +5,435.0     +32.2       72.4, 420.3    121
voq_pipe   FF     +5,581.7     +19.7       54.3, 306.8    121
voq_engine SS     +4,703.4     +78.1       152.9, 486.8   156
voq_engine TT     +5,098.8     +53.0       105.6, 350.5   156
voq_engine FF     +5,310.1     +38.5       80.0, 281.3    156
flat       SS     +4,557.3     +68.2       152.9, 1,061.8 640
flat       FF     +5,231.4     +38.9       80.0, 562.1    640
========== ====== ============ =========== ============== =======

The first six rows are the scan enable timing of run r23 and the last two the
flat run, which times 16,169 scan flip-flops. The partition's worst
hold is a spare flip-flop's, ``spare_04_sdfhx1_0`` at SS and TT and
``spare_03_sdfhx1_1`` at FF, which the scan enable distribution reaches
first; in release 1.2 it was +37.3 ps at FF. The top's 156 buffers and
inverters are its designed tree, now with more pins for the spare
flip-flops. The worst setup endpoint is ``u_pipe3/scan_en`` at the top, at
the end of the trunk. At the top, the partitions' pins see ``scan_en`` 171.3
to 437.1 ps after the port at SS.

Release 1.3.1
-------------

Release 1.3.1 changes the function in metal and vias on release 1.3's
layouts (run r26, the change's sign-off runs of record; the change itself is
described in run r25). Every cell stands where it stood, so the clock trees,
insertion and skew of release 1.3 stay, and only the paths through the
rerouted nets move.

============ ======= ====== ============ =========== ========
Level        Mode    Corner Setup WNS ps Hold WNS ps Run
============ ======= ====== ============ =========== ========
voq_pipe     func    SS     +53.1        +19.2       r26
voq_pipe     func    FF     +194.4       +7.1        r26
voq_engine   func    SS     +62.8        +24.7       r26
voq_engine   func    FF     +254.6       +6.9        r26
flat         func    SS     +50.2        +25.9       r26 flat
flat         func    FF     +234.2       +6.8        r26 flat
============ ======= ====== ============ =========== ========

The paths that the change touched, each the worst through any net whose pins
the change connected, on the extracted wires of the change stage:

============ ================================================ ========= ========
Level        Path                                             Setup SS  Hold FF
============ ================================================ ========= ========
voq_pipe     depth bits 23:16 (the D inputs of                +101.1 ps
             ``u_state.depth_before_e5``) and ``wred_min``
             (``u_wred.profile_e4``) through the comparison
             into ``u_wred.wred_hit_e5``
voq_pipe     the depth nets into ``depth_before_e5`` that                +36.1 ps
             the taps load
voq_engine   the registered address index through the ``ID``  +163.3 ps
             decode into ``u_ahb_regs.hrdata_q[1:0]``
voq_engine   a net of the read multiplexer that the change               +31.5 ps
             rerouted
============ ================================================ ========= ========

The partition's worst path stays the input ``evt_ready`` into the event
queue, and the change's paths keep at least 48 ps more setup slack than it.
The taps on the depth nets load the nets that also feed the average's sample
adder, which cost the flat worst path 0.7 ps (+50.9 to +50.2 ps). Flat hold
at FF fell from +7.6 to +6.8 ps on the bus input ``ahb_hwdata[4]`` into
``u_ahb_regs.fs_credits_q[4]``, which the change did not touch; the top's own
sign-off reads +6.9 ps there in both releases. The path's cells, wires and
delays are the same in both; its input budget counts from the register whose
clock arrival lies nearest the clock's mean, and the change's wires shift
the top's ``fabric_clk`` leaf nets by up to 0.04 fF, which picked another
such register with an arrival 0.81 ps earlier at FF (run r28). Insertion and skew are those of release 1.3.

Timing exceptions
-----------------

Each level's sign-off files hold 11 exceptions: the case analysis of
``scan_en`` and ``test_mode`` in ``func``, that of ``test_mode`` in ``shift``,
and eight lines common to both modes. The reason and backing of each stand in
the constraints document (Hawkbit-VOQ constraints, Timing exceptions). The
table gives the endpoints that each line covers in the r23 runs, from the
sign-off's audit at SS. The sign-off counts an endpoint once for each line
and mode that covers it, which gives its figure of excepted endpoints:
9,448 in the partition and 14,695 at the top. The spare flip-flops add their
scan enable copies and crossings in ``shift`` (54 and 78 against run r20).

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
     - 3,025
     - 0
     - 2,912
     - the copy of ``scan_en`` that the other clock launches is bounded by
       the shift period
   * - the same, ``core_clk`` to ``fabric_clk``
     - 0
     - 55
     - 0
     - 945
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
     - 979
     - every crossing goes through a synchronizer or a held register
   * - ``set_max_delay 1000``, ``fabric_clk`` to ``core_clk``
     - 47
     - 3,072
     - 730
     - 3,642
     - as above
   * - ``set_false_path -hold``, ``core_clk`` to ``fabric_clk``
     - 1
     - 56
     - 34
     - 979
     - as above
   * - ``set_false_path -hold``, ``fabric_clk`` to ``core_clk``
     - 47
     - 3,072
     - 730
     - 3,642
     - as above
   * - total
     - 104
     - 9,344
     - 1,562
     - 13,133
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
     - +50.9 ps flat, +62.8 ps top, +53.2 ps partition (r23)
     - 0
     - 50.9 ps
     - the average's forward in ``u_wred`` into the state register (flat, in
       ``u_pipe2``), the pool counters (top), and ``evt_ready`` into the
       partition's event queue (partition)
   * - Setup, ``fabric_clk``
     - +108.1 ps flat (r23)
     - 0
     - 108.1 ps
     - the bus read path from ``u_cfg_bridge`` into ``u_ahb_regs.hrdata_q``
   * - Crossing bounds
     - +107.8 ps flat (r23)
     - 1,000 ps
     - 107.8 ps
     - the pool level snapshot, ``held_index_q[1]`` to ``snapshot_q[3]``
   * - Hold
     - +7.1 ps partition, +7.6 ps flat, +6.9 ps top, at FF (r23)
     - 0
     - 6.9 ps
     - the flow's hold margin of 6 ps, and the inputs' minimum delay of 0
   * - Insertion, flat
     - 390.2 ps ``core_clk``, 327.9 ps ``fabric_clk`` (r23 flat)
     - 595 ps
     - 204.8 ps
     - the bridge's and the packer's registers at the top
   * - Skew, flat
     - 47.6 ps ``core_clk``, 31.9 ps ``fabric_clk`` (r23 flat)
     - 100 ps
     - 52.4 ps
     - the bridge's limit registers against a spare flip-flop of the top at
       342.7 ps
   * - SLVT share
     - 1.0% partition, 1.9% top's own cells, 1.2% block (r23 own checks)
     - 28%
     - 26.8 points
     - synthesis and setup repair on the tightest paths; the change stage
       gives back the rest
   * - Static IR at 1.25 times, VDD
     - 2.273%: partition 0.550%, top 1.723% (r23)
     - 3%
     - 0.73 points
     - the top's grid at the pins of ``u_pipe3``
   * - Static IR at 1.25 times, VSS
     - 2.258%: partition 0.539%, top 1.719% (r23)
     - 3%
     - 0.74 points
     - the top's grid at the die's west edge below ``u_pipe0``
   * - Starting utilization
     - 51.8% partition (r23 own checks)
     - 52%, within 1 point
     - 0.8 points
     - the outline at RTL freeze, 8,026.7 of 8,030 um2
   * - Routing congestion
     - 0 router markers at both levels (r23)
     - 0 markers
     - not measured again
     - the global route's fullest cells, in the channel between pipes 2 and 3
       by the packer in release 1.2
   * - Size, partition
     - 12,196 synthesized, 14,335 placed with 184 spares (r23)
     - 48,000
     - 33,665 placed
     - far from it, the estimate was 24,000
   * - Size, top
     - 17,593 synthesized, 21,022 placed with 469 spares (r23)
     - 36,000
     - 14,978 placed
     - far from it; 1,150 repair and 194 hold buffers, the estimate was 18,000

Release 1.2 (run r20) had +46.1 ps of flat setup on ``core_clk`` and
+249.1 ps on ``fabric_clk``, +6.4 ps of hold, 392.1 and 48.7 ps of flat
insertion and skew, 20,431 placed cells at the top and 2.269% and 2.227% of
IR at 1.25 times.

The IR figures are 1.25 times the drops of the r23 sign-off runs, because a
static solve is linear in current. The two levels' worst drops lie in
different places, so their sum is an upper bound. The register files' power
is an estimate on the high side. The IR report (Hawkbit-VOQ static IR drop)
gives the method and the hot spots.

The placed figures leave out fill, decap and tap cells. The sign-off's
``utilisation_pct`` is not a density: in the partition it sets cells, taps
and memories against the row area between the memory groups (63.8 x
73.4 um), where the memories don't stand, and gives 98.7% in run r23
(97.9% in run r20). The top's figure is 75.4%. The router's congestion was
last read out on release 1.2's layouts (run r20): cells and taps filled
47.2% of the partition's row area and 20.7% of the top's outside the
partitions and memories, and the global router's fullest cell reached 96%
(partition) and 103% (top) of what detailed routing can fill, the top's in
the channel between pipes 2 and 3 by the packer. Detailed routing left no
marker in run r23.

The tightest margins are the hold slack, which the flow sets on purpose, and
the setup of the ready paths that cross the partition boundary and of the
average's forward in the partition. These are what would be tried next:

- The top's ``adm_ready`` path, the top's worst register path at TT and FF. ``p<p>_adm_ready``
  passes the top unregistered, through an input buffer, to the partition's
  pin, and inside the partition runs through about eleven cells to
  ``u_admission.u_results.head_data`` (run r14's analysis). Compute the result
  queue's next head for both values of ``adm_ready`` and let ``adm_ready``
  choose at the last gate.
- The partition's port paths. ``evt_ready`` reaches
  ``u_watermark.u_events.body_count`` through about eleven cells (run r14's
  analysis); the same change to the event queue comes first.
- The average's forward in the partition, into the state and average
  registers (+50.9 ps flat in ``u_pipe2`` in run r23), the block's worst flat
  setup path.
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
