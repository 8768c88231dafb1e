r12: scan enable timed in shift, change stage, both levels signed off again
===========================================================================

Until run r11 neither sign-off mode timed ``scan_en`` switching: both held it
by case analysis, and the flow's own constraints dropped its setup. From this
run the ``shift`` mode of both levels holds only ``test_mode`` and times
``scan_en`` at the shift clock with its 4 ns budget, against both clocks, at
SS, TT and FF. The constraints document (Hawkbit-VOQ constraints) lists every
exception that remains.

Constraints
-----------

The first try cut the copy of ``scan_en`` that the other clock launches with a
false path. The sign-off timing of the layouts of run r11 then passed in
``shift``, but the ``constrained`` check failed, because a false path removes
the bound that every path between clocks must keep::

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: core_clk to fabric_clk: no bound on the paths to
         u_profile_write.held_data[0]$_DFF_P_/SE, ... and 53 more; fabric_clk to
         core_clk: no bound on the paths to config_address[0]$_DFF_P_/SE ... and 3005 more

That copy is now bounded by the shift period (``set_max_delay 10000
-ignore_clock_latency``), which is what the tester gives it.

The flow's file replaced its dropped setup by a multicycle of ten core or
eight fabric periods, with the shift budget of 4 ns, so that the flow builds
and repairs the tree as a shift path. Its first version set that budget with a
second ``set_input_delay`` after the common file, which the timer reported as
ousting the delay for ``fabric_clk`` (STA-9738): the minimum delay against the
fabric clock was gone, and the flow repaired no ``scan_en`` hold into fabric
registers. Flat timing found the miss that this left::

   scan_en shift SS hold  WNS    -20.2 ps  1 of 16071 endpoints failing
   scan_en shift FF hold  WNS    -13.4 ps  1 of 16071 endpoints failing
   (u_ahb_regs.hrdata_q[18]/SE, one buffer from the port)

The budget is now a variable that the flow's file sets before it reads the
common file, so all four delays stand. After the rebuild the flow repairs the
path itself, and flat timing passes (below). The fix went into the
constraints, not into a change list.

Change stage
------------

The flow now ends with ``12_eco`` (``flow/eco.tcl``): it applies the change
list of the level under ``eco/`` to the finished layout, routes only the
touched nets again, extracts, and writes the database, DEF, netlists and
SPEF. It stops, and leaves no database, if a router marker is left or any
corner's worst slack or total negative slack gets worse. ``make eco-fails``
shows it stopping on two buffers put into the worst setup path of the
partition (slow setup from +40.4 to -18.5 ps) and on a line that names a
missing buffer.

The partition's list is empty, and the stage copies its layout through
unchanged. At the top, the repair of the flow strings ``scan_en`` along the
spine's registers, so each partition's pin sat at the end of a chain of about
25 buffers. The top's list feeds each partition from the port on a branch of
its own and lets repair buffer the new wires::

   branch scan_en u_pipe0/scan_en BUFx4_ASAP7_75t_R
   branch scan_en u_pipe1/scan_en BUFx4_ASAP7_75t_R
   branch scan_en u_pipe2/scan_en BUFx4_ASAP7_75t_R
   branch scan_en u_pipe3/scan_en BUFx4_ASAP7_75t_R
   repair design

Repair resized the four branch buffers and added six on the two longest
wires. Two buffers that had fed only a partition's pin were left without a
load and were removed (``load_slew8578``, ``load_slew10421``). Fifteen nets
were routed again, with no router marker and no cell moved. The stage's own
table, in the flow's constraints:

========================== ======== ========
Figure (ps)                Before   After
========================== ======== ========
slow setup, worst          43.4     43.4
slow hold, worst           43.0     43.0
fast setup, worst          275.5    275.5
fast hold, worst           17.6     17.6
``scan_en`` setup, slow    4259.7   4537.9
``scan_en`` hold, slow     94.4     98.7
``scan_en`` setup, fast    5109.9   5254.6
``scan_en`` hold, fast     44.0     46.5
========================== ======== ========

Flat timing of the block before and after the change list (``make
flat-timing`` with ``FINAL=11_finish`` and then as built) in ``shift``:

