Hawkbit-VOQ verification
========================

The block is verified at the top's ports by one self-checking testbench,
``voq_engine_tb``. It drives the four pipes' descriptor streams, takes their
admission results and the flow-status cells, returns flow-status credits, and
reads and writes the registers as an AHB-Lite master. It reaches nothing inside
the design. A reference model (``voq_model_pkg``), written from the
specification, predicts every admission result in issue order from the
descriptors and the results alone, and keeps each VOQ's entry, each pipe's LFSR
and the DRAM-pool levels. Where the specification gives a window instead of a
cycle, the testbench accepts exactly the outcomes that the window allows: a
decision inside a profile or configuration window may use the old or the new
value, and each pool-full bit is checked against the history of the pool's
counter within the feedback latency. A receiver model holds the last status of
every destination that the cells carried, and after each phase of a run the
testbench stops the descriptors and waits until that view equals the merged
status that the model computes for every destination.

Runs
----

The testbench has twelve runs, each chosen by its plusargs entry. Every run
starts from both resets, writes all 32 profiles, and checks every result,
every cell's format and credit, and every AHB-Lite response as it goes. A run
passes when its last line is ``BENCH PASS``.

The testbench and the model take the pool count from ``POOL_COUNT`` in
``voq_pkg``. At bring-up every run reads ``POOL_LIMIT[0]`` to
``POOL_LIMIT[32]`` and fails unless exactly the package's pools answer OKAY
with 0xFFFFFFFF. While ``fabric_rst_n`` is low the testbench presents only
IDLE, with ``ahb_hsel`` high or low, and checks at every ``fabric_clk`` edge
that ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0. It releases
``fabric_rst_n`` 0.06 to 0.44 ns after a ``fabric_clk`` edge, within the
input budget, and from then on expects ``ahb_hreadyout`` high whenever no
transfer to the block is in its data phase. At bring-up it presents IDLE,
BUSY and IDLE with ``ahb_hsel`` high in the first three cycles after the
release, and each must get a zero-wait OKAY in its own cycle. A NONSEQ
transfer presented in the first cycle after the release must wait exactly
one cycle more than at other times: one wait state for a write that the
bridge does not hold back, two for a read. The table gives what each run
adds.

================================= ========================================== ==========================================
Run                               Drives                                     Checks
================================= ========================================== ==========================================
``+test=mixed +seed=1``           random profiles and pool limits, mixed     results against the model, alternation of
                                  traffic in three phases (steady, queues    enqueues and dequeues, pool-full bits, flow
                                  growing, draining), random admission ready status converged after each phase
``+test=forward +seed=2``         back-to-back operations on three VOQs per  every same-VOQ distance from 1 to 6 in all
                                  pipe, 64 directed WRED pairs, a VOQ held   four kinds, the WRED average rule decisive,
                                  near 1 MB at EWMA weight 9                 ECN marks as the dithered average rises
``+test=incast +seed=3``          every pipe into one destination with       4 updates per cycle at full rate, tail and
                                  tight profiles and pool limits             pool drops against the model
``+test=stalls +seed=4``          admission ready held low for 5 to 80       results held stable until taken, no loss
                                  cycles at a time                           or reorder under back-pressure
``+test=credits +seed=5``         full-rate traffic with ``fs_credit``       4 updates per cycle while starved, at most
                                  withheld for 2,500 cycles                  10 cells meanwhile, dirty destinations
                                                                             sent once credits return
``+test=config +seed=6``          profile commits, pool limits and           each decision inside its stated window,
                                  watermark writes in traffic                flow status converged after watermarks
                                                                             are lowered in traffic
``+test=directed +seed=7``        register, pool, deep-queue, latency,       reset values, every ``POOL_LIMIT``
                                  packer and watermark cases, a pool limit   written and read back, every
                                  written ahead of 80 reads back to back,    ``POOL_LEVEL`` read, ERROR just above
                                  then register checks in traffic            the last pool, pool threshold and
                                                                             feedback latency of 7 cycles in the
                                                                             highest pool, a bridged write in use
                                                                             within its window under back-to-back
                                                                             reads, 13-cycle latency of an
                                                                             uncontended change, cell sizes, a dirty
                                                                             row in each of the 16 status-table
                                                                             windows sent once and no other
                                                                             destination, each watermark register's
                                                                             effect
