Hawkbit-VOQ virus activity
==========================

The virus run is the testbench's power workload (``+test=virus``). Every pipe
issues one operation in every core cycle with fresh random descriptor data,
every VOQ is taken across a watermark, profiles are committed over AHB-Lite
throughout, and the status merge updates both status-table banks. The sign-off
command computes the power of each level from this run's activity, and the
static IR drop from that power (Hawkbit-VOQ static IR drop, Method).

The figures below come from the last whole sign-off run of each level
(``signoff run signoff/voq_pipe.toml`` and ``signoff run
signoff/voq_engine.toml``), on the testbench of commit 0685a38. The script
``scripts/virus_activity`` reads them from the run's results and prints every
figure used here; see Sources.

What the run drives
-------------------

The run first releases both resets, finds the 20 pools and writes all 32
profiles. Row 0 keeps packets on chip, rows 1 and 2 send every packet to DRAM
(pools 0 and 19), and row 3 names a pool beyond the 20 counters. The pool
limits keep their reset value, so no pool is ever full. Traffic then starts
with these settings, and they hold until the end of the window:

===================== ========================================================================
Input                 Virus run
===================== ========================================================================
descriptors           ``p<p>_enq_valid`` and ``p<p>_deq_valid`` high in every cycle on all four
                      pipes, with a new descriptor presented as soon as one is taken
admission results     ``p<p>_adm_ready`` held at 1
flow-status credits   each credit returned in the cycle after it is owed
enqueue VOQ           the ``n``-th enqueue of pipe ``p`` goes to VOQ ``(389n + 257p) mod 1024``,
                      so each pipe visits every one of its VOQs once in 1,024 enqueues
enqueue length        uniform from 2,048 bytes (``WM1``) to 16,383 bytes
enqueue profile       row 0, 1 or 2 at random
dequeue               the pipe's oldest admitted packet, with its own length, ``dram``, ``pool``
                      and ``next``, or, when no packet waits, a random VOQ and length, which
                      may underflow, with ``dram`` set only for a pool beyond the counters
other bits            ``ect``, ``segment``, ``tag`` and the reserved bits 63:49, random in every
                      descriptor
profile commits       row 0, 1 or 2 rewritten as an on-chip or DRAM profile with a random pool,
                      then a pause of 50 to 150 core cycles. Each commit writes ``PROF_LO``,
                      ``PROF_HI`` and ``PROF_COMMIT`` over AHB-Lite after polling ``STATUS``
watermarks            reset values: ``WM1`` 2,048, ``WM2`` 16,384 and ``WM3`` 262,144 bytes
===================== ========================================================================

After 500 cycles of warm-up the bench prints the start of the window, waits 50
cycles, counts the results of 6,000 cycles and prints the end. The sign-off
configurations of both levels take their power window from these two lines
(``from_ns = "virus_start_ns"`` and ``to_ns = "virus_end_ns"`` in their
``[power]`` tables):

============================ ==============================================
Window                       Value
============================ ==============================================
start                        2,211 ns
end                          8,261 ns
length                       6,050 ns, 6,050 core cycles of 1.000 ns and
                             4,836 fabric cycles of 1.251 ns
counted by the bench         6,000 cycles, the last 6,000 of the window
============================ ==============================================

The bench's lines of the run, from ``bench/run.test=virus.log`` of the
partition's run (the top's run prints the same lines):

.. code-block:: text

   [2212] virus: warm-up: 1968 results, 984 enqueues (tail 0, wred 0, pool 0 drops, 0 marks, 674 to DRAM), 57 cells
   FIGURE virus_start_ns 2211
   [8262] virus: 24000 updates in 6000 cycles, 4.0000 per cycle
   FIGURE virus_end_ns 8261
   FIGURE updates_per_cycle 4.000
   [8262] virus: 4096 of 4096 VOQs crossed a watermark
   [10283] virus: drained and converged after 2006 cycles; results 26228, cells 68, statuses 370
   [10283] virus done: 26228 results (24 dequeue underflows, 1686 enqueues inside a profile commit window), 68 cells, 637 AHB transfers, 13112 pool-full bits checked
   BENCH PASS

