r29: release 1.3.2, a new layout pass for five faults
=====================================================

Five faults needed one layout pass: the arbiter's first pick after a core
reset, ``ahb_hreadyout`` in a fabric reset, the pool registers at 32 pools,
the untimed release of the AHB address-phase flag, and the pool-level
snapshot cleared by a core reset in mid-read. Two of them change flip-flops
(a reset value and a removed reset), so the pass is a full-layer run rather
than a metal change. Release 1.3.1's RTL, model and testbench patches were
folded into the sources first, the partition keeps release 1.3's outline
(109.296 x 73.44 um, 51.8% starting utilization at the new synthesis), and
both levels were rebuilt from synthesis at 8 threads.

Faults and mends
----------------

- Dequeue issued first after a core reset: ``last_dequeue`` resets to 1.
  Without it, ``core_reset``: pipe 0's first pick after a core reset issued
  the dequeue.
- ``ahb_hreadyout`` low in a fabric reset and for IDLE after it: high while no
  transfer is in its data phase. Without it, every run: ``hreadyout 0 hresp 0
  while fabric_rst_n is low``.
- ERROR for every pool at ``POOL_COUNT`` 32 (``5'(32)`` is 0): the index is
  compared at full width. Without it, ``make bench-pool-sizes-fails``:
  ``POOL_LIMIT[0] read ended with ERROR``.
- The flag's release untimed and its crossing entry untrue: ``fabric_rst_n``
  is released within 500 ps of a ``fabric_clk`` edge, with an input delay,
  timed recovery and removal and the views' arcs (below).
- The snapshot cleared by a core reset while the fabric side takes it: no
  reset on the snapshot, assertion ``level_data_held``. Without it,
  ``core_reset``: the assertion failed.

The constraint fault, checked with ``signoff run --early`` on the new
synthesis and with ``--only crossings`` on the new layout, each against a
copy of the configuration that points at the old constraints::

   old constraints without their reset exceptions:
   fail input_delay/func: 2 inputs have no set_input_delay: core_rst_n, fabric_rst_n
   old constraints, the flag's crossing entry removed:
   fail unlisted/func: 1 crossings with no [[crossing]] entry: fabric_rst_n (asynchronous) to u_ahb_regs.address_valid_q (fabric_clk)

With the new constraints sign-off times removal at the flag (+41.9 ps at SS
and +23.2 ps at TT in the first pass) and recovery at the top's fabric reset
synchronizer and the core clock's synchronizer.

Steps that failed on the way
----------------------------

- The first bound on the fabric reset's assertion, ``set_max_delay 1000``,
  failed in ``shift`` by 3.3 ns, since a bound from a port counts its input
  delay of 4,000 ps. The bound is now the input budget plus 1,000 ps.
- The model writer leaves recovery and removal out, so the first top views
  had no arc at ``fabric_rst_n``. The view check, which now compares the port
  as its own group, failed (``hold of fabric_rst_n timed in the flat layout
  only``, setup off by +438.5 ps at SS). The view script adds the two arcs;
  taken without the clock port's driver they were 5.3 ps optimistic, and with
  the driver's delay counted they were 14.6 ps off. With the driver's slew
  but not its delay they agree within 3.1 and 4.5 ps at SS, 1.2 and 1.9 ps at
  FF.
- At the new placement the partition's spare-cell check failed: a free cell
  of five types lay 30.2 to 31.3 um from a point on the descriptor edge,
  because each group was built to the upper right of its point, and the
  results group's cells stood 2.4 um east of it. Groups are now centred on
  their points (27.2 to 29.0 um in the partition, 27.2 to 29.2 um at the
  top).

Sign-off of record
------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 407d135, at 8 threads, on
the layouts already built in the same folder::

   SIGNOFF PASS voq_pipe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_engine: 31 passed; not applicable: antenna, faults, record
   every level and every own check ran without a failure

================================== ================== ==================
Figure                             Run r26 (1.3.1)    Run r29 (1.3.2)
================================== ================== ==================
setup at SS, partition / top       +53.1 / +62.8 ps   +50.9 / +40.3 ps
hold at FF, partition / top        +7.1 / +6.9 ps     +8.0 / +7.6 ps
flat setup at SS, core / fabric    +50.2 / +108.0 ps  +34.9 / +94.1 ps
flat hold at FF                    +6.8 ps            +8.4 ps
flat insertion, skew, core         390.2, 47.6 ps     393.1, 51.3 ps
flat insertion, skew, fabric       327.9, 31.9 ps     292.1, 29.8 ps
power at virus activity, block     387.03 mW          386.42 mW
IR at virus power, top VDD / VSS   1.379 / 1.375%     1.377 / 1.351%
IR at 1.25 times, VDD / VSS        2.27 / 2.26%       2.27 / 2.23%
================================== ================== ==================

The top's setup margin fell from +52.4 to +34.9 ps flat when the spare
groups were centred, a placement change; it was not traced further. Not run:
a release run from a fresh clone, and the hand-off view check on these
layouts (it passed on the layouts before the spare-cell change).
