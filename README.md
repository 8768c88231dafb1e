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

Figures come from the sign-off run of record of release 1.3.2 (run r29,
`make signoff SIGNOFF_FLAGS=--record` at commit 407d135, with the project's
own checks in the same call),
except where a row names an earlier run. "Flat" means both levels' routed
netlists and parasitics timed as one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 4.0 updates per cycle | 4.0 | virus run, r29 |
| Latency, enqueue to flow-status cell | at most 15 cycles | 13 | testbench, r29 |
| Power virus | all pipes busy, descriptors toggling, every VOQ across watermarks, every memory's ports active | every pipe busy in every cycle; VOQs across `WM1`, `WM2`, `WM3` both ways 100%, 99.6%, 88%; status table, packer and flow-status port active (1,290 cells in 6,450 cycles); an AHB-Lite transfer in every fabric cycle | virus run, r14 (the same run in r26) |
| Core clock, 1.0 GHz, setup uncertainty 30 ps | met at SS | pipe +50.9 ps, top +40.3 ps (sign-off); flat +34.9 ps | r29 |
| Fabric clock, 800 MHz, setup uncertainty 38 ps | met at SS | flat +94.1 ps | r29 |
| Hold, uncertainty 8 ps | met at SS and FF | pipe +8.0 ps, top +7.6 ps (sign-off, FF); flat +8.4 ps | r29 |
| Scan shift, 100 MHz, `scan_en` timed | met at SS, TT, FF | flat `scan_en` setup +4,558.1 ps, hold +38.1 ps | r26 |
| Insertion delay | at most 595 ps flat | 393.1 ps core, 292.1 ps fabric | r29 |
| Skew | at most 100 ps flat | 51.3 ps core, 29.8 ps fabric | r29 |
| SLVT share | at most 28% of cells | 1.0% partition, 1.9% top, 1.2% block | r26 |
| Power at virus activity | estimate | 90.19 mW partition, 386.42 mW block | r29 |
| Static IR at 1.25 times virus power, both levels | at most 3% per rail | VDD 2.27%, VSS 2.23% | r29 |
| Static IR at virus power, partition | at most 0.6% | VDD 0.440%, VSS 0.431% | r29 |
| Static IR at virus power, top | at most 1.8% | VDD 1.377%, VSS 1.351% | r29 |
| Starting utilization | 52% | 51.8% partition, on release 1.3's outline | r29 |
| Outline at RTL freeze | 8,030 and 47,740 um2 | 8,026.7 um2 partition, 47,731.0 um2 block (release 1.3's) | r29 |
| DRC, LVS | none beyond a stock block's | clean at both levels | r29 |
| Partition size | about 24,000 cells | 12,196 synthesized, 14,335 placed with 184 spares | r23 |
| Top size | about 18,000 cells | 17,593 synthesized at 20 pools, 21,022 placed with 469 spares | r23 |
| Spare cells (release 1.3) | about 1 to 2% of the cell area, no point more than about 30 um from a group | 1.06% partition, 1.71% top; 26.8 to 29.5 um and 27.9 to 29.2 um to a free cell of each type (a top flip-flop up to 99.9 um in the edge strip) | r23 |
| Metal change (release 1.3.1) | metal and vias only, on the spares | 31 spares in the partition, 7 at the top; masks V1 to M6 (partition) and V1 to M7 (top) differ, none below M1; `frozen` base layers, ports, pins and outline unchanged | r26 |
| Top repair and hold buffers (release 1.2) | at most 4,500 (9,467 in release 1.1) | 1,150 repair, 194 hold | r23 |
| Partition hold buffers (release 1.2) | at most 650 (1,206 in release 1.1) | 338 | r23 |

The IR figure at 1.25 times adds the two levels' sign-off drops and scales
them by 1.25, since the static solve is linear in current. The register files
have typical-only timing and a placeholder power model, so every figure that
touches them is an estimate (see below). The buffer rows are release 1.2's
own targets for the buffers that the flow adds, counted by `make cell-kinds`,
and the spare row release 1.3's, measured by `make spare-cells`.

## Status

This is release 1.3.2, a full-layer revision of release 1.3.1 on release
1.3's outline, pins and power grid (release notes `doc/release.rst`). It
mends five faults: the arbiter issues an enqueue first after a core reset;
`ahb_hreadyout` is high in a fabric reset and for IDLE and BUSY transfers
after it; `POOL_LIMIT` and `POOL_LEVEL` answer at `POOL_COUNT` 32; the
release of `fabric_rst_n`, now the AHB-Lite reset released within 500 ps of a
`fabric_clk` edge, is timed at the address-phase flag in sign-off and carried
by the top's timing views as recovery and removal arcs; and the pool-level
snapshot has no reset, so a core reset can't change it during a read. `ID`
reads 0x564F5103. Run r29 rebuilt both levels and signed them off with
`make signoff SIGNOFF_FLAGS=--record`: SIGNOFF PASS for `voq_pipe` (29
passed) and `voq_engine` (31 passed), and every own check passed. CI passed
(10 of 10) in a fresh clone with an empty home at commit a8fbba4. Open: no
release run from a fresh clone has been made of release 1.3.2 yet, and the
hand-off views were checked (`make handoff-check`, within 4.5 ps) on the
layout before the spare cells were centred, not on run r29's.

Release 1.3.1's metal change (scripts and patches under `eco/release_1.3.1/`,
`flow/metal_change.tcl`, `scripts/metal_change.mk`, `scripts/release_1_3_1.mk`,
`scripts/mask_list.mk`, `signoff/*_1_3_1.toml`) is outside the Makefile and CI;
`make signoff` and `make metal-signoff` of releases 1.3 and 1.3.1 run at
commit 7589107. The sections below describe those releases as they were.

