Hawkbit-VOQ constraints
=======================

Each level has one constraint file that defines its clocks, derates, drivers,
loads and port budgets, and a small file for each use of it. Sign-off times the
``func`` and ``shift`` modes from the mode files, the layout flow reads its own
file, and the timing views are written from a fourth. The
specification (Hawkbit-VOQ specification) defines the modes and the budgets.

============================ ================================== ==================================
Use                          ``voq_pipe``                       ``voq_engine``
============================ ================================== ==================================
common part                  ``flow/pipe/voq_pipe.sdc``         ``flow/top/voq_engine.sdc``
sign-off, ``func``           ``flow/pipe/voq_pipe_func.sdc``    ``flow/top/voq_engine_func.sdc``
sign-off, ``shift``          ``flow/pipe/voq_pipe_shift.sdc``   ``flow/top/voq_engine_shift.sdc``
layout flow                  ``flow/pipe/voq_pipe_layout.sdc``  ``flow/top/voq_engine_layout.sdc``
timing views                 ``flow/pipe/voq_pipe_views.sdc``   ``flow/top/voq_engine_views.sdc``
============================ ================================== ==================================

The files are in picoseconds and femtofarads.

Clocks and derates
------------------

=============== ============ ============ ================ ===============
Clock           ``func``     ``shift``    Setup margin     Hold margin
=============== ============ ============ ================ ===============
``core_clk``    1,000 ps     10,000 ps    30 ps            8 ps
``fabric_clk``  1,250 ps     10,000 ps    38 ps            8 ps
=============== ============ ============ ================ ===============

Both clocks are propagated through the built trees. Every cell and net takes
a 5% derate, late and early. The register files have only a typical Liberty
view, so their cells take 10%.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded
with 5 fF. The timing-view file leaves the drivers out, because the view
writer would count the clock port's driver into every arc.

Port budgets
------------

Budgets count from the mean clock arrival at the level's registers, so that
the clock tree does not eat into them. Every input and output also has a
minimum delay of 0 from that arrival, so every port keeps a hold check.

============================================= ========== =========== ==============
Top ports                                     Clock      ``func``    ``shift``
============================================= ========== =========== ==============
descriptors and their ready                   core       450 ps      4,000 ps
admission results and ``adm_ready``           core       400 ps      4,000 ps
flow-status cells and ``fs_credit``           core       550 ps      4,000 ps
AHB-Lite inputs                               fabric     500 ps      4,000 ps
``fabric_rst_n``, its release                 fabric     500 ps      4,000 ps
AHB-Lite outputs                              fabric     600 ps      4,000 ps
scan inputs and outputs                       own        400, 500    4,000 ps
``scan_en``                                   both       held at 0   4,000 ps
``test_mode``                                 both       held at 0   held at 1
============================================= ========== =========== ==============

The partition's budgets are derived in the specification (Partition budgets).
In ``shift`` every port of both levels has 4,000 ps, 40% of the shift period.

Modes
-----

In ``func`` both scan controls are held at 0 by case analysis. In ``shift``
only ``test_mode`` is held, at 1, which opens every clock gate. ``scan_en``
stays free: it rises before the chains shift and falls for the capture
cycle, so sign-off times its setup and hold into every scan flip-flop at the
slow, typical and fast corners. Its input delay is given against both clocks,
and each register takes it against its own clock.

The layout flow reads neither mode file. A clock gate whose test pin is held
at 1 passes no clock edge in the timer, so the flow's file leaves
``test_mode`` free as well, and times the functional period with both scan
controls as signals.

Timing exceptions
-----------------