The 24,000 updates in 6,000 cycles are 1.0 operation per pipe in every cycle.
Both input buffers of a pipe always hold a descriptor, so the arbiter takes
the other kind each time: enqueues and dequeues alternate in every pipe, and
the window holds 12,000 of each over the block. The activity shows this at pipe
0, whose ``adm_valid`` stays high through the window while ``adm_data[0]``
(the result's kind) toggles in every cycle with a duty of 0.500, and whose
``enq_ready`` and ``deq_ready`` are each high in every other cycle.

The bench counts a VOQ as crossed when an enqueue of at least ``WM1`` bytes is
admitted to it while it is empty, which takes its level from 0 to 1. All 4,096
VOQs crossed, counted from the warm-up to the end of the window. No VOQ reaches
``WM2``, however. Each pipe comes back to a VOQ only after 1,024 enqueues, and
the VOQ's packet has left by then, so a VOQ never holds more than one packet of
at most 16,383 bytes. The state memories' write data shows it, since depth
bits 23:14, the average (bits 36:24) and the upper level bit 63 never toggle.

Over the window, 54 profile commits reached every pipe (54 one-cycle pulses of
``prof_wen`` at each partition), one every 112 ns on average. The AHB-Lite
port saw 215 transfers, about four for each commit.

Both status-table banks are busy. Each reads and writes a row in 92% of the
cycles, so together they apply 1.84 rows per cycle against the two that they
can take. The rows do not change, however. Nearly every operation changes its
VOQ's code (an enqueue to an empty VOQ, or the dequeue that empties it), so the
four pipes make about four changes per cycle, twice what the banks can take.
Every pipe's event queue therefore stays full (``evt_valid`` is high through
the window, and pipe 0's ``evt_ready`` in 47% of it), and the changes that do
not fit are left to the pending bits, which no idle issue slot clears before
the window ends. An event waits about 34 cycles in the full queue (16 entries
taken at 0.47 per cycle), and a later event of the same VOQ replaces its code
meanwhile. The VOQ is empty again by the time the event leaves, so its code is
0 (pipe 0's ``evt_data[3]``, the non-empty bit, is high in 0.08% of the
window), the table's row already holds 0, and the merged status does not
change. The status table's read and write data never toggle, and only 2
flow-status cells leave in the window. The run therefore drives the status
table's enables and addresses, but not its data, the packer or ``fs_data``.

What the run reaches
--------------------

The activity file of each run (``activity/activity.tcl``) gives every pin's
transition density, in transitions per second, and its static probability,
the share of the window at 1, as the power step used them. They are counted in
the simulation of the routed netlist without cell delays, so glitches are not
counted. The partition's figures are those of pipe 0
(``voq_engine_tb.dut.u_pipe0``). At the top each partition is one instance, so
the top's figures cover its own cells and the partitions' pins. The four
partitions' pins there show nearly the same activity, as the descriptor table
below shows.

Toggles per cycle below are the density divided by the frequency of the pin's
clock. The basis is 1.000 GHz for ``core_clk``, whose own pin shows 2.0e9
transitions per second, two per cycle, and 0.799 GHz for ``fabric_clk``
(1.599e9 transitions per second). A register output can toggle at most once
per cycle, and a bit that takes a fresh random value on every load toggles
half as often as it is loaded.

Memories
~~~~~~~~

=================================== ========= ========= ========= ========= ============================
Register file                       Read      Read      Write     Write     Clocks
                                    enable    enable    enable    enable
                                    duty      toggles   duty      toggles
=================================== ========= ========= ========= ========= ============================
partition ``u_state.g_bank[0..7]``  0.1248 to 0.2253 to 0.1248 to 0.2253 to ``rclk`` and ``wclk`` on
(``fakeregfile_128x64``)            0.1251    0.2260    0.1251    0.2260    ``core_clk``, every cycle
partition ``u_wred.u_profile``      1.0000    0         0.0112    0.0223    ``rclk`` on ``core_clk``,
(``fakeregfile_32x46``)                                                     ``wclk`` on ``fabric_clk``,
                                                                            every cycle
top ``u_status_merge.g_bank[0]``    0.9218    0.1098    0.9218    0.1098    ``rclk`` and ``wclk`` on
(``fakeregfile_128x64``)                                                    ``core_clk``, every cycle
top ``u_status_merge.g_bank[1]``    0.9197    0.1147    0.9198    0.1144    ``rclk`` and ``wclk`` on
(``fakeregfile_128x64``)                                                    ``core_clk``, every cycle
=================================== ========= ========= ========= ========= ============================

Toggles are per cycle of the port's own clock. The figures are those of the
pins of ``u_state.g_bank[<b>].u_memory.u_macro`` and
``u_wred.u_profile.u_macro`` in the partition, and of
``u_status_merge.g_bank[<b>].u_bank.u_table.u_macro`` at the top. The enables
are ``ren_in`` and ``wen_in``, and the clocks ``rclk`` and ``wclk`` run at the
full clock rate (2.0e9 transitions per second on ``core_clk``, 1.599e9 on
``fabric_clk``).

Each state memory is read and written in one cycle of eight (755 to 757
cycles of the 6,050 for each enable), and the eight duties add up to 1.0000
for reads and for writes. The pipe performs one operation per cycle, and the
VOQ's upper three bits choose the one memory that it reads and writes, so
together the eight memories make exactly one read and one write per cycle, but
no single memory is busy in every cycle. The read and write addresses toggle
0.54 times per cycle on average, the write data 0.32 (40 of its 64 bits move),
and the read data 0.038, since it changes only on the memory's own reads. The
write masks stay constant.

The profile memory is read in every core cycle (its read enable is held at 1)
at rows 0 to 2, so only its two lowest address bits toggle (0.22 per cycle).
It is written 54 times in the window, once per commit, each write one fabric
cycle long.

The status banks' enables are high for 5,577 and 5,564 of the 6,050 cycles,
mostly in long runs, so they toggle only 0.11 times per cycle. Their addresses
toggle 0.49 times per cycle. Their read and write data do not toggle (two bits
of bank 1 toggle once each), for the reason given under What the run drives.

Registers
~~~~~~~~~

Each flip-flop's clock is found by tracing its clock pin through the clock
tree's buffers, inverters and gates to a clock port in the routed netlist
(``layout/final.v`` of the run), and its output (``QN``) density is divided by
that clock's frequency.

==================== ============== ============== ============== ==============
Toggles per cycle    Partition,     Partition,     Top,           Top,
                     ``core_clk``   ``fabric_clk`` ``core_clk``   ``fabric_clk``
==================== ============== ============== ============== ==============
registers            3,011          59             2,890          948
mean                 0.126          0.005          0.033          0.0007
median               0.0002         0.0002         0              0
90th percentile      0.499          0.022          0.076          0
highest              1.000          0.045          1.000          0.089
never toggle         1,404          22             2,318          871
above 0 to 0.01      399            31             155            61
above 0.01 to 0.05   183            6              96             15
above 0.05 to 0.1    68             0              86             1
above 0.1 to 0.2     206            0              83             0
above 0.2 to 0.3     186            0              16             0
above 0.3 to 0.5     306            0              63             0
above 0.5 to 1.0     259            0              73             0
==================== ============== ============== ============== ==============

Over all 3,070 registers of the partition the mean is 0.124 toggles per cycle
of their own clock, and over the top's own 3,838 it is 0.025.

In the partition, the state pipeline's 517 registers average 0.396, the
arbiter's 0.246 and the input buffers' 0.15. Most registers that never toggle
belong to the watermark unit (774 of its 1,437, mainly pending bits of VOQs
that stay set or clear through the window), the admission unit (275 of 426)
and the WRED unit (165 of 333, mainly the average, which stays 0). The 49
configuration, pool-full and run registers at the partition's own level hold
still, because no watermark is written and no pool fills.

At the top, the status merge's 861 registers average 0.063 and the pool
counters' 832 average 0.050. The packer's 505 registers (478 never toggle),
the configuration bridge's 765 (none toggles) and the AHB-Lite registers' 871
(794 never toggle) are nearly idle: the run sends 2 cells, writes no bridged
register, and its profile commits touch only a few AHB-Lite registers.

Descriptor ports
~~~~~~~~~~~~~~~~

A pipe takes one descriptor on each stream every other cycle, and each carries
fresh random bits, so a random bit toggles about 0.25 times per cycle. The
VOQ, length and profile fields follow their own patterns, and the lowest VOQ
bit toggles on every descriptor (0.5 per cycle).

================================= ============ ============ ============ ============
Mean over the bits                Bits 48:0,   Bits 48:0,   Bits 63:49,  Bits 63:49,
                                  toggles      probability  toggles      probability
================================= ============ ============ ============ ============
partition ``enq_data``            0.240        0.468        0.251        0.500
partition ``deq_data``            0.242        0.493        0.250        0.498
top ``p<p>_enq_data``             0.240        0.466 to     0.249 to     0.493 to
                                               0.468        0.251        0.500
top ``p<p>_deq_data``             0.242 to     0.493 to     0.248 to     0.498 to
                                  0.244        0.496        0.250        0.505
================================= ============ ============ ============ ============

The partition rows are pipe 0's pins in the partition's run. The top connects
each ``p<p>_*_data`` port straight to the partition's pin, and the top's run
gives the same figures at both (``u_pipe<p>.enq_data`` and
``u_pipe<p>.deq_data``). The valid inputs stay at 1, and each ready output is
high in every other cycle (duty 0.500, one toggle per cycle).

Power
-----

The power step takes each level's routed netlist with its parasitics at the
typical corner and the window's activity. Its groups add up to the total. The
memories' figure holds their Liberty view's power and the specification's
estimate, which the sign-off configuration adds to every register file
(``macro_mw`` in the limits: 4.0 mW per ``fakeregfile_128x64`` and 1.5 mW per
``fakeregfile_32x46``). At the top, each partition counts with the power of its
own run.

======================== ============ ============ ============ ============
Power in the window      Partition    Top, own     Four         Block
                                                   partitions
======================== ============ ============ ============ ============
memories                 82.63 mW     19.02 mW     330.51 mW    349.54 mW
clock tree               1.70 mW      1.62 mW      6.81 mW      8.42 mW
registers                3.79 mW      2.73 mW      15.16 mW     17.89 mW
logic                    1.85 mW      1.65 mW      7.39 mW      9.04 mW
total                    89.97 mW     25.02 mW     359.87 mW    384.89 mW
======================== ============ ============ ============ ============

The top's report gives 384.89 mW, with its memory group at 378.90 mW, which
holds the four partitions at 89.97 mW each (359.87 mW). The top's own column is
that report less the partitions, and the other two columns follow from the
partition's report.

In the partition, the Liberty views account for 56.47 mW (52.59 mW internal,
2.71 mW switching and 1.17 mW leakage), and the specification's estimate adds
33.50 mW for eight 128x64 and one 32x46 memory. In the top's own cells the
Liberty views account for 17.02 mW (14.75 mW internal, 1.99 mW switching and
0.28 mW leakage), and the estimate adds 8.00 mW for the two status banks.

Memory power at the specification's figures
--------------------------------------------

The register-file power in these figures is the kit's Liberty placeholder
figure plus the specification's estimate, and it overstates the memories. The
kit's register files have no real power data, and their Liberty views carry a
placeholder: 5.52 mW for each 128x64 and 4.97 mW for the 32x46 in the virus
run. Sign-off counts it and adds the specification's estimate (4 mW per
128x64 and 1.5 mW per 32x46, the ``macro_mw`` of the locked limits) on top.
The placeholder's share is the memories' power less the estimate times the
number of memories:

