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
provide. `doc/design_review.rst` records the review of the plan. The timing
report with the margin note, the IR report and the virus activity report are
`doc/timing_report.rst`, `doc/ir_report.rst` and `doc/virus_activity.rst`.

## Targets

Figures come from the sign-off runs of record (run r12, `signoff run
--record`, on the layouts of commit 0685a38 with the sign-off configuration
of this commit) and from the project's own checks on the same layouts. "Flat"
means both levels' routed netlists and parasitics timed as one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 4.0 updates per cycle | 4.0 | virus run, r12 |
| Latency, enqueue to flow-status cell | at most 15 cycles | 13 | testbench, r12 |
| Core clock, 1.0 GHz, setup uncertainty 30 ps | met at SS | pipe +46.5 ps, top +45.8 ps (sign-off); flat +35.2 ps | r12 |
| Fabric clock, 800 MHz, setup uncertainty 38 ps | met at SS | flat +138.8 ps | r12 |
| Hold, uncertainty 8 ps | met at SS and FF | pipe +14.5 ps, top +17.3 ps (sign-off, FF); flat +16.1 ps | r12 |
| Scan shift, 100 MHz, `scan_en` timed | met at SS, TT, FF | flat `scan_en` setup +4,541 ps, hold +29.6 ps | r12 |
| Insertion delay | at most 595 ps flat | 422.9 ps core, 288.9 ps fabric | r12 |
| Skew | at most 100 ps flat | 72.7 ps core, 28.5 ps fabric | r12 |
| SLVT share | at most 28% of cells | 1.7% partition, 3.2% top, 2.2% block | r12 |
| Static IR at 1.25 times virus power, both levels | at most 3% per rail | VDD 2.26%, VSS 2.22% | r12 |
| Static IR at virus power, partition | at most 0.6% | VDD 0.440%, VSS 0.431% (90.0 mW) | r12 |
| Static IR at virus power, top | at most 1.8% | VDD 1.372%, VSS 1.348% (384.9 mW) | r12 |
| Starting utilization | 52% | 51.8% partition | r12 |
| Outline at RTL freeze | 8,030 and 47,740 um2 | 8,026.7 um2 partition, 47,731.0 um2 block | r12 |
| DRC, LVS | none beyond a stock block's | 0 markers and clean at both levels | r12 |
| Partition size | about 24,000 cells | 12,196 synthesized, 15,068 placed | r12 |
| Top size | about 18,000 cells | 17,761 synthesized at 20 pools, 29,416 placed | r12 |

The IR figure at 1.25 times adds the two levels' sign-off drops and scales
them by 1.25, since the static solve is linear in current. The register files
have typical-only timing and a placeholder power model, so every figure that
touches them is an estimate (see below).

## Status

This is release 1.0 (commit c3d8ecd; release note `doc/release.rst`, releases by commit in `runs/releases.rst`). Both
levels are signed off: the partition's whole sign-off run ends in SIGNOFF
PASS (28 passed) and the top's in SIGNOFF PASS (31 passed, the `frozen`,
`levels` and `die_area_um2` goal included), both with `--record` (run r12).
The release run (run r13) rebuilt both levels in a fresh checkout of commit
1cf3cc0 with `make signoff SIGNOFF_FLAGS=--release`, which ended in SIGNOFF
PASS at both levels with nothing open and every own check passing, and gave
the same layouts byte for byte and the same figures; `make handoff` then wrote
and checked the hand-off views. The commits after 1cf3cc0 change documents,
run records and the flat timing script's handling of a broken input, which
was run again there. RTL freeze stands at commit a0f65aa; nothing in `rtl/`
has changed since.

Closed:
- the specification, interface, constraints and integration notes and the
  review table (`doc/`), with every review case covered by a named test or
  run; every timing exception with its endpoints, reason and backing in the
  constraints document;
- the RTL of both levels, with `POOL_COUNT` at 20, frozen;
- the testbench: twelve runs pass on the RTL and on both levels' synthesized
  and routed netlists; coverage 99.1% of lines and 98.4% of branches in the
  partition, 99.5% and 98.7% at the top, with no exclusion; mutants 30 of 30
  and 17 of 20 in control logic in the partition, 29 of 30 and 18 of 20 at
  the top;
- the flow to routed GDS for both levels, with scan, clock trees, fill, a
  change stage after the finished layout (`make pipe-eco top-eco`, change
  lists under `eco/`), and the partition's views written one corner to a
  session;
- `scan_en` timed in shift at both levels and flat, at SS, TT and FF;
- static IR within both levels' shares and within 3% at 1.25 times virus
  power on both rails;
- the project's own checks, each seen to fail on a bad input: flat timing with
  insertion, skew and parasitics, scan enable timing, SLVT share, the floorplan
  and scan check, scan shift through every chain, the four-state reset
  simulation, cells by kind, cells by unit and the change stage's stop.

Open and known weaknesses:
- the kit's DRC deck runs on a sample of windows (36 of the partition's 96
  and 100 of the die's 500); LVS traces metal and vias to the cells' pins
  without device extraction, since the kit has no LVS deck; the `rtl` check
  settles 8 (partition) and 662 (top) of its compare points by random
  simulation rather than proof (`equiv` proves both netlists with the scan
  controls at 0);
- the register files have typical-only timing and a placeholder power model.
  Sign-off adds the specification's estimate (4 mW per 128x64, 1.5 mW per
  32x46) to the Liberty figure, so the block counts 384.9 mW where the
  specification's memory figures alone give about 177 mW. Every power and IR
  figure is therefore an estimate, on the high side (Hawkbit-VOQ virus
  activity);
- the virus run crosses the first watermark of every VOQ, but its events
  reach the status table with the code that the table already holds, so the
  table's data, the packer and the flow-status port stay nearly idle in its
  window, and the top's logic power is low;
- under a sustained status-change rate above two table rows per cycle,
  deferred statuses wait for idle issue slots (the specification states the
  rate);
- the top's own registers take `scan_en` along a chain of repair buffers
  (1,128 ps at SS), with 4.5 ns of slack left;
- the flow's 15 ps hold margin keeps hold buffers that the constraints alone
  would not need, about 700 in each partition and 2,600 at the top (run r12);
- mutant survivors: a state memory's read enable stuck at 1 while idle, which
  changes no output, a wrong pending bit set when an event is lost, the reset
  value of the pending scan pointer, and a pending clear on reset.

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
passes only if the check fails there.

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
