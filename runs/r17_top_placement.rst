r17: the top's repairs set from the design, and its units placed from the data flow
===================================================================================

Run r16 showed that nine tenths of the top's repair buffers come from two
repairs that no sign-off check needs: the global-route stage's buffers
against switching neighbours and the repair passes of timing-driven global
placement. These trials took them out and then placed the top's units by
region. Each trial ran the top from global placement to global route, and
the chosen ones to the changed, routed layout, with the partition of release
1.1 unchanged. Figures are the flow's own (setup at the slow corner, hold at
the fast corner, buffers counted by name in the stage's database).

Repairs
-------

With both repairs off (``neighbour_repair`` and ``placement_repair_overflow``
at 0 in the top's settings) the top reached global route with 21,166 cells,
696 repair buffers and 1,128 hold buffers, against 27,911 cells, 6,898 repair
buffers and 1,214 hold buffers in release 1.1, and +44.1 ps of setup against
+31.6 ps. Global placement's estimate without the passes reads far worse
(-10.9 ns, from the unbuffered scan enable and reset nets), but detailed
placement's repair then buffers 279 nets for what the placed design needs.

The same trial in the partition cost 7.5 ps of setup and added 300 hold
buffers at global route, so the partition keeps the placement passes. Its
switching-neighbour repair made no buffer in release 1.1, and turning it off
leaves its layout as it was.

Regions
-------

``flow/top/regions.tcl`` finds the partitions' pins and the status memories
and draws a region for each unit: the bus interface by the AHB-Lite pins,
each partition's event skid buffers at its event pins, the status table and
merge between the memories and down the channel between the southern
partitions, the packer from the spine up the channel to the flow-status pins,
and the pools. The registers join their unit's region by name, and each logic
cell joins the region of most registers that it reaches within four levels.

========================== ============== ======== ======= ======== ========= ========
Trial                      Stage          Wire um  Over-   Setup ps Repair    Hold
                                                   flow             buffers   buffers
========================== ============== ======== ======= ======== ========= ========
regions as fences          detailed place failed: 1,290 cells without a site
pools split about memories global route   473,931  38,968  n/a      n/a       n/a
pools east of memories     global route   259,373  1       +34.8    1,435     1,286
pools west of memories     global route   239,179  0       +42.0    734       1,558
pools east of memories     routed         213,392  0       +59.3    1,416     823 (328)
pools west of memories     routed         185,481  0       +44.4    1,095     1,222 (557)
========================== ============== ======== ======= ======== ========= ========

Hold buffers in brackets are those left after the change stage removed the
ones that no path needs. The global-route trials ran with the old hold margin
of 15 ps, the routed ones with 6 ps.

The first trial made the regions hard: the legalizer then kept every other
cell out of them, and the repair buffers that detailed placement added found
no room. The regions now guide global placement alone and are removed after
it.

Splitting the pools into two halves on either side of the status memories
failed global routing. The memories stand 33.6 um tall in a 41 um spine, so
only a few microns pass above and below each one, and every pool needs the
deltas of all four partitions: 1,587 nets had to cross the memories where the
router counted 1,175 tracks.

With the pools on one side, only one column of partitions has to cross the
memories with its pool ports. East of the memories the bus interface's limit
writes and counter snapshots cross as well; west of them, beside the bus
interface, they do not. The western placement took 13% less wire and 321
fewer repair buffers and routed without overflow, for 15 ps less setup slack
than the eastern one, and is the one kept. The partitions of the eastern
column reach the pools over about 100 um, with registers at both ends.

The change stage also refused the eastern layout: its fast corner's setup
slack fell from 233.2 to 231.8 ps when the removed hold buffers' nets were
routed again. The stage's guard now lets the corner that does not bind fall
as far as the level's worst setup slack before the change, which the change
then cannot worsen.

Flat timing of the western trial, with the partition rebuilt at its new hold margin:
setup +44.4 ps at SS, hold +6.9 ps at FF, core insertion 342.9 to 398.6 ps
with 55.8 ps of skew.
