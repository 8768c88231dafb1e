r10: top sign-off with the pins mended
======================================

The second whole run of the top, on the layout of commit fb2a620 with the new
grid and the pin wires of run r09, passed 29 checks and failed one. Static IR
was 1.37% on VDD at ``u_pipe3`` and 1.35% on VSS at ``u_pipe0``, and the router
checker found no marker. The kit's deck found 28 faults of one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/V4.S.1-2-3: 28 of 'Min. spacing between V4 : 33nm' at (71.82, 193.28)
         in voq_engine, (73.55, 193.28) in voq_engine, (73.07, 193.28) in voq_engine and
         25 more; stock blocks have none

All 28 lay on the descriptor pins of the two mirrored partitions, at the north
die edge. Freed of the obstruction over them, those pins took a stacked via
from the top's M3 and M4 wires (``VIA34`` and ``VIA45`` at y = 193.308 um),
beside the partition's own V4 cut on the same pin, which the abstract does not
show. The abstract now also obstructs the metal layers just below and above
each signal pin's shapes (1,212 blockages, none on the supply pins), so that
the top reaches every pin on the pin's own layer, as it did while the pins were
covered. Cut-layer blockages were tried first and failed: the router's pin
access ignores them and left 1,290 cut shorts. After the change no top via
lies on a partition pin, and the router checker and the deck both pass.

The third whole run, on commit f9adb31, ended in SIGNOFF PASS with 30 checks passed and four not applicable (no frozen database, no antenna rules in the kit, no planted fault, and ``record``, since the run wrote its figures to ``runs/signoff.csv``). The ``levels`` check found the partition's own run (r08) passing on the same GDS and RTL.

=========== ======== ============== ============ ===========
Mode        Corner   Setup WNS      Hold WNS     TNS
=========== ======== ============== ============ ===========
func        SS       37.1 ps        39.2 ps      0
func        TT       204.0 ps       26.3 ps      0
func        FF       285.4 ps       16.8 ps      0
shift       SS       183.0 ps       39.2 ps      0
shift       TT       452.2 ps       26.3 ps      0
shift       FF       599.4 ps       16.8 ps      0
=========== ======== ============== ============ ===========

The top is timed on the partition's views, so these paths start or end at the
top's own registers or ports. The figures of the run:

============================ ==============================================
Figure                       Value
============================ ==============================================
worst setup path (func SS)    ``p3_adm_ready`` to ``u_pipe3/adm_ready``
register clock arrival (SS)  375.7 ps, skew 58.6 ps, port registers 16.7 ps
coverage                     99.5% of lines, 98.7% of branches
mutants                      29 of 30 caught, 18 of 20 in control logic
power in the virus run       385.0 mW, of which 359.8 mW in the partitions
static IR drop               1.37% on VDD, 1.35% on VSS (limit 1.8%)
DRC, router markers, LVS     0, 0, every pin and port on its net
cells                        17,704 synthesized, 30,184 placed, 66,434 over
                             all levels
============================ ==============================================

Flat timing of both levels' routed netlists and parasitics with the top's
sign-off constraints (``make flat-timing``) passes in both modes:

============ ============ ============ =====
Mode, corner Setup WNS    Hold WNS     TNS
============ ============ ============ =====
func SS      36.3 ps      40.7 ps      0
func FF      279.7 ps     16.9 ps      0
shift SS     168.6 ps     40.7 ps      0
shift FF     590.3 ps     16.9 ps      0
============ ============ ============ =====

The fabric clock's worst flat setup slack is 180.4 ps at SS. Flat insertion
delay (late arrival at SS, flip-flops only) is 358.0 to 442.0 ps on
``core_clk``, a skew of 84.0 ps, and 271.5 to 297.2 ps on ``fabric_clk``, a
skew of 25.7 ps, against 595 ps and 100 ps. The SLVT share is 1.5% in the
partition, 7.4% in the top's own cells and 3.4% over the block. Scan shift
passes through all 4 chains of the partition and all 20 of the block, the
reset simulation of the RTL (three seeds) and of the routed block leaves no
control output unknown, and the floorplan and scan check passes at both
levels (starting utilization 51.8% in the partition). Flat timing leaves 25
of 96,032 drivers without parasitics, which the script accepts up to 1%.

What the passing run did not check in full, by its own notes: the kit's DRC
deck ran on 100 of the die's 500 windows (the draw of the default seed; two further draws, ``--only drc --seed 2`` and ``--seed 3``, passed too); LVS
traced metal and vias to the cells' and the partitions' pins and did not look
inside the partitions, which their own run covers; the ``rtl`` check settled
661 of its 13,205 compare points (pool counter and packer cell bits) by 20,000
random cycles rather than by proof, while ``equiv`` proved the netlist equal
to the RTL with the scan controls at 0; the crossing entry of the AHB address
flag (scheme ``other``) is taken on its reason, and the bench's access in the
first cycle after a fabric reset is its test.
