# Flatworm-VOQ

Flatworm-VOQ is the four-uplink circuit-slot VOQ port group of a hybrid-fabric AI ToR switch, built from RTL
to GDS in ASAP7 at 1.475 GHz. Four downlinks enter on the south edge at 512 bits a cycle, a 4x4 dual
round-robin crossbar with bounded exhaustive service moves whole frames to four hardened `uplink_port`
partitions, and each partition queues them per destination ToR in 32 SRAM macros and drains one queue
cut-through into each slot of the optical circuit switch calendar. The chip's 512-bit ring crosses the top
in two pipeline stages. Scan shifts on five staggered phases, and every macro has our own March BIST behind
AXI4-Lite.

![uplink_port routed](doc/images/uplink_port.png)

The partition `uplink_port` after its second pass to GDS: four rows of eight macros, slice m of a row's two
banks facing each other across pin channel m, routing in M1 to M5 (runs/partition_route_3.rst). The top's
picture is `doc/images/voq_group.png` (runs/top_route_2.rst).

## Targets and results

Figures come from the layouts that commit d992261 builds and the runs that name them: the partition's second
pass to GDS (runs/partition_route_3.rst), the top's second pass (runs/top_route_2.rst), the sign-off runs
and own checks on them (runs/signoff_2.rst), and the bench on the RTL. Nothing is signed off. Both layouts
still have routing violations, so every figure that rests on extraction is an estimate, as are figures
that rest on the macros' typical-only models.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 677.9 ps (1.475 GHz), slack at least 0 | sign-off: partition -108.0 ps (737 ends), top -223.2 ps (2,697 ends); flat across the hierarchy -386.5 ps | open |
| Hold | slack at least 0 in every mode and corner | sign-off: partition -32.6 ps at SS, -30.2 ps at FF; top -14.9 ps; flat -78.2 ps (SS func) | open |
| Uplink line rate in the workload | 100% | 100.00 (bench `workload`, RTL) | met on RTL |
| Downlink acceptance in the workload | 100% | 100.00 (bench `workload`, RTL) | met on RTL |
| Cells per partition | about 69,000 | 72,770 synthesized at NUM_QUEUES = 15 | 5.5% over the estimate |
| Cells in the top | about 33,000 | 70,436 synthesized | off its estimate |
| Partition utilization | 62% | 61.03% placed, 64% routed with hold buffers | met within the check's 60-64% when placed |
| Channels between partitions | at most 12 um | 11.964 um | met |
| Outline | about 1.4:1 | 832.572 x 604.260 um, 503,090 um2 (1.38:1) | met |
| Scan chains | at most 1,200 flops, balanced | partition 32 x 688-689, top 20 x 1,024-1,025; all 148 shift on the final netlists | met |
| SLVT share | at most 28% of cells | partition 25.17%, top 18.97% (routed) | met |
| Hold buffers | under 7% of cell area in every mode | partition 8.63%, top 12.24% (all modes together) | missed |
| Layers | partitions M1-M5, top to M7, M8-M9 power | as set | met by the flow settings |
| Routing | clean | partition 13,014 violations, top 33,671 | open |
| Power at the workload | no own limit (IR rests on it) | partition 177.7 mW (sign-off's power check passes; route with faults) | estimate |
| IR drop | sign-off: top 1.6%, partition 0.8% at the workload's power; own check 2.0% and 1.0% at 1.25 times | sign-off passes the partition's IR; the top's not yet read; the own check is not measurable (the flow's extraction refuses the faulty layouts) | open |
| Clock insertion | partition 300 ps, whole 500 ps at SS (plan) | partition 401 to 434 ps at SS; the top's clk_core registers' mean 358.3 ps at FF in this pass, not measured at SS | missed |
| Sign-off | SIGNOFF PASS | partition: whole run SIGNOFF FAIL, 15 checks pass, 6 fail only on stale pending rows (now removed), 7 open; top: first run of this pass killed before its verdict (23 checks read), second run under way at the last commit (runs/signoff_2.rst) | open |

## What is closed and what is open

