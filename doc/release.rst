Hawkbit-VOQ release notes
=========================

Release 1.3.2
-------------

Release 1.3.2 is a full-layer revision of release 1.3.1 that mends five
faults. It keeps release 1.3's outline, pins, pin order, bump array and power
grid, so it drops into the same place, and it carries release 1.3.1's WRED
rule in its RTL. Its layouts are new at every layer.

What you see change:

- After a core reset, when both input buffers of a pipe hold a descriptor at
  the arbiter's first pick, the enqueue is issued first, as the specification
  (Pipe operation) states. Release 1.3.1 issued the dequeue first.
- ``ahb_hreadyout`` is high while no transfer to the block is in its data
  phase: during a fabric reset, and for IDLE and BUSY transfers in the cycles
  after it, which get a zero-wait OKAY. Release 1.3.1 held it low for the
  whole reset and at the first two edges after it.
- ``fabric_rst_n`` is the AHB-Lite reset (HRESETn) of the block, its master
  and the interconnect. It is asserted asynchronously and must be released
  within the AHB-Lite input budget after a ``fabric_clk`` edge, which sign-off
  times as recovery and removal at the address-phase flag. The top's timing
  views carry the release as recovery and removal arcs at ``fabric_rst_n``
  (Hawkbit-VOQ integration notes, Resets). A transfer presented in the first
  cycle after the release is taken in every case that the notes allow, and
  waits one cycle more than at other times.
- With ``POOL_COUNT`` at 32, ``POOL_LIMIT`` and ``POOL_LEVEL`` answer for all 32
  pools. Release 1.3.1's decode answered ERROR for every pool at 32 pools (the
  released block is built at 20, where it worked).
- A ``POOL_LEVEL`` read that a core reset cuts returns the count before the
  reset or a count after it, never a mix of bits: the snapshot register has no
  reset.
- The ``ID`` register reads 0x564F5103.