======================== ============ ============ ============ ============
Power                    Partition    Top, own     Four         Block
                                                   partitions
======================== ============ ============ ============ ============
memories, as signed off  82.63 mW     19.02 mW     330.51 mW    349.54 mW
specification estimate   33.50 mW     8.00 mW      134.00 mW    142.00 mW
placeholder              49.13 mW     11.02 mW     196.51 mW    207.54 mW
total, as signed off     89.97 mW     25.02 mW     359.87 mW    384.89 mW
total at the             40.84 mW     13.99 mW     163.36 mW    177.35 mW
specification's memory
figures alone
ratio                    0.4539       0.5593       0.4539       0.4608
======================== ============ ============ ============ ============

The placeholder is 54% of the block's signed-off power. With the
specification's memory figures alone, a partition draws 40.84 mW in the virus
run and the block 177.35 mW.

A static solve is linear in current, so each level's drop is scaled here by
the ratio of its power without the placeholder to its power with it. The ratio
is 0.4539 for the partition and 0.4608 for the top, whose solve carries the
partitions' power as well as its own. This is a scaling of the sign-off figure, not a new
solve, and it takes the current to shrink evenly over the level. The
placeholder sits in the memories, so the drop near a memory falls further than
the scaling says, and the drop far from them less. The partition's worst spot
is at the profile memory, and the top's are at partition pins (``u_pipe3`` on
VDD, ``u_pipe0`` on VSS).

