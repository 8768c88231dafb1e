# Hawkbit-VOQ

Hawkbit-VOQ is the ingress VOQ admission and flow-status engine of a
deep-buffer chassis switch, in ASAP7 at 1.0 GHz. Four hardened pipe partitions
(`voq_pipe`) each admit, mark, spill or drop every enqueue and keep 1,024
virtual output queues in eight 128x64 register files; the top (`voq_engine`)
merges their watermark events into 256-bit flow-status cells, keeps the shared
DRAM-pool counters and holds the AHB-Lite registers. The block sustains four
VOQ updates per core cycle.

![Routed block: four partitions around the spine, supply straps and wires not drawn](runs/top_layout.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the constraints and every timing exception in
`doc/constraints.rst`, and `doc/integration.rst` lists what the chip must
provide. `doc/design_review.rst` records the review of the plan, and
`doc/verification.rst` the testbench, its runs and the mutant record. The
timing report with the margin note, the IR report and the virus activity
report are `doc/timing_report.rst`, `doc/ir_report.rst` and
`doc/virus_activity.rst`.

## Targets

Figures come from the sign-off runs of record of release 1.2 (run r20, `make
signoff SIGNOFF_FLAGS=--record` at commit aca26a4) and from the project's own
checks in the same call. "Flat" means both levels' routed netlists and
parasitics timed as one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 4.0 updates per cycle | 4.0 | virus run, r20 |
| Latency, enqueue to flow-status cell | at most 15 cycles | 13 | testbench, r20 |
| Power virus | all pipes busy, descriptors toggling, every VOQ across watermarks, every memory's ports active | every pipe busy in every cycle; VOQs across `WM1`, `WM2`, `WM3` both ways 100%, 99.6%, 88%; status table, packer and flow-status port active (1,290 cells in 6,450 cycles); an AHB-Lite transfer in every fabric cycle | virus run, r14 (the same run in r20) |
| Core clock, 1.0 GHz, setup uncertainty 30 ps | met at SS | pipe +53.4 ps, top +60.2 ps (sign-off); flat +46.1 ps | r20 |
| Fabric clock, 800 MHz, setup uncertainty 38 ps | met at SS | flat +249.1 ps | r20 |
| Hold, uncertainty 8 ps | met at SS and FF | pipe +6.4 ps, top +7.3 ps (sign-off, FF); flat +8.8 ps | r20 |
| Scan shift, 100 MHz, `scan_en` timed | met at SS, TT, FF | flat `scan_en` setup +4,616.7 ps, hold +39.1 ps | r20 |
| Insertion delay | at most 595 ps flat | 392.1 ps core, 302.2 ps fabric | r20 |
| Skew | at most 100 ps flat | 48.7 ps core, 31.4 ps fabric | r20 |
| SLVT share | at most 28% of cells | 1.7% partition, 8.4% top, 3.5% block | r20 |
| Power at virus activity | estimate | 90.10 mW partition, 386.05 mW block (178.5 mW at the specification's memory figures alone) | r20 |
| Static IR at 1.25 times virus power, both levels | at most 3% per rail | VDD 2.27%, VSS 2.23% | r20 |
| Static IR at virus power, partition | at most 0.6% | VDD 0.440%, VSS 0.431% | r20 |
| Static IR at virus power, top | at most 1.8% | VDD 1.375%, VSS 1.350% | r20 |
| Starting utilization | 52% | 51.8% partition | r20 |
| Outline at RTL freeze | 8,030 and 47,740 um2 | 8,026.7 um2 partition, 47,731.0 um2 block | r20 |
| DRC, LVS | none beyond a stock block's | 0 markers and clean at both levels | r20 |
| Partition size | about 24,000 cells | 12,196 synthesized, 14,203 placed | r20 |
| Top size | about 18,000 cells | 17,694 synthesized at 20 pools, 20,431 placed | r20 |
| Top repair and hold buffers (release 1.2) | at most 4,500 (9,467 in release 1.1) | 1,026 repair, 56 hold | r20 |
| Partition hold buffers (release 1.2) | at most 650 (1,206 in release 1.1) | 330 | r20 |

The IR figure at 1.25 times adds the two levels' sign-off drops and scales
them by 1.25, since the static solve is linear in current. The register files
have typical-only timing and a placeholder power model, so every figure that
touches them is an estimate (see below). The last two rows are release 1.2's
own targets for the buffers that the flow adds, counted by `make cell-kinds`.

## Status

This is release 1.2, commit b4f1349 (release notes `doc/release.rst`,
releases by commit in `runs/releases.rst`). It recovers the area and power of
the buffers that the flow added: the top's repairs are set from what the
sign-off checks, its units are placed from the data flow, the scan chains are
ordered by clock leaf, the top's `scan_en` has a designed tree, and the hold
margin comes from a measurement, with the hold buffers that no path needs
removed in the change stage. The RTL, the testbench and the reference model
are those of release 1.1. The top before and after
is drawn in `runs/top_layout_r14.png` and `runs/top_layout.png`, and its
longest nets and worst setup paths in `runs/top_paths_r14.png` and
`runs/top_paths.png`.

Both levels are signed off: the partition's whole sign-off run ends in
SIGNOFF PASS (29 passed, the change stage's `frozen` table included) and the
top's in SIGNOFF PASS (31 passed, `frozen`, `levels` and the `die_area_um2`
goal included), both with `--record` (run r20), and every own check passed in
the same call. The release run (run r21) rebuilt both levels in a fresh
checkout of commit 05d4f2e with `make signoff SIGNOFF_FLAGS=--release`, which
ended in SIGNOFF PASS at both levels with nothing open (30 and 32 passed),
every own check passing, the record equal to run r20's figures and the layouts
of run r20 byte for byte; `make handoff` then wrote and checked the hand-off
views. The
commits after 05d4f2e change documents and run records. RTL freeze stands at
commit a0f65aa with one change since, commit 65d714d in `rtl/ahb_regs.sv`,
made with the failing test that it names.

Closed:
- the specification, interface, constraints, integration notes,
  verification document and the review table (`doc/`), with every review case
  covered by a named test or run; every timing exception with its endpoints,
  reason and backing in the constraints document;
- the RTL of both levels, with `POOL_COUNT` at 20;
- the testbench: twelve runs pass on the RTL and on both levels' synthesized
  and routed netlists; coverage 99.1% of lines and 98.4% of branches in the
  partition, 99.5% and 98.7% at the top, with no exclusion; mutants 30 of 30
  and 17 of 20 in control logic in the partition, 29 of 30 and 18 of 20 at
  the top, each survivor decided in the mutant record;
- the virus run, which drives every unit (Hawkbit-VOQ virus activity), with
  power and IR signed off on it;
- the flow to routed GDS for both levels, with scan chains ordered by clock
  leaf, clock trees, the top's scan enable tree and unit regions, fill, a
  change stage after the finished layout that removes the hold buffers that
  no path needs (`make pipe-eco top-eco`, change lists under `eco/`), and the
  partition's views written one corner to a session;
- the buffers that the flow adds: 1,026 repair and 56 hold buffers at the top
  (9,467 in release 1.1) and 330 hold buffers in the partition (1,206), each
  sorted by cause in the cells-by-kind report (runs r16 to r20);
- `scan_en` timed in shift at both levels and flat, at SS, TT and FF;
- static IR within both levels' shares and within 3% at 1.25 times virus
  power on both rails;
- the project's own checks, each seen to fail on a bad input: flat timing with
  insertion, skew and parasitics, scan enable timing, SLVT share, the floorplan
  and scan check, scan shift through every chain, the four-state reset
  simulation, cells by kind with buffers by cause and power by kind, cells
  by unit, the hold margin against the sign-off, the change stage's stop and
  the virus activity report (with its check that a state memory is read only
  for an operation).

Open and known weaknesses:
- the kit's DRC deck runs on a sample of windows (36 of the partition's 96
  and 100 of the die's 500); LVS traces metal and vias to the cells' pins
  without device extraction, since the kit has no LVS deck; the `rtl` check
  settles some compare points by random simulation rather than proof
  (`equiv` proves both netlists with the scan controls at 0);
- the register files have typical-only timing and a placeholder power model.
  Sign-off adds the specification's estimate (4 mW per 128x64, 1.5 mW per
  32x46) to the Liberty figure, so the block counts 386.1 mW where the
  specification's memory figures alone give about 179 mW (run r20). Every power and IR
  figure is therefore an estimate, on the high side (Hawkbit-VOQ virus
  activity);
- at four updates per cycle the virus run leaves no idle issue slot, so the
  pending bits and the refresh scan hold still in its window; its queues
  never fill, its operations on one VOQ are too far apart to forward, and a
  VOQ holds at most three packets, so the upper depth and average bits hold
  still (the virus activity report names every such group);
- 511 of the 4,096 VOQs lose a packet to a WRED or pool-full drop in the
  virus window, so 88% of the VOQs cross `WM3` both ways;
- under a sustained status-change rate above two table rows per cycle,
  deferred statuses wait for idle issue slots (the specification states the
  rate);
- the top's placement from the data flow takes 9.5% more wire than the same
  flow without regions (run r17); the eastern partitions reach the pools over
  about 100 um, since the status-table memories narrow the spine and a pool
  unit split about them failed global routing. The top's own cells draw
  25.66 mW against 26.14 mW in release 1.1: the added buffers draw 1.01 mW
  less, and the logic and registers that now drive their wires 0.48 mW more;
- the packer's new place at the top of the channel between pipes 2 and 3
  raised the VDD drop there from 8.82 to 9.02 mV, below the top's worst of
  9.63 mV, and was not cleared (Hawkbit-VOQ static IR drop);
- the partition keeps the placement's repair passes and its 606 repair
  buffers, because without them it lost setup slack and gained hold buffers
  (run r17);
- four mutant survivors (Hawkbit-VOQ verification, Mutants): a state memory
  read while idle, which no port shows (the activity report checks the
  property on the routed netlist instead); a wrong pending bit when an event
  is lost, which only a lone lost event of the drawn VOQ shows, beyond the
  runs' time budget; and two that change nothing specified. No run makes a
  lone lost event, so the recovery of one is not tested on its own.

The locked size limits read 48,000 cells for the partition and 36,000 for the
top, twice the requirements' estimates of 24,000 and 18,000. They are a
ceiling, because synthesis settings alone move the count; the specification
(Sizing) gives the cells of every unit and the corrected planned size.

## Using the repository

The tools needed are the sign-off command `signoff` (the project's sign-off:
only its SIGNOFF PASS counts), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator and KLayout,
with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command, which continuous integration runs, is:

    scripts/ci

It runs the testbench, mutants and coverage of both levels through the
sign-off command, takes the partition through placement, proves its placed
netlist equal to the RTL, runs the early sign-off of both levels and the
floorplan and scan check, and ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS, with the partition's views and the
top's bump sources, runs the whole sign-off of the partition and then of the
top, and then the project's own checks (`make flat-timing scan-enable-timing
slvt-share scan-shift reset-sim pipe-check-floorplan top-check-floorplan
cell-kinds`). It takes about an hour on 15 cores. `make handoff` then builds
the views for chip integration (GDS, LEF, Liberty, netlists, SPEF, SDC and
the virus activity of both levels, with a manifest) under `build/handoff`.
Each own check has a `-fails` target that runs it on a broken input and
passes only if the check fails there. `make hold-margin` sets the flow's hold
slack beside the last sign-off run's on every endpoint, and `make
top-paths-picture` draws the top's longest nets and worst setup paths.
`make mask-list` lists the masks in which a later change in metal differs from
release 1.3's layouts (Hawkbit-VOQ integration notes, Base layers and spare
cells).

The flow is driven by make, one target per level and stage, each stage saving
a database and a DEF under `build/` (for example `make pipe-place`,
`make top-place`, `make pipe-route`). A stage is redone only when the content
of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/` | simulation models of the register files |
| `model/`, `tb/` | reference model and self-checking testbench |
| `flow/` | constraints by level and mode, and one script per flow stage |
| `eco/` | the change list of each level, applied to the finished layout |
| `tools/` | the tool invocations and the synthesis script |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/`, `designs/` | sign-off configurations, locked limits and the open items |
| `runs/` | the run table, run records and report excerpts |
| `doc/` | specification, interface, constraints, integration notes, design review, reports, release note |
