r01: first synthesis and placement of both levels
=================================================

The first full-size synthesis gave 12,075 cells (3,025 registers) for the
partition, about half the 24,000 that the plan estimated, with every unit of
the specification in it. The partition outline was derived from that netlist at
52% starting utilization and 1.5:1, which gave 109.3 x 73.4 um instead of the
plan's 125 x 84 um. The top gave 19,900 cells at 24 pools.

Placed timing at SS, with scan flip-flops, clock gates, 5% derates and the
specification's uncertainty:

============ ============ ============ ==============
Level        core_clk WNS fabric WNS   placed util.
============ ============ ============ ==============
voq_pipe     +52.0 ps     +220.7 ps    56%
voq_engine   -1.2 ps      +254.8 ps    76%
============ ============ ============ ==============

The top's worst path was the pool-full compare (``u_pool_counters.count_q`` to
``full_q``), within the 50 ps that this stage allows. The partition's worst
paths were the EWMA step (``u_wred.profile_e5`` to ``average_e6``) and the
forward of the operation two ahead into the decide stage.

Scan chains were stitched by location: three core chains of 986 to 988
flip-flops and one fabric chain of 55 in the partition. The placed partition
netlist was proved equal to the RTL, and a netlist with one gate swapped was
found different. Nothing was signed off in this run.