======================== ============ ============ ============ ============
Static IR drop           Sign-off     Scaled       Sign-off at  Scaled at
                                                   1.25 times   1.25 times
======================== ============ ============ ============ ============
partition, VDD           0.440%       0.200%       0.550%       0.250%
partition, VSS           0.431%       0.196%       0.538%       0.244%
top, VDD                 1.372%       0.632%       1.715%       0.790%
top, VSS                 1.348%       0.621%       1.685%       0.776%
both levels, VDD         1.811%       0.832%       2.264%       1.040%
both levels, VSS         1.778%       0.816%       2.223%       1.021%
======================== ============ ============ ============ ============

The sign-off figures are the worst drop of each rail as a share of 0.7 V, and
a level's limit is 0.6% for the partition and 1.8% for the top at the virus
power. "Both levels" adds the two worst drops, an upper bound, since they lie
in different places.

Sources
-------

Every figure in this report comes from one of these files of the last whole
sign-off run of each level, in ``build/signoff/voq_pipe/`` and
``build/signoff/voq_engine/``:

============================== ==========================================================
File                           Figures
============================== ==========================================================
``report.json``                window, power groups, Liberty power and IR drop
``bench/run.test=virus.log``   the bench's lines
``activity/activity.tcl``      densities and probabilities of memory pins, registers,
                               descriptor ports and handshakes
``power/instances.tsv``        each register file's power in the power step, and the
                               number of register files
``layout/final.v``             the clock of each register
============================== ==========================================================

You can print every figure again with ``scripts/virus_activity``, which reads
these files one level at a time. It takes the sign-off configuration that
names the level, its limits and its power window:

.. code-block:: text

   scripts/virus_activity signoff/voq_pipe.toml
   scripts/virus_activity signoff/voq_engine.toml

It takes the results folder as a second argument (``build/signoff/NAME`` by
default) and fails when a file is missing or a line of the activity file
cannot be read.

The runs leave some activity out. Glitches are not counted, because the
activity comes from a simulation without cell delays. The partition's own
cells are counted in pipe 0 only, and the top's run sees the other three
partitions at their pins. Nothing else that this report names is missing from
the runs.
