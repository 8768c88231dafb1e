r18: scan chains by clock leaf, a scan enable tree, hold buffers removed, and a first sign-off of record
========================================================================================================

Run r17 set the top's repairs and placement. This run added three more
changes and signed both levels off with ``make signoff
SIGNOFF_FLAGS=--record`` at commit a8cc3e4. Its layouts were then replaced
(runs r19 and r20): the figures of release 1.2 are those of run r20.

Scan chains by clock leaf
-------------------------

The chains were stitched once after global placement, by location in bands,
so a link's two flip-flops often hung on different clock leaves, and hold
repair padded the links whose capture clock came later. ``flow/scan_order.tcl``
now orders each chain again in the clock tree stage, before its repairs: it
groups the scan flip-flops by the leaf that clocks them (all registers behind
one clock gate form one group), walks each group along short links, and goes
on to a near group, pricing each ps by which the next leaf's clock comes
later than the last one's (at the fast corner, beyond a 2 ps allowance) as
4 um of link. Every flip-flop is rising-edge and every chain stays in its
clock domain, so no lockup latch is needed. The chains keep their ports and
lengths, and still end on a flip-flop that samples its own clock.

============================= ================ ================ ================ ================
Links                         Partition,       Partition,       Top,             Top,
                              stitched         ordered          stitched         ordered
============================= ================ ================ ================ ================
``core_clk``, within a leaf   1,222            2,789            1,175            2,691
``core_clk``, between groups  1,776            188              1,620            134
capture later by over 2 ps    1,794            215              2,437            261
link length                   6,245 um         4,742 um         8,780 um         10,196 um
============================= ================ ================ ================ ================

The top's links grow, because each of the 20 AHB-Lite limit registers has its
own clock gate and 32 flip-flops along the bus interface, and the chain now
walks that strip once for each gate.

The four-state reset simulation of the routed block found ``scan_out[18]``
unknown after reset on the first ordered layout. Its chain ended on a packer
register behind a clock gate that was off while reset was held, so the
register never saw a clock edge in reset. A chain now ends only on a
flip-flop without a clock gate ahead of it (commit a8cc3e4), and the
simulation passes. The first ordering also stopped on a link where repair had
put a pair of inverters; the script now follows inverter pairs.

Scan enable tree at the top
---------------------------

Repair had strung the top's ``scan_en`` along the spine through 731 buffers,
and the change list fed each partition's pin on a branch of its own.
``flow/scan_enable_tree.tcl`` now builds the tree in the detailed placement
stage: groups of at most 44 scan enable pins within 20 um squares, each with
a BUFx12f at its centre (a group loads it with about 75 fF, a fifth of the
capacitance limit, for about 100 ps of slew), driven by a trunk of BUFx12f
along the spine and up the north channel at most 60 um apart, and a BUFx4
branch at each partition's pin. The tree's cells and nets are kept from later
repair. The change list no longer has branch lines.

========== ====== ============ =========== ============== ========= ================= ================
Run        Corner Setup WNS ps Hold WNS ps Latency ps     Buffers   Sign-off setup ps Sign-off hold ps
========== ====== ============ =========== ============== ========= ================= ================
r14        SS     +4,315.5     +80.8       137.5, 1,346.8 731       +4,334.9          +74.9
r18        SS     +4,769.8     +73.6       152.2, 518.8   134       +4,775.0          +72.9
r14        FF     +5,157.5     +31.7       71.2, 654.4    731       +5,164.1          +30.8
r18        FF     +5,354.8     +37.6       80.1, 286.6    134       +5,355.5          +38.0
========== ====== ============ =========== ============== ========= ================= ================

The partitions' pins now see ``scan_en`` 174.9 to 402.5 ps after the port at
SS (97.3 to 250.7 ps in run r14), the eastern ones at the end of the trunk.
Flat, through both levels' trees, the scan flip-flops see it 152.2 to
1,014.4 ps after the port at SS (1,346.8 ps in run r14).

Hold buffers removed
--------------------

With the hold margin at 6 ps (run r16), the change stage now removes each
hold buffer whose paths keep the margin plus 1 ps at both corners without it,
one at a time and re-timed, and routes the touched nets again. The extra 1 ps
covers the estimated wires of a merged net until it is routed.

========== ============= ============= ============== ==============
Level      Hold buffers  Removed       Hold, SS, FF   Hold, SS, FF
           before        (kept)        before (flow)  after (flow)
========== ============= ============= ============== ==============
voq_pipe   361           47 (314)      +25.4, +7.1    +16.2, +6.9
voq_engine 457           331 (126)     +25.7, +9.4    +25.7, +7.2
========== ============= ============= ============== ==============

