r22: spare cells in the base layers
====================================

Release 1.3 puts spare cells into both levels so that a later change of
function can be made in metal and vias only. These trials placed them with
``flow/spare_cells.tcl`` after global placement and took each level to the
changed, routed layout (``12_eco``). Figures are the flow's own, from the
change stage's table (setup at the slow corner, hold at the fast corner, hold
buffers after the stage's removal) and its clock report (the top's earliest
and latest core clock arrival, partitions included through their views).
Release 1.2's layouts (run r20) stand in the first row of each table.

Partition
---------

The partition takes two change groups over the decide stage, one coverage
group each at the result and event queues, and three coverage groups that
bring the rest of its standard-cell area within 27 um of a group.

=============================== ====== ===== ======== ======== ======== ==============
Layout                          Groups Spare Setup ps Hold ps  Hold     Core clock ps
                                       cells                   buffers
=============================== ====== ===== ======== ======== ======== ==============
release 1.2 (r20)               0      0     +46.1    +7.0     330      161.2 to 240.6
one cell of each type a group   7      104   +38.5    +7.2     356      151.2 to 237.2
two of each type (chosen)       7      184   +50.8    +7.1     338      159.2 to 237.0
=============================== ====== ===== ======== ======== ======== ==============

The partition's timing moves by a few ps either way with any change of its
placement. It passed the sign-off's structure, equivalence, RTL, frozen and
crossing checks with the first spares in and no entry for them, and the scan
shift, the scan enable timing and the floorplan and scan check passed with
the spare flip-flops in their chains.

Top
---

The top's standard-cell area is the spine, the two channels and a strip of
3.4 um between the partitions' keep-outs and the die edge. The strip holds
843 of the top's cells near the west end of the spine and the north
channel's mouth, and nothing elsewhere.

=============================== ====== ===== ======== ======== ======== ==============
Layout                          Groups Spare Setup ps Hold ps  Hold     Core clock ps
                                       cells                   buffers
=============================== ====== ===== ======== ======== ======== ==============
release 1.2 (r20)               0      0     +59.5    +8.0     56       129.3 to 392.1
partition spares, none at top   0      0     +32.6    +8.0     56       n/a
one of each type, strip covered 31     372   +30.4    +6.4     511      138.0 to 462.0
one of each type, strip left    14     168   +41.9    +7.1     156      142.6 to 414.3
out
two of each type, edge groups   34     642   +54.7    +7.4     120      n/a
of two
two of each type, edge groups   34     509   +60.3    +7.8     207      142.8 to 393.2
of one (chosen)
=============================== ====== ===== ======== ======== ======== ==============

Seventeen of the 31 groups of the first top layout stood in the strip,
mostly at the die's corners, far from any other register. The tree builder
took their flip-flops as sinks and drew branches out to them: the latest
core clock arrival rose by 70 ps, and global routing's hold repair added
1,470 buffers, of which the change stage kept 511. With the strip left out
the hold buffers fell to 156, but the strip's own cells had no spare within
reach. Edge groups now cover the strip with gates and buffers and no
flip-flop, so every type but the flip-flop is within 30 um of every point,
and the latest arrival is back at release 1.2's.

The hold buffers left after the change stage move by tens with any change of
the top's sinks: the last two rows differ only in the gates of the edge
groups, and kept 120 and 207. Most of them sit on the status memories'
write inputs, whose clock hangs on whichever branch of the register tree
stands nearest, and on the admission data ports. The chosen layout keeps 151
more hold buffers than release 1.2, well inside the 4,500 that the release's
target allows for repair and hold together.

Spare cell report
-----------------

``make spare-cells`` on the chosen layouts:

.. code-block:: text

   voq_pipe, 7 groups, 184 spare cells (177 free, 0 used)
   spare cell area 23.85 um2, 1.06% of the cell area without fill, decap and taps (2243 um2)
     sdfhx1    18 free  largest distance   27.0 um at 72.5 72.5
     bufx4      9 free  largest distance   29.5 um at 23.5 0.5
   voq_engine, 34 groups, 509 spare cells (475 free, 0 used)
   spare cell area 59.87 um2, 1.88% of the cell area without fill, decap and taps (3191 um2)
     sdfhx1    30 free  largest distance   27.8 um at 186.5 117.5  97.9 um in the edge strip
     ao22x1    49 free  largest distance   29.4 um at 0.5 63.5

Every other type lies between these. The sign-off of record of release 1.3
gives the final figures.
