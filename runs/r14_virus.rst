r14: a virus run that drives every unit, and both levels signed off on it
=========================================================================

The virus run of release 1.0 kept every pipe busy but left much of the block
idle: no VOQ reached ``WM2``, the WRED average stayed 0, the status table's
data never toggled, two flow-status cells left in the window, no pool filled,
no bridged register was written and a profile commit came once in 112 ns.
Its power and IR figures were therefore not those of a virus.

Testbench
---------

The new run keeps the four pipes in step over one VOQ order and takes each
VOQ through all three watermarks and back (0-1-2-3-2-1-0), with profiles of
one WRED and spill family in all 32 rows, pool limits near the levels that the
run builds, and an AHB-Lite transfer in every fabric cycle (Hawkbit-VOQ virus
activity, What the run drives). The other eleven runs print the same lines
as before.

While the bus carried reads back to back, a pool limit reached the core 31
core cycles after its write, where the specification (Configuration) allows
24. The bridge shared the register file's read multiplexer with AHB-Lite reads
for the whole of a read's data phase, so reads back to back held a bridged
write back for as long as they lasted. The directed run's bridge check (a pool
limit written ahead of 80 back-to-back reads) failed on that RTL::

   ERROR [directed core 5446 fabric 4353] pipe 1 result 10 (accepted 5440, result 5447): pool 19 full bit 0, counter between 0 and 0, threshold 0 (of 1 candidates)
   ERROR [directed core 5487 fabric 4385] a pool limit written 30 core cycles before a decision, with reads back to back, was not in use

Commit 65d714d lets the bridge take the multiplexer in the second cycle of
every read's data phase, since a read takes its data in the first. The check
passes, and the virus run now reads back to back while the bridge sends.

Layouts
-------

``make signoff-layout`` rebuilt both levels. The partition's DEF and GDS came
out byte for byte those of run r12, since its RTL did not change. The top's
layout is new; its change list under ``eco/`` applied as before (16 nets
routed again, no router marker), and the sign-off command's ``frozen`` check
found no change to ports, logic, clock tree, pins or outline against the
finished layout. The grid is unchanged.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 4655547 ran both levels'
whole sign-off and every own check::

   SIGNOFF PASS voq_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_engine: 31 passed; not applicable: antenna, faults, record
   every level and every own check ran without a failure

==================================== ================= =================
Figure                               Run r12           Run r14
==================================== ================= =================
partition power                      89.97 mW          90.20 mW
block power                          384.89 mW         386.94 mW
partition IR, VDD / VSS              0.440% / 0.431%   0.440% / 0.431%
top IR, VDD / VSS                    1.372% / 1.348%   1.379% / 1.359%
both levels at 1.25 times, VDD / VSS 2.264% / 2.223%   2.273% / 2.237%
top setup at SS / hold at FF         +45.8 / +17.3 ps  +37.2 / +17.5 ps
flat setup / hold                    +35.2 / +16.1 ps  +32.0 / +16.1 ps
flat insertion / skew, core_clk      422.9 / 72.7 ps   414.6 / 67.9 ps
top synthesized / placed cells       17,761 / 29,416   17,722 / 28,722
cells in the virus window            2                 1,290
top registers never toggling         3,189 of 3,838    1,404 of 3,838
==================================== ================= =================

The partition's timing figures are those of run r12, as its layout is the
same. The new activity raised the top's VSS drop over the status table's
logic in the spine from 8.42 to 9.51 mV, now the level's worst VSS spot; the
IR report (Hawkbit-VOQ static IR drop, Hot spots) gives why it was left.
The mutant draws and their four survivors are those of release 1.0
(Hawkbit-VOQ verification, Mutants).

What was not checked: the DRC deck ran on its default draw of windows, as at
every sign-off.
