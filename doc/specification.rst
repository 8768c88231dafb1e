Hawkbit-VOQ specification
=========================

Hawkbit-VOQ is the ingress VOQ admission and flow-status engine of a
deep-buffer chassis switch. One block serves the chip's four ingress pipes.
Each pipe has a hardened partition, ``voq_pipe``, that admits, marks, spills or
drops every enqueue and keeps the state of 1,024 virtual output queues (VOQs).
The top, ``voq_engine``, places the four partitions around a central spine
that merges their watermark events into flow-status cells for the fabric
interface, keeps the shared DRAM-pool counters and holds the AHB-Lite
registers. The process is ASAP7, the core clock runs at 1.0 GHz, and the block
sustains four VOQ updates per core cycle.

Ports, data formats and registers are defined in the interface document
(Hawkbit-VOQ interface). This document defines the behaviour behind them and
derives the sizes and margins of the implementation.

Levels and units
----------------

========= ================== ======== =============================================================
Level     Module             Count    Units
========= ================== ======== =============================================================
partition ``voq_pipe``       4        ``voq_arbiter``, ``voq_state`` (pipeline over eight
                                      ``sram_128x64_1r1w``), ``voq_wred`` (with
                                      ``sram_32x46_1r1w``), ``voq_admission``, ``voq_watermark``,
                                      ``voq_profile_write``, configuration registers
top       ``voq_engine``     1        ``status_merge`` (two ``sram_128x64_1r1w``), ``fs_packer``,
                                      ``pool_counters``, ``ahb_regs``, ``cfg_bridge``
========= ================== ======== =============================================================

The memories are the kit's 1R1W register files ``fakeregfile_128x64`` and
``fakeregfile_32x46``. Only the wrappers ``sram_128x64_1r1w`` and
``sram_32x46_1r1w`` name them. Clock gates (``clock_gate``) and synchronizers
(``sync_2ff``, ``reset_sync``) also stand behind wrappers.

Clocks, resets and modes
------------------------

============== ======== =================================================================
Clock          Period   Serves
============== ======== =================================================================
``core_clk``   1.000 ns every pipeline, the spine, flow-status cells, VOQ and status-table
                        memories, the profile memories' read ports
``fabric_clk`` 1.250 ns AHB-Lite, the register file, the profile memories' write ports
============== ======== =================================================================

The clocks are asynchronous. ``core_rst_n`` and ``fabric_rst_n`` are active
low and independent. ``core_rst_n`` is asynchronous. ``fabric_rst_n`` is the
AHB-Lite reset: it is asserted asynchronously and released within the AHB-Lite
input budget after a rising edge of ``fabric_clk``. Each level synchronizes
each raw reset with its own ``reset_sync``: assertion is asynchronous, and
release follows two rising edges of that domain's clock. All other flip-flops
take a synchronous reset from the synchronizer output, because the kit has no
scan flip-flop with an asynchronous reset. Every valid and ready output of both
levels is gated by the asynchronously asserted synchronizer output, so no
transfer completes in a cycle in which that domain's reset is asserted.
``ahb_hreadyout`` is high whenever no transfer to the block is in its data
phase, so it is high during a fabric reset, in which the AHB-Lite master is
reset too and presents no transfer (see AHB-Lite). The only flip-flops outside the scan chains are the
synchronizer stages and the AHB address-phase valid flag (see AHB-Lite).

Two modes are defined. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, ``test_mode`` is 1 and both clocks run at 10 ns. ``test_mode`` holds
every clock gate open. ``scan_en`` is 1 while the chains shift and drops for
the capture cycle, so it is timed in ``shift`` as a signal from the tester,
with 40% of the shift period as its budget, into every scan flip-flop. Each
level has one scan chain group per clock domain, so no chain crosses clocks and
none needs a lockup latch. The constraints of each mode, and every timing
exception with its reason, are listed in the constraints document (Hawkbit-VOQ
constraints).

Pipe operation
--------------

A pipe accepts enqueue and dequeue descriptors into two-entry input buffers.
The arbiter issues one operation per core cycle. When both buffers hold a
descriptor, it takes the other kind than the one it issued last (an enqueue
first after reset); otherwise it takes the one that waits. Descriptor ready
stays low until the VOQ entries are cleared and the configuration is loaded;
refreshes may run before that.
The issue order is the order of the results on the admission stream, and the
state that each operation sees is exactly the state left by every operation
issued before it in that pipe. The result of every operation can therefore be
predicted from the descriptors and the results alone.

VOQ state
~~~~~~~~~

Each VOQ has a 64-bit entry. The upper three bits of the VOQ id select one of
eight state memories and the lower seven bits the row.

======= ============ ==========================================================
Bits    Field        Meaning
======= ============ ==========================================================
23:0    ``depth``    bytes held
36:24   ``average``  average depth in units of 2,048 bytes
37      ``dram``     DRAM mode: set by an enqueue admitted to DRAM, cleared when
                     the depth becomes 0
49:38   ``head``     head segment
61:50   ``tail``     tail segment
63:62   ``level``    watermark level last reported for the VOQ
======= ============ ==========================================================

