r09: first whole sign-off of the top
====================================

The top was rebuilt at commit 7bedf17 on the partition of run r08 and run
through the whole sign-off. It ended in SIGNOFF FAIL: 26 checks passed and five
failed. Timing passed in both modes at SS, TT and FF on the partition's views
(setup 29.3 ps at SS, hold 13.1 ps at FF), and so did DRC, LVS, crossings,
gate-level simulation, coverage (99.5% of lines, 98.7% of branches) and
mutants.

========== ================================================================== ==========================================
Check      Report                                                             Cause and fix
========== ================================================================== ==========================================
structure  12 constant outputs (``fs_data[255:244]``), 21 unread inputs         reserved cell bits, the address bits above
           (``ahb_haddr[31:12]``, ``ahb_htrans[0]``), 120 listed names that   the 4 KB window and the SEQ bit; listed
           match nothing (``p0_enq_data[49]`` and more)                       with reasons. The descriptor bits are read
                                                                              by the partition, so they left the list
routing    1,162 ``Lef58EolKeepOut/M5`` markers, each between a top net and     see below
           a partition at its pin edge
ir         2.73% on VDD at ``u_pipe3``, 2.86% on VSS at ``u_pipe0``           see below
           (limit 1.8%)
rebuilt    no ``build/top/bumps.toml``                                        the run started before ``make top-bumps``
record     no row in ``runs/signoff.csv``                                     recorded with the next run
========== ================================================================== ==========================================

Pin edge faults
---------------

The partition's abstract keeps the real shapes within 1 um of its edge. The
wire that leaves each pin inward therefore stood in the abstract as an
obstruction touching the pin, and every top wire that ends on a pin had that
foreign shape inside its end-of-line keepout. In the GDS the two shapes are
one net and there is no fault, but the router's checker reads the abstract.
The view step now moves every obstruction that touches a pin into a port of
that pin (343 shapes on 290 pins), since metal touching a pin is on its net.
The sign-off ``routing`` check then passed on the rebuilt top, with no marker.
This change let the top drop vias onto the pins themselves, which run r10
found in the deck's check and mended.

IR drop at the virus power
--------------------------

The partitions draw 89.9 mW each in the virus run (run r08) and the top's own
logic and status-table memories 25.1 mW, 384.9 mW in all, twice the flow's
earlier estimate of run r04. The drop then sat over the partitions, far from
the die's spine. M8 and M9 straps are already 2 um wide, the largest width
that the kit allows, at a 6.25 um pitch, so the remaining layer was M7. The
partitions' own grid (``flow/top/grid.tcl``) now puts M7 strap pairs over
each partition at a 1.344 um pitch (0.544 um straps, 0.128 um apart) instead
of one pair every 5.4 um. They land on the partition's M6 pins and carry its
current north and south beside M9. Each bump now also feeds nine source points
along each strap under its pad instead of five.

The flow's own solver (``make top-ir PARTITION_MW=89.94``) gives the spots by
kind. The placement of the top's own cells changed between the two layouts, so
the spots of each kind are named for each:

======================================= =========================== ===========================
Spot                                    VDD before, after           VSS before, after
======================================= =========================== ===========================
partitions (worst pin)                  15.95, 11.10 mV             16.97, 11.77 mV
die corners (row ends, fill)            14.76 mV at (232.4, 196.3)  16.11 mV at (5.5, 1.6),
                                                                    11.60 mV at (0.1, 7.0)
clock buffers in the north channel      12.71 mV (root buffer at    12.57 mV (leaf at
                                        120.5, 181.7), 11.78 mV     172.0, 197.6), 10.31 mV
                                        (leaf at 120.5, 177.9)      (leaf at 167.8, 198.2)
packer registers, north channel         under 12.7 mV, 11.95 mV     under 16.1 mV, under 11.6 mV
status-table memories                   8.27, 7.40 mV               8.20, 7.39 mV
worst, flow's solver                    2.28%, 1.71%                2.42%, 1.68%
worst, sign-off ``ir``                  2.73%, 1.37%                2.86%, 1.35%
======================================= =========================== ===========================

The sign-off solver and the flow's solver disagree by up to 0.35 points, and
the sign-off figure decides. Setup slack of the top's own paths at SS changed
from 12.5 ps to 42.3 ps in the flow's report, because the placement changed
with the new partition abstract, not because of the grid.

At the specification's memory figures (4 mW for each 128x64 and 1.5 mW for
the 32x46, without the Liberty figure that sign-off adds), each partition
would draw about 41 mW, and the flow's solver gives 1.10% on VDD and 0.92% on
VSS for the new grid.
