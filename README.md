# Flatworm-VOQ

Flatworm-VOQ is the four-uplink circuit-slot VOQ port group of a hybrid-fabric AI ToR switch, built from RTL
to GDS in ASAP7 at 1.475 GHz. Four downlinks enter on the south edge at 512 bits a cycle, a 4x4 dual
round-robin crossbar with bounded exhaustive service moves whole frames to four hardened `uplink_port`
partitions, and each partition queues them per destination ToR in 32 SRAM macros and drains one queue
cut-through into each slot of the optical circuit switch calendar. The chip's 512-bit ring crosses the top
in two pipeline stages. Scan shifts on five staggered phases, and every macro has our own March BIST behind
AXI4-Lite.

![voq_group after placement](doc/images/voq_group.png)

The top `voq_group` after placement: four partitions on the north edge, the downlink buffers' 16 macros
along the south edge (runs/top_place_1.rst).

## Targets and results

Figures come from commit ca313c0 and the runs it names (placement of both levels, the bench on RTL). Nothing is
signed off yet.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 677.9 ps (1.475 GHz), slack at least 0 | placed with ideal clocks: partition -67.4 ps, top -33.8 ps in func and -737.3 ps in shift | open |
| Placed setup slack, bar before the clock tree | no worse than -34 ps in func | partition -67.4 ps (ul_ready into the uplink flags), top -33.8 ps | partition missed, listed |
| Uplink line rate in the workload | 100% | 100.00 (bench `workload`, RTL) | met on RTL |
| Downlink acceptance in the workload | 100% | 100.00 (bench `workload`, RTL) | met on RTL |
| Cells per partition | about 69,000 | 68,738 synthesized at NUM_QUEUES = 15 | met |
| Cells in the top | about 33,000 | 70,436 synthesized | off its estimate |
| Partition utilization | 62% | 61.4% (cells, taps and macros over the core) | met |
| Channels between partitions | at most 12 um | 11.964 um | met |
| Outline | about 1.4:1 | 832.572 x 604.260 um (1.38:1) | met |
| Scan chains | at most 1,200 flops, balanced | partition 32 x 688-689, top 20 x 1,024-1,025 | met |
| SLVT share | at most 28% of cells | partition 12.6%, top 16.3% (placed) | met so far |
| Layers | partitions M1-M5, top to M7, M8-M9 power | set in the flow; nothing routed yet | open |
| Hold buffers, IR drop, sign-off | see the specification | not run: no clock tree or routing yet | open |

## What is closed and what is open

Closed: the specification and interface, the review table, the protocol models, the RTL of both levels, the
self-checking testbench with its reference model (all twelve runs pass on the RTL), constraints for func,
shift and capture, synthesis, and placement of both levels at full size with scan stitched. The placed
netlists of both levels are proved equal to the RTL, and `signoff --early` passes on both placed levels.

Open, each listed with its figure in `signoff/pending`:

- clock trees, routing, GDS and the whole sign-off run at both levels; `make signoff` is not written yet;
- the partition's `ul_ready` paths into the uplink flag registers, -67.4 ps at placement
  (runs/partition_place_2.rst), and the top's `ul<k>_ready` paths into the partitions, -33.8 ps;
- the top's scan enable reaches its flops through a buffer chain, -737.3 ps in shift;
- the top's global route overflows in the south band beside downlink buffer 1 (design review R9, L1);
- mutants at the top: the bench catches 23 of 30 (bar 26) and 13 of 20 in control logic (bar 14); the
  survivors and the tests they call for are in runs/bench.rst (the partition's mutants pass);
- coverage is not in CI yet (it joins at RTL freeze); the project's own IR, flat-timing, scan-shift and
  BIST netlist scripts are not written;
- the partition pipeline model predates the design's page-freeing rule (design review C3);
- the locked limits plan 138,000 and 66,000 cells, twice the specification's estimates.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command (`signoff run --only lock,design,bench,mutants`) at both levels, synthesis,
floorplan, power grid, scan and placement of both levels at full size, a gate on each level's flow report
against `signoff/pending`, equivalence of the placed netlists with the RTL, `signoff run --early` on each
placed level, and the project's floorplan and reset checks. `make model` runs the protocol models outside
CI. Stages rerun only when the content of their inputs changes; results go to `build/`.

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs a level off), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and rumur. The team's own
synthesis, layout, simulation and equivalence tools are named only in `tools/`; `tools/README.rst` gives
their versions and which tool runs each step.

## Where things are

| Path | Contents |
|---|---|
| `doc/` | the plan (specification with floorplan and clocking), the interface, the design review, the models, integration notes |
| `rtl/` | RTL: `common/` (package and wrappers), `port/` (partition), `top/`, `macros/` (our macro models), `asap7/` (the kit's clock gate for synthesis) |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the crossbar and the partition pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage and level settings |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/`, `tests/` | the project's own checks |
| `runs/` | run table and run records |
