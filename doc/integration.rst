Hawkbit-VOQ integration notes
=============================

This note lists what the chip must provide around the block and what it gets.
Ports and registers are defined in the interface document (Hawkbit-VOQ
interface).

Clocks
------

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` at 800 MHz, asynchronous to
each other. Both enter at the top: ``core_clk`` on the north edge in the
channel between pipes 2 and 3, ``fabric_clk`` on the west edge with the
AHB-Lite pins. The block's insertion delay from each clock port to any
flip-flop is at most 595 ps, with at most 100 ps of skew, so that the chip can
balance it against the fabric interface and the buffer manager. In scan shift
both clocks run at 100 MHz.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low, and may be asserted alone or
together. Each is synchronized inside the block, and each must be held for at
least two cycles of the slower clock. ``core_rst_n`` is asynchronous.

``fabric_rst_n`` is the AHB-Lite reset (HRESETn) of the block and of the bus
that serves it: the AHB-Lite master and the interconnect must be reset by the
same signal. It may be asserted at any time. A transfer in its address or data
phase when it falls is dropped, and no master sees its response, because the
master is in reset too. While ``fabric_rst_n`` is low the master presents only
IDLE transfers, and ``ahb_hreadyout`` stays high. The release must be
synchronous to ``fabric_clk``, because the raw reset clears the address-phase
flag directly. It is timed like the other AHB-Lite inputs: no earlier than the
block's mean ``fabric_clk`` arrival at its registers and at most 500 ps after
it (Hawkbit-VOQ constraints, Port budgets). Release it from a flip-flop on the
chip's ``fabric_clk`` tree, and time it with the hand-off timing views, which
carry the release as recovery and removal arcs at ``fabric_rst_n`` against
``fabric_clk`` (recovery 155.3 ps and removal 209.1 ps at SS, 53.7 and
114.0 ps at FF, from the clock's edge at the pin, measured on the layout
before the spare cells were centred, not on release 1.3.2's).

The flow-status receiver must be reset by the same ``core_rst_n`` as the block.
After a core reset the block assumes ``FS_CREDITS`` credits and sends the status
of every destination once, so a receiver that kept its state across the reset
would see a wrong credit count.

After a fabric reset that cut a profile commit, commit the row again: the
pipes may hold different profiles in that row until then, and the staging
registers keep the profile.

A transfer presented in the first cycle after ``fabric_rst_n`` rises is taken
and waits one cycle more than at other times, with ``ahb_hreadyout`` low, until
the block's register logic leaves reset. IDLE and BUSY transfers get a
zero-wait OKAY response then as at any other time.

Start-up
--------

The profile memories are not cleared by any reset. After power-up, software
must write all 32 profiles and the pool limits before it sends traffic, and
should wait for ``STATUS`` bit 0 before the first descriptor. The descriptor
ready outputs stay low until then anyway.

Flow status
-----------

The fabric interface returns one credit per cell that it has taken, as a
one-cycle pulse on ``fs_credit``. It must size its cell buffer for the
``FS_CREDITS`` value that software programs. A blocked link does not stop the
pipes; the latest status of each affected destination is sent once credits
return.

Power
-----

VDD and VSS come from a bump array at 50 um pitch, the two rails alternating in
a checkerboard, onto the top's M9 and M8 mesh. The static IR budget of 3% per
rail at 1.25 times virus power is shared between the levels: 0.6% for each
partition and 1.8% for the top, at virus power, which together give 2.4%.
Memory power in all IR figures is an estimate, because the kit's register
files have no real power data. The specification's figures are 4 mW per 128x64
and 1.5 mW per 32x46 memory at 1.0 GHz. The sign-off figures add these to the
placeholder figure of the register files' Liberty view, so they count about
9.4 mW for each 128x64 memory, 89.9 mW for each partition and 385.0 mW for the
block in the virus run, and lie on the high side.

Each partition's supply comes in on M6 pins over its whole area. The top lays
M7 strap pairs over each partition at a 1.344 um pitch onto those pins, and a
coarser M7 pattern over the spine and channels, under the M8 and M9 mesh.

The partition's abstract obstructs M4 and M6 over its M5 signal pins, so the
level above must reach each pin on M5 from outside the partition's edge.

Test
----

Scan uses ``scan_en`` and ``test_mode``, both 0 in functional mode. There are
20 chains: four for each pipe (three on ``core_clk``, one on
``fabric_clk``) and four for the top (three on ``core_clk``, one on
``fabric_clk``). Chains stay within one clock domain. The reset synchronizers
and the AHB address-phase valid flag are not scanned.

In shift both clocks run at 100 MHz from the tester, ``test_mode`` is held at
1, and ``scan_en`` switches between shift and capture. The tester must drive
``scan_en``, the scan inputs and both clocks from one timing generator, with
``scan_en`` and the scan inputs settled within 4 ns of the shift edge. They
may change from that edge on. Inside the block ``scan_en`` reaches the scan
flip-flops 153 to 1,062 ps after its pin at SS (80 to 562 ps at FF, run r23),
which leaves more than 4.5 ns of the shift period. The constraints document
(Hawkbit-VOQ constraints) gives the budgets of every port in both modes.

Base layers and spare cells
---------------------------

Both levels carry spare cells in their base layers (Hawkbit-VOQ
specification, Spare cells), so that a later change of function can be made
in the metal and via layers alone, with the masks below the first metal kept.
The base is what ``make`` builds from the release commit: a fresh checkout
with an empty build folder rebuilds the DEF and GDS of both levels byte for
byte, so no database is kept outside the repository. ``make spare-cells``
lists the groups, their cells and places, and which spares are free. The
spare flip-flops sit in the scan chains, so the chain lengths count them, and
each test pattern shifts through them.

Release 1.3.2 is a full-layer revision with release 1.3's outline, pins and
power grid, so its layouts are the base of any later metal change. Release
1.3.1 was a metal change on release 1.3's base layers. Its lists of gates on
spare cells and the patches of its RTL, reference model and testbench stand
in ``eco/release_1.3.1/``, its configurations in
``signoff/voq_pipe_1_3_1.toml`` and ``signoff/voq_engine_1_3_1.toml``, and
its stage and make rules in ``flow/metal_change.tcl``,
``scripts/metal_change.mk``, ``scripts/release_1_3_1.mk`` and
``scripts/mask_list.mk``. The Makefile of release 1.3.2 no longer includes
them. They run at commit 7589107, where ``make metal-signoff`` rebuilds
release 1.3's layouts, applies the lists, signs both changed levels off
against the base (``frozen``: the same cells in the same places, ports, pins
and outline, and the layers that the change leaves alone), and ``make
mask-list`` lists the masks that differ (V1 to M6 in the partition, V1 to M7
at the top, none below M1).

Hand-off views
--------------

``make handoff`` writes the views of ``voq_engine``, the block that the chip
places, and of ``voq_pipe`` into ``build/handoff``, with a manifest that gives
each file's checksum and generator and the commit:

============================= ========================================================
View                          Contents
============================= ========================================================
``.gds``                      the layout, register files as the kit's black boxes
``.lef``                      the abstract: signal pins on the die edges, the M9
                              straps of the supply mesh as ``VDD`` and ``VSS`` pins,
                              every other shape as an obstruction
``_SS.lib`` to ``_FF.lib``    timing in the functional mode, written flat over both
                              levels' routed netlists and parasitics, one corner at a
                              time, without the port drivers
``.v``, ``_logic.v``          the routed netlist with and without fill and tap cells
``.spef``                     parasitics of the kit's one extraction corner
``_func.sdc``, ``_shift.sdc`` the constraints of each mode, written out to stand alone
``_activity.tcl``             each net's toggle rate and duty in the virus run, as
                              power and IR used them
``_signoff.json``             the sign-off report of the level
============================= ========================================================

The block's timing views carry no on-chip variation derate, so the chip
applies its own derate to the block as to any other cell. They were checked
against flat timing at SS and FF, port group by port group, within 5 ps
(0.7 ps at the signal ports, 4.5 ps at the fabric reset's release arcs) on
the layout before the spare cells were centred, not on release 1.3.2's. The
timing report, the IR report and the virus activity report go along in
``docs/``.
