r16: what the added buffers of release 1.1 are for, and the hold margin measured
================================================================================

Release 1.1 (runs r14 and r15) meets every target, but a third of the top's
placed cells are buffers that the flow added: 6,905 repair buffers and 2,562
hold buffers among 28,722 placed cells, against 592 and 1,206 of the
partition's 15,068. This run measured why, on release 1.1's layouts and
sign-off results, before anything changed. Nothing was rebuilt.

Repair buffers by cause
-----------------------

``make cell-kinds`` now sorts every repair buffer by the repair that made it
(its name and the first stage database that holds it), the net it serves
and how much of the Liberty limits at the slow corner that net uses with the
buffer in place.

========== =============== ======== ========= ======== ====== ======= ======= ==========
Level      Repair, stage   Buffers  Area um2  Power mW Fanout Out um  Limit % Under 50 %
========== =============== ======== ========= ======== ====== ======= ======= ==========
voq_engine ``load_slew``,  4,094    321.3     0.708    2      7.4     15      4,094
           global route
voq_engine ``rebuffer``,   2,239    180.8     0.592    4      14.1    14      2,239
           global place
voq_engine ``rebuffer``,   497      37.3      0.061    4      8.3     13      497
           detailed place
voq_engine seven others    75       6.5       0.029                           75
voq_pipe   ``rebuffer``,   544      59.1      0.708    16     40.9    38      446
           global place
voq_pipe   two others      48       4.1       0.043                           35
========== =============== ======== ========= ======== ====== ======= ======= ==========

Fanout, output wire and limit use are medians. No repair buffer of either
level sits on a net at or over a limit, and taking any one of the top's out
would leave its driver within its load limit.

Two causes give nine tenths of the top's buffers.

* The global-route stage's repair found "4407 net(s) into or over blocks that
  need sharper edges" and inserted 4,191 buffers in 4,111 nets. This is the
  router's repair against switching neighbours. Its buffers sit on short,
  light nets (median fanout 2, 7.4 um), 92% of them inside the spine and
  reaching no partition pin. The sign-off holds the libraries' slew,
  capacitance and fanout limits and times no crosstalk, so no check needs
  them.
* Timing-driven global placement runs repair passes at overflows of 0.3 and
  0.18, while the cells still stand spread over the die. At the top they
  added 3,765 buffers, of which 2,239 stayed to the end, on nets that the
  placed design no longer has.

The partition's buffers are mostly those of the same placement passes, on
the scan enable, the reset and the state memories' inputs, with a median
fanout of 16 and 40.9 um of wire.

Power by kind
-------------

The sign-off's per-instance power at the virus activity, sorted by the same
kinds, in mW:

========== ======== =========== ========= ===== ===== ===== ====== ========
Level      Memories Clock tree  Registers Logic Hold  Port  Repair Total
========== ======== =========== ========= ===== ===== ===== ====== ========
voq_pipe   82.631   1.703       3.904     0.977 0.141 0.094 0.750  90.200
voq_engine 19.029   1.668       2.982     0.628 0.193 0.252 1.390  26.142
========== ======== =========== ========= ===== ===== ===== ====== ========

The top's own row leaves out its four partitions (4 x 90.200 mW), which its
sign-off adds for 386.943 mW. The memory figures add the specification's
estimate to the placeholder Liberty power, so they are estimates. The top's
repair buffers draw more than its logic.

Hold margin
-----------

``make hold-margin`` times each level's finished layout as the change stage
does and sets each endpoint's hold slack beside the sign-off's on the same
endpoint (flow minus sign-off, in ps; positive means the flow reads better).

========== ========== ======= ===== ==== ====== ===================
Level      Mode, cor. Matched Worst 99%  Median Within 50 ps, worst
========== ========== ======= ===== ==== ====== ===================
voq_pipe   func FF    6,920   5.0   3.0  0.7    4.0
voq_pipe   func SS    6,920   10.3  7.2  1.4    5.5
voq_pipe   shift FF   9,982   5.0   3.6  1.0    4.0
voq_engine func FF    9,132   11.0  6.2  0.6    6.0
voq_engine func SS    9,132   23.6  14.7 1.5    1.6
========== ========== ======= ===== ==== ====== ===================

The largest differences lie on long paths with 170 to 470 ps of hold slack,
about 4% of their arrival, which hold repair never brings near a margin. On
the endpoints within 50 ps of failing the flow reads at most 6.0 ps better
than the sign-off. The flow's margin was 15 ps; release 1.2 sets it to 6 ps at
both levels, and the change stage removes the hold buffers whose paths keep
that margin without them. At the top, the endpoints behind the change list's
scan enable branches (3,827 in shift) were set apart, since the change list
rewired them after the flow's timing.

Not measured here: the difference at TT, and the flow's setup slack against
the sign-off's. The setup margin of 20 ps stays: the repairs that use it,
after the clock tree and on global routes, made 48 of the top's repair
buffers and 47 of the partition's.
