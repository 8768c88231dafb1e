r11: make signoff from a fresh checkout
=======================================

``make signoff`` was run in one call in a fresh clone of commit 7cfc758, with
an empty build folder and the default thread count of 8. It rebuilt both
levels from the RTL to GDS, with the partition's views and the top's bump
sources, ran the whole sign-off of the partition and then of the top, and then
the project's own checks. It ended with::

   SIGNOFF PASS voq_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS voq_engine: 31 passed; not applicable: frozen, antenna, faults
   every level and every own check ran without a failure

Both levels' ``record`` checks compared the run's figures with
``runs/signoff.csv`` and found them equal, so the layouts of runs r08 and r10
were rebuilt exactly from the committed files. The own checks gave the figures
of run r10 again: flat setup 36.3 ps and hold 16.9 ps, insertion 442.0 ps and
skew 84.0 ps on ``core_clk``, 297.2 ps and 25.7 ps on ``fabric_clk``, and
every scan chain, reset and floorplan check passing.
