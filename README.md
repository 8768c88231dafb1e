# Hawkbit-VOQ

Hawkbit-VOQ is the ingress VOQ admission and flow-status engine of a
deep-buffer chassis switch, in ASAP7 at 1.0 GHz. Four hardened pipe partitions
(`voq_pipe`) each admit, mark, spill or drop every enqueue and keep 1,024
virtual output queues in eight 128x64 register files; the top (`voq_engine`)
merges their watermark events into 256-bit flow-status cells, keeps the shared
DRAM-pool counters and holds the AHB-Lite registers. The block sustains four
VOQ updates per core cycle.

![Routed block: four partitions around the spine](runs/top_layout.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst` lists what the chip must
provide. `doc/design_review.rst` records the review of the plan.

## Status

RTL freeze is declared at commit a0f65aa, the last change to `rtl/`. From here
a change to the RTL goes in as an ECO with its own sign-off configuration.

The partition `voq_pipe` is signed off: its whole sign-off run ends in SIGNOFF
PASS (run r08). The top `voq_engine` is signed off too: its whole run, timed
on the partition's views and with the partition's passing run in place, ends
in SIGNOFF PASS (run r10), and the project's own checks pass on the same
layouts. `make signoff` in a fresh checkout of commit 7cfc758 rebuilt both
levels exactly and gave SIGNOFF PASS at both, with every own check passing
(run r11). The layouts are those of commit f9adb31, whose flow this commit
keeps; each figure below names its run, and the run table is
`runs/index.rst`.

Closed:
- the specification, interface, integration notes and review table (`doc/`),
  with every review case covered by a named test or run;
- the RTL of both levels, with `POOL_COUNT` set to 20, frozen;
- the testbench: all twelve runs pass on the RTL and on both levels'
  synthesized and routed netlists from random starts; the virus run gives
  4.0 updates per cycle and the uncontended latency is exactly 13 cycles;
- coverage at sign-off: 99.1% of lines and 98.4% of branches in the partition,
  99.5% and 98.7% at the top, with no exclusion; continuous integration runs it;
- the flow to routed GDS for both levels, with scan, clock trees, fill and the
  partition's views written one corner to a session;
- static IR at the virus power: 0.440% in the partition and 1.37% at the top
  (runs r08 to r10), with the hot spots recorded before and after;
- the project's own checks: flat timing, insertion delay and skew, SLVT share,
  the floorplan and scan check, scan shift through every chain and the
  four-state reset simulation, each seen to fail on a bad input.

Mutants pass at both levels: the partition's draw catches 30 of 30 and 17 of
20 in control logic, the top's 29 of 30 and 18 of 20. The survivors are a
state memory's read enable stuck at 1 while idle, which changes no output, a
wrong pending bit set when an event is lost, a reset value of the pending scan
pointer, and the end of the memory clear after reset.

Open and known weaknesses:
- the kit's DRC deck runs on a sample of windows (36 of the partition's 96
  and 100 of the die's 500 with the default draw; two further draws, seeds 2
  and 3, found nothing either), LVS traces metal and vias to the cells' pins
  without device extraction, since the kit has no LVS deck, and the `rtl`
  check settles 8 (partition) and 661 (top) of its compare points by random
  simulation rather than proof (`equiv` proves both netlists with the scan
  controls at 0);
- core-clock skew is 84.0 ps flat against 100 ps, the smallest margin of the
  clock targets;
- under a sustained status-change rate above two table rows per cycle,
  deferred statuses wait for idle issue slots (the specification states the
  rate);
- the flow's own constraints drop setup from `scan_en` and `test_mode`, which
  the sign-off modes hold constant, so a switch between shift and capture is
  not timed;
- the register files have typical-only timing and a placeholder power model.
  Sign-off adds the specification's estimate (4 mW per 128x64, 1.5 mW per
  32x46) to the Liberty figure, so each register file counts about 9.4 mW and
  a partition 89.9 mW; with the specification's figures alone it would be about
  41 mW. Every power and IR figure is therefore an estimate, on the high side.

The locked size limits read 48,000 cells for the partition and 36,000 for the
top, twice the requirements' 24,000 and 18,000. The size check only bounds the
netlist from above, so both levels pass it; the difference is noted here, not
worked round.

## Targets

"Flow" means the flow's own report; "sign-off" means the sign-off command's.
Flat figures come from `make flat-timing` on both levels' routed netlists.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at least 4.0 updates per cycle | 4.0 | virus run, testbench |
| Latency, enqueue to flow-status cell | at most 15 cycles | 13 | testbench |
| Core clock, setup uncertainty 30 ps | 1.0 GHz at SS | pipe +50.2 ps, top +37.1 ps (sign-off); flat +36.3 ps | r08, r10 |
| Fabric clock, setup uncertainty 38 ps | 800 MHz at SS | flat +180.4 ps at SS | r10 |
| Hold, uncertainty 8 ps | at SS and FF | pipe +15.0 ps, top +16.8 ps (sign-off); flat +16.9 ps | r08, r10 |
| Insertion delay | at most 595 ps flat | 442.0 ps core, 297.2 ps fabric | r10 |
| Skew | at most 100 ps flat | 84.0 ps core, 25.7 ps fabric | r10 |
| SLVT share | at most 28% of cells | 1.5% pipe, 7.4% top, 3.4% block | r10 |
| Starting utilization | 52% | 51.8% partition | r08 |
| Static IR, partition | at most 0.6% | 0.440% VDD, 0.431% VSS (sign-off, virus) | r08 |
| Static IR, top | at most 1.8% | 1.37% VDD, 1.35% VSS (sign-off, virus, 385.0 mW) | r10 |
| DRC, LVS | none beyond a stock block's | pipe 0 and clean; top 0 and clean | r08, r10 |
| Partition size | about 24,000 cells | 12,196 synthesized, 15,270 placed | r08 |
| Top size | about 18,000 cells | 17,704 synthesized at 20 pools, 30,184 placed | r10 |

The register files have typical-only timing and no real power data, so every
figure that touches them is an estimate.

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
top, and then the project's own checks (`make flat-timing slvt-share
scan-shift reset-sim pipe-check-floorplan top-check-floorplan`). It takes
about an hour on 15 cores. Each own check has a `-fails` target that runs it
on a broken input and passes only if the check fails there.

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
| `tools/` | the tool invocations and the synthesis script |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/`, `designs/` | sign-off configurations, locked limits and the open items |
| `runs/` | the run table, run records and report excerpts |
| `doc/` | specification, interface, integration notes, design review |
