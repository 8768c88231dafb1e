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
regions as fences          detailed place failed   n/a     n/a      n/a       n/a
pools split about memories global route   473,931  38,968  n/a      n/a       n/a
pools east of memories     global route   259,373  1       +34.8    1,435     1,286
pools west of memories     global route   239,179  0       +42.0    734       1,558
pools east of memories     routed         213,392  0       +59.3    1,416     823 (328)
pools west of memories     routed         185,481  0       +44.4    1,095     1,222 (557)
no regions, run r18's flow routed         153,101  0       +38.9    663       704 (43)
west, table and packer set routed         167,609  0       +39.9    1,010     393 (49)
the same, one west region  routed         171,210  0       +54.2    890       483 (163)
========================== ============== ======== ======= ======== ========= ========

Hold buffers in brackets are those left after the change stage removed the
ones that no path needs. The global-route trials ran with the old hold margin
of 15 ps, the routed ones with 6 ps. The last three rows ran after run r18,
with the scan chains ordered by clock leaf and the scan enable tree: no
regions at all, then the western placement with the table and packer
regions set by their memories and pins (below), then the same with the bus
interface and the pools in one region.

The first trial made the regions hard: the legalizer then kept every other
cell out of them, and 1,290 cells, most of them the repair buffers that
detailed placement added, found no site. The regions now guide global placement alone and are removed after
it.

Splitting the pools into two halves on either side of the status memories
failed global routing. The memories stand 33.6 um tall in a 41 um spine, so
only a few microns pass above and below each one, and every pool needs the
deltas of all four partitions: 1,587 nets had to cross the memories where the
router counted 1,175 tracks.

With the pools on one side, only one column of partitions has to cross the
memories with its pool ports, besides the configuration and profile writes
that every partition takes. East of the memories the bus interface's limit
writes and counter snapshots cross as well; west of them, beside the bus
interface, they do not. The western placement took 13% less wire and 321
fewer repair buffers and routed without overflow, for 15 ps less setup slack
than the eastern one, and was kept. The partitions of the eastern column
reach the pools over about 100 um, with registers at both ends.

Its regions still cost wire. Against the same flow without regions (run r18's
scripts with ``flow/top/regions.tcl`` left out), the western placement took
22% more wire. The layout picture showed why: the status table's region
reached down the channel between the southern partitions and the packer's
up the channel between the northern ones, and the placer spread both units
over their whole regions, up to 75 um from the table memories. The table's
region now ends at the spine, and the packer's takes the top 40 um of the
northern channel, under the flow-status pins: the packer's 256-bit cell
goes to those pins, while a status of a few bits comes up the channel from
the table. That placement takes 9.5% more wire than none, and is release
1.2's (run r20). Joining the bus interface and the pools in one region
gained nothing.

``runs/top_layout_r14.png`` and ``runs/top_layout.png`` draw the top of
release 1.1 and of release 1.2, with the repair and hold buffers in their
own colours, and ``runs/top_paths_r14.png`` and ``runs/top_paths.png`` draw
each one's 20 longest nets and 10 worst setup paths (``make
top-paths-picture``). In release 1.1 the longest nets, up to 133 um, were
buffer chains of repair and the scan enable, and the worst paths ran inside
the pool counters at +32.0 ps. In release 1.2 the longest, up to 142 um, are
the scan enable trunk and the pool-full and configuration buses that every
partition takes, and the worst paths are the ``adm_ready`` ports at +58.9 ps
and the pool counters from +66.2 ps, as the flow times them.

The change stage also refused the eastern layout: its fast corner's setup
slack fell from 233.2 to 231.8 ps when the removed hold buffers' nets were
routed again. The stage's guard now lets the corner that does not bind fall
as far as the level's worst setup slack before the change, which the change
then cannot worsen.

Flat timing of the western trial, with the partition rebuilt at its new hold margin:
setup +44.4 ps at SS, hold +6.9 ps at FF, core insertion 342.9 to 398.6 ps
with 55.8 ps of skew.
