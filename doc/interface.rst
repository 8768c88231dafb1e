Hawkbit-VOQ interface
=====================

This document gives everything that can be seen at the ports and registers of
the block, so that you can verify it from here alone. Behaviour inside the
block, and the reasons for it, are in the specification. All multi-bit fields
are little-endian: bit 0 is the least significant bit of a field.

Top ports (``voq_engine``)
--------------------------

``<p>`` is the pipe index 0 to 3. ``POOL_COUNT`` is set in the package
``voq_pkg`` (see the specification, section Sizing).

=========================== ====== ========= ===================================================
Port                        Dir    Clock     Description
=========================== ====== ========= ===================================================
``core_clk``                in               core clock, 1.0 GHz
``fabric_clk``              in               fabric clock, 800 MHz, asynchronous to ``core_clk``
``core_rst_n``              in     async     core reset, active low
``fabric_rst_n``            in     fabric    fabric reset (AHB-Lite HRESETn), active low, asserted
                                             asynchronously, released after a ``fabric_clk`` edge
``p<p>_enq_valid``          in     core      enqueue descriptor valid
``p<p>_enq_data[63:0]``     in     core      enqueue descriptor
``p<p>_enq_ready``          out    core      enqueue descriptor ready
``p<p>_deq_valid``          in     core      dequeue descriptor valid
``p<p>_deq_data[63:0]``     in     core      dequeue descriptor
``p<p>_deq_ready``          out    core      dequeue descriptor ready
``p<p>_adm_valid``          out    core      admission result valid
``p<p>_adm_data[31:0]``     out    core      admission result
``p<p>_adm_ready``          in     core      admission result ready
``fs_valid``                out    core      flow-status cell valid, one cycle per cell
``fs_data[255:0]``          out    core      flow-status cell
``fs_credit``               in     core      one flow-status credit in each cycle it is high
``ahb_hsel``                in     fabric    AHB-Lite slave select
``ahb_haddr[31:0]``         in     fabric    AHB-Lite address
``ahb_htrans[1:0]``         in     fabric    AHB-Lite transfer type
``ahb_hwrite``              in     fabric    AHB-Lite write
``ahb_hsize[2:0]``          in     fabric    AHB-Lite size
``ahb_hwdata[31:0]``        in     fabric    AHB-Lite write data
``ahb_hready``              in     fabric    AHB-Lite ready from the bus
``ahb_hrdata[31:0]``        out    fabric    AHB-Lite read data
``ahb_hreadyout``           out    fabric    AHB-Lite slave ready
``ahb_hresp``               out    fabric    AHB-Lite response, 1 for ERROR
``scan_en``                 in     shift     scan shift enable, 0 in functional mode
``test_mode``               in     static    test mode, 0 in functional mode
``scan_in[19:0]``           in     shift     scan chain inputs
``scan_out[19:0]``          out    shift     scan chain outputs
=========================== ====== ========= ===================================================

Every valid/ready stream transfers a word in each ``core_clk`` cycle in which
valid and ready are both high at the rising edge. Valid must not depend on
ready. Once valid is high, the data must stay stable and valid must stay high
until the transfer, with the single exception of a reset of the sender.

Scan chains: bits ``4p`` to ``4p+2`` are the core-clock chains of pipe ``p``
and bit ``4p+3`` its fabric-clock chain. Bits 16 to 18 are the top's own
core-clock chains and bit 19 its fabric-clock chain. No chain crosses clocks.

Enqueue descriptor
------------------

========= ============ ======================================================
Bits      Field        Meaning
========= ============ ======================================================
9:0       ``voq``      VOQ id; bits 9:2 are the destination, bits 1:0 the class
23:10     ``length``   packet length in bytes, 0 to 16,383
28:24     ``profile``  drop/mark profile index, 0 to 31
29        ``ect``      packet is ECN-capable
41:30     ``segment``  first buffer segment of the packet
48:42     ``tag``      returned in the result
63:49     reserved     ignored
========= ============ ======================================================

Dequeue descriptor
------------------

========= ============ ======================================================
Bits      Field        Meaning
========= ============ ======================================================
9:0       ``voq``      VOQ id
23:10     ``length``   length of the packet that leaves, in bytes
24        ``dram``     the packet is in DRAM (the ``dram`` bit of its enqueue result)
29:25     ``pool``     its DRAM pool (the ``pool`` field of its enqueue result)
41:30     ``next``     first segment of the next packet of this VOQ
48:42     ``tag``      returned in the result
63:49     reserved     ignored
========= ============ ======================================================