Scripts and patches of release 1.3.1's metal change (``eco/release_1.3.1/``,
``flow/metal_change.tcl``, ``scripts/metal_change.mk``,
``scripts/release_1_3_1.mk``, ``scripts/mask_list.mk`` and the two
``signoff/*_1_3_1.toml`` configurations) stay in the tree, outside the
Makefile and CI. They run at commit 7589107, where ``make signoff`` rebuilds
release 1.3 and ``make metal-signoff`` release 1.3.1.

Release 1.3.1
-------------

Release 1.3.1 is commit a7e7b1d, a metal revision of release 1.3 that changes
when WRED acts.
In release 1.3 a VOQ that a burst filled and the dequeues then drained keeps
an average near the burst's level, since the average moves only on enqueues.
When traffic to it resumes, its packets are dropped or marked at the old rate
while it holds few bytes, and its destination can stay short of traffic
although the queue has room. The specification (Enqueue) gives the reason in
full.

What you see change:

- An enqueue is dropped by WRED (``reason`` 2) or marked only when the VOQ's
  depth before it has reached the profile's WRED minimum, that is when bits
  23:16 of the depth are at least ``wred_min``. Below that depth it is
  admitted without a mark, unless a tail or pool drop applies.
- The average, the LFSR, tail drop, spill and the pool step are unchanged, so
  the average of a drained VOQ falls as enqueues below the minimum sample its
  low depth, and WRED takes over from the minimum on as before.
- A profile whose ``wred_min`` is 0 behaves as in release 1.3.
- The ``ID`` register reads 0x564F5102 (0x564F5101 in release 1.3).

Nothing else changes at the ports: timing, pins, outline, power grid and the
hand-off views' format are those of release 1.3.

How it is made. The change is made in the metal and via layers alone, on the
spare cells of release 1.3's base layers, whose cells all stand where they
stood. In each partition an 8-bit comparison of the depth's bits 23:16 with
``wred_min``, on 31 spares of the decide stage's groups, joins the enqueue
input of the gate ahead of the WRED result register; at the top 7 spares
decode the ``ID`` address and force the two read-data bits that change (runs
r25 and r26). Release 1.3's sources stay as they are, so that make rebuilds
its layouts. The RTL, reference model and testbench of release 1.3.1 are
patches under ``eco/release_1.3.1/`` that make applies to a copy, and the
change's lists of gates on spares stand beside them.

The masks that differ from release 1.3's, from ``make mask-list`` (the tables
are ``doc/mask_list_pipe.inc`` and ``doc/mask_list_top.inc``):

=========== ========================================================
Level       Masks that differ
=========== ========================================================
partition   V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
top         V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
=========== ========================================================

No layer below M1, and not M1 itself, differs at either level.

========================================= ================== ==================
Target                                    Release 1.3.1      Release 1.3
========================================= ================== ==================
setup at SS, partition / top / flat       +53.1 / +62.8 /    +53.2 / +62.8 /
                                          +50.2 ps           +50.9 ps
hold at FF, partition / top / flat        +7.1 / +6.9 /      +7.1 / +6.9 /
                                          +6.8 ps            +7.6 ps
insertion and skew, ``core_clk``, flat    390.2 ps, 47.6 ps  390.2 ps, 47.6 ps
placed cells, partition / top / block     14,335 / 21,022 /  14,335 / 21,022 /
                                          78,362             78,362
spare cells used, partition / top         31 / 7             0 / 0
power at virus activity, block            387.03 mW          387.01 mW
static IR at 1.25 times virus power       VDD 2.27%,         VDD 2.27%,
                                          VSS 2.26%          VSS 2.26%
SLVT share, block                         1.2%               1.2%
throughput, latency                       4.0, 13 cycles     4.0, 13 cycles
========================================= ================== ==================

The figures of release 1.3.1 are those of the sign-off runs of record of the
change's configurations (run r26), in which both changed levels ended in
SIGNOFF PASS and every own check passed on the changed layouts. The release
run (run r27) rebuilt release 1.3's base layers and the change in a fresh
checkout of commit 60309a1 with an empty build folder: ``make metal-signoff
SIGNOFF_FLAGS=--release`` ended in SIGNOFF PASS at both changed levels with
nothing open (31 and 33 passed), every own check passing, the record equal
to run r26's and every DEF and GDS byte for byte those of runs r23 and r26.
``make metal-handoff`` wrote and checked the hand-off views once the
manifest was given the change's build folder (commit 023f811). Run r28 then
ran both releases' release bars in one fresh checkout of commit 7589107 with
an empty build folder: ``make signoff SIGNOFF_FLAGS=--release`` for release
1.3 (SIGNOFF PASS, 30 and 32 passed, its layouts byte for byte those of run
r23), then ``make metal-signoff SIGNOFF_FLAGS=--release`` for the change
(SIGNOFF PASS, 31 and 33 passed, the changed layouts byte for byte those of
run r26) and ``make metal-handoff``, with every own check passing and both
records equal.

Known weaknesses of release 1.3.1, beyond those of release 1.3:

- The change used every NAND2, NOR2 and BUFx2 of the partition's decide
  stage group, so a free NAND2, NOR2 or BUFx2 now lies up to 33.8 um from
  the decide stage, and at the top a NAND2, NOR2 or AO22 up to 38.9 um from
  the west die edge; a later change there takes spares from farther away.
- The change's taps on the depth nets cost the partition 0.7 ps of the
  flow's setup slack at SS (run r25).
- The sign-off draws no mutant in the new comparison; the directed run's
  case 20 and the forward run cover it, and the planted release 1.3 layout
  fails the patched testbench's netlist runs.

Release 1.3
-----------

Release 1.3 is commit 7bf5ae3. It puts spare cells into the base layers of ``voq_pipe`` and
``voq_engine``, so that a later change of function can be made in the metal
and via layers alone, starting from this release's finished layouts. It also
adds a testbench case for a lone lost event and gives back the SLVT cells
that timing does not need. The RTL and the reference model are those of
release 1.1, and the outline is that of RTL freeze.

What changed:

- Spare cells (Hawkbit-VOQ specification, Spare cells): groups of scan
  flip-flops, inverters, NAND2, NOR2, AOI22, OAI22, XOR2, AO22 and two
  buffers on their own tie cells, with two change groups of 32 gates and four
  flip-flops over the partition's decide stage and groups at the result and
  event queues, the AHB-Lite registers, the configuration bridge, the packer
  and the status merge. Coverage groups bring every point of the
  standard-cell area within 30 um of a free cell of every type. The spare
  flip-flops are clocked from the tree, take ``scan_en`` from its
  distribution and stand in their clock's chains, so a change connects only a
  data input and an output. ``make spare-cells`` lists the groups and the
  largest distance to a free cell of each type, and fails on a removed group,
  an open input, a resized spare, a missing layout and a broken group list.
- The finished layouts of this release are the base layers of later releases.
  A fresh checkout with an empty build folder rebuilds their DEF and GDS byte
  for byte (run r24), and the integration notes say how a change in metal is
  kept (Hawkbit-VOQ integration notes, Base layers and spare cells).
- The flood run has a lone-lost-event phase. Each round loads both
  status-table banks from two pipes each, so that every pipe's event queue
  fills, then sends one more change, of the chosen VOQ, which is the only
  event that its pipe loses. The bench checks that only that VOQ is missing
  at the fabric and that the refresh brings it within 120 cycles. 256 VOQs of
  each pipe, eight in every window, are chosen in turn, which catches the
  partition's pending-bit mutant (Hawkbit-VOQ verification, Lone lost
  events).
- ``make cell-kinds`` sorts every SLVT cell by the stage and repair that chose
  it. Release 1.2's rise of the top's SLVT share came from the clock tree
  stage's setup repair, whose swaps no later stage re-chose once global
  route's repair stopped buffering against switching neighbours (run r23).
  The change lists now end with ``recover_threshold L R``, which swaps each
  SLVT logic cell to LVT and then RVT where every path through it keeps its
  setup and hold margins and no port path loses slack.

========================================= ================== ==================
Target                                    Release 1.3        Release 1.2
========================================= ================== ==================
setup at SS, partition / top / flat       +53.2 / +62.8 /    +53.4 / +60.2 /
                                          +50.9 ps           +46.1 ps
hold at FF, partition / top / flat        +7.1 / +6.9 /      +6.4 / +7.3 /
                                          +7.6 ps            +8.8 ps
insertion and skew, ``core_clk``, flat    390.2 ps, 47.6 ps  392.1 ps, 48.7 ps
placed cells, partition / top / block     14,335 / 21,022 /  14,203 / 20,431 /
                                          78,362             77,243
spare cells, partition / top              184 / 469          0 / 0
spare cells' share of the cell area       1.06% / 1.71%      0 / 0
top repair and hold buffers               1,150 and 194      1,026 and 56
partition hold buffers                    338                330
SLVT share, partition / top / block       1.0 / 1.9 / 1.2%   1.7 / 8.4 / 3.5%
standard-cell leakage at TT, partition /  4.64 / 13.07 uW    6.35 / 19.19 uW
top                                                          (before the swaps)
power at virus activity, partition        90.30 mW           90.10 mW
power at virus activity, block            387.01 mW          386.05 mW
static IR at 1.25 times virus power       VDD 2.27%,         VDD 2.27%,
                                          VSS 2.26%          VSS 2.23%
throughput, latency                       4.0, 13 cycles     4.0, 13 cycles
========================================= ================== ==================

The figures of release 1.3 are those of the sign-off runs of record (run
r23). The leakage before the swaps is that of the same layouts built without
``recover_threshold``, which run r23 records beside them; release 1.2's own
layouts are not the same and were not measured for leakage. The release run
(run r24) rebuilt both levels in a fresh checkout of commit f46ae75 with an
empty build folder: ``make signoff SIGNOFF_FLAGS=--release`` ended in SIGNOFF
PASS at both levels with nothing open (``voq_pipe`` 30 passed,
``voq_engine`` 32 passed), every own check passing, the record equal to run
r23's figures (19 of 19 items at both levels) and the layouts of run r23 byte
for byte. ``make handoff`` then wrote the views and checked them against flat
timing (every port group within 0.9 ps).

Known weaknesses of release 1.3, beyond those of the releases below that
still hold:

- The lone-lost-event phase covers 256 of each pipe's 1,024 VOQs, because
  all of them would take about 14 s more of the testbench's 40 s. The top's
  two pending-bit mutants draw VOQs outside them and survive.
- The top keeps 194 hold buffers, 138 more than release 1.2, because the
  spare flip-flops change the register tree's sinks. A spare flip-flop is up
  to 99.9 um away in the top's edge strip, which holds gates and buffers
  only.
- Flat ``fabric_clk`` setup fell from +249.1 to +108.1 ps on the bus read
  path from the configuration bridge to ``hrdata_q``. The leakage recovery
  moved 16 of the path's 19 gates from SLVT to RVT, as far as its slack
  floor allowed (run r28).
- The top's worst VSS node moved to the die's west edge below ``u_pipe0``,
  9.63 mV against release 1.2's worst of 9.45 mV, and was not cleared.

Release 1.2
-----------

Release 1.2 is commit b4f1349. It recovers the area and power of the
buffers that the flow added. In release 1.1 a third of the top's placed cells
were such buffers (6,905 repair and 2,562 hold buffers among 28,722 cells),
and the partition had 1,206 hold buffers among 15,068. The RTL, the testbench,
the reference model and the testbench's runs are those of release 1.1, and
the outline is that of RTL freeze.

What changed:

- The cells-by-kind report (``make cell-kinds``) sorts every repair buffer by
  the repair and stage that made it, the net it serves and its use of the
  Liberty limits, and splits each level's power at the virus activity by
  kind. On release 1.1's layouts it showed that 4,094 of the top's repair
  buffers came from the global-route stage's repair against switching
  neighbours and 2,239 from the repair passes of timing-driven global
  placement, all on nets under half their limits (run r16).
- The top's repair is set from what the sign-off checks. No step buffers
  against switching neighbours, which no sign-off check asks for, at either
  level, and the top's global placement runs without its repair passes. The
  partition keeps them, since without them it lost setup slack (run r17).
- The top's units are placed from the data flow by regions that guide global
  placement: the bus interface by the AHB-Lite pins, the pool counters beside
  it facing the western partitions' pool pins, the status table and merge
  between their memories, the packer under the flow-status pins and each
  partition's event skid buffers at its event pins (``flow/top/regions.tcl``,
  runs r17 and r20, and the specification's Floorplan).
- The scan chains are ordered again by clock leaf after the clock tree is
  built, so that a link's flip-flops share a leaf or lie on near leaves that
  clock the capture no later than the launch. Hold buffers on scan links fell
  from 712 to 3 in the partition and from 1,993 to 5 at the top.
- The top's ``scan_en`` reaches its registers through a designed tree (128
  buffers, 158 to 501 ps at SS) in place of repair's chain (731 buffers, up to
  1,347 ps), and feeds each partition on a branch of the tree.
- The hold margin is 6 ps at both levels (15 ps before), from a measurement of
  the flow's hold slack after routing against the sign-off's (``make
  hold-margin``, runs r16 and r20). The change stage takes the port budgets
  from the extracted wires, as the sign-off does, repairs hold, and then
  removes every hold buffer whose paths keep the margin without it.

========================================= ================== ==================
Target                                    Release 1.2        Release 1.1
========================================= ================== ==================
setup at SS, partition / top / flat       +53.4 / +60.2 /    +46.5 / +37.2 /
                                          +46.1 ps           +32.0 ps
hold at FF, partition / top / flat        +6.4 / +7.3 /      +14.5 / +17.5 /
                                          +8.8 ps            +16.1 ps
insertion and skew, ``core_clk``, flat    392.1 ps, 48.7 ps  414.6 ps, 67.9 ps
placed cells, partition / top / block     14,203 / 20,431 /  15,068 / 28,722 /
                                          77,243             88,994
top repair and hold buffers               1,026 and 56       6,905 and 2,562
partition hold buffers                    330                1,206
power at virus activity, top's own cells  25.66 mW           26.14 mW
power at virus activity, block            386.05 mW          386.94 mW
static IR at 1.25 times virus power       VDD 2.27%,         VDD 2.27%,
                                          VSS 2.23%          VSS 2.24%
SLVT share, block                         3.5%               2.3%
throughput, latency                       4.0, 13 cycles     4.0, 13 cycles
========================================= ================== ==================

The figures of release 1.2 are those of the sign-off runs of record (run
r20). Run r18 signed off an earlier layout of this release, whose table and
packer regions spread those units down and up the middle channels; run r19
rebuilt it byte for byte and was stopped. The release run (run r21) rebuilt
both levels in a fresh checkout of commit 05d4f2e with an empty build folder:
``make signoff SIGNOFF_FLAGS=--release`` ended in SIGNOFF PASS at both levels with nothing open (``voq_pipe`` 30 passed,
``voq_engine`` 32 passed), every own check passing, the record equal to run
r20's figures (19 of 19 items at both levels) and the layouts of run r20
byte for byte. ``make handoff``
then wrote the views and checked them against flat timing.

Known weaknesses of release 1.2, beyond those of the releases below that
still hold:

- The top's data-flow placement takes 9.5% more wire than the same flow
  without regions (run r17). The eastern partitions reach the pools over
  about 100 um, because the status-table memories narrow the spine to a few
  microns and a pool unit split about them failed global routing.
- The top's own power fell by 0.48 mW alone. Its added buffers draw 1.01 mW
  less, but the logic and registers that now drive their wires draw 0.48 mW
  more.
- The packer's VDD drop at the top of the channel between pipes 2 and 3 rose
  from 8.82 to 9.02 mV, below the top's worst of 9.63 mV, and was not
  cleared.
- The hold buffers that the partition's 0 ps minimum input delay demands stay
  (323 of its 330).

Release 1.1
-----------

Release 1.1 is commit f192445. It signs power and IR off again on a virus
run that drives every unit. The release 1.0 virus run kept every pipe busy but left the status
table's data, the packer, the flow-status port, the configuration bridge and
most of the AHB-Lite registers idle, and no VOQ reached ``WM2``, so its power
and IR figures were not those of a virus.

What changed:

- The virus run (``+test=virus``) keeps the four pipes in step over one VOQ
  order, takes every VOQ through ``WM1``, ``WM2`` and ``WM3`` and back, uses
  WRED and spill profiles in all 32 rows and pool limits near the pools'
  levels, and carries an AHB-Lite transfer in every fabric cycle. It gives
  4.0 updates per cycle, marks, WRED drops, pool drops and spills in every
  pipe, 1,290 cells in its window and every VOQ that lost no packet across
  every watermark both ways (Hawkbit-VOQ virus activity).
- One RTL change, commit 65d714d: the configuration bridge takes the register
  read multiplexer in the second cycle of each read's data phase. Before it,
  AHB-Lite reads back to back held a bridged write past the 24 core cycles of
  the specification (Configuration). The new virus run found it, and the
  directed run's bridge check fails on the RTL before the change.
- The partition's layout is byte for byte that of release 1.0. The top was
  rebuilt for the RTL change with the same scripts, grid and change list.
- Power and IR were signed off again on the new activity: 90.20 mW a
  partition and 386.94 mW for the block; IR 0.440% and 0.431% in the
  partition, 1.379% and 1.359% at the top, 2.273% on VDD and 2.237% on VSS
  over both levels at 1.25 times the power (Hawkbit-VOQ static IR drop). The
  new activity moved the top's worst VSS spot to the spine's status-table
  logic; it was left, with the reason in the IR report.
- The specification states that a state memory is read only for an
  operation, which the virus activity report now checks on the routed
  netlist, that the start of a sweep is free, and that the order of the
  statuses sent after a core reset is free. The verification document
  (Hawkbit-VOQ verification) records every mutant survivor and its decision.
- The layout pictures attribute every placed cell to a unit of the
  specification's Sizing tables or to a kind of cell that the flow adds.
- Releases are named by their commit (``runs/releases.rst``).

========================================= ================== ==================
Target                                    Release 1.1        Release 1.0
========================================= ================== ==================
setup at SS, partition / top / flat       +46.5 / +37.2 /    +46.5 / +45.8 /
                                          +32.0 ps           +35.2 ps
hold at FF, partition / top / flat        +14.5 / +17.5 /    +14.5 / +17.3 /
                                          +16.1 ps           +16.1 ps
insertion and skew, ``core_clk``, flat    414.6 ps, 67.9 ps  422.9 ps, 72.7 ps
power at virus activity, block            386.94 mW          384.89 mW
static IR at 1.25 times virus power       VDD 2.27%,         VDD 2.26%,
                                          VSS 2.24%          VSS 2.22%
throughput, latency                       4.0, 13 cycles     4.0, 13 cycles
========================================= ================== ==================

The figures of release 1.1 are those of the sign-off runs of record (run
r14). The release run (run r15) rebuilt both levels in a fresh checkout of
commit 71f7d8e with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--release`` ended in SIGNOFF PASS at both levels with nothing
open (``voq_pipe`` 29 passed, ``voq_engine`` 32 passed), every own check
passed, the record matched run r14's figures, and the layouts are byte for
byte those of run r14. ``make handoff`` then wrote the views and checked them
against flat timing within 1.5 ps. The commits after 71f7d8e change only
documents, run records and the hand-off manifest's labels.

Known weaknesses of release 1.1, beyond those of release 1.0 below that
still hold:

- At four updates per cycle the virus run leaves no idle issue slot, so the
  pending bits and the refresh scan hold still in its window. Its queues never
  fill, its operations on one VOQ are too far apart to forward, and a VOQ
  holds at most three packets, so the upper depth and average bits hold
  still. 511 VOQs lose a packet in the window, which keeps 12% of the VOQs
  below ``WM3``.
- Four mutants survive. A state memory read while idle shows at no port (the
  virus activity report checks the property instead), and a wrong pending bit
  when an event is lost shows only for a lone lost event of the drawn VOQ,
  beyond the runs' time budget. The other two change nothing specified.
- The top's worst VSS drop sits over the spine's status-table logic, 0.05 mV
  above the partition's node.

Release 1.0
-----------

Release 1.0 hands the block over to chip integration: ``voq_engine``, the
ingress VOQ admission and flow-status engine with its four ``voq_pipe``
partitions, routed in ASAP7 at 1.0 GHz and signed off at both levels.

Contents
~~~~~~~~

The release is the repository at commit c3d8ecd. It holds:

- the RTL of both levels (``rtl/``), frozen since commit a0f65aa, with the
  simulation models of the register files (``sim/``);
- the reference model and the self-checking testbench (``model/``, ``tb/``)
  with its twelve runs, the virus run among them;
- the constraints of both modes and of the flow (``flow/pipe``,
  ``flow/top``), described with every timing exception in the constraints
  document (Hawkbit-VOQ constraints);
- the flow from synthesis to GDS, one script per stage, with scan, floorplan,
  power grid, placement, clock tree, routing and the change stage, driven by
  make (``flow/``, ``eco/``, ``Makefile``), the tool invocations in
  ``tools/``;
- the sign-off configurations and locked limits (``signoff/``) and the
  project's own checks (``scripts/``);
- the documents: specification, interface, constraints, integration notes,
  design review, the timing report with the margin note, the IR report and
  the virus activity report (``doc/``);
- the run records, the run table and the recorded sign-off figures
  (``runs/``).

The hand-off views are built from the release, not stored in it:
``make signoff`` rebuilds both levels and signs them off, and ``make handoff``
then writes, for ``voq_engine`` and ``voq_pipe``, the GDS, the LEF abstract,
Liberty views at SS, TT and FF in the functional mode, the routed netlists
with and without physical cells, the SPEF, the SDC of each mode written for
the block's boundary, the virus activity that power and IR used, the sign-off
reports, the documents above and a manifest with the checksum and generator
of every file.

Release run
~~~~~~~~~~~

The release run (run r13) was made in a fresh checkout with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--release`` ended in SIGNOFF PASS at both
levels with nothing open (``voq_pipe`` 29 passed, ``voq_engine`` 32 passed)
and with every own check passing, and ``make handoff`` wrote and checked the
views. Both levels' final layouts are byte for byte those of the sign-off runs
of record (run r12), whose figures the README's table gives:

======================================== ==================================
Target                                   Release 1.0
======================================== ==================================
setup at SS, partition / top / flat      +46.5 / +45.8 / +35.2 ps
hold at FF, partition / top / flat       +14.5 / +17.3 / +16.1 ps
insertion and skew, ``core_clk``, flat   422.9 ps, 72.7 ps
static IR at 1.25 times virus power      VDD 2.26%, VSS 2.22% (3%)
throughput, latency                      4.0 updates per cycle, 13 cycles
======================================== ==================================

Known weaknesses
~~~~~~~~~~~~~~~~

- The register files have a typical-only timing view and a placeholder power
  model. Every figure that touches them is an estimate, and the power and IR
  figures lie on the high side (Hawkbit-VOQ virus activity).
- The kit's DRC deck runs on a sample of windows, and the kit has no LVS deck,
  so LVS traces metal and vias to the cells' pins without device extraction.
- The sign-off command's ``rtl`` check settles some compare points (8 in the
  partition, 662 at the top) by random simulation, not proof. The
  equivalence check proves both netlists with the scan controls at 0.
- The virus run leaves the status table's data, the packer and the
  flow-status port nearly idle, so the top's logic power is low.
- Deferred statuses wait for idle issue slots when status changes exceed two
  table rows per cycle for a long time (specification, Status merge).
- The top's own registers take ``scan_en`` along a chain of repair buffers.
- Four mutants survive the testbench (README).

Rebuilding
----------

You need the installed sign-off command ``signoff``, the tools named in
``tools/README.rst``, OpenROAD, Verilator and KLayout, and the ASAP7 platform
under ``$FLOW_HOME/platforms/asap7``. From a fresh checkout, with ``build``
empty or a link to an empty folder::

   make signoff
   make handoff HANDOFF_DOCS="doc/timing_report.rst doc/ir_report.rst doc/virus_activity.rst doc/virus_activity_pipe.inc doc/virus_activity_top.inc doc/verification.rst"

``make signoff`` takes about an hour on 15 cores and ends with a line that
says that every level and every own check ran without a failure. A stage is
redone only when the content of its inputs changes, and at the same thread
count (``THREADS``, 8 by default) a rebuild gives the same layout.