``+test=core_reset +seed=8``      four core resets in traffic, 1 to 40       no valid or ready in reset, no descriptor
                                  cycles long, an access in the first cycle  ready before the clear, ``FS_CREDITS``
                                  after, an enqueue and a dequeue at one     credits, statuses zero until the first
                                  edge after every reset, 26 pool-level      descriptor, the enqueue issued first
                                  reads cut by a core reset                  after every reset, each cut read the
                                                                             count before or after the reset
``+test=fabric_reset +seed=9``    five fabric resets over a changed          registers back to reset values, staging
                                  configuration, two of them in a write's    kept, no false commit, a cut commit whole,
                                  data phase and one during a commit, then   a transfer in the first cycle after
                                  BUSY, IDLE and BUSY in the first three     taken with exactly one more wait state,
                                  cycles after the last                      zero-wait OKAY for IDLE and BUSY
``+test=flood +seed=10``          every operation changing a status, bursts  4 updates per cycle, deferred and lost
                                  of four events a cycle into one bank,      events reach the fabric, 256 VOQs of each
                                  lone lost events (see below), ``WM1``      pipe each the only lost event of its pipe
                                  raised over 4,096 VOQs                     and sent within 120 cycles, every VOQ
                                                                             back to level 0 after the sweep
``+test=virus``                   all pipes busy in every cycle of a 6,450-  ``FIGURE updates_per_cycle``, every VOQ
                                  cycle window, in step over one VOQ order,  without a drop in the window across
                                  each VOQ through all three watermarks and  ``WM1`` to ``WM3`` both ways and at
                                  back, WRED and spill profiles in all 32    least 75% across ``WM3``, marks, WRED
                                  rows, pool limits near the pools' levels,  drops and spills in every pipe, pool-full
                                  and an AHB-Lite transfer in every fabric   changes, the dequeue plan, the window
                                  cycle (commits, bridged writes, reads)     for power
``+test=mixed +seed=12``          as the first run, with another seed        as the first run
================================= ========================================== ==========================================

The directed run prints ``FIGURE latency_cycles``, and the virus run prints
``FIGURE updates_per_cycle`` and the start and end of its window.

Reset cases
-----------

The arbiter takes an enqueue first when both input buffers hold a
descriptor at its first pick after a core reset (Pipe operation). The
testbench checks this at the first result of every pipe after every core
reset: when the oldest enqueue and the oldest dequeue completed their
handshakes at the same edge, the enqueue's result must come first. The core
reset run makes the case on every pipe after its first reset (an enqueue on
VOQ 449 of 1,885 bytes on profile 12 and a dequeue of VOQ 450, offered at one
edge with ``enq_ready`` and ``deq_ready`` high) and after each of its four
later resets, where both descriptors wait while ready is low. It fails unless
every pipe saw the case after all five.

A ``POOL_LEVEL`` read returns the counter at one core cycle of its data
phase, and a core reset during the read gives the count before the reset or
the count after it (Pool level read during a core reset). At the end of the
core reset run, with the descriptors stopped, the testbench raises pool 0 by
six DRAM enqueues of 16,383 bytes (98,298 bytes, 0x17FFA, after a core reset),
starts a read of ``POOL_LEVEL[0]`` and asserts ``core_rst_n`` 0 to 25 fabric
cycles into its data phase, at a random core phase, for 2 to 4 core cycles.
Each of the 26 reads must end OKAY with the count before the reset or 0. The
run fails unless both outcomes occur, so that the offsets cross the cycle in
which the read takes its count. The assertion ``level_data_held`` in
``cfg_bridge`` checks meanwhile that the snapshot holds for the two fabric
edges before the fabric side takes it.

Pool counts
-----------

The sign-off testbench runs at the package's pool count, 20. ``make
bench-pool-sizes`` (``scripts/pool_sizes``) copies ``rtl/`` into
``build/pool_sizes``, sets ``POOL_COUNT`` to 32 and to 16 in each copy's
``voq_pkg``, and runs the directed run on each in the simulator. At each
size that run writes and reads back every ``POOL_LIMIT``, reads every
``POOL_LEVEL`` with OKAY, fills the highest pool to its threshold and
measures its feedback latency, and gets ERROR from ``POOL_LIMIT`` and
``POOL_LEVEL`` just above the last pool (0x180 and 0x280 at 32 pools). The
script prints each size's result and exits 1 when either run fails.
``POOL_SIZES`` and ``BENCH_PLUSARGS`` choose other sizes and another run. At
32 pools the deep-queue case fills each pool with 71 packets, fewer than its
limit of 1,500,000 bytes needs, so the limited pool gets half of the bytes
that it receives instead.