Admission result
----------------

Every accepted descriptor, enqueue or dequeue, gives exactly one result on the
same pipe's admission stream. Results leave in issue order, which is the order
in which the pipe applied the operations to its VOQ state.

========= ============= ================================================== ====================================
Bits      Field         Enqueue                                            Dequeue
========= ============= ================================================== ====================================
0         ``kind``      0                                                  1
1         ``ok``        admitted                                           1, or 0 on underflow
2         ``dram``      admitted to DRAM                                   descriptor's ``dram``
3         ``mark``      admitted with an ECN mark                          0
4         ``full``      pool-full bit of the profile's pool in the         0
                        decide cycle, for every enqueue (0 for a pool of
                        ``POOL_COUNT`` or above)
9:5       ``pool``      the profile's pool                                 descriptor's ``pool``
11:10     ``reason``    0 admitted, 1 tail drop, 2 WRED drop, 3 pool full  0
12        ``empty``     the VOQ was empty before the operation             the VOQ is empty after the operation
24:13     ``pointer``   the VOQ's tail segment before the operation        the VOQ's head segment before it
31:25     ``tag``       descriptor's ``tag``                               descriptor's ``tag``
========= ============= ================================================== ====================================

From release 1.3.1 on, an enqueue gets ``reason`` 2 or ``mark`` 1 only when the
VOQ's depth before it, after every earlier operation of the pipe, has reached
its profile's WRED minimum (bits 23:16 of the depth at least ``wred_min``).
Release 1.3 can drop or mark below that depth while the VOQ's average is above
the minimum. Tail drop, spill, pool drops and the average are the same in every
release (see the specification, Enqueue).

Flow-status cell
----------------

A cell carries one to ten destination statuses. Entry ``i`` occupies bits
``24*i+23`` to ``24*i``. Entries ``0`` to ``count-1`` are used, and the rest
of the cell is zero.

============= ============= ==================================================
Bits          Field         Meaning
============= ============= ==================================================
24i+23:24i+16 ``dest``      destination, 0 to 255
24i+15:24i    ``status``    merged status of the destination, four bits per class
243:240       ``count``     number of entries, 1 to 10
255:244       reserved      0
============= ============= ==================================================