After a core reset every entry is zero.

Enqueue
~~~~~~~

An enqueue with length ``L`` and profile ``P`` on a VOQ with depth ``D``,
average ``A`` and DRAM flag ``F`` is decided by these steps, in order:

1. Tail drop: if ``D + L > P.tail_limit * 16384``, the packet is dropped with
   reason 1.
2. WRED: with the WRED average ``W`` (see below) and ``M = P.wred_min * 32``,
   if ``W >= M`` the product ``P.slope * (W - M)`` is compared with the low
   16 bits of the LFSR, ``R``. If the product is greater than ``R``, the packet
   is marked when ``P.ecn`` and the descriptor's ``ect`` are both 1, and
   dropped with reason 2 otherwise. From release 1.3.1 on, the step applies only
   when ``D >> 11``, the sample that the average takes, is also at least
   ``M`` (bits 23:16 of ``D`` at least ``P.wred_min``). Below that depth no
   packet is dropped with reason 2 or marked.
3. Spill: the packet goes to DRAM if ``F`` is 1 or ``D + L > P.spill * 16384``.
4. Pool: a packet that goes to DRAM while the pool-full bit of ``P.pool`` is 1
   is dropped with reason 3.
5. Otherwise it is admitted: the depth becomes ``D + L``, the DRAM flag is set
   if the packet went to DRAM (even for a length of 0), the tail becomes the descriptor's segment, and
   if ``D`` was 0 the head becomes it too. An admitted DRAM packet adds ``L`` to
   pool ``P.pool``.

A marked packet that is dropped in step 4 has ``mark`` 0. Whatever the
outcome, the enqueue updates the average and steps the LFSR.

``D`` is the exact depth that every earlier operation of the pipe left, as in
steps 1 and 3. Release 1.3 applies step 2 on the average alone. The average
moves only when an enqueue arrives, and the test reads it as it stood before
the previous enqueue's update. A VOQ that a burst filled and the dequeues then
drained keeps an average near the burst's level while it holds few bytes or
none. When traffic resumes, release 1.3 drops or marks its packets at the old
rate, and the destination's queue stays short or idle although it has room.
Random early detection lets the average decay over an idle period to avoid
this. Release 1.3.1 compares the depth with the minimum instead,
because an exemption for an empty VOQ alone is not enough: the second packet
of the burst already finds a depth above 0 and the same stale average. Tail
drop, spill, the pool step, the average update and the LFSR step are those of
release 1.3, so the average falls while enqueues below the minimum sample the
low depth. A profile whose ``wred_min`` is 0 behaves as in release 1.3.

Average and LFSR
~~~~~~~~~~~~~~~~

The average is updated by each enqueue, admitted or not, from the depth before
that enqueue. With the sample ``S = D >> 11``, ``d = S - A`` as a signed number,
the weight ``w = P.weight`` and ``u`` the low ``w`` bits of LFSR bits 31:16,
the new average is ``A + floor((d + u) / 2^w)``. The random ``u`` makes the
expected step exactly ``d / 2^w``, so the 13-bit average keeps moving at small
gains, where a truncated step would stay at zero. The average never passes
``S``. Dequeues leave the average unchanged.

Each pipe has a 32-bit Galois LFSR. It is 0x0000_0001 after a core reset. Each
enqueue uses the current value and then steps it once: the register is shifted
right by one, and if the bit shifted out was 1 it is XORed with 0x8020_0003.
Dequeues do not step it.

The WRED test of an enqueue uses the average that every earlier operation of
the pipe left, except for the descriptor issued immediately before it: if that
descriptor was an enqueue on the same VOQ, ``W`` is the average before that
enqueue's update. Otherwise ``W = A``. Refreshes (see Status code and events)
do not count here, so the outcome never depends on when a refresh was
issued. The test ``W >= M`` is exact, because ``M`` is a multiple of 32. The average recurrence then spans two
operations, so the slope multiply stays outside the one-cycle loops of the
state pipeline (see Pipe pipeline). The depth, DRAM flag and pointers are
always exact.

Dequeue
~~~~~~~

A dequeue with length ``L`` on a VOQ of depth ``D`` sets the depth to
``D - L``, or to 0 with ``ok`` = 0 in the result if ``L > D``. When the new
depth is 0, the DRAM flag is cleared and the head is kept; otherwise the head
becomes the descriptor's ``next``. Only a dequeue clears the DRAM flag. A dequeue whose descriptor has ``dram`` = 1 subtracts
``L`` from pool ``pool``. The pool and DRAM bit come from the descriptor, which
the buffer manager copies from the packet's enqueue result, because the VOQ's
DRAM flag covers the whole VOQ and its profile may have moved to another pool
since.

Status code and events
~~~~~~~~~~~~~~~~~~~~~~

The status code of a VOQ is four bits: non-empty, DRAM flag, and the watermark
level. The level is 3 if ``depth >= WM3``, else 2 if ``depth >= WM2``, else 1
if ``depth >= WM1``, else 0. Software must keep ``WM1 <= WM2 <= WM3``, all
above 0.

