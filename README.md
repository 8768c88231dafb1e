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
(`runs/r06_pipe_signoff.rst`): timing in both modes at SS, TT and FF, routing,
DRC, LVS, coverage, clocks and power passed, and the items in
`signoff/pending` are open. The top has not yet had a whole sign-off run.

Closed:
- the specification, interface, integration notes and review table (`doc/`);
- the RTL of both levels, with `POOL_COUNT` set to 20;
- the testbench: all twelve runs pass on the RTL, the virus run gives 4.0
  updates per cycle, and the uncontended enqueue-to-cell latency is 13 cycles;
- the flow to routed GDS for both levels, meeting the flow's own setup and hold
  at SS and FF, and the floorplan and scan check;
- scan shift through every chain of both levels, in simulation.

Open (each with its figure in `signoff/pending` or below):
- mutants at both levels (pipe 23 of 30 and 12 of 20, top 25 of 30);
- the partition's IR (0.67% against 0.6%) and its port buffers;
- gate-level simulation, which trips the RTL's own assertions before reset;
- the four-state reset simulation of the routed top, where scan outputs of two
  chains per pipe stay unknown in functional mode;
- the top's whole sign-off, its IR at the virus power (the partition draws
  89 mW in the virus run, twice the flow's estimate), flat timing, insertion
  delay and skew;
- RTL freeze, which has not been declared.

## Targets

Figures are from commit a0f65aa unless a run is named. "Flow" means the
flow's own report; "sign-off" means the sign-off command's.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | at least 4.0 updates per cycle | 4.0 | virus run, testbench |
| Latency, enqueue to flow-status cell | at most 15 cycles | 13 | testbench |
| Core clock, setup uncertainty 30 ps | 1.0 GHz at SS | pipe +44.6 ps (sign-off), top +31.6 ps (flow) | r06, r05 |
| Fabric clock, setup uncertainty 38 ps | 800 MHz at SS | pipe +208 ps shift, top +187 ps (flow) | r06, r05 |
| Hold, uncertainty 8 ps | at SS and FF | pipe +16.3 ps (sign-off), top +18.3 ps (flow) | r06, r05 |
| Insertion delay | at most 595 ps flat | about 360 ps partition registers, 398 ps top late maximum (flow) | r03 |
| Skew | at most 100 ps | pipe 18.9 ps (sign-off); flat not yet measured | r06 |
| SLVT share | at most 28% of cells | pipe 1.3%, top 5.9% (flow, fill counted) | r05 |
| Starting utilization | 52% | pipe 52.5% | r01 |
| Static IR, partition | at most 0.6% | 0.671% VDD, 0.653% VSS (sign-off, virus) | r06 |
| Static IR, top | at most 1.8% | 1.25% VDD, 1.18% VSS (flow estimate at 195 mW) | r04 |
| Partition size | about 24,000 cells | 12,177 | r06 |
| Top size | about 18,000 cells | 17,907 at 20 pools | r05 |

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
