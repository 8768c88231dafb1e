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
together. Each is synchronized inside the block. ``core_rst_n`` is
asynchronous.

``fabric_rst_n`` is the block's AHB-Lite reset (HRESETn). It may be asserted at
any time, but it must be released synchronously, at most 500 ps after a rising
edge of ``fabric_clk`` at the block's pin, like the other AHB-Lite inputs,
because it clears the address-phase flag directly. The hand-off timing views
carry this as a recovery and removal check at ``fabric_rst_n`` against
``fabric_clk``. While ``fabric_rst_n`` is low the bus master must present only
IDLE transfers to the block, and ``ahb_hreadyout`` stays high, so an
interconnect that routes it is not stalled.

The flow-status receiver must be reset by the same ``core_rst_n`` as the block.
After a core reset the block assumes ``FS_CREDITS`` credits and sends the status
of every destination once, so a receiver that kept its state across the reset
would see a wrong credit count.

After a fabric reset that cut a profile commit, commit the row again: the
pipes may hold different profiles in that row until then, and the staging
registers keep the profile.

A transfer presented in the first cycle after ``fabric_rst_n`` rises is taken
and waits, with ``ahb_hreadyout`` low, until the block's register logic leaves
reset. IDLE and BUSY transfers get a zero-wait OKAY response then as at any
other time.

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

The finished layouts of release 1.3 are the base layers of later releases.
A later change of function is made in the metal and via layers alone, on
spare cells that both levels carry (Hawkbit-VOQ specification, Spare cells),
so the masks below the first metal stay as release 1.3 made them. The base is
what ``make`` builds from the release commit: a fresh checkout with an empty
build folder rebuilds the DEF and GDS of both levels byte for byte, so no
database is kept outside the repository. A change keeps ``rtl/`` and the
flow of release 1.3 as they are. It is a script on the base's database,
with any change to the RTL, the reference model or the testbench as a patch
that make applies to a copy, and it is signed off in its own configuration
against the base.

``make spare-cells`` lists the groups, their cells and places, and which
spares are free. The spare flip-flops sit in the scan chains, so the chain
lengths count them, and each test pattern shifts through them.

Release 1.3.1 is such a change. Its list of gates on spare cells stands in
``eco/release_1.3.1/`` beside the patches of its RTL, reference model and
testbench. ``make metal-signoff`` rebuilds release 1.3's layouts where they
are missing, applies the lists with ``flow/metal_change.tcl``, which connects
free spares and reroutes only the nets that it touches, and signs both levels
of the change off in their own configurations (``signoff/voq_pipe_1_3_1.toml``
and ``signoff/voq_engine_1_3_1.toml``). These compare the changed layouts
with the base's finished DEF (``frozen``: the same cells in the same places,
ports, pins and outline, and the layers that the change leaves alone), prove
them equal to the patched RTL's synthesis, and run the patched testbench on
their netlists. The project's own checks then run on the changed layouts, and
the mask list closes the run. ``make metal-handoff`` writes the change's
hand-off views under ``build/release_1.3.1/handoff``. The partition's change
serves all four instances, which share its layout.

``make mask-list`` lists the masks that a change needs. For each level it
compares the base GDS with the changed GDS layer by layer, over the level's
top cell flattened through the partition and the standard cells, and writes
``doc/mask_list_pipe.inc`` and ``doc/mask_list_top.inc`` for the change's
release note. The files are given by ``BASE_GDS_pipe``, ``CHANGED_GDS_pipe``,
``BASE_GDS_top`` and ``CHANGED_GDS_top`` (by default ``build/LEVEL/final.gds``
and ``build/LEVEL/metal/final.gds``). A layer differs where the exclusive or of
its shapes has an area, or where a label is added, removed, renamed or moved.
Label size and orientation are not compared, because they print nothing and
LVS reads only the text and its place. Pin and label datatypes belong to their
metal, so a moved M5 label puts M5 in the list.

The check fails when any layer below M1 differs. V0, the front-end layers and
the marker layers (boundary, threshold and SRAM markers, die area and placement
blockages) all count as base layers. It also fails when a file can't be read,
when either file lacks the top cell, when a layer has no name, and when the
changed file equals the base. The names come from the kit's layer properties.
The make include names the die area and the placement blockages, which the GDS
merge writes on the first free layer numbers (31/0, and 32/0 at the top).
``make mask-list-fails`` runs the check on bad copies of the partition's base.

A comparison of the top takes about half a minute. The two files are first
compared cell by cell, and a layer is flattened only where a cell that holds
it differs, so an unchanged layer costs a fraction of a second.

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
against flat timing of the same layout at SS and FF, port group by port
group, and agree within 1 ps. The timing report, the IR report and the virus
activity report go along in ``docs/``.