An operation queues an event with the VOQ id and its new code when its
non-empty or DRAM bit changed, or when its new level differs from the level
stored in the entry. The entry's level field is then set to the new level. A
watermark change therefore reaches a VOQ at its next operation, and a sweep
(below) covers the others.

The pipe's event queue holds 16 VOQs, the one presented on ``evt_data``
included. An event for a VOQ that already waits in the queue replaces that
entry's code, unless that entry leaves in the same cycle. A write to
``cfg_waddr`` 3 is ignored. When the queue is full, the event is not lost and issue does not stop:
the VOQ is marked pending. The pipe keeps a pending bit for each of its 1,024
VOQs. In a cycle in which it issues no descriptor, the arbiter issues a refresh
of the lowest pending VOQ in the current 32-VOQ window of its scan pointer,
clearing its pending bit. The pointer moves on to the next window once its
window holds no pending bit. Where it stands when a sweep starts is not
specified, so the order of a sweep's refreshes is free. A refresh goes through
the state pipeline like an operation without length, gives no admission
result, always queues an event with the current code, and stores the current
level. If the queue is still
full, the VOQ is marked pending again. A write to ``WM1``, ``WM2`` or ``WM3``
marks all 1,024 VOQs pending, which sweeps every VOQ through the new
watermarks. A refresh is issued only while fewer than four events wait in the
queue or are on their way to it, so a sweep keeps the queue short (see Latency
and throughput for the delay of a status change behind it).

The pipes therefore never stall for events. While the changes of all pipes
together, sweeps included, need no more than two status-table rows per cycle
(one per bank) on average, no change is deferred. Beyond that rate, the changes that
do not fit are deferred and reach the fabric as soon as the pipe has idle issue
slots; the descriptor throughput stays at four updates per cycle.

Results
~~~~~~~

Each operation writes its result into an eight-entry result queue five cycles
after issue, and nothing after issue can stall. The arbiter keeps a credit
count that starts at 8, is taken at issue and returned when a result leaves,
and issues a descriptor only while a credit is left. A credit takes seven
cycles from issue to its return, so eight entries sustain one operation per
cycle while ``adm_ready`` stays high. Refreshes need no credit.

Pipe pipeline
~~~~~~~~~~~~~

======= ================= ==========================================================================
Stage   Name              Work
======= ================= ==========================================================================
e0      accept            descriptor registered into its two-entry input buffer; ``*_ready`` is a flip-flop
e1      arbitrate         ``voq_arbiter`` picks an enqueue, a dequeue or a refresh; LFSR value taken;
                          profile memory read with the index of the enqueue at the head of its buffer
e2      read              registered read address at the state memory; profile bypass, registered
e3      read data         8:1 memory select; forwarding from the operations three and four ahead
e4      decide            forwarding from the operations one and two ahead; tail drop, WRED, spill
                          and pool decision (``voq_admission``, ``voq_wred``); the new depth is
                          registered
e5      update            average update, pointers, DRAM flag, new entry
e6      write back        registered write to the state memory; watermark compare (``voq_watermark``);
                          result and event queued; pool delta
e7      output            ``adm_valid``, ``evt_valid`` and the pool delta from registered queue heads
======= ================= ==========================================================================

An operation issued in cycle ``n`` reads its entry at the clock edge that
ends cycle ``n+1`` and writes it at the edge that ends cycle ``n+5``. An
operation issued ``k`` cycles earlier is therefore visible through the memory
only for ``k >= 5``. For ``k`` = 3 and 4 the read data is replaced at e3 by
the newer entry held in the e6 and e7 registers. For ``k`` = 2 the e4 input is
replaced by the e6 register. For ``k`` = 1 the decide stage recomputes the
previous operation's new depth and DRAM flag from the e5 registers (its depth
before, its length and its registered admit bit), which is the one-cycle loop
of a 24-bit add and a two-way mux. The WRED average needs no such loop because
of the rule above, and the average of ``k`` = 1 is taken at e5 from the e6
register.

A state memory is read only in a cycle in which an operation or a refresh on
one of its own VOQs is at e2. An idle pipe therefore reads none of its eight
state memories, and an operation reads one. The chip's power budget relies on
this, because most of a pipe's power is in its memories.

Top operation
-------------

Status merge
~~~~~~~~~~~~

The status table holds one 64-bit row per destination: four pipes by four
classes by a four-bit code, with the code of pipe ``p`` and class ``c`` in bits
``16p+4c+3`` to ``16p+4c``. Destination bit 7 selects one of two memories
(banks) and bits 6:0 the row. Each bank performs one read-modify-write per
cycle. For each bank the merge takes the event at the head of one pipe's
boundary buffer, choosing the pipe in round-robin order, together with every
other pipe's head event for the same destination, and applies them in one
read-modify-write. Back-to-back
updates of one row are forwarded. The table therefore absorbs two rows per
cycle.

The merged status of a destination is, for each class, the OR of the non-empty
bits, the OR of the DRAM bits and the highest level of the four pipes. When an
update changes it, the new merged status goes to the packer.

