r07: port buffers, profile-memory straps and flat timing
========================================================

Two failures of run r06 belonged to the flow. Twenty-six switching ports met
logic without a buffer, and the partition's static drop at the virus power was
0.671% on VDD and 0.653% on VSS against its 0.6% limit, worst at the profile
memory. Detailed placement now buffers every switching port (``BUFx2``), and
the flow's checks stop a run that leaves one unbuffered. The M5 strap pitch
over each memory is now set per memory, 0.5 um over the profile memory (eight
strap pairs instead of four). Sign-off ``power,ir`` and ``electrical`` were
rerun on the rebuilt layout (89.9 mW for the partition):

================================================= =================== ===================
Spot                                              VDD before, after   VSS before, after
================================================= =================== ===================
profile memory ``u_wred.u_profile`` (54.7, 36.9)  4.70, 3.08 mV       4.57, 3.01 mV
cells west of state bank 4 (83 to 86, 32.1)       2.34, 2.98 mV       2.66, 2.93 mV
``memory_clock_buffer_6`` (82.6, 32.1)            2.38, 2.90 mV       2.65, 2.81 mV
state memories                                    1.89, 1.89 mV       1.91, 1.91 mV
worst, as a share of 0.7 V                        0.671%, 0.440%      0.653%, 0.431%
================================================= =================== ===================

The second spot rose by about 0.5 mV with the new placement and is still 1.2 mV
under the limit. ``electrical`` passes at both levels.

With the port buffers in, the top missed setup by 47 ps from ``scan_en`` into
the four partitions in the flow's constraints, which leave the scan controls
free. Both sign-off modes hold ``scan_en`` and ``test_mode`` constant, so the
flow's own constraints now drop setup from these two ports and keep their
hold. Nothing therefore times ``scan_en`` switching between shift and capture,
which the modes of the specification do not include.

The router left two end-of-line faults at neighbouring pins of state bank 5 on
the current RTL; keeping M5 off each memory's pin column cleared them, where
extra routing rounds and three router seeds had not.

Scan chains now end on a flip-flop with a synchronous reset, and the four-state
reset simulation of the routed top passes: 79 control signals are known from
200 to 800 core cycles after reset.

Flat timing of both levels' final netlists and parasitics with the top's
sign-off constraints (``make flat-timing``):

============ ============ ============ =====
Mode, corner Setup WNS    Hold WNS     TNS
============ ============ ============ =====
func SS      31.1 ps      42.2 ps      0
func FF      254.0 ps     16.9 ps      0
shift SS     147.3 ps     42.2 ps      0
shift FF     576.3 ps     16.9 ps      0
============ ============ ============ =====

Flat insertion delay (late arrival at SS, flip-flops only) is 359.9 to 446.9 ps
on ``core_clk``, a skew of 87.0 ps, and 306.4 to 337.6 ps on ``fabric_clk``, a
skew of 31.3 ps, against 595 ps and 100 ps. The SLVT share is 1.5% in the
partition, 7.7% in the top's own cells and 3.5% over the block (fill, decap and
tap cells excluded). Sign-off ``slack`` gives the partition 50.2 ps of setup
at SS and 15.0 ps of hold at FF, and the top, timed on the partition's views,
29.3 ps and 13.1 ps. The top grows from 17,907 synthesized cells to 29,598
placed, mostly hold and port buffers. No whole sign-off was run on this layout.
