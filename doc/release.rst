Hawkbit-VOQ release 1.0
=======================

Release 1.0 hands the block over to chip integration: ``voq_engine``, the
ingress VOQ admission and flow-status engine with its four ``voq_pipe``
partitions, routed in ASAP7 at 1.0 GHz and signed off at both levels.

Contents
--------

The release is the repository at commit c3d8ecd. It holds:

- the RTL of both levels (``rtl/``), frozen since commit a0f65aa, with the
  simulation models of the register files (``sim/``);
- the reference model and the self-checking testbench (``model/``, ``tb/``)
  with its twelve runs, the virus run among them;
- the constraints of both modes and of the flow (``flow/pipe``,
  ``flow/top``), described with every timing exception in the constraints
  document (Hawkbit-VOQ constraints);
- the flow from synthesis to GDS, one script per stage, with scan, floorplan,
  power grid, placement, clock tree, routing and the change stage, driven by
  make (``flow/``, ``eco/``, ``Makefile``), the tool invocations in
  ``tools/``;
- the sign-off configurations and locked limits (``signoff/``) and the
  project's own checks (``scripts/``);
- the documents: specification, interface, constraints, integration notes,
  design review, the timing report with the margin note, the IR report and
  the virus activity report (``doc/``);
- the run records, the run table and the recorded sign-off figures
  (``runs/``).

The hand-off views are built from the release, not stored in it:
``make signoff`` rebuilds both levels and signs them off, and ``make handoff``
then writes, for ``voq_engine`` and ``voq_pipe``, the GDS, the LEF abstract,
Liberty views at SS, TT and FF in the functional mode, the routed netlists
with and without physical cells, the SPEF, the SDC of each mode written for
the block's boundary, the virus activity that power and IR used, the sign-off
reports, the documents above and a manifest with the checksum and generator
of every file.

Release run
-----------

The release run (run r13) was made in a fresh checkout with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--release`` ended in SIGNOFF PASS at both
levels with nothing open (``voq_pipe`` 29 passed, ``voq_engine`` 32 passed)
and with every own check passing, and ``make handoff`` wrote and checked the
views. Both levels' final layouts are byte for byte those of the sign-off runs
of record (run r12), whose figures the README's table gives:

======================================== ==================================
Target                                   Release 1.0
======================================== ==================================
setup at SS, partition / top / flat      +46.5 / +45.8 / +35.2 ps
hold at FF, partition / top / flat       +14.5 / +17.3 / +16.1 ps
insertion and skew, ``core_clk``, flat   422.9 ps, 72.7 ps
static IR at 1.25 times virus power      VDD 2.26%, VSS 2.22% (3%)
throughput, latency                      4.0 updates per cycle, 13 cycles
======================================== ==================================

Known weaknesses
----------------

- The register files have a typical-only timing view and a placeholder power
  model. Every figure that touches them is an estimate, and the power and IR
  figures lie on the high side (Hawkbit-VOQ virus activity).
- The kit's DRC deck runs on a sample of windows, and the kit has no LVS deck,
  so LVS traces metal and vias to the cells' pins without device extraction.
- The sign-off command's ``rtl`` check settles some compare points (8 in the
  partition, 662 at the top) by random simulation, not proof. The
  equivalence check proves both netlists with the scan controls at 0.
- The virus run leaves the status table's data, the packer and the
  flow-status port nearly idle, so the top's logic power is low.
- Deferred statuses wait for idle issue slots when status changes exceed two
  table rows per cycle for a long time (specification, Status merge).
- The top's own registers take ``scan_en`` along a chain of repair buffers.
- Four mutants survive the testbench (README).

Rebuilding
----------

You need the installed sign-off command ``signoff``, the tools named in
``tools/README.rst``, OpenROAD, Verilator and KLayout, and the ASAP7 platform
under ``$FLOW_HOME/platforms/asap7``. From a fresh checkout, with ``build``
empty or a link to an empty folder::

   make signoff
   make handoff HANDOFF_DOCS="doc/timing_report.rst doc/ir_report.rst doc/virus_activity.rst"

``make signoff`` takes about an hour on 15 cores and ends with a line that
says that every level and every own check ran without a failure. A stage is
redone only when the content of its inputs changes, and at the same thread
count (``THREADS``, 8 by default) a rebuild gives the same layout.
