r08: partition sign-off passes
==============================

The partition was rebuilt from a clean build folder at commit ff6e17e and run
through the whole sign-off twice. The first run failed only in ``gatesim``,
and only because its pending row no longer had a failure under it. The second
run, after the row was removed, ended in SIGNOFF PASS with 28 checks passed and
six not applicable (no frozen database, no antenna rules in the kit, no
rebuilt view, no hardened block inside, no goal, no planted fault). Its figures
are in ``runs/signoff.csv``, written by ``signoff run --record``.

Gate-level simulation had failed since run r06 because the bench drove both raw
resets low from time 0 without an edge. A netlist started from a random state
then clocked its registers before the reset synchronizers had cleared, and the
RTL's own assertions in the top fired at the first edge. The bench now holds
both resets high at time 0 and drops them before the first clock edge. All 24
runs (every bench run from three random starts and from all ones, on the
synthesized and the routed netlist) now pass.

=========== ======== ============== ============ ===========
Mode        Corner   Setup WNS      Hold WNS     TNS
=========== ======== ============== ============ ===========
func        SS       50.2 ps        40.8 ps      0
func        TT       149.9 ps       24.2 ps      0
func        FF       201.0 ps       15.0 ps      0
shift       SS       383.0 ps       40.8 ps      0
shift       TT       595.5 ps       24.2 ps      0
shift       FF       706.6 ps       15.0 ps      0
=========== ======== ============== ============ ===========

The worst setup path is ``evt_ready`` to the event queue's write pointer, within
the partition's 0.6 ns input budget; the worst hold path is ``cfg_wdata[17]`` to
its configuration register at FF. Other figures of the passing run:

============================ ==============================================
Figure                       Value
============================ ==============================================
register clock arrival (SS)  198.8 ps, skew 29.3 ps, port registers 14.9 ps
coverage                     99.1% of lines, 98.4% of branches
mutants                      30 of 30 caught, 17 of 20 in control logic
power in the virus run       89.9 mW, of which 82.6 mW in the register files
static IR drop               0.440% on VDD (limit 0.6%)
DRC, router markers, LVS     0, 0, every pin and port on its net
cells                        12,196 synthesized, 15,270 placed
============================ ==============================================

Note that the register files' power is the kit's Liberty figure plus the
specification's estimate (4 mW for each 128x64, 1.5 mW for the 32x46), since
the sign-off command adds the stated figure to what Liberty gives. With the
specification's figures alone the partition would draw about 41 mW. Every
power and IR figure that involves the register files is an estimate.

What the passing run did not check in full, by its own notes: the kit's DRC
deck ran on 36 of the partition's 96 windows (the draw of the default seed; two further draws, ``--only drc --seed 2`` and ``--seed 3``, passed too);
LVS traced the GDS's metal and vias to the cells' pins, since the kit has no
LVS deck, and extracted no device; the ``rtl`` check settled 8 of its 10,556
compare points (bits of ``u_wred.slope_floor_e4``) by 20,000 random cycles
rather than by proof, while ``equiv`` proved the routed netlist equal to the
RTL with ``scan_en`` and ``test_mode`` at 0; the register files are black
boxes to DRC and LVS.
