# Flatworm-VOQ

Flatworm-VOQ is the four-uplink circuit-slot VOQ port group of a hybrid-fabric AI ToR switch, built from RTL
to GDS in ASAP7 at 1.475 GHz. Four downlinks enter on the south edge at 512 bits a cycle, a 4x4 dual
round-robin crossbar with bounded exhaustive service moves whole frames to four hardened `uplink_port`
partitions, and each partition queues them per destination ToR in 32 SRAM macros and drains one queue
cut-through into each slot of the optical circuit switch calendar. The chip's 512-bit ring crosses the top
in two pipeline stages. Scan shifts on five staggered phases, and every macro has our own March BIST behind
AXI4-Lite.

![uplink_port routed](doc/images/uplink_port.png)

The partition `uplink_port` after its first pass to GDS: four rows of eight macros, slice m of a row's two
banks facing each other across pin channel m, routing in M1 to M5 (runs/partition_route_2.rst). The top's
picture is `doc/images/voq_group.png`.

## Targets and results

Figures come from commit b709464 and the runs it names: the partition's first pass to GDS
(runs/partition_route_2.rst), the top's first pass (runs/top_route_1.rst), each level's first whole sign-off
run (runs/signoff_1.rst), and the bench on the RTL. Nothing is signed off. Figures after routing rest on
extraction of layouts that still have routing violations, and on the macros' typical-only models: they are
estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 677.9 ps (1.475 GHz), slack at least 0 | partition -18.5 ps (24 ends, flow extraction); top -18.4 ps (14 ends, flow extraction); flat across the hierarchy -274.1 ps | open |
| Hold at FF | slack at least 0 | partition -24.5 ps; top -232.6 ps at SS (no repair after the tree); flat -199.6 ps at FF | open |
| Uplink line rate in the workload | 100% | 100.00 (bench `workload`, RTL) | met on RTL |
| Downlink acceptance in the workload | 100% | 100.00 (bench `workload`, RTL) | met on RTL |
| Cells per partition | about 69,000 | 72,802 synthesized at NUM_QUEUES = 15 | 5.5% over the estimate |
| Cells in the top | about 33,000 | 70,436 synthesized | off its estimate |
| Partition utilization | 62% | 63.96% routed, fill left out (61.6% placed) | met within the check's 60-64% |
| Channels between partitions | at most 12 um | 11.964 um | met |
| Outline | about 1.4:1 | 832.572 x 604.260 um, 503,090 um2 (1.38:1) | met |
| Scan chains | at most 1,200 flops, balanced | partition 32 x 688-689, top 20 x 1,024-1,025; all 148 shift on the final netlists | met |
| SLVT share | at most 28% of cells | partition 25.40%, top 23.09% (routed) | met |
| Hold buffers | under 7% of cell area in every mode | partition 10.46% (all modes together); top 0.08%, but its hold is not repaired | missed |
| Layers | partitions M1-M5, top to M7, M8-M9 power | as set | met by the flow settings |
| Routing | clean | partition 11,075 violations, top 12,997 | open |
| IR drop at 1.25 times the load | top 2.0%, partition 1.0% | not measurable on the routed levels (their extraction is refused for route faults); earlier: clock-tree partition 1.09% (func VDD), placed top 5.46% | open |
| Clock insertion | partition 300 ps, whole 500 ps at SS (plan) | partition 401 to 434 ps, top registers up to 614 ps (tree estimates) | missed |
| Sign-off | SIGNOFF PASS | partition: the whole run was stopped by the machine's memory limit after 9 checks; top: 15 checks read before the record (equiv, rtl, antenna, placement, grid, bench, coverage and power pass), verdict not yet reached (runs/signoff_1.rst) | open |

## What is closed and what is open

Closed: the specification and interface, the review table, the protocol models, the RTL of both levels
(frozen; see below), the self-checking testbench with its reference model, constraints for func, shift and
capture, and the flow from synthesis to GDS at both levels with every stage scripted and saved. The bench's
mutant check passes both bars at both levels (top 28 of 30 and 17 of 20) and coverage reaches 99.02% of
lines and 98.55% of branches at the top, 99.27% and 99.35% at the partition (runs/bench.rst); both are in
CI. The routed
partition netlist is proved equal to the RTL. The project's own checks (floorplan, layout metrics, flat
timing, scan shift, BIST on the netlist, IR at 1.25 times, reset) are written and each was seen to fail on
bad inputs (runs/checks.rst).

RTL freeze: the RTL is frozen from commit b709464 (doc/plan.rst, RTL freeze). After it an RTL change
needs a reason from a report, a review or a failing test. The derived die is 832.572 x 604.260 um
(503,090 um2).

Open, each listed with its figure in `signoff/pending`:

- Routing is not clean at either level. The partition leaves 11,075 violations in pin channels 1 and 2 at
  macro row 2 (runs/partition_route_2.rst); the top leaves 12,997 in the band around downlink buffer 1 and
  the crossbar, mostly on M6 (runs/top_route_1.rst, design review R9 and L1). With shorts in the metal, the
  extraction behind sign-off's timing, power and IR is refused, so those checks cannot pass yet.
- Timing: the partition misses setup by 18.5 ps and hold by 24.5 ps at FF (flow extraction); the top is
  routed without repair after its tree and misses hold by 232.6 ps in func and 466.1 ps in shift; flat
  timing across the hierarchy gives -274.1 ps setup at SS. clk_axi's tree is not balanced with clk_core's
  (about 300 ps early), and ports that feed a partition directly miss hold in shift and capture because no
  top register gives their test clock a mean arrival.
- The partition's hold repair took 10.46% of cell area (limit 7%): its clock tree is 19 to 21 levels deep
  (insertion 401 to 434 ps against the plan's 300 ps), so the derate on the branches that two registers do
  not share costs hold on most short paths.
- IR at 1.25 times the workload could not be measured on the routed levels (extraction refused); before
  routing the placed top read 5.46% against its 2.0%, in the downlink buffers' pin channels.
- Sign-off: the partition's whole run was stopped by the machine's memory limit (out of memory while the top
  was routed beside it) after lock, design, size, structure, equiv, antenna, crossings, lvs and placement;
  the top's whole run is in runs/signoff_1.rst. Both are listed check by check in `signoff/pending`.
- CI with the flow through fill at both levels (`make ci`) has not yet run in a fresh clone; the last CI run
  in a fresh clone (runs/ci.rst) stopped after placement.
- The partition pipeline model predates the page-freeing rule (design review C3).
- The locked limits plan 138,000 and 66,000 cells, twice the specification's estimates of 69,000 and 33,000
  (own rows in `signoff/pending`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command (`signoff run --only lock,design,bench,coverage,mutants`) at both levels, the flow of
both levels at full size through detailed routing and fill, a gate on each level's flow report against
`signoff/pending`, equivalence of the routed netlists with the RTL, `signoff run --early` on each placed
level, and the project's floorplan and reset checks. `make signoff` rebuilds every level to GDS and runs the
sign-off command in full at each level and the project's own checks; `make handoff` collects the hand-off
views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC). `make model` runs the protocol models outside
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