Packer and credits
~~~~~~~~~~~~~~~~~~

The packer collects merged statuses into a cell of up to ten entries. A
status for a destination already in the open cell replaces it. The cell is
sent when it is full, when the statuses arriving in a cycle would not fit
(so a cell can leave with nine entries), or in the first cycle in which no
further status arrives, provided that a credit is left. Between cells
``fs_data`` holds the last cell, and it is zero after a core reset. The credit count is loaded from
``FS_CREDITS`` when the configuration has been loaded after a core reset;
credits returned before that are ignored. A credit returned in the cycle in
which a cell leaves counts, so the count is then unchanged. The count saturates
at 255.

When a status finds the cell full and no credit left, its destination is
marked dirty instead (one bit per destination), so a blocked fabric link never
stops the status merge or the pipes. Whenever a bank has no event to apply and
the packer can take a status, the merge reads the row of the lowest dirty
destination in the current 16-row window of that bank, clears its bit and
sends its merged status. A destination marked dirty in the cycle in which it is
refreshed stays dirty. After a
core reset every destination is dirty, so every destination's status is sent
once, and the flow-status receiver, which shares ``core_rst_n``, is in step.

Pools
~~~~~

Each pipe sends at most one pool delta per cycle: ``+L`` for an enqueue
admitted to DRAM and ``-L`` for a dequeue with ``dram`` = 1. Each of the
``POOL_COUNT`` counters adds every delta of a cycle that names it, and stays at
0 rather than go below it, and at 0xFFFF_FFFF rather than wrap. Its pool-full bit is 1 while the counter is at or
above ``POOL_LIMIT``. The bits go to every pipe. A profile that names a pool
of ``POOL_COUNT`` or above is never full, and its deltas count nowhere.

A delta from an operation decided in core cycle ``c`` in any pipe is reflected
in the pool-full bits that decisions use from cycle ``c+7`` on, and in none
before. The result of every enqueue, whatever its outcome, carries the bit of
its profile's pool in its decide cycle, and 0 for a pool of ``POOL_COUNT`` or
above.

Configuration
~~~~~~~~~~~~~

Registers live on ``fabric_clk``. ``cfg_bridge`` copies ``WM1`` to ``WM3``,
``FS_CREDITS`` and the ``POOL_LIMIT`` registers into the core domain, one
register at a time, with held data and a four-phase request and acknowledge
handshake through two-flip-flop synchronizers. A write to one of these
registers waits (``ahb_hreadyout`` low) while the bridge is busy with an
earlier one. The bridge takes the register's value through the multiplexer
that AHB-Lite reads use, in a fabric cycle in which no read takes its data. A
read takes its data in the first cycle of its data phase, so reads back to back
leave the bridge every other cycle. The new value is used by every decision that starts more than
24 core cycles after the write's data phase ends, and by none that starts
before it begins; in between a decision uses the whole old or the whole new
value. A decision starts in the cycle in which its descriptor is issued. A
fabric reset within that window may keep the write from taking effect (see
Reset of one domain alone).

After either reset the bridge sends every register again, in the order
``WM1`` to ``WM3``, ``FS_CREDITS``, ``POOL_LIMIT[0]`` upwards, and then a mark
that sets the core domain's configuration-loaded flag (``cfg_ready`` of the
pipes). This takes about 290 fabric cycles, and a write to a bridged register or
a ``POOL_LEVEL`` read during it waits until it ends. Either reset also resets
both sides of the handshake, so each raw reset must be held for at least two
cycles of the slower clock.

``POOL_LEVEL`` reads go the other way: the bridge asks the core domain for a
snapshot of the counter, taken in the core cycle in which the request is seen,
and the read's data phase waits until it arrives. The snapshot register has no
reset, so a core reset can't change it while the fabric side takes it.

Profile commit
~~~~~~~~~~~~~~

A profile is staged in ``PROF_LO`` and ``PROF_HI`` and committed to a row by
``PROF_COMMIT``. The top sends a one-cycle ``prof_wen`` with the row and data
to all four pipes, which register them in the fabric domain. Each pipe raises a
request that crosses to the core domain. From the core cycle in which the
request is seen, reads of that row take the held fabric register instead of
the memory. The pipe then grants, its fabric side writes the memory, drops the
request, and the core side drops the bypass once it sees the request fall.
Every decision uses the whole old or the whole new profile, never a mix.

A decision that starts (its descriptor is issued) more than 40 core cycles
after the ``PROF_COMMIT`` data phase ends uses the new profile, and one that
starts before that data phase uses the old one. ``STATUS`` bit 1 stays high
until every pipe has finished, and a commit while it is high is refused with
ERROR. A fabric reset during a commit decides its outcome in each pipe
separately (see Reset of one domain alone).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset, alone or with a fabric reset, clears every VOQ entry (128
cycles, all eight memories of a pipe in parallel), the status table (128
cycles), the event and result queues, the pending and dirty bits, the pool
counters and the LFSRs. Any descriptor, result or event that had not completed
its handshake is lost. ``cfg_bridge`` then sends every configuration register
to the core domain again, and only after that do ``enq_ready`` and
``deq_ready`` rise and ``STATUS`` bit 0 read 1. The credit count is loaded from
``FS_CREDITS`` and every destination's status is sent once. The profile
memories keep their contents, and a commit in progress finishes.