======================================= ================= =================
Figure                                  Before            After
======================================= ================= =================
``scan_en`` setup WNS, SS / FF          4139.8 / 5041.8   4541.1 / 5256.1
``scan_en`` hold WNS, SS / FF           65.4 / 27.1       70.4 / 29.6
tree latency at SS                      115.4 to 1518.5   121.0 to 1127.8
tree latency at FF                      62.8 to 763.7     65.7 to 562.4
======================================= ================= =================

The sign-off command's ``frozen`` check compares the top's final layout with
``11_finish``: ports, logic, clock tree, pins and outline unchanged, 10 cells
added, 2 removed, 18 nets rerouted (its count includes the nets of the
removed buffers).

The longest branch of the tree is now the top's own: its registers still sit
on the chain of repair buffers, with 1,127.7 ps of latency at SS and more than
4.5 ns of setup slack left. A balanced tree for them is the next step, not
needed for any target.

Scan enable figures
-------------------

``make scan-enable-timing`` times the paths from ``scan_en`` at each level on
its own (the top on the partition's views), in ``shift``:

================ ============== ============= ======================= ========
Level, corner    Setup WNS ps   Hold WNS ps   Latency ps              Buffers
================ ============== ============= ======================= ========
voq_pipe SS      5231.4         71.1          130.7 to 559.6          120
voq_pipe TT      5483.5         49.7          90.7 to 374.6           120
voq_pipe FF      5615.3         33.3          68.1 to 273.5           120
voq_engine SS    4538.2         68.4          121.0 to 1127.8         584
voq_engine TT    5000.0         47.4          85.6 to 761.1           584
voq_engine FF    5256.2         29.9          65.7 to 562.4           584
flat SS          4541.1         70.4          121.0 to 1127.8         1,064
flat FF          5256.1         29.6          65.7 to 562.4           1,064
================ ============== ============= ======================= ========

At the top the partitions' pins see ``scan_en`` 99.8 to 196.8 ps after the
port at SS (51.7 to 104.5 ps at FF). No endpoint fails at any level or corner.

Placed cells by kind
--------------------

``make cell-kinds`` sorts every instance of each level's final layout into
one kind by a stated rule, and fails on an instance that meets no rule or two.
The top's partitions count as one instance each.

================================= ============== ==============
Kind                              voq_pipe       voq_engine
================================= ============== ==============
logic from synthesis              9,043          13,765
logic remapped by setup repair    39             105
scan flip-flops                   3,062          3,823
other flip-flops (synchronizers)  8              15
clock gates                       16             52
clock tree buffers and inverters  254            365
hold buffers                      1,206          3,410
port buffers                      286            1,018
repair buffers                    592            6,721
change-list buffers               0              4
tie cells                         562            138
tap cells                         976            4,860
fill and decap cells              17,087         42,462
memories, partitions              9              2 and 4
all instances                     33,140         76,744
================================= ============== ==============

Without fill, decap and tap cells, the partition has 15,068 cells and the
top 29,418. Most of the top's repair
buffers sit on the long wires of the spine and channels. Most of the tie cells
of the partition hold the unused write-mask and address bits of the memories.

Hold buffers by cause
---------------------

The same report follows every hold buffer to the pin that it serves, and
times the path with and without its chain, at the corner where the path's
slack without the chain is least. The flow repairs hold with a margin of 15 ps
on top of the constraints' 8 ps of uncertainty.

=============================================== ======== ======== ========== ========= =========
Cause                                           Buffers  Worst    Failing    Within    Above
                                                         without  without    margin    margin
=============================================== ======== ======== ========== ========= =========
voq_pipe: memory input pin                      15       +0.7     0          11        4
voq_pipe: scan input from the previous flop     712      -2.9     14         636       62
voq_pipe: path from an input port               472      -29.8    393        47        32
voq_pipe: other flop-to-flop path               7        +14.1    0          2         5
voq_engine: memory input pin                    33       -1.5     2          2         29
voq_engine: scan input from the previous flop   2,675    -38.4    489        1,623     563
voq_engine: scan enable pin                     3        +12.7    0          1         2
voq_engine: path from an input port             130      -25.1    52         46        32
voq_engine: input port to a partition input     480      -1.4     8          307       165
voq_engine: other flop-to-flop path             30       +17.4    0          0         30
voq_engine: output port                         59       +21.6    0          0         59
=============================================== ======== ======== ========== ========= =========

The causes, and what was done about each:

- Input ports. Every input has a minimum delay of 0 from the level's mean
  clock arrival, which the locked port limits require (their minimum may not
  exceed 0), so a register right behind a port sees data change at its clock
  edge less the skew. This is the one cause where the constraints themselves
  demand the buffers (393 in the partition). It stays.
- The top's buffers in front of the partitions' inputs serve the same budget
  again, against the hold that the partition's view asks at its pin (58 to
  70 ps). All but 8 would pass without their chain, so they serve the margin.