Setup did not move at either level (+46.1 and +61.4 ps in the flow). The
router left no marker, after 48 and 317 touched nets. Of the partition's 314
hold buffers, 307 sit on paths from its input ports, which the locked 0 ps
minimum input delay demands: without them 302 of those paths fail.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt nothing (the layouts were
current), signed both levels off and ran every own check, in 43 minutes::

   SIGNOFF PASS voq_pipe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_engine: 31 passed; not applicable: antenna, faults, record
   every level and every own check ran without a failure

The ``frozen`` check passes at both levels: the partition's sign-off has its
``[frozen]`` table back, since its change list now removes hold buffers.

================================== ================== ==================
Figure                             Run r14            Run r18
================================== ================== ==================
setup at SS, partition / top       +46.5 / +37.2 ps   +53.0 / +55.6 ps
hold at FF, partition / top        +14.5 / +17.5 ps   +5.0 / +7.8 ps
flat setup at SS / hold at FF      +32.0 / +16.1 ps   +46.1 / +7.0 ps
flat insertion, skew, ``core_clk`` 414.6 ps, 67.9 ps  398.7 ps, 50.2 ps
placed cells, partition / top      15,068 / 28,722    14,187 / 20,466
placed cells, block                88,994             77,214
top repair and hold buffers        6,905 + 2,562      961 + 126
partition hold buffers             1,206              314
hold buffers on scan links         712 / 1,993        3 / 2
cell area, partition / top         2,273.8 / 3,748.1  2,206.7 / 3,129.6
                                   um2                um2
wire, partition / top              119,096 /          116,579 /
                                   164,036 um         186,807 um
power, partition / block           90.200 / 386.943   90.095 / 386.177
                                   mW                 mW
IR at virus power, top VDD / VSS   1.379 / 1.359%     1.373 / 1.353%
IR at 1.25 times, both levels      2.273 / 2.237%     2.267 / 2.230%
SLVT, partition / top / block      1.7 / 3.5 / 2.3%   1.7 / 7.9 / 3.4%
================================== ================== ==================

Power by kind at the virus activity, in mW (``make cell-kinds``); the top's
row leaves out its four partitions:

========== ==== ======== ===== ========= ===== ====== ===== ===== ==========
Level      Run  Memories Clock Registers Logic Repair Hold  Port  Scan enable
========== ==== ======== ===== ========= ===== ====== ===== ===== ==========
voq_pipe   r14  82.631   1.703 3.904     0.977 0.750  0.141 0.094 0
voq_pipe   r18  82.632   1.701 3.895     0.975 0.763  0.033 0.095 0
voq_engine r14  19.029   1.668 2.982     0.628 1.390  0.193 0.252 0
voq_engine r18  19.033   1.774 3.143     0.941 0.588  0.027 0.292 0.000
========== ==== ======== ===== ========= ===== ====== ===== ===== ==========

The top's own cells draw 25.80 mW against 26.14 mW. The added buffers draw
0.93 mW less, but the logic and the registers draw 0.47 mW more and the clock
tree 0.11 mW more, since the top's
wire grew by 14%: the units now stand by their pins across the whole spine
rather than packed at its west end, and fewer buffers split the long nets.
The scan enable tree draws nothing at the virus activity, in which
``scan_en`` is held at 0.

The top's remaining 961 repair buffers come from detailed placement's repair
(946, median fanout 12 and 80.8 um of wire for its slew buffers), the clock
tree stage (9) and global routing (6). The partition's 606 are those of
release 1.1's placement passes.

Hold margin measured again
--------------------------

``make hold-margin`` on these layouts and this sign-off: on endpoints within
50 ps of failing, the flow read at most 3.6 ps better than the sign-off at FF
in the partition and 6.2 ps at the top; at SS 7.1 and 2.3 ps, where the
partition's worst flow slack is 25.4 ps, far from the margin. The top's figure
at FF is 0.2 ps above the 6 ps margin, on an endpoint away from the worst:
the level's worst hold slack is 9.4 ps in the flow and 9.2 ps in the sign-off
at the same endpoint set. The margin was not changed for this release.

IR
--

The spine's VSS spot over the status table, the top's worst in run r14 at
9.51 mV, reads 7.52 mV now: the status table and merge stand between the
memories in the new placement, and the bus interface and pools west of them.
The top's worst spots are again the partitions' nodes (``u_pipe3`` 9.61 mV on
VDD, ``u_pipe0`` 9.47 mV on VSS), which the grid from the bumps sets. No new
spot appeared over the bus interface and pools, whose worst VSS node within
10 um of (50, 99) um is 5.92 mV. The partition's worst spot is its profile
memory, 3.08 mV on VDD as before.

Not run here: the hand-off views.

Replaced
--------

The release run of these layouts (run r19) rebuilt them byte for byte in a
fresh checkout. The placement comparison of run r17 then showed that the
table's and the packer's regions cost wire, and a trial with them set by
their memories and pins stopped the top's sign-off ``slack`` check at
-1.7 ps of hold, which led to the port budget change of run r20.