The watermarks are among the registers sent again, so after either reset every
pipe marks all 1,024 VOQs pending and sweeps them, whatever its pending bits
held. After a core reset the sweep reports the cleared entries, whose code 0
the cleared status table already holds. It does take status-table cycles, so
the order in which the destinations are sent after a core reset, and their
grouping into cells, is free.

A fabric reset alone returns the registers to their reset values, except the
profile staging registers, which keep theirs. ``cfg_bridge`` sends the reset
values to the core domain. The pipes keep running. In each pipe a profile
commit in progress either finishes or is cancelled as a whole: if the reset
arrives before that pipe's memory is written, the bypass is dropped and the
row keeps the old profile. Each pipe runs its own request and grant, so one
pipe can write its row while another is cancelled. Every row then holds the
whole old or the whole new profile, but the pipes can differ, and ``STATUS``
bit 1 reads 0 after the reset. Software must commit the row again after a
fabric reset that cut a commit. The staging registers still hold the profile.
A bridged write whose 24-cycle window (see Configuration) a fabric reset cuts
may not take effect. The core then keeps the value that it had until the reset
values arrive, and the register is at its reset value anyway. The handshakes
are four-phase and levels return to zero on either reset, so neither reset can
be taken as a commit or a configuration write.

AHB-Lite
~~~~~~~~

``fabric_rst_n`` is the AHB-Lite reset (HRESETn) of the block, its master and
the interconnect, so the master presents only IDLE transfers while it is low. The address phase
is captured by flip-flops without reset, and its valid flag is cleared
asynchronously by ``fabric_rst_n``. ``ahb_hreadyout`` is high while that flag
is clear, so it is high during the reset, and IDLE and BUSY transfers get a
zero-wait OKAY response, also in the cycles after the release. A transfer
presented in the first cycle after ``fabric_rst_n`` rises is taken, and its
data phase is extended with ``ahb_hreadyout`` low until the register logic
leaves reset. Because the raw reset clears the flag directly, its release is
timed against ``fabric_clk`` like an AHB-Lite input, and the first transfer
after it waits one cycle more than at other times. A transfer whose data phase
was under way when the reset fell is dropped: the flag clears at once and
``ahb_hreadyout`` rises, but the master, in reset too, takes no response.

Latency and throughput
----------------------

An enqueue that changes its VOQ's code is sent as a flow-status cell within 15
core cycles without contention, counted from the clock edge at which the
enqueue handshake completes to the edge at which ``fs_valid`` is sampled high.
The plan is 14:

======================================================= ========
Step                                                    Cycles
======================================================= ========
pipe stages e0 to e7                                    7
top boundary register                                   1
bank arbitration, registered read address               1
read data with forwarding                               1
merge                                                   1
packer                                                  1
packer's wait for a following status                    1
output register                                         1
Total                                                   14
======================================================= ========

The implementation takes 13 cycles, seven in the pipe and six in the top,
because the top's merge and packer entry share a cycle. An uncontended change
(idle pipes, no event waiting, credits available) takes exactly 13 cycles.

A sweep delays a status change, although no pipe is busy. The change's event
then waits behind at most seven events of its own pipe: four that the refresh
limit lets wait in the event queue or travel to it, the queue's output register
and the two entries of the boundary buffer. A bank's merge takes the requesting
pipes in turn, so each of these events, and the change itself, waits at most
three cycles for the other pipes. That adds at most 31 cycles. With credits
available and no other status change queued, the change is therefore sent
within 44 cycles if no further status reaches the packer in the cycle after
it. If the sweep's own changes keep arriving, its cell leaves when it is full
or in the first cycle without an arrival (see Packer and credits). The 15-cycle
budget applies without contention only.

Each pipe issues one operation per cycle while descriptors wait and results
are taken, so the block performs four VOQ updates per cycle.

Sizing
------

``POOL_COUNT`` in ``voq_pkg`` sets the size of the top. It is accepted from 16
to 32 and is chosen after the first synthesis so that the top comes nearest
18,000 cells. Both levels read it from the package, because a hardened block
takes no parameter override.

Cells by unit
~~~~~~~~~~~~~

The requirements estimate about 24,000 cells a partition and 18,000 at the
top, 114,000 placed over the block. The tables below give the synthesized
standard cells of every unit, memories and partitions not counted, so you can
see that each unit is present at full size. ``make unit-cells`` generates
them: it synthesizes each level again with the libraries, excluded cells,
register policy and constraints of the level's own synthesis, but keeps every
module, optimized across its borders, and counts each module's cells over all
its instances. The figures below come from ``make unit-cells`` at commit
65d714d, with only documents changed since. The plan gave sizes by level only,
so the Planned column holds the level's estimate.