- Memory inputs. The register files' typical-only view asks 50 ps of hold at
  every corner. The doubled derate acts on their delays, not on this check,
  so it causes none of these buffers. They stay.
- Scan inputs. The links from one flip-flop's output to the next one's scan
  input are real short paths, and at the top 489 fail without their buffers.
  They stay.
- The margin. About 2,600 of the top's and 700 of the partition's buffers
  would meet the constraints without their chain and sit within the flow's
  15 ps margin. The margin is a setting of the flow, not a constraint, and
  it gives the sign-off hold slack of +14.5 ps (partition) and +17.3 ps (top)
  at FF. It stays, and the record says so.
- The top's 59 output-port buffers and 30 flop-to-flop buffers are no longer
  needed at the final timing (above the margin without them). Repair placed
  them before routing, on estimated wires. Removing them is a change list of
  its own, not made here.

No constraint was found to be more pessimistic than the specification asks.

Flat timing and parasitics
--------------------------

The flat timing script now names every driver without parasitics and fails on
a loaded one. On the final layouts 21 of 94,456 drivers have none: the unused
carry output of 21 full adders (5 at the top, 4 in each partition), each on a
net with no load. ``make flat-timing-fails-parasitics`` drops the parasitics
of one loaded net of the top (``u_core_reset/_02_``), and the script fails and
names it::

   fail: no parasitics on loaded net u_core_reset/_02_, driver u_core_reset\/meta$_DFF_PN0_/QN
   flat_timing: FAIL

Sign-off
--------

Both levels were signed off again on these layouts, one whole run at a time,
with ``--record`` (the partition's first whole run failed only ``frozen``,
which may not compare a layout with itself, since the partition's change list
is empty; its ``[frozen]`` table was taken out and the run made again)::

   SIGNOFF PASS voq_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_engine: 31 passed; not applicable: antenna, faults, record

=========================== ================ ================
Figure                      voq_pipe         voq_engine
=========================== ================ ================
setup, func, SS / TT / FF   +46.5 / +143.4   +45.8 / +209.9
                            / +190.8 ps      / +285.4 ps
hold, func, SS / TT / FF    +33.5 / +22.0    +42.1 / +27.0
                            / +14.5 ps       / +17.3 ps
setup, shift, SS            +396.0 ps        +148.8 ps
IR drop, VDD / VSS          0.440 / 0.431%   1.372 / 1.348%
power at virus activity     90.0 mW          384.9 mW
synthesized / placed cells  12,196 / 15,068  17,761 / 29,416
die area                    8,026.7 um2      47,731.0 um2
exceptions, excepted        11, 9,394        11, 14,617
endpoints
=========================== ================ ================

The top is timed on the partition's views. Flat timing of the same layouts
(``make flat-timing``) gives setup +35.2 ps (core) and +138.8 ps (fabric) at
SS, hold +16.1 ps at FF, insertion 350.2 to 422.9 ps on ``core_clk`` (skew
72.7 ps) and 260.4 to 288.9 ps on ``fabric_clk`` (skew 28.5 ps), and the
``scan_en`` figures above. ``make slvt-share`` gives 1.7% SLVT in the
partition, 3.2% in the top's own cells and 2.2% over the block. Scan shift
through all 4 and 20 chains, the reset simulation (RTL at three seeds, and the
routed block), the floorplan and scan check of both levels, and the cell count
by kind all pass. The DRC deck ran on the default draw of windows (36 of 96 in
the partition, 100 of 500 at the top), as before.