``make bench-pool-sizes-fails`` runs the script at 32 pools on a copy whose
decode compares the pool index in five bits (``5'(POOL_COUNT)``, which is 0
at 32), and passes only when the run fails with::

    ERROR [directed core 557 fabric 445] POOL_LIMIT[0] read ended with ERROR, POOL_COUNT is 32

Dirty destinations
------------------

A status that finds the open cell full and no credit left marks its
destination dirty, and the refresh later reads the lowest dirty row of the
current 16-row window of its bank (Packer and credits). Where the window
stands is free, so the order of these statuses is free too, but the
destinations are not: with no other change going on, the statuses sent after
the credits return must be the open cell's entries and each dirty destination
once. A refresh that reads a lower row that is not dirty sends that row's
unchanged status, which the fabric view cannot tell from a correct one.

The directed run therefore has a phase right after the packer cases. It uses
up the credits, fills the open cell with ten statuses from pipe 0 at one a
cycle, and then sends one enqueue to a destination in each of the eight
windows of both banks, at a row position of its own from 2 to 15 in each
bank, shuffled by the seed. After the credits return and the view has
converged, it fails on any destination sent that is neither in the full cell
nor dirty, on a dirty destination in the first cell, and on any of the 26
destinations not sent exactly once. At seed 7 the 26 statuses came in cells
of 10, 10 and 6 entries, and the phase added 718 core cycles to the directed
run (22,013 to 22,731), at commit 4befcbb.

With ``ahead_first = i[3:1]`` for ``i[3:0]`` in ``status_bank``, a fault that
every run had passed, the phase fails with ten extra destinations at seed 7::

    ERROR [directed core 17508 fabric 13994] packer, dirty windows: destination 21 (bank 0 row 21) sent, neither in the full cell nor dirty

It fails the same way at seeds 1, 2, 3 and 21. The phase does not reach a
window with several dirty rows, a dirty row at position 0 or 1, a refresh
that competes with events, a destination marked again in the cycle of its
refresh, or the dirty rows that a core reset leaves. Since the order is
free, it cannot see a refresh that comes late.

Lone lost events
----------------

A pipe keeps a pending bit for every VOQ whose event it lost (Status code and
events). A fault that leaves one VOQ's bit clear can hide behind the losses of
other VOQs, because a bit set by mistake on another VOQ's loss still brings
the status to the fabric. It shows only when that VOQ's event is the only one
that its pipe loses before the refresh scan reaches it. The flood bursts lose
many events at once, so the flood run has a phase of its own for single
losses, between the bursts and the sweep.

The phase takes 256 VOQs of each pipe, eight in each of the 32 windows, at
bits nine apart, and makes each one in turn the only event that its pipe
loses. The four pipes lose one VOQ each in the same round. In a round, pipes 0
and 1 send changes of their own VOQs in status-table bank 1, and pipes 2 and 3
in bank 0, one change per cycle. Each bank takes one row per cycle and
alternates between its two pipes, so each event queue gains an entry every
other cycle and is full after about 32 changes. The change of the chosen VOQ
follows as the next event, finds the queue full and is lost. Each pipe then
issues operations that change nothing, so no issue slot is free for a refresh.
Once the queued events have reached the fabric, the testbench compares every
VOQ that the round changed with the model. The ones still missing are exactly
the lost ones, and a round counts only when the chosen VOQ is the only one.
The pipes then fall idle, and every status must reach the fabric within 120
cycles, which allows a full turn of the scan pointer over the 32 windows at up
to two cycles a window and the 13 cycles of a change, with margin. Rounds
alternate between enqueues and dequeues, so each second round empties the VOQs
of the first.

