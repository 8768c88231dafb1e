r21: release 1.2 run from a fresh checkout
==========================================

The release run was made in a fresh clone of commit 05d4f2e, with an empty
build folder and the default thread count of 8::

   make signoff SIGNOFF_FLAGS=--release

``make signoff`` rebuilt both levels from the RTL to GDS (the partition's views
and the top's bump sources included), ran the sign-off command with the
release bars on the partition and then on the top, and then every own check.
It took 55 minutes, with the continuous integration test running beside it
for the first 20, and ended with::

   SIGNOFF PASS voq_pipe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_engine: 32 passed; not applicable: antenna, faults
   every level and every own check ran without a failure

The release bars allow nothing open, and ``signoff/pending`` is empty. Both
levels' ``record`` checks compared the run's figures with ``runs/signoff.csv``,
which run r20 wrote, and found all 19 equal. The final DEF and GDS of both
levels are byte for byte those of run r20, so the figures are those of run r20
and of the README's table. Flat timing gave the same figures (setup +46.1 ps
at SS, hold +8.8 ps at FF, ``core_clk`` insertion 343.3 to 392.1 ps and skew
48.7 ps).

The working tree's ``-fails`` targets ran on the layouts of run r20, which
are the same: ``cell-kinds-fails``, ``check-floorplan-fails``, ``eco-fails``,
``eco-hold-fails``, ``flat-timing-fails``, ``flat-timing-fails-parasitics``,
``hold-margin-fails``, ``reset-sim-fails``, ``scan-enable-timing-fails``,
``scan-shift-fails``, ``slvt-share-fails``, ``unit-cells-fails`` and
``virus-activity-fails`` each saw its check fail on its broken input. The DRC
deck ran on its default draw of windows, as at every sign-off.