The status of class ``c`` sits in bits ``4c+3`` to ``4c`` of ``status``: bit 3
is non-empty (any pipe's VOQ of that destination and class holds bytes), bit 2
is DRAM (any of them is in DRAM mode), and bits 1:0 are the highest watermark
level among them. A destination appears at most once in a cell. A cell is sent
only while the block holds a credit; each ``fs_credit`` cycle adds one and each
cell takes one. The credit count after a core reset is ``FS_CREDITS``.
After a core reset the block sends every destination's status once. The order
of the destinations and their grouping into cells are free.

Register map
------------

Registers are on ``fabric_clk``. The block decodes ``ahb_haddr[11:0]`` and
occupies a 4 KB window, which ``ahb_hsel`` selects. Only 32-bit transfers (``ahb_hsize`` = 2) to
word-aligned addresses are supported. Any other size, an unmapped address, a
write to a read-only register, or a commit while one is in progress ends with a
two-cycle ERROR response and changes nothing. Reads take one wait state;
``POOL_LEVEL`` reads take more while the snapshot crosses to the fabric clock.
Writes take no wait state unless the configuration bridge is busy (see the
specification, Configuration). A read of ``PROF_COMMIT`` returns 0 with OKAY.
IDLE and BUSY transfers get a zero-wait OKAY response, also in the cycles after
a fabric reset, and ``ahb_hreadyout`` is high while ``fabric_rst_n`` is low. A
transfer presented in the first cycle after ``fabric_rst_n`` rises is taken
and waits one cycle more than at other times, until the register logic leaves
reset. ``fabric_rst_n`` also resets the AHB-Lite master and interconnect (see
the integration notes, Resets), so a transfer cut by it gets no response that a
master takes.

=========== ================= ====== =========== ==================================================
Offset      Name              Access Reset       Description
=========== ================= ====== =========== ==================================================
0x000       ``ID``            RO     0x564F5103  block identifier and version (0x564F5101 in release
                                                 1.3, 0x564F5102 in release 1.3.1)
0x004       ``STATUS``        RO     0           bit 0: core ready (configuration loaded, status
                                                 table cleared, and every pipe's descriptor ready
                                                 seen high since the core reset); bit 1: profile
                                                 commit in progress
0x010       ``WM1``           RW     0x000800    watermark 1 in bytes, bits 23:0
0x014       ``WM2``           RW     0x004000    watermark 2 in bytes, bits 23:0
0x018       ``WM3``           RW     0x040000    watermark 3 in bytes, bits 23:0
0x01C       ``FS_CREDITS``    RW     8           flow-status credits after a core reset, bits 7:0
0x020       ``PROF_LO``       RW     none        staged profile, bits 31:0
0x024       ``PROF_HI``       RW     none        staged profile bits 45:32, in bits 13:0
0x028       ``PROF_COMMIT``   WO                 writes the staged profile to row ``hwdata[4:0]``
                                                 of every pipe's profile memory
0x100+4i    ``POOL_LIMIT[i]`` RW     0xFFFFFFFF  full threshold of DRAM pool ``i`` in bytes, for
                                                 ``i`` below ``POOL_COUNT``
0x200+4i    ``POOL_LEVEL[i]`` RO                 byte count of DRAM pool ``i``, a snapshot taken
                                                 during the read
=========== ================= ====== =========== ==================================================

Bits above a register's width are ignored on writes and read as 0.
``PROF_LO`` and ``PROF_HI`` have no reset: they keep their value across a
fabric reset, and their value after power-up is undefined.
The profile memories are not initialized by any reset: write all 32 profiles
before traffic. ``STATUS`` bit 1 is high from the ``PROF_COMMIT`` data phase
until every pipe has written its memory. ``STATUS`` bit 0 comes from the core
clock through a two-stage synchronizer, so it can still read 1 for up to three
fabric cycles after ``core_rst_n`` falls. A fabric reset alone leaves the core
ready, so bit 0 reads 1 again about two fabric cycles after the register logic
leaves reset, while the reload of the configuration is still running.

Profile format
--------------

========= ============== =====================================================
Bits      Field          Meaning
========= ============== =====================================================
9:0       ``tail_limit`` tail-drop limit in units of 16,384 bytes
19:10     ``spill``      DRAM spill threshold in units of 16,384 bytes
27:20     ``wred_min``   WRED minimum in units of 32 average units (65,536 bytes)
35:28     ``slope``      WRED slope
39:36     ``weight``     EWMA weight exponent ``w``, gain 2^-w
40        ``ecn``        mark ECN-capable packets instead of dropping them
45:41     ``pool``       DRAM pool, 0 to ``POOL_COUNT``-1
========= ============== =====================================================

Outcomes where requests meet
----------------------------

=========================================== ====================================================================
Case                                        Outcome
=========================================== ====================================================================
Two operations on one VOQ back to back      The second sees every effect of the first (depth, DRAM mode,
                                            pointers). Its WRED test uses the average before the first's
                                            update (specification, Average and LFSR). From release 1.3.1
                                            on, the test applies only if the depth that the first left has
                                            reached the profile's WRED minimum.
Enqueue on a VOQ below its WRED minimum     Release 1.3 drops or marks on the average alone. Later releases
while its average is above it               admit without a mark, unless a tail or pool drop applies, and
                                            updates the average from the low depth.
Enqueue and dequeue valid in one cycle      Both are accepted; the arbiter issues them one after the other,
                                            alternating when both wait. The issue order is the result order.
One status row hit by several pipes         Events of all pipes for that destination are applied in one
                                            update; the merged status is sent once if it changed.
Credit returned in the cycle a cell leaves  Both count: the credit count after that cycle is unchanged.
AHB write to a register the core is using   The core takes the new value whole, within the window given in
                                            the specification (Configuration); a decision uses either the
                                            old or the new value.
Register reads back to back after a         The bridge takes the written value in the second cycle of a
bridged write                               read's data phase, so the write takes effect within the same
                                            window as without the reads.
Profile row written while read              Every decision uses the whole old or the whole new profile; see
                                            the specification (Profile commit) for the window.
Pool level read while it changes            The value read is the counter at one core cycle during the
                                            read's data phase.
Pool level read during a core reset         The counter before the reset or after it.
Pool counter hit by several pipes at once   All deltas of that cycle are added together.
Dequeue longer than the VOQ's depth         The depth becomes 0, the result has ``ok`` = 0, and the pool
                                            delta is still the descriptor's length.
Pool counter decreased below zero           It stays at 0.
=========================================== ====================================================================