============================= ========================================================= ====== ====== =======
Unit                          Modules                                                    Cells  Share Planned
============================= ========================================================= ====== ====== =======
input buffers                 ``voq_input_buffer`` (2)                                     342   2.7%
arbiter and credits           ``voq_arbiter``                                              183   1.4%
state pipeline and forwarding ``voq_state``                                              2,314  18.2%
WRED and average              ``voq_wred``                                               1,687  13.3%
admission                     ``voq_admission``                                            458   3.6%
result queue                  ``voq_result_queue``                                         577   4.5%
watermark and event queue     ``voq_watermark``, ``voq_event_queue``                     1,601  12.6%
pending bits and refresh scan ``voq_pending``                                            5,259  41.3%
profile write path            ``voq_profile_write``                                        126   1.0%
memory wrappers               ``sram_128x64_1r1w`` (8), ``sram_32x46_1r1w``                  9   0.1%
reset and clock cells         ``reset_sync`` (2), ``sync_2ff`` (2), ``clock_gate`` (16)     38   0.3%
partition glue                ``voq_pipe``                                                 132   1.0%
sum of units                                                                            12,726 100.0%
flat synthesis                ``voq_pipe``                                              12,196         24,000
============================= ========================================================= ====== ====== =======

===================== ========================================================= ====== ====== =======
Unit                  Modules                                                    Cells  Share Planned
===================== ========================================================= ====== ====== =======
status merge          ``status_merge``                                              44   0.2%
status table          ``status_bank`` (2)                                        3,473  19.0%
event skid buffers    ``event_skid`` (4)                                           456   2.5%
packer                ``fs_packer``                                              1,743   9.6%
pool counters         ``pool_counters``                                          8,671  47.5%
AHB registers         ``ahb_regs``                                               1,900  10.4%
configuration bridge  ``cfg_bridge``                                             1,853  10.2%
memory wrappers       ``sram_128x64_1r1w`` (2)                                       2   0.0%
reset and clock cells ``reset_sync`` (4), ``sync_2ff`` (3), ``clock_gate`` (52)     90   0.5%
top glue              ``voq_engine``                                                 5   0.0%
sum of units                                                                    18,237 100.0%
flat synthesis        ``voq_engine``                                            17,722         18,000
===================== ========================================================= ====== ====== =======

The units add up to 530 cells (4.3%) more than the partition's flat synthesis
and 515 cells (2.9%) more than the top's. The build that keeps the modules
holds 81 register bits of the partition that no other unit reads (56 profile
bits in ``voq_wred`` and 25 held entry bits in ``voq_state``), which the flat
synthesis removes together with the 29 gates that load only them. The rest are
gates, because the build chooses and sizes the logic of each unit on its own,
while the flat synthesis optimizes across the units' borders. The target fails
when a unit has no cells, when a module belongs to no unit, or when the sum is
more than 5% away from the flat count.

The plan now takes the measured sizes in place of the estimate:

========= ========== ============ ======== ====== ================
Level     Estimate   Synthesized  Placed   Spares Sign-off ceiling
========= ========== ============ ======== ====== ================
partition 24,000     12,196       14,335   184    48,000
top       18,000     17,593       21,022   469    36,000
block     114,000    66,377       78,362   1,205
========= ========== ============ ======== ====== ================

The placed figures are those of the layouts of run r23 (release 1.3),
without fill, decap and tap cells, and count the spare cells, which the
next column gives on their own. Placement adds buffers for the clock tree,
hold, ports and repair (1,415 in a partition, 2,905 at the top), and tie
cells. The scan swap replaces flip-flops one for one and adds none. By
``make cell-kinds`` in run r23, the top's 21,022 placed cells are 13,620
logic cells, 3,838 flip-flops, 52 clock gates, 2,905 buffers, 138 tie cells
and 469 spare cells. Of the buffers, 1,038 come from port buffering, 1,150
from repair, 368 belong to the clock tree, 155 to the scan enable tree and
194 come from hold repair. The partition's 14,335 are 9,088 logic cells,
3,070 flip-flops, 16 clock gates, 1,415 buffers (578 repair, 338 hold, 286
port and 213 in the clock tree), 562 tie cells and 184 spare cells. Release
1.2's top had 20,431 placed cells and its partition 14,203 (run r20), and
release 1.1's top 28,722, 10,865 of them buffers (run r14).

The partition estimate allowed about twice the logic that its units need. The
VOQ state is held in the nine memories. Of the logic around them, a quarter is
registers and 41% is the pending bits of the 1,024 VOQs with their refresh
scan. At the measured 0.148 um2 a cell, the partition's cells cover 1,805 um2,
where 24,000 cells would need about 3,550 um2. The top meets its estimate
because the pool count, 20, was chosen for it, and the pool counters are
nearly half of its cells.

The ``cells`` bound of the sign-off limits is a ceiling at twice each level's
estimate, because synthesis settings alone move the count. It is not a size
target.

Floorplan
---------

