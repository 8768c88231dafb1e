# Hawkbit-VOQ

Hawkbit-VOQ is the ingress VOQ admission and flow-status engine of a
deep-buffer chassis switch, in ASAP7 at 1.0 GHz. Four hardened pipe partitions
(`voq_pipe`) each admit, mark, spill or drop every enqueue and keep 1,024
virtual output queues in eight 128x64 register files; the top (`voq_engine`)
merges their watermark events into 256-bit flow-status cells, keeps the shared
DRAM-pool counters and holds the AHB-Lite registers. The block sustains four
VOQ updates per core cycle.

![Routed pipe partition](runs/pipe_layout.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst` lists what the chip must
provide. `doc/design_review.rst` records the review of the plan.

## Status

The design is not signed off. Both levels are synthesized, placed, routed and
streamed to GDS at full size by the flow in this repository, with the clock at
1.0 GHz from the first run. The partition has had one whole sign-off run
(`runs/r06_pipe_signoff.rst`); the failures that run found in the flow are
fixed and were checked again by single sign-off checks (`runs/r07_pipe_fixes.rst`).
The top has not yet had a whole sign-off run. Figures below come from commit
ba6c1f6 and the runs named; mutant scores are
from the CI run of commit e05325f.

Closed:
- the specification, interface, integration notes and review table (`doc/`);
- the RTL of both levels, with `POOL_COUNT` set to 20;
- the testbench: all twelve runs pass on the RTL in 29.5 s, the virus run gives
  4.0 updates per cycle, the uncontended enqueue-to-cell latency is exactly
  13 cycles, and each case of the design review has its check;
- the flow to routed GDS for both levels; sign-off `slack` passes at both
  levels in both modes at SS, TT and FF, and `electrical` at both levels;
- the partition's static IR at the virus power (0.44% against 0.6%);
- flat timing, insertion delay, skew and SLVT share across both levels, the
  floorplan and scan check, scan shift through every chain, and the four-state
  reset simulation of the RTL and of the routed top.

Mutants pass at both levels: the partition's draw catches 30 of 30 and 17 of
20 in control logic, the top's 29 of 30 and 17 of 20. The survivors are a
state memory's read enable stuck at 1 while idle, which changes no output, a
wrong pending bit set when an event is lost in pipes 1 and 3, a reset value of
the pending scan pointer, and the end of the memory clear after reset.

Open (each with its figure in `signoff/pending` or below):
- gate-level simulation, which trips the RTL's own assertions in the first
  cycle from a random start, before the reset synchronizers have acted;
- the top's whole sign-off, including its IR at the virus power: the partition
  draws 89 mW in the virus run, twice the flow's estimate of run r04;
- the `record` check, which needs a clean whole run first;
- RTL freeze, which has not been declared.

The locked size limits read 48,000 cells for the partition and 36,000 for the
top, twice the requirements' 24,000 and 18,000. The size check only bounds the
netlist from above, so both levels pass it; the difference is noted here, not
worked round.

## Targets

"Flow" means the flow's own report; "sign-off" means the sign-off command's.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at least 4.0 updates per cycle | 4.0 | virus run, testbench |
| Latency, enqueue to flow-status cell | at most 15 cycles | 13 | testbench |
| Core clock, setup uncertainty 30 ps | 1.0 GHz at SS | pipe +50.2 ps, top +29.3 ps (sign-off `slack`); flat +31.1 ps | r07 |
| Fabric clock, setup uncertainty 38 ps | 800 MHz at SS | met with over 180 ps at both levels (flow) | r05 |
| Hold, uncertainty 8 ps | at SS and FF | pipe +15.0 ps, top +13.1 ps (sign-off `slack`); flat +16.9 ps | r07 |
| Insertion delay | at most 595 ps flat | 446.9 ps core, 337.6 ps fabric | r07 |
| Skew | at most 100 ps flat | 87.0 ps core, 31.3 ps fabric | r07 |
| SLVT share | at most 28% of cells | 1.5% pipe, 7.7% top, 3.5% block | r07 |
| Starting utilization | 52% | 51.8% partition | r07 |
| Static IR, partition | at most 0.6% | 0.440% VDD, 0.431% VSS (sign-off, virus) | r07 |
| Static IR, top | at most 1.8% | 1.25% VDD, 1.18% VSS (flow estimate at 195 mW, not the virus power) | r04 |
| Partition size | about 24,000 cells | 12,185 synthesized | r06 |
| Top size | about 18,000 cells | 17,907 synthesized at 20 pools | r05 |

The register files have typical-only timing and no power data, so every figure
that touches them is an estimate.

## Using the repository

The tools needed are the sign-off command `signoff` (the project's sign-off:
only its SIGNOFF PASS counts), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator and KLayout,
with the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command, which continuous integration runs, is:

    scripts/ci

It runs the testbench and mutants of both levels through the sign-off command,
takes the partition through placement, proves its placed netlist equal to the
RTL, runs the early sign-off of both levels and the floorplan and scan check,
and ends with a line `N passed, N failed`.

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
