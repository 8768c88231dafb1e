r02: first static IR of the top, on the placed floorplan
========================================================

The top's grid was analysed before routing, with the 20 bumps (5 x 4 at
50 um, VDD and VSS alternating) as voltage sources, several points under each
pad. Power was an estimate: the cells at a switching activity of 0.2, and the
register files at the specification's 4 mW and 1.5 mW, 183 mW in all. The
top's budget is 1.8% of 0.7 V at virus power.

============================================================== ============ ============
Grid                                                           VDD          VSS
============================================================== ============ ============
1.6 um M8/M9 mesh, M7 every 10.8 um, macro M5 every 2.0 um     2.02%        1.77%
2.0 um M8/M9 mesh, M7 every 5.4 um, macro M5 every 1.0 um      1.75%        1.56%
============================================================== ============ ============

The first grid missed the budget on VDD. Its worst spot was a clock gate in
the north channel, followed by the status-table memories and the partitions.
Widening the mesh straps, halving the M7 pitch and doubling the M5 straps over
the memories brought both rails under 1.8%. The power in this run is an
estimate at a chosen activity, not the virus run's, and the memory figures are
estimates.
