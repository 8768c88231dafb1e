r03: first routing of both levels
=================================

The partition's first detailed route left about 900 faults on M4 along the pin
edge of one state memory. An M3 track ran through the pin column, so the
router could not reach the pins without crossing it. The flow now shifts each
memory by a few nanometres until no M3 or M5 track crosses its pin column, and
the partition then routed with no fault.

The top's first route had faults against the partitions and the supply straps.
The partition abstract covered its own pins, the partition columns were off the
M5 tracks, top pins were placed on M6 over the straps, and strap pairs fell on
partition edges. Each got its own fix in the floorplan and grid scripts, and
the top then routed with no fault and no global-route overflow (tightest layer
93% in the partition, 96% at the top).

Routed timing, by the flow's own extraction read back into the timer:

============ ================== ================= ==================== ==================
Level        core setup SS/FF   core hold SS/FF   fabric setup SS/FF   fabric hold SS/FF
============ ================== ================= ==================== ==================
voq_pipe     +45.8 / +194.9     +41.5 / +16.5     +222.1 / +343.0      +45.6 / +16.6
voq_engine   +32.3 / +267.8     +44.8 / +17.8     +118.6 / +425.9      +56.5 / +20.8
============ ================== ================= ==================== ==================

An earlier final report had timed on ideal wires, because extracting the
parasitics alone does not feed the timer; the finishing stage now writes the
SPEF and reads it back. Register clock latency in the partition is 189 to
209 ps; at the top, registers sit at 321 to 369 ps and partition registers at
about 325 to 359 ps flat, under the 595 ps cap. Hold repair added 1,559 buffers
in the partition and 3,688 at the top. Sign-off was not run on this layout.