Each partition is a rectangle of about 1.5:1 at 52% starting utilization
(cells and macros over the core), routed on M1 to M6. Its descriptor and
admission ports are on the bottom edge and its event, pool, configuration and
profile ports on the top edge, facing the spine; clocks, resets and scan sit at
the middle of the top edge. The eight state memories stand in two groups of
four at the short edges, two columns of two, pins facing the centre, with the
datapath between them, the arbiter and admission near the descriptor edge, the
watermark, event and pool logic near the spine edge, and the profile memory next
to the decide stage. Each memory has a 2 um halo and a strap-free strip along
its pin edge.

The top places pipes 0 and 1 in the south row unmirrored and pipes 2 and 3 in
the north row mirrored about the x axis, so every descriptor edge lies on the
nearer die edge and every event edge faces the spine. The spine runs east to
west between the rows and reaches the west die edge, where the AHB-Lite pins
and ``fabric_clk`` sit. Flow-status cells and ``core_clk`` use the north edge
through the channel between pipes 2 and 3. The two status-table memories stand
upright at the middle of the spine. Channels are at most 12 um wide. The top
routes on M1 to M7; M8 and M9 carry power from a bump array at 50 um pitch.

The top's units stand in the spine by their data flow. The AHB-Lite
registers and the fabric side of the configuration bridge stand at the west
end, by their pins. The pool counters, with the bridge's core copy of their
limits, fill the spine from there to the first status-table memory, facing
the western partitions' pool pins. The status table and its merge stand
between the two memories, whose pins face each other, and the packer stands
in the channel between pipes 2 and 3, under the flow-status pins. Each
partition's event skid buffers stand at its event pins. The memories leave
only a few microns of the spine above and below them, so every bus that
crosses them costs scarce tracks: only the eastern partitions' own ports
cross (events, pool deltas and full bits, configuration and profile writes),
each registered at both ends.

Partition ports
~~~~~~~~~~~~~~~

The partition's descriptor and admission ports carry the same formats as the
top's ``p<p>_*`` ports, to which the top connects them directly.

========================================= ====== ========= ==============================================
Port                                      Dir    Clock     Description
========================================= ====== ========= ==============================================
``core_clk``, ``fabric_clk``              in               clocks
``core_rst_n``, ``fabric_rst_n``          in     async     raw resets, synchronized inside
``scan_en``                               in     shift     scan shift enable
``test_mode``                             in     static    test mode
``scan_in[3:0]``, ``scan_out[3:0]``       in/out shift     chains 0 to 2 on ``core_clk``, chain 3 on ``fabric_clk``
``enq_valid``, ``enq_data[63:0]``         in     core      enqueue descriptors
``enq_ready``                             out    core
``deq_valid``, ``deq_data[63:0]``         in     core      dequeue descriptors
``deq_ready``                             out    core
``adm_valid``, ``adm_data[31:0]``         out    core      admission results
``adm_ready``                             in     core
``evt_valid``, ``evt_data[13:0]``         out    core      event: VOQ id in bits 13:4, code in bits 3:0
``evt_ready``                             in     core
``pool_valid``, ``pool_id[4:0]``          out    core      one pool delta per cycle at most
``pool_delta[14:0]``                      out    core      signed bytes
``pool_full[POOL_COUNT-1:0]``             in     core      pool-full bits
``cfg_wen``, ``cfg_waddr[1:0]``           in     core      watermark write: address 0 to 2 for ``WM1`` to ``WM3``
``cfg_wdata[23:0]``                       in     core
``cfg_ready``                             in     core      configuration loaded; descriptors wait until it is 1
``prof_wen``, ``prof_waddr[4:0]``         in     fabric    profile commit, one cycle
``prof_wdata[45:0]``                      in     fabric
``prof_busy``                             out    fabric    commit in progress in this pipe
========================================= ====== ========= ==============================================

Partition budgets
~~~~~~~~~~~~~~~~~

Both sides of every partition boundary are registered. The descriptor and
admission ports of a partition face the die edge, so the top adds only the
wire from the die pin to the partition pin, taken as 50 ps:

===================================== ============ ==========
Partition ports                       Direction    Budget
===================================== ============ ==========
``enq_*``, ``deq_*`` valid and data   input        500 ps
``enq_ready``, ``deq_ready``          output       500 ps
``adm_valid``, ``adm_data``           output       450 ps
``adm_ready``                         input        450 ps
spine ports on ``core_clk``           both         600 ps
spine ports on ``fabric_clk``         both         750 ps
===================================== ============ ==========

The spine budgets leave 400 ps (500 ps on ``fabric_clk``) for the partition's
own flip-flop and wire to its pin, and the rest for the channel and the spine
flip-flop.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late change of
function can be made in the metal and via layers alone. A change connects
the inputs and outputs of free spares to the design's nets and leaves every
cell where it stands.

The spares stand in groups. Each group has its own tie cells, and every input
of a free spare sits on the group's low tie (``TIELOx1``). The high tie
(``TIEHIx1``) has its output open, for a change that needs a constant 1, and
every gate output is open. All spares are RVT, like most of the design's
cells.