This is release 1.3.1, commit a7e7b1d (release notes `doc/release.rst`,
releases by commit in `runs/releases.rst`), a metal revision of release 1.3 (commit 7bf5ae3): WRED
acts only once a VOQ's depth before the enqueue has reached its profile's
minimum, so that a drained VOQ with a stale average takes a new burst
without drops or marks, and `ID` reads 0x564F5102. The change is made in the
metal and via layers alone, on the spare cells of release 1.3's base layers:
31 spares in each partition and 7 at the top. Release 1.3's RTL, testbench,
reference model and flow stay as they are, so that make rebuilds its
layouts; the change's RTL, model and testbench are patches under
`eco/release_1.3.1/` that make applies to a copy, beside the lists of gates on
spares that the metal change stage applies (Hawkbit-VOQ integration notes,
Base layers and spare cells).

Both changed levels are signed off in their own configurations: SIGNOFF PASS
for `voq_pipe_1_3_1` (30 passed) and `voq_engine_1_3_1` (32 passed), with
`frozen` holding the base's cells in place, its ports, pins and outline and
the layers that the change leaves alone, `equiv` proving the changed netlists
equal to the patched RTL's synthesis, and a planted copy of release 1.3's
layout failing the patched testbench, all with `--record` (run r26); every
own check passed on the changed layouts, and the mask list lists V1 to M6
(and M7 at the top), none below M1. The release run (run r27) rebuilt
release 1.3's base layers and the change in a fresh clone of commit 60309a1
with an empty build folder: `make metal-signoff SIGNOFF_FLAGS=--release`
ended in SIGNOFF PASS at both changed levels with nothing open (31 and 33
passed), every own check passing, the record equal to run r26's, the base
layers byte for byte those of runs r23 and r24 and the changed layouts those
of run r26; `make metal-handoff` then wrote and checked the change's
hand-off views. Run r28 then made the whole release run in one fresh clone
of commit 7589107 with an empty build folder: `make signoff
SIGNOFF_FLAGS=--release` for release 1.3 (SIGNOFF PASS, 30 and 32 passed,
layouts byte for byte those of run r23), `make metal-signoff
SIGNOFF_FLAGS=--release` for the change (SIGNOFF PASS, 31 and 33 passed,
changed layouts byte for byte those of run r26) and `make metal-handoff`,
with every own check passing and the figures of the table below.