Closed: the specification and interface, the review table, the protocol models, the RTL of both levels
(frozen; see below), the self-checking testbench with its reference model, constraints for func, shift and
capture, and the flow from synthesis to GDS at both levels with every stage scripted and saved. The bench's
mutant check passes both bars at both levels and coverage exceeds 98.5% of lines and of branches at both
levels (runs/bench.rst; the sign-off runs of runs/signoff_2.rst pass both again); both are in CI. The routed
netlists are proved equal to the RTL, by the project's equivalence run and by the sign-off command. The reset crossing
of both resets is clean since the bypass of `reset_sync` is built from its own cells. Scan shift through
all 148 chains, BIST through AXI4-Lite and the four-state reset check pass on the final netlists. The
project's own checks (floorplan, layout metrics, flat timing, scan shift, BIST on the netlist, IR at 1.25
times, reset) are written and each was seen to fail on bad inputs (runs/checks.rst). The last CI run, on the
landed commit 589b9eb, passed in 5,187 s.

RTL freeze: the RTL is frozen from commit b709464 (doc/plan.rst, RTL freeze). After it an RTL change needs a
reason from a report, a review or a failing test; the one made since is listed there. The derived die is
832.572 x 604.260 um (503,090 um2).

Open, each listed with its figure in `signoff/pending`:

- Routing is not clean at either level. The partition leaves 13,014 violations in pin channels 1 and 2 at
  macro row 2 (runs/partition_route_3.rst); the top leaves 33,671 in the band, mostly on M6 around downlink
  buffers 1 and 2, where each downlink's 515 pins enter below the macros on the south edge, and where the
  top's 34,073 hold buffers stand (runs/top_route_2.rst, design review L1). LVS finds the route's shorts
  (362 in the partition, one of them VDD to VSS).
- Timing misses at both levels. Both clock trees are about 20 levels deep, so the 5% derate falls on most of
  their latency: hold repair took 8.63% of the partition's cell area and 12.24% of the top's (limit 7%), and
  every input whose earliest arrival is the mean clock arrival needs buffers. The next change is a common
  trunk ahead of a shallower tree at each level (design review L3, L4). Setup misses by 108 ps in the
  partition and by 223 ps on the crossbar's outputs into partition 0; flat timing shows -386.5 ps from the
  partitions' inner clock against the top's mean.
- Gate-level simulation: the sign-off runs of this pass stopped at the first edges, on the bench's AXI check
  and on the RTL's assertions, which judged state that no reset had reached yet in runs from random and
  all-ones starts. Both are bench fixes (commits b4dd3ba and e8f3733). Run by hand on the synthesized top,
  every test then passes from every start but bist from seed 2 and all ones (a counter at 0x6128 reads 4,
  expected 2 to 3); the partition's gate-level check, run alone after the fixes, shows the same and passes
  22 of 24. The bist miss follows the start state and reproduces on the RTL from the same starts (partition
  2's drop counter of queue 1 counts one drain drop that the model does not expect). The starts reseed the
  bench's traffic too, so it may be a drain-drop case that the default seeds never reach; not yet read.
- The top's whole sign-off run: the first of this pass was killed for lack of memory when the partition's
  run was started beside it; the second had printed 24 checks by 02:50 and was in its timing audits (sdc,
  constrained, exceptions), which take about two hours a mode at the top's 5,300 ports, run one mode after
  another beyond two at a time, and so outlast a session. The top needs a whole run started at the head of
  a session, with nothing beside it.
- IR at 1.25 times the workload (own check) could not be measured: it reads the flow's extraction, which
  refuses the faulty layouts. The sign-off command's IR at the workload's power passes at the partition.
- The test-mode timing of functional inputs assumes that the tester drives them 2 ns after their group's edge
  (constraints/voq_group/test_ports.sdc); a neighbour that drove them from its own flop at the edge would
  need that statement revisited.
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
| `rtl/` | RTL: `common/` (package and wrappers), `port/` (partition), `top/`, `macros/` (our macro models), `asap7/` (the kit's clock gate and reset bypass for synthesis) |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the crossbar and the partition pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage and level settings |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/`, `tests/` | the project's own checks |
| `runs/` | run table and run records |