=============== ========================= ======== ======== ======== ==========================================
Type            Cell                      Coverage Change   Edge     Use
=============== ========================= ======== ======== ======== ==========================================
flip-flop       ``SDFHx1_ASAP7_75t_R``    2        4                 a new register, in its clock's chain
inverter        ``INVx2_ASAP7_75t_R``     2        6        1        polarity, select of a multiplexer
NAND2           ``NAND2x1_ASAP7_75t_R``   2        6        1        AND and OR trees
NOR2            ``NOR2x1_ASAP7_75t_R``    2        6        1        AND and OR trees
AOI22           ``AOI22x1_ASAP7_75t_R``   2        4        1        and-or terms, AOI21 with one input high
OAI22           ``OAI22x1_ASAP7_75t_R``   2        4        1        or-and terms, OAI21 with one input low
XOR2            ``XOR2x2_ASAP7_75t_R``    2        4        1        comparison, parity
multiplexer     ``AO22x1_ASAP7_75t_R``    2        2        1        two-input multiplexer with an inverter
buffer          ``BUFx2_ASAP7_75t_R``     1        2        1        a short net
buffer          ``BUFx4_ASAP7_75t_R``     1        2        1        a long net or a larger load
tie cells       ``TIELOx1``, ``TIEHIx1``  1 each   1 each   1 each   inputs of the free spares, constants
area                                      2.62 um2 5.37 um2 1.08 um2
=============== ========================= ======== ======== ======== ==========================================

The kit has no two-input multiplexer cell, so an AO22 with a spare inverter
on one select serves. ``XOR2x2`` is taken over ``XOR2x1`` because it is the
narrower of the two. A change group holds 32 gates besides its buffers, so
the two change groups over the decide stage take a change of about 30 gates,
such as an 8-bit comparison that feeds the admission decision, with room for
a second attempt.

The spare flip-flops are scan flip-flops clocked from the clock tree. They
are placed before the tree is built, take ``scan_en`` from its distribution
and stand in their clock's scan chains like every other register. Only their
data input is tied. A change therefore connects a data input and an output,
and nothing on the clock. A spare flip-flop whose clock was tied would need a
new clock connection in metal, an unbalanced sink next to the 6 ps hold
margin, which no hold buffer could then repair.

Groups stand first at the units where late changes are likeliest, at the
register of each unit that has the most of the unit's registers within 8 um.
In the partition these are the decide stage, with two change groups (one at
``voq_wred`` and one at ``voq_admission``), the result queue and the event
queue. At the top they are the AHB-Lite registers (on ``fabric_clk``), the
configuration bridge, the status merge and the packer. Coverage groups on
``core_clk`` then fill the standard-cell area until every point of it lies
within 27 um of a group. Each one must reach the point farthest from every
group, and of the places that do, it takes the one that brings the most of
the area still out of reach within reach. With the group's own width and
legalization counted, this leaves no point more than about 30 um from a free
cell of each type. A regular grid would put groups over the partitions at
the top, where no top cell can stand, and would leave the 12 um channels
without one.

The top's strip between the partitions' keep-outs and the die edge, 3.4 um
wide, holds the packer's and the AHB-Lite registers' cells near the channel
and the spine, and nothing elsewhere. It gets edge groups, without
flip-flops, until it too lies within 27 um of a group. A flip-flop there is
up to about 100 um from the nearest one, at the die's corners. Coverage
groups with flip-flops in the strip drew the top's clock tree out to the
corners: the tree's latest arrival rose by 48 ps and the change stage kept
355 more hold buffers.

The flow places the spares after global placement and before the chains are
stitched (``flow/spare_cells.tcl``), and keeps them out of repair and
resizing by its own lists: the gates and ties from their creation, and the
flip-flops from the clock tree stage on, once the tree builder and the chain
order have connected them. The change stage removes only hold buffers, so it
never takes a spare. The sign-off's structure check needs no entry for
them: a free spare's output has no net, so it drives no constant, and its
inputs are tie outputs, not ports.

``make spare-cells`` lists each level's groups with their cells and places,
and for each spare type the largest distance from any point of the
standard-cell area to the nearest free cell of that type.

Release 1.3's finished layouts (run r23) hold 7 groups with 184 spare cells
in the partition, 23.85 um2 or 1.06% of its cell area without fill, decap and
taps, and 32 groups (13 with flip-flops and 19 edge groups) with 469 spare
cells at the top, 54.62 um2 or 1.71%. The largest distance from a point of
the standard-cell area to a free cell of one type is 26.8 to 29.5 um in the
partition and 27.9 to 29.2 um at the top, where a flip-flop is up to 99.9 um
away in the edge strip.

Release 1.3.1 (Enqueue) used 31 spares of the partition's two decide-stage
groups for its WRED comparison and 7 spares at the top, at the bus
interface and on the west die edge, for ``ID``. A free NAND2, NOR2 or BUFx2
then lies up to 33.8 um from the decide stage, and a free NAND2, NOR2 or
AO22 up to 38.9 um from the top's west edge (run r26).