The table lists every exception of the sign-off files, with the endpoints
that it covers in the sign-off runs of record (runs r14 and r20, which
agree, and run r29 for the top's reset exceptions), and what backs it. The
other counts were not taken again on the layouts of run r29.
The sign-off command counts an endpoint once for each exception and mode that
covers it, which gives its figure of excepted endpoints.

.. list-table:: ``voq_pipe``
   :header-rows: 1
   :widths: 30 10 14 46

   * - Exception
     - Modes
     - Endpoints
     - Reason and backing
   * - case analysis, ``scan_en`` and ``test_mode`` at 0
     - ``func``
     - every scan enable and clock-gate test pin
     - The chip holds both at 0 in functional operation (integration notes,
       Test). ``shift`` times ``scan_en`` as a signal.
   * - case analysis, ``test_mode`` at 1
     - ``shift``
     - every clock-gate test pin
     - The tester holds it for the whole test.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``core_rst_n`` and ``fabric_rst_n``
     - both
     - 4: the two stages of each reset synchronizer
     - Raw resets are asynchronous. The reset scheme of the crossing check
       proves that they reach only their synchronizers. The testbench runs
       ``core_reset`` and ``fabric_reset`` assert each reset alone in
       mid-traffic, and the reset simulation checks every control output.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path
       -hold``, ``core_clk`` to ``fabric_clk``
     - both
     - 1: the grant synchronizer of the profile write path
     - Four-phase handshake through ``sync_2ff``, the synchronizer scheme of
       the crossing check.
   * - the same, ``fabric_clk`` to ``core_clk``
     - both
     - 47: the request synchronizer, and the 46 bits of the decide stage's
       profile register that take the held profile
     - The held profile and row are stable from before the request until
       after the bypass drops (qualified scheme of the crossing check). The
       testbench run ``config`` rewrites live profiles in mid-traffic and
       checks that every decision used a whole old or a whole new profile.
       The bound of one core period makes the held data settle before the
       synchronized request can use it.
   * - ``set_max_delay 10000 -ignore_clock_latency`` from ``fabric_clk``
       through ``scan_en`` to ``core_clk``, and the reverse
     - ``shift``
     - 3,007 and 55: the scan enables of every scan flip-flop
     - The tester switches ``scan_en`` on the shift edge that clocks both
       domains, and each register takes it against its own clock, which is
       timed. The copy that the other clock launches is bounded by the
       shift period instead of the functional crossing bound.

In ``shift`` the functional crossing bounds also match the ``scan_en`` copies
above (56 and 3,054 endpoints in the partition, 977 and 3,618 at the top),
but the shift-period bound takes precedence. The sign-off runs of record count
9,394 excepted endpoints in the partition and 14,617 at the top in all.

.. list-table:: ``voq_engine``
   :header-rows: 1
   :widths: 30 10 14 46

   * - Exception
     - Modes
     - Endpoints
     - Reason and backing
   * - case analysis, ``scan_en`` and ``test_mode`` at 0
     - ``func``
     - every scan enable and clock-gate test pin
     - As in the partition.
   * - case analysis, ``test_mode`` at 1
     - ``shift``
     - every clock-gate test pin
     - As in the partition.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``core_rst_n``
     - both
     - 8: the two stages of both core reset synchronizers and the
       partitions' ``core_rst_n`` pins
     - ``core_rst_n`` is asynchronous. The reset scheme of the crossing check
       proves that it reaches only its synchronizers. The testbench run
       ``core_reset`` asserts it alone in mid-traffic, with an access in the
       first cycle after.
   * - ``set_max_delay`` of the AHB-Lite input budget plus 1,000 ps,
       ``-ignore_clock_latency``, and ``set_false_path -hold``, from the
       falling edge of ``fabric_rst_n``
     - both
     - 4: the partitions' ``fabric_rst_n`` pins, where the bound ends,
       because the partitions' views have no check there
     - The AHB-Lite reset may be asserted asynchronously, and each partition
       takes it at its own synchronizer (reset scheme of the partition's
       crossing check). The bound counts from the port, so it holds the path
       inside the block to one core period after the input budget. The
       testbench run ``fabric_reset`` asserts it in mid-traffic and in a
       write's data phase.
   * - the same, from the rising edge of ``fabric_rst_n`` to ``core_clk``
     - both
     - 2: the two stages of the fabric reset's synchronizer in the core
       clock (``u_cfg_bridge.u_fabric_reset_core``)
     - Its release crosses clocks into a synchronizer (reset scheme of the
       crossing check). The release into the fabric clock is not excepted:
       it is timed for recovery and removal at the address-phase flag and the
       two stages of the top's fabric reset synchronizer against the 500 ps
       budget (run r29).
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path
       -hold``, ``core_clk`` to ``fabric_clk``
     - both
     - 34: the acknowledge and core-ready synchronizers, and the 32 bits of
       the AHB read data that take the pool level snapshot
     - Synchronizer scheme for the handshake. The snapshot is loaded before
       the acknowledge rises and kept until the next request (qualified
       scheme). The testbench reads every pool level over AHB after each
       traffic phase and checks it against the model.
   * - the same, ``fabric_clk`` to ``core_clk``
     - both
     - 730: the request synchronizer, the core-side configuration registers
       that take the held value, and the partitions' profile inputs
     - The held value, index and kind are loaded before the request rises
       and kept until the acknowledge returns, and the core side takes them
       only in the cycle that the synchronized request starts (qualified
       scheme). The testbench run ``config`` rewrites thresholds and
       profiles in mid-traffic and checks every decision against the whole
       old or whole new value.
   * - ``set_max_delay 10000 -ignore_clock_latency`` from ``fabric_clk``
       through ``scan_en`` to ``core_clk``, and the reverse
     - ``shift``
     - 2,888 and 943: the scan enables of the top's scan flip-flops and the
       partitions' ``scan_en`` pins
     - As in the partition.

Flow and view exceptions
------------------------

These stand only in the files that the layout flow and the view writer read.
Sign-off times without them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Exception
     - Reason and backing
   * - ``set_multicycle_path -setup 10`` and ``-hold 9`` from ``scan_en`` to
       ``core_clk``, ``-setup 8`` and ``-hold 7`` to ``fabric_clk``, with its
       input delay at 4,000 ps
     - ``scan_en`` switches only at the 10 ns shift clock, and is held at 0
       in functional operation. The flow times it at the shift period and
       budget, so that it builds and repairs the tree as a shift path. Hold
       stays at the launch edge. Sign-off's ``shift`` mode times the same
       paths without the exception at every corner.
   * - ``set_false_path -setup`` from ``test_mode``
     - ``test_mode`` is static. It is set before a test starts, and both
       sign-off modes hold it constant, so its hold is still repaired.
   * - ``set_false_path`` from ``core_rst_n`` and ``fabric_rst_n`` (the
       partition's timing views)
     - The raw resets reach only the partition's own synchronizers, so the
       view carries no check at their pins. A check there would take the
       top's unclocked reset wire for an unconstrained path.
   * - ``set_false_path`` from ``core_rst_n``, from the falling edge of
       ``fabric_rst_n``, and from its rising edge to ``core_clk`` (the top's
       timing views)
     - As for the partition, the core reset and the fabric reset's
       assertion are asynchronous, so the view carries no arc from them. The
       fabric reset's release into the fabric clock keeps its check: the
       model writer leaves recovery and removal out, so the view script adds
       them as two scalar arcs against ``fabric_clk``, taken from the flat
       layout with the chip's driver slew at the clock port, and the chip
       times the release against its 500 ps budget. The view check holds
       them within 5 ps of the flat layout, as every other port.

Multicycle paths
----------------

The only multicycle paths are those of ``scan_en`` in the flow's file. They
need no proof or assertion of their own, because sign-off times the same
paths in ``shift`` as single-cycle paths at the shift period.
