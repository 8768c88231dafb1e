r26: sign-off of record of release 1.3.1
========================================

Release 1.3.1 changes the function in metal and vias only, on release 1.3's
base layers: WRED acts only once a VOQ's depth before the enqueue has reached
its profile's minimum, and ``ID`` reads 0x564F5102. This run made the change
on release 1.3's finished layouts (those of runs r23 and r24) and signed it
off with ``make metal-signoff SIGNOFF_FLAGS=--record``, at 8 threads:

- the metal change stage (``flow/metal_change.tcl``) applied
  ``eco/release_1.3.1/voq_pipe.metal`` and ``voq_engine.metal`` to the
  finished layouts, and the changed partition's views were written one corner
  to a session;
- the patched RTL (``eco/release_1.3.1/rtl.patch`` on a copy) was
  synthesized as the reference of the equivalence check;
- the sign-off command ran on both changed levels in their own
  configurations, ``signoff/voq_pipe_1_3_1.toml`` and
  ``signoff/voq_engine_1_3_1.toml``, with the same locked limits;
- every own check ran on the changed layouts, and the mask list compared
  the changed GDS with the base's.

It ended with::

   SIGNOFF PASS voq_pipe_1_3_1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS voq_engine_1_3_1: 32 passed; not applicable: antenna, record
   every level of the change and every own check ran without a failure

Figures
-------

================================== ================== ==================
Figure                             Run r23 (1.3)      Run r26 (1.3.1)
================================== ================== ==================
setup at SS, partition / top       +53.2 / +62.8 ps   +53.1 / +62.8 ps
hold at FF, partition / top        +7.1 / +6.9 ps     +7.1 / +6.9 ps
flat setup at SS, ``core_clk`` /   +50.9 / +108.1 ps  +50.2 / +108.0 ps
``fabric_clk``
flat hold at FF                    +7.6 ps            +6.8 ps
flat insertion, skew, ``core_clk`` 390.2 ps, 47.6 ps  390.2 ps, 47.6 ps
placed cells, partition / top      14,335 / 21,022    14,335 / 21,022
spare cells used, partition / top  0 / 0              31 / 7
wire, partition / top              116,989 /          117,524 /
                                   167,974 um         168,102 um
power, partition / block           90.299 / 387.010   90.303 / 387.026
                                   mW                 mW
IR at virus power, top VDD / VSS   1.378 / 1.375%     1.379 / 1.375%
SLVT, partition / top / block      1.0 / 1.9 / 1.2%   1.0 / 1.9 / 1.2%
bench on the RTL, partition / top  23.9 / 34.1 s      32.4 / 31.9 s
================================== ================== ==================

Flat timing lost 0.7 ps of ``core_clk`` setup, the partition's taps on the
depth nets (run r25), and 0.8 ps of hold at FF on the bus input
``ahb_hwdata[4]`` into ``u_ahb_regs.fs_credits_q[4]``, the same path as in
run r23; the top's own sign-off reads +6.9 ps there as before, and the flat
loss was not examined further. The twelve bench runs took 32.4 s and 31.9 s
on the patched RTL, on a machine shared with other jobs.

The placed cells are the same, since the change adds none: the frozen check
counts 0 cells removed, resized or moved and the same cells in the same
places (``base_layers``) at both levels. It counts 2 cells added in the
partition and 1 at the top; these are the group tie cells that now drive an
input of a used spare. The partition's change rerouted 54 nets.

Spare cells
-----------

The partition's change takes 31 spares, the top's 7 (run r25 gives each
spare and its distance to the logic it joins):

====================== ==================== ====================
Type                   Partition, used/left Top, used/left
====================== ==================== ====================
``SDFHx1``             0 / 18               0 / 26
``INVx2``              1 / 21               1 / 44
``NAND2x1``            9 / 13               2 / 43
``NOR2x1``             11 / 11              2 / 43
``AOI22x1``            2 / 16               0 / 45
``OAI22x1``            5 / 13               0 / 45
``XOR2x2``             0 / 18               0 / 45
``AO22x1``             0 / 14               2 / 43
``BUFx2``              2 / 7                0 / 32
``BUFx4``              1 / 8                0 / 32
====================== ==================== ====================

``make spare-cells`` on the changed layouts reports, as planned for a change,
the distances that now exceed 30 um instead of failing on them: in the
partition 33.3 um to a free NAND2, 33.8 um to a NOR2 and 33.5 um to a BUFx2,
all at (23.5, 38.5) um beside the decide stage, whose change group the change
emptied of those types; at the top 38.4 to 38.9 um to a NAND2, NOR2 or AO22
on the west die edge at (0.5, 139) um, whose edge group gave them.

Touched paths
-------------

The worst slack through the nets that the change touched, on the extracted
wires of the change stage: in the partition +101.1 ps of setup at SS (the
depth bits through the comparison into ``wred_hit_e5``) and +36.1 ps of hold
at FF (a depth net into ``depth_before_e5``); at the top +163.3 ps of setup at
SS (the forced ``ID`` bit into ``hrdata_q[1]``) and +31.5 ps of hold at FF.
The levels' worst paths are not among them.

Mask list and planted fault
---------------------------

``make mask-list`` compared each level's changed GDS with release 1.3's,
layer by layer over the top cell flattened through the partition and the
cells. In the partition V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 differ, and
at the top the same with V6 and M7, where the top routes. No layer below M1
differs, and M1 neither: its shape count rose where the router cut shapes,
but no area changed. The tables are ``doc/mask_list_pipe.inc`` and
``doc/mask_list_top.inc``.

Each configuration plants release 1.3's layout back in a copy of the
project (``[[fault]]``), and the patched testbench's netlist runs must fail
there: in the partition they failed in the forward run (pipe 2's result 3035
differs), and at the top in the first mixed run's
first read of ``ID``, which returned 0x564F5101.

Not run here: the release run of the change (run r27).