The number of changes ahead of the chosen one starts at 32 and is set by the
outcome. A round in which the chosen VOQ was queued adds one, and a round that
also lost another VOQ removes one. Pipes 1 and 3 start one cycle after pipes 0
and 2, so each bank grants the same pipe first and every round runs alike. A
pair of rounds that is not a lone loss in every pipe is repeated, and one that
misses four times fails the run. In the partition's bench check of run r23,
two pairs found 34 changes, and then all 256 rounds lost only the
chosen VOQ in every pipe, each sent 12 to 20 cycles after the pipes fell
idle.

A round takes about 112 cycles, so the phase adds 29,400 cycles to the flood
run, from 25,600 to 54,600 cycles. Run alone, the flood test took 6.3 s
against 2.9 s before (6.1 s in run r23). All 1,024 VOQs of every pipe would take about 115,000
cycles and 14 s, which with the other runs would leave no margin under the
40-second limit of the twelve runs and would exceed the watchdog of 100,000
cycles. The
phase therefore covers 256 of the 1,024 VOQs of each pipe (25%) and every
window of every pipe. Each 32 more in ``LONE_VOQS`` add one bit of every
window, and 1,024 take every VOQ.

Sign-off
--------

The sign-off command runs the same testbench for both levels. The top's
configuration simulates ``voq_engine`` as the design, and the partition's
configuration takes pipe 0 of the same testbench (``dut.u_pipe0``) as the
partition, so the partition is checked through the top's ports. For each level
the command:

- builds the testbench on the RTL and runs all twelve entries, which must take
  less than 40 seconds together;
- runs them again on the synthesized and on the final netlist, from three
  random start states and from all ones;
- measures line and branch coverage over all runs, which must reach 90%;
- draws 30 mutants over all modules and 20 more in control logic, each a single
  inverted or stuck bit or a lost reset, and runs the testbench on each. At
  least 85% of the first draw and 70% of the second must make a run fail or
  hang.

With the reset cases and the pool checks above, the twelve runs took 24.0 s
on the RTL in the top's bench check and 18.2 s in the partition's, run one
after the other while the machine was also running a layout flow with eight
threads. The longest runs were flood (5.1 s at the top), fabric reset (2.5
s), directed (2.4 s) and core reset (2.3 s).

In run r20 (release 1.2) the twelve runs took 22.5 s on the RTL in the
partition's run and 21.7 s in the top's, every run passed on the synthesized
and final netlists from all four starts, and coverage reached 99.1% of lines
and 98.4% of branches in the partition and 99.5% and 98.7% at the top, as in
run r14 (release 1.1).

The lone-loss phase of the flood run was added in release 1.3. In the
sign-off runs of record of release 1.3 (run r23) the twelve runs took 23.9 s
on the RTL in the partition's run and 34.1 s in the top's, every run passed
on the synthesized and final netlists from all four starts, and coverage
reached 99.1% of lines and 98.4% of branches in the partition and 99.5% and
98.7% at the top. The machine was shared with other jobs during the top's
run, so its time moves by several seconds from one run to the next (22.3 s
in an earlier check of the same testbench, against 24.8 s for release 1.2's
testbench on the same machine that day). The flood run alone rose from 2.9 s
to 6.9 s in that earlier check. Every other run printed the same lines as in
release 1.2, and the virus run the same figures.

Mutants
-------

The mutant check of the sign-off runs of record of release 1.1 (run r14)
gave the same draws and survivors as release 1.0, and release 1.2's (run r20)
gave them again, since neither the RTL nor the testbench changed. Release
1.3's (run r23), with the lone-loss phase in the flood run, draws the same
mutants and catches one more in the partition:

========== ============= ======================= ======================= =========
Level      Run           All modules             Control logic           Survivors
========== ============= ======================= ======================= =========
partition  r20           30 of 30 caught (100%)  17 of 20 caught (85%)   3
partition  r23           30 of 30 caught (100%)  18 of 20 caught (90%)   2
top        r20           29 of 30 caught (96.7%) 18 of 20 caught (90%)   3
top        r23           29 of 30 caught (96.7%) 18 of 20 caught (90%)   3
partition  r29           30 of 30 caught (100%)  18 of 20 caught (90%)   2
top        r29           29 of 30 caught (96.7%) 17 of 20 caught (85%)   4
========== ============= ======================= ======================= =========

Release 1.3.2 (run r29) draws one new mutant at the top that survives, 109 in
``status_bank``: ``update_write_q`` held at 1. The memory write is still gated
by ``update_valid_q``, so the mutant adds writes only for a refresh of a dirty
destination, which has no event enables and writes back the row that it read,
forwarding included. The table's content never changes, so no port can show
it. It costs power only.