Release 1.3 (commit 7bf5ae3) put the spare cells into both levels' base
layers, added a lone-lost-event phase to the testbench's flood run, and gave
back the SLVT cells that timing does not need. Its levels are signed off with
`--record` (run r23: SIGNOFF PASS, 29 and 31 passed, every own check
passing), and its release run (run r24) rebuilt both levels in a fresh clone
of commit f46ae75 with an empty build folder: `make signoff
SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS at both levels with nothing
open (30 and 32 passed), every own check passing, the record equal to run
r23's figures and the layouts of run r23 byte for byte; these layouts are
the base layers. RTL freeze stands at commit a0f65aa with one change since,
commit 65d714d in `rtl/ahb_regs.sv`, made with the failing test that it
names.

Closed:
- the specification, interface, constraints, integration notes,
  verification document and the review table (`doc/`), with every review case
  covered by a named test or run; every timing exception with its endpoints,
  reason and backing in the constraints document;
- the RTL of both levels, with `POOL_COUNT` at 20;
- the testbench: twelve runs pass on the RTL and on both levels' synthesized
  and routed netlists (23.9 s and 34.1 s on the RTL); coverage 99.1% of lines
  and 98.4% of branches in the partition, 99.5% and 98.7% at the top, with no
  exclusion; mutants 30 of 30 and 18 of 20 in control logic in the partition,
  29 of 30 and 18 of 20 at the top, each survivor decided in the mutant
  record;
- a lone lost event: 256 of the 1,024 VOQs of each pipe, eight in every
  window, are each the only event that their pipe loses, and reach the fabric
  through the pending bit and the refresh;
- a dirty destination: the directed run makes one row dirty in each of the
  16 status-table windows with no credit left, and fails on any other
  destination sent and on any not sent exactly once (commit 4befcbb);
- spare cells in both levels' base layers (184 in the partition, 469 at the
  top), with the spare flip-flops clocked from the tree and in their chains,
  and `make spare-cells`, which lists them and the largest distance to a free
  cell of each type;
- release 1.3.1's change in metal and vias (run r26): the patched testbench
  passes on the patched RTL and on the changed netlists, and fails on release
  1.3's RTL and on its routed netlists; the spare-cell report lists the spares
  that the change used and left (partition 33 used with two ties, 144 free;
  top 8 and 429);
- the SLVT cells that timing does not need, given back in the change stage:
  324 to 139 in the partition and 1,026 to 395 at the top, with standard-cell
  leakage from 6.35 to 4.64 uW and from 19.19 to 13.07 uW (run r23);
- the virus run, which drives every unit (Hawkbit-VOQ virus activity), with
  power and IR signed off on it;
- the flow to routed GDS for both levels, with scan chains ordered by clock
  leaf, clock trees, the top's scan enable tree and unit regions, fill, spare
  cells, a change stage after the finished layout (`make pipe-eco top-eco`,
  change lists under `eco/`), and the partition's views written one corner to
  a session;
- the buffers that the flow adds: 1,150 repair and 194 hold buffers at the top
  (9,467 in release 1.1) and 338 hold buffers in the partition (1,206), each
  sorted by cause in the cells-by-kind report;
- `scan_en` timed in shift at both levels and flat, at SS, TT and FF;
- static IR within both levels' shares and within 3% at 1.25 times virus
  power on both rails;
- the project's own checks, each seen to fail on a bad input: flat timing with
  insertion, skew and parasitics, scan enable timing, SLVT share, the floorplan
  and scan check, scan shift through every chain, the four-state reset
  simulation, cells by kind with buffers by cause, SLVT cells by stage and
  power by kind, cells by unit, the spare-cell report, the hold margin against
  the sign-off, the change stage's stop and the virus activity report (with
  its check that a state memory is read only for an operation).

Open and known weaknesses:
- release 1.3.1's change used every NAND2, NOR2 and BUFx2 of the partition's
  decide-stage group, so a free cell of those types now lies up to 33.8 um
  from the decide stage, and at the top a NAND2, NOR2 or AO22 up to 38.9 um
  from the west die edge (the spare-cell report lists these distances after a
  change rather than failing on them); its taps on the depth nets cost 0.7 ps
  of flat setup, and flat hold at FF reads +6.8 ps against +7.6 ps, on a bus
  input path that the change did not touch, whose input budget now counts
  from another register nearest the clock's mean arrival, 0.81 ps earlier at
  FF (runs r26 and r28);
- the bench's twelve runs took 32.4 s and 31.9 s of the 40 s on the patched
  RTL on a shared machine (run r26), and no drawn mutant lies in the new
  comparison, which the directed run's new case and the forward run cover;
- the kit's DRC deck runs on a sample of windows (36 of the partition's 96
  and 100 of the die's 500); LVS traces metal and vias to the cells' pins
  without device extraction, since the kit has no LVS deck; the `rtl` check
  settles some compare points by random simulation rather than proof
  (`equiv` proves both netlists with the scan controls at 0);
- the register files have typical-only timing and a placeholder power model.
  Sign-off adds the specification's estimate (4 mW per 128x64, 1.5 mW per
  32x46) to the Liberty figure, so the block counts 387.0 mW where the
  specification's memory figures alone give about 179 mW (run r23). Every power and IR
  figure is therefore an estimate, on the high side (Hawkbit-VOQ virus
  activity);
- the lone-lost-event phase covers 256 of each pipe's 1,024 VOQs, within the
  testbench's 40 s; the top's two pending-bit mutants (VOQ 801 of pipe 3 and
  461 of pipe 1) are not among them and survive (Hawkbit-VOQ verification,
  Mutants). The top's bench time on the RTL, 34.1 s in run r23 on a shared
  machine, leaves less margin under 40 s than the partition's 23.9 s;
- the dirty-destination phase places one dirty row in each window, never in
  a window's first two rows, and no refresh there competes with events
  (Hawkbit-VOQ verification, Dirty destinations);
- the top keeps 194 hold buffers, 138 more than release 1.2: the spare
  flip-flops change the register tree's sinks, and the buffers sit mostly on
  the status memories' write inputs and the admission data ports (run r23).
  A spare flip-flop is up to 99.9 um away in the top's edge strip, which has
  gates and buffers only, because flip-flops there drew the clock tree to the
  die's corners (run r22);
- flat `fabric_clk` setup fell from +249.1 to +108.1 ps, on the bus read path
  from the bridge's pending pool register to `hrdata_q`, because the leakage
  recovery moved 16 of its 19 gates from SLVT to RVT as far as its slack floor
  allowed (runs r23 and r28);
- the top's worst VSS node is new, 9.63 mV at the die's west edge below
  `u_pipe0`, against 9.45 mV at `u_pipe0`'s node in release 1.2; it was not
  cleared (Hawkbit-VOQ static IR drop);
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
  unit split about them failed global routing;
- the packer's VDD drop at the top of the channel between pipes 2 and 3 (9.02
  mV in release 1.2) was not cleared;
- the partition keeps the placement's repair passes and its repair buffers,
  because without them it lost setup slack and gained hold buffers (run r17);
- two mutant survivors change nothing specified, and top 2 (a state memory
  read while idle) is shown by no port; the activity report checks that
  property on the routed netlist instead.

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
cell-kinds spare-cells`). It takes about an hour on 15 cores. `make handoff` then builds
the views for chip integration (GDS, LEF, Liberty, netlists, SPEF, SDC and
the virus activity of both levels, with a manifest) under `build/handoff`.
Each own check has a `-fails` target that runs it on a broken input and
passes only if the check fails there. `make hold-margin` sets the flow's hold
slack beside the last sign-off run's on every endpoint, and `make
top-paths-picture` draws the top's longest nets and worst setup paths.
At commit 7589107, `make metal-signoff` made release 1.3.1's change in metal and vias on
release 1.3's layouts (the lists and patches under `eco/release_1.3.1/`),
signs both changed levels off in their own configurations, runs the own
checks on them and writes the mask list, the masks in which the change
differs from release 1.3's layouts (`make mask-list`); `make metal-handoff`
then writes the change's hand-off views (Hawkbit-VOQ integration notes, Base
layers and spare cells).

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
| `eco/` | the change list of each level, applied to the finished layout, and each metal release's patches and spare-cell lists |
| `tools/` | the tool invocations and the synthesis script |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/`, `designs/` | sign-off configurations, locked limits and the open items |
| `runs/` | the run table, run records and report excerpts |
| `doc/` | specification, interface, constraints, integration notes, design review, reports, release note |
