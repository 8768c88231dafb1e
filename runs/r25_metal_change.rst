r25: release 1.3.1 metal change
===============================

Release 1.3.1 changes the function of both levels in metal and vias alone,
on the spare cells of release 1.3. The partition's WRED step applies only
where bits 23:16 of the depth before the enqueue reach the profile's
``wred_min``, and the top's ``ID`` register reads 0x564F5102. The lists are
``eco/release_1.3.1/voq_pipe.metal`` and ``voq_engine.metal``, and
``make top-metal`` runs ``flow/metal_change.tcl`` on release 1.3's finished
layouts (``12_eco``) into ``build/pipe/metal`` and ``build/top/metal``. Each
run of the stage took 8 s on the partition and under 2 minutes on the top,
with 4 threads. Slack is the stage's own, on the parasitics that it
extracts, setup at SS and hold at FF.

Partition
---------

The comparison is the carry out of depth + ~wred_min + 1. The depth is the D
input of ``depth_before_e5``, and ``wred_min`` stands inverted on the QN
outputs of ``profile_e4``, so NAND2 and NOR2 give each bit's inverted
generate and propagate with no inverter. The D input of ``wred_hit_e5`` is an
AND3 whose product-test input leaves 52.7 ps of setup slack, against 744 ps
on its enqueue input and 180 ps or more on the depth nets. The first mapping
put the comparison after the AND3, and the later ones on the AND3's enqueue
input.

==== ============================================= ===== ========= ========= ======== ========
Try  Mapping                                       Gates Level     New paths Level    Farthest
                                                         setup ps  setup ps  hold ps  cell um
==== ============================================= ===== ========= ========= ======== ========
base release 1.3                                   0     +50.9     n/a       +7.1     n/a
0    NAND2 and INV after the AND3, at the D input  28    -30.2     -30.2     +7.1     37.6
1    at the enqueue input, taps on NAND2 and NOR2  28    +49.9     +97.1     +7.1     37.6
2    as 1, all taps in the decide group (an OAI22  28    +49.6     +107.8    +7.1     35.5
     as NAND2, AOI22 as NOR2 for bits 1 and 0)
3    as 1, depth bits 23 and 22 on BUFx2 and 19    31    +50.2     +101.1    +7.1     37.6
     on BUFx4 (chosen)
4    as 1, bits 22 and 19 on BUFx2, 23 and 21 on   32    +50.1     +81.8     +7.1     37.6
     BUFx4
==== ============================================= ===== ========= ========= ======== ========

Try 0 stopped the stage, as it should::

  fault: setup slack through floor_hit is -30.2 ps
  fault: worst setup slow slack fell from 50.9 to -30.2 ps

In tries 1 and 2 the level's worst path became the average's sample adder,
``operation_e5[29]`` to ``sample_sum_e5[14]``, 51.9 ps before the change
and 49.9 ps after try 1. Its full adders take depth bits 22 and 19 (through
an inverter) on side inputs, and the taps raised the slew of those nets from
133 to 173 ps and from 114 to 170 ps, which the timer carries into the
chain. Their drivers are AO21x1 cells. With buffers on the slowest depth
nets (try 3) that path reads 50.2 ps and is still the level's worst. Of its
1.7 ps loss, 0.7 ps is the launch clock's later arrival, on clock wires that
now run beside new ones, and the rest is the slew that the buffers' own
inputs and wires add. Try 4 buffered another bit and gained nothing.

The chosen list takes 31 spares: every NAND2, NOR2, OAI22 and buffer of the
decide group (``spare_00``) and the rest from the admission group
(``spare_01``), the farthest 37.6 um from a cell that it joins. Hold is
unchanged at +7.1 ps and the worst hold through a touched net is +36.1 ps at
FF. 52 nets were rerouted, and the router changed the wires of 2 more, which
kept their wires; no marker and no antenna fault is left.

Top
---

The read multiplexer's bits 1:0 reach ``hrdata_q[1:0]`` through an INV and an
OA332 each. The OA332's B term takes the inverted multiplexer bit on B2 and
B3 and is forced high outside a register read by B1. A decode of the
registered address index for ``ID`` (index 38) joins bit 0's B term on B3,
and bit 1's B2 and B3 take the inverted bit ANDed with the inverted decode.
The seven spares come from the edge group at the west die edge
(``spare_25``) and the bus interface's group (``spare_00``), the farthest
32.0 um from a cell that it joins. The top's slack is unchanged (core +56.7,
fabric +108.0 ps, hold +7.0 ps), and the worst setup through a touched net is
+163.3 ps.

The changed partition's abstract is the same file, and its timing views
differ from release 1.3's by up to 0.94 ps at SS (the scan enable's setup
arc) and 0.29 ps at FF, so the top's change is timed with the new views.

Checks
------

The equivalence checker proved both changed netlists equal to a patched copy
of the RTL (``EQUIVALENT (exit 0)``), and found release 1.3's netlists of
both levels unequal to it (``NOT-EQUIVALENT (exit 1)``). ``make
metal-change-fails`` stopped the stage on a spare sized to its LVT twin, a
moved spare, a missing register bit and two spares in series with the worst
path, each without a database.

The sign-off's frozen check, run alone on scratch configurations, passed
``base_layers``, ports, pins and outline at both levels (cells_added 2 and 1,
the high ties that now drive an input). Its ``layers`` entry holds the listed
layers unchanged: the partition's change uses M1 to M6 and V1 to V5, and the
top's M1 to M7 and V1 to V6, so only the layers above them can be listed.

Not run: a whole sign-off of either changed level, flat timing across the
changed levels, and the testbench on the patched RTL. The stage's guard
against a net that loses its wires has not been seen to fail, since no list
could make the router take wires from a net outside it.