The bars are 85% and 70%. The partition's mutants lie in pipe 0. The top
draws from the whole design, pipes included, and one of its draws was replaced
because a proof showed that it changes no output. Every survivor of either
run is listed below with what it changes at the ports and the decision taken. The sections
named in the table are those of the specification (Hawkbit-VOQ
specification).

========================= ============================ ================================ ================================
Mutant                    Change                       What it changes                  Decision
========================= ============================ ================================ ================================
Top 2                     in ``operation_valid``,      Bank 0 of pipe 3 reads row 0 in  Specified (Pipe pipeline). Not
                          ``enqueue | dequeue`` stuck  every idle cycle. Only the       checkable by the testbench: no
                          at 1 in the read enable of   memory's read pins change,       port, register or event changes
                          pipe 3's state memory 0      because the next operation's     in any cycle, and the memory
                                                       own read replaces the word       pins lie inside the design. A
                                                       before it is used.               check needs a bench of
                                                                                        ``voq_state`` or ``voq_pipe``
                                                                                        that watches the eight read
                                                                                        enables, outside the sign-off
                                                                                        command.
Partition 104, top 92, 94 ``set_voq == w * 32 + b``    A lost event of that VOQ leaves  Specified (Status code and
                          inverted for one VOQ: 733    its pending bit clear, and a     events). Partition 104 is
                          of pipe 0, 801 of pipe 3     lost event of any other VOQ of   caught by the lone-loss phase
                          and 461 of pipe 1            the pipe sets it. The VOQ's      of the flood run (see Lone lost
                                                       status stays stale only when its events). Top 92 and 94 survive:
                                                       event is the only one the pipe   the phase covers 256 of the
                                                       loses before the next sweep.     1,024 VOQs of each pipe, eight
                                                                                        in every window, and VOQs 801
                                                                                        of pipe 3 and 461 of pipe 1
                                                                                        are not among them. All 1,024
                                                                                        would take about 14 s more of
                                                                                        the 40-second limit.
Partition 92              reset value of the pending   The pointer starts one window    Changes nothing specified: where
                          scan pointer 1 instead of    ahead, so the sweep after a      the pointer stands when a sweep
                          0                            reset starts one window later    starts, and the order of the
                                                       and the cells sent meanwhile     statuses after a core reset, are
                                                       come in another order.           free.
Partition 102             pending bits kept through    The resent watermarks mark every Changes nothing specified: the
                          a core reset                 VOQ pending before the first     reset value is overwritten
                                                       refresh, which waits for the     before it can be seen. Only the
                                                       128-cycle clear. Only the window start of the sweep moves, and
                                                       where that sweep starts differs, the sweep reports the cleared
                                                       and it reports code 0 into the   entries' code 0.
                                                       cleared status table.
========================= ============================ ================================ ================================

With partition mutant 104 in place, the flood run fails in the round whose
chosen VOQ of pipe 0 is 733, because its enqueue is lost and never refreshed::

    ERROR [flood core 45599 fabric 36449] lone loss, enqueues of VOQs 733, 708, 715, 722: flow status did not converge within 120 cycles: dest 183: fabric 0000, model 0080;

In run r23 the prover that tries survivors for equivalence proved the
replaced draw of the top (29, a constant bit of the pending table's write)
and none of the survivors, as before.

The sign-off command sets aside a mutant that changes only a memory's pins
while it is idle, but only for memories whose pins carry the names of the
memory generators that it knows. The kit's register files have other pin
names, so top 2 stays a survivor.

The property that top 2 breaks is checked on the signed-off netlist instead.
The virus activity report (``scripts/virus_activity``, Hawkbit-VOQ virus
activity) takes each state memory's read and write enables from the power
run of the routed partition and fails when the cycles with a read and the
cycles with a write differ by more than the eight operations that can
straddle the window's edges. Every operation and refresh reads its entry once
and writes it back once, so a read without an operation shows there. ``make
virus-activity-fails`` sees the report fail on activity in which state
memory 0 is read in every cycle.

Release 1.3.1
-------------

Release 1.3.1's reference model applies WRED only from the minimum depth on
(specification, Enqueue), and its testbench adds three checks to the directed
run. Both are patches on release 1.3's, which make applies to a copy of the
sources together with the RTL change.

- Case 20 (Hawkbit-VOQ design review, row 20) runs in every pipe. A VOQ is
  filled with 128 packets of 16,383 bytes on a profile of weight 0, so that
  its average reaches 1,015 against a minimum of 128 (``wred_min`` 4, 262,144
  bytes), and is then drained. A burst at slope 255 and weight 9 follows back
  to back, ECN-capable and other packets alternating: packets of 6,000 to
  15,999 bytes up to one byte below the minimum depth, a packet of one byte,
  and 16 packets more. From the results alone, the testbench checks that the
  VOQ was empty, that every packet below the minimum is admitted without a
  mark, and that from the minimum on every ECN-capable packet is marked and
  every other one dropped with reason 2. The same burst on a profile whose
  ``wred_min`` is 0 must mark or drop from the first packet on.
- The deep-queue case of the WRED average rule enqueues at exactly the
  minimum depth (4,587,520 bytes), reached from below it, where release 1.3's
  case enqueued at about 4 MB. Only the average before the previous update is
  above the minimum there, so the rule stays decisive in all eight enqueues.
- ``ID`` must read 0x564F5102.

With the patched testbench and model on release 1.3's RTL, every run fails on
its first ``ID`` read. With ``ID`` alone raised, the directed run fails at the
first packet of case 20, and the forward run fails on random traffic::

    ERROR [directed core 509 fabric 406] AHB read 0x000: 0x564f5101, expected 0x564f5102 (mask 0xffffffff)
    ERROR [directed core 9624 fabric 7693] pipe 0 result 1624 (enqueue voq 900 len 6000 profile 25, accepted at 9618, 1 profile versions)
        expected kind=0 ok=1 dram=0 mark=0 full=0 pool=0 reason=0 empty=1 pointer=26c tag=04
        got      kind=0 ok=0 dram=0 mark=0 full=0 pool=0 reason=2 empty=1 pointer=26c tag=04

Two wrong compares were also built into the patched copy and run on the
directed test alone, outside the sign-off command. A compare with ``>`` in
place of ``>=`` fails the deep-queue case at the minimum depth, and an
exemption of an empty VOQ alone fails case 20 at the second packet of the
burst (pipe 0 result 1625).

The sign-off command ran lock, design and bench, then mutants and coverage,
on both release 1.3.1 configurations. Every run passed at both levels. The
bench times below are the simulator's CPU seconds, the least of three runs of
each binary, taken in turn on the shared machine.

============================ ====================== ======================
Figure                       Release 1.3            Release 1.3.1
============================ ====================== ======================
directed run, core cycles    20,402                 21,401
directed run                 1.95 s                 2.08 s
twelve runs                  27.1 s                 27.3 s
twelve runs, sign-off bench  27.0 s (partition)     32.0 s (partition),
                                                    31.8 s (top)
============================ ====================== ======================

The sign-off's figure moves with the machine's load. Run side by side as in
CI, the two levels' bench checks took 35.5 s and 35.8 s for the twelve runs,
which leaves little of the 40-second limit on a loaded machine.

========== ======================= ======================= ============= ============
Level      All modules             Control logic           Lines         Branches
========== ======================= ======================= ============= ============
partition  30 of 30 caught (100%)  18 of 20 caught (90%)   99.13%        98.37%
top        29 of 30 caught (96.7%) 18 of 20 caught (90%)   99.47%        98.70%
========== ======================= ======================= ============= ============

The draws and survivors are those of release 1.3 (Mutants above): partition
92 and 102, and top 2, 92 and 94, for the reasons given there. No drawn
mutant lies in the changed compare, which the checks above cover instead. At
the top one draw was replaced again because a proof showed that it changes no
output.

In the change's sign-off runs of record (run r26) every run passed again on
the RTL (32.4 s and 31.9 s for the twelve runs) and on the synthesized and
final netlists of the changed layouts from all four starts, with the same
mutant and coverage figures. Each configuration also plants release 1.3's
layout back in a copy of the project, and the patched testbench's netlist
runs must fail there: the partition's failed in the forward run (pipe 2's
result 3035 differs), the top's on the first ``ID`` read of the first mixed
run, which returned 0x564F5101.
