# Flatworm-VOQ

Flatworm-VOQ is the four-uplink circuit-slot VOQ port group of a hybrid-fabric AI ToR switch, built from RTL
to GDS in ASAP7 at 1.475 GHz. Four downlinks enter on the south edge at 512 bits a cycle, a 4x4 dual
round-robin crossbar with bounded exhaustive service moves whole frames to four hardened `uplink_port`
partitions, and each partition queues them per destination ToR in 32 SRAM macros and drains one queue
cut-through into each slot of the optical circuit switch calendar. The chip's 512-bit ring crosses the top
in two pipeline stages. Scan shifts on five staggered phases, and every macro has our own March BIST behind
AXI4-Lite.

![uplink_port routed](doc/images/uplink_port.png)

The partition `uplink_port` from the clean rebuild of commit 979959a (delay cells for hold): four rows of
eight macros, slice m of a row's two banks facing each other across pin channel m, routing in M1 to M5
(runs/signoff_4.rst). The top's picture, from the same build, is `doc/images/voq_group.png`.

## Targets and results

Figures come from the layouts that commit 4bb11f4 builds (a clean rebuild on 2026-12-22, the same layouts
as the rebuild of commit 979959a, since the flow repeats exactly) and the runs that name them: the
partition's whole sign-off run (runs/signoff_4.rst), the top's whole sign-off run and flat timing
(runs/signoff_5.rst), the project's IR check on the top's placement (runs/top_ir_1.rst), the project's layout
checks on that build, and the bench on the RTL. Nothing is signed off. Both layouts still have routing
violations, so every figure that rests on extraction is an estimate, as are figures that rest on the
macros' typical-only models.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 677.9 ps (1.475 GHz), slack at least 0 | sign-off: partition -105.6 ps (753 ends), top -296.3 ps (2,636 ends); flat across the hierarchy -427.1 ps (9,409 ends) | open |
| Hold | slack at least 0 in every mode and corner | sign-off: partition -30.6 ps at SS, -25.0 ps at FF; top -8.1 ps at SS, -10.8 ps at FF; flat -94.9 ps (SS func), -85.4 ps (FF func) | open |
| Uplink line rate in the workload | 100% | 100.00 (bench `workload`, RTL) | met on RTL |
| Downlink acceptance in the workload | 100% | 100.00 (bench `workload`, RTL) | met on RTL |
| Cells per partition | about 69,000 | 72,770 synthesized at NUM_QUEUES = 15 | 5.5% over the estimate |
| Cells in the top | about 33,000 (planned 70,000, doc/plan.rst Levels and units) | 70,436 synthesized | off the specification's estimate, within the plan |
| Partition utilization | 62% | 61.03% placed, 64% routed with hold buffers | met within the check's 60-64% when placed |
| Channels between partitions | at most 12 um | 11.964 um | met |
| Outline | about 1.4:1, die area at most 505,000 um2 | 832.572 x 604.260 um, 503,090 um2 (1.38:1) | met |
| Scan chains | at most 1,200 flops, balanced | partition 32 x 688-689, top 20 x 1,024-1,025; all 148 shift on the final netlists | met |
| SLVT share | at most 28% of cells | partition 26.25%, top 17.01% (routed) | met |
| Hold buffers | under 7% of cell area in every mode | partition 5.69%, top 10.57% (all modes together) | partition met, top missed |
| Layers | partitions M1-M5, top to M7, M8-M9 power | as set | met by the flow settings |
| Routing | clean | partition 11,970 violations, top 13,977 (the sign-off router check: 16,183 markers, 5,593 shorts) | open |
| Power at the workload | no own limit (IR rests on it) | partition 177.5 mW (runs/signoff_4.rst); top 886.7 mW with the partitions at 177.5 mW each (runs/signoff_5.rst) | estimate |
| IR drop | sign-off: top 1.6%, partition 0.8% at the workload's power; own check 2.0% and 1.0% at 1.25 times | sign-off passes the partition's IR; the top's reads 11.03% with the partitions' power drawn at the middle of each strap (a tool row; runs/signoff_5.rst); own check, standing in, on the final layouts: top 8.90%, partition 1.12% (runs/handoff_1.rst) | open |
| Clock insertion | partition 300 ps, whole 500 ps at SS (plan) | partition 401 to 434 ps at SS; the top's own registers 702.8 ps, skew 98.9 ps, port skew 69.7 ps against 33.9 ps (sign-off figures, runs/signoff_5.rst) | missed |
| Sign-off | SIGNOFF PASS | partition: whole run SIGNOFF OPEN, 21 checks pass, 6 open (routing, drc, lvs, slack, clocks, electrical; runs/signoff_4.rst); top: whole run SIGNOFF FAIL, 17 checks pass, 7 open (routing, drc, lvs, slack, clocks, electrical, levels) and 6 failed only on pending rows that the run showed stale, since brought to its figures (runs/signoff_5.rst) | open |

## What is closed and what is open

Closed: the specification and interface, the review table, the protocol models, the RTL of both levels
(frozen; see below), the self-checking testbench with its reference model, constraints for func, shift and
capture, and the flow from synthesis to GDS at both levels with every stage scripted and saved. The bench's
mutant check passes both bars at both levels and coverage exceeds 98.5% of lines and of branches at both
levels (runs/bench.rst; the sign-off runs of runs/signoff_2.rst pass both again); both are in CI. The routed
netlists are proved equal to the RTL, by the project's equivalence run and by the sign-off command. The reset crossing
of both resets is clean since the bypass of `reset_sync` is built from its own cells. Scan shift through
all 148 chains, BIST through AXI4-Lite and the four-state reset check pass on the final netlists. Gate-level simulation by
the sign-off command passes 24 of 24 on the partition's synthesized and final netlists (runs/signoff_4.rst)
and 24 of 24 at the top in its whole run (runs/signoff_5.rst). The sign-off command's sdc, constrained,
exceptions, crossings, equiv, rtl, bench, coverage, mutants, macros, grid, power and corners checks pass at
both levels. The partition pipeline model includes the page rules (design review C3). The
project's own checks (floorplan, layout metrics, flat timing, scan shift, BIST on the netlist, IR at 1.25
times, reset) are written and each was seen to fail on bad inputs (runs/checks.rst). The last CI run, on the
landed commit 4bb11f4, passed in 10,024 s.

RTL freeze: the RTL is frozen from commit b709464 (doc/plan.rst, RTL freeze). After it an RTL change needs a
reason from a report, a review or a failing test; the one made since is listed there. The derived die is
832.572 x 604.260 um (503,090 um2).

Open, each listed with its figure in `signoff/pending`:

- Routing is not clean at either level. The partition leaves 11,970 violations, nearly all at the mouths of
  macro row 3's pin channels 1 and 2, where two rows' read merges, row 3's read registers and their repair
  buffers crowd; vertical tracks across the rows are not short (runs/partition_congestion_1.rst). Wider gaps
  between macro rows (runs/partition_route_4.rst) and a placement region for each row's merge both moved
  the crowding rather than clearing it. The rebuilt top leaves 13,977, almost all in the band's south half.
  LVS finds the route's shorts (386 in the partition, one of them VDD to VSS; 874 at the top).
- Timing misses at both levels. Both clock trees are about 20 levels deep (401 to 434 ps at SS in the
  partition), so the 5% derate falls on most of their latency. Hold repair with the kit's delay cells takes
  5.69% of the partition's cell area (met) and 10.57% of the top's (limit 7%). Setup misses by 105.6 ps in
  the partition and by 296.3 ps at the top, on the downlink valid inputs into the downlink buffers; flat
  timing on the same layouts reads -427.1 ps (a partition's in_ready into the crossbar) and hold -94.9 ps.
  The top's port skew is 69.7 ps against 33.9 ps: ring stage 1's registers are clocked 70 ps early. The
  next change is a common trunk ahead of a shallower tree at each level (design review L3, L4).
- The top's static IR drop. The sign-off command's ir check reads 11.03% (VDD) and 10.70% (VSS) against
  1.6% with the partitions' power (runs/signoff_5.rst), but it draws each hardened partition's power at
  one point on each of its supply straps, the strap's middle, where the partition draws it along the whole
  strap; its figure is that of 7.8 mA through one stack. This row stands open as a tool row
  (`voq_group:ir`, reason starting "tool:"), and the project's own IR check (`make ir-voq_group`), which
  spreads the partitions' power over their straps, stands in for it. The own check also misses: on the
  rebuilt top's placement it reads 6.44% (func, 1.25 times, limit 2.0%) in the band's pin channels, where
  the M8 to M5 stacks (about 10.4 ohm each) are the largest step, and at most 1.35% over the partitions.
  Wider, denser straps in the band bring it to about 2.1% but left 65,428 route violations, so the band
  needs another grid change (runs/top_ir_1.rst). On the final layouts, with the extracted wires counted,
  it reads 8.90% at the top and 1.12% in the partition against 1.0% (runs/handoff_1.rst).
- The flow's stages after extraction (detailed route, ECO, finish, the partition's timing views) time
  without the extracted wires, which the timer sees only once they are read back. The partition's views
  that the top was laid out with are optimistic by about 180 ps (runs/handoff_1.rst); sign-off and flat
  timing read SPEF files and are not affected.
- The top's recorded whole run ended SIGNOFF FAIL only on pending rows that it showed stale (sdc,
  constrained, exceptions, parasitics, ir, record), which are now brought to its figures. Its build lacked
  the partition's own run, so it took the partitions' power as zero; the partition's run was repeated
  after it (SIGNOFF OPEN, same figures) and the top's power, ir and levels checks were run again alone
  (runs/signoff_5.rst). A whole run of the top on the present rows, after the partition's, has not been
  made; the next whole runs go in that order (`make signoff`).
- The bench has known weaknesses (runs/bench.rst, Exit status, seeds, room and resets): its bound on a
  downlink buffer's occupancy is exact only in the incast run and runs up to 751 flits high where frames wait
  in a partition, and from the ports a partition that takes flits while its logic is in reset is caught only
  when the gap exceeds about 9 cycles.
- The test-mode timing of functional inputs assumes that the tester drives them 2 ns after their group's edge
  (constraints/voq_group/test_ports.sdc); a neighbour that drove them from its own flop at the edge would
  need that statement revisited.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command (`signoff run --only lock,design,bench,coverage,mutants`) at both levels, the flow of
both levels at full size through detailed routing and fill, a gate on each level's flow report against
`signoff/pending`, equivalence of the routed netlists with the RTL, `signoff run --early` on each placed
level, and the project's floorplan and reset checks. `make signoff` rebuilds every level to GDS and runs the
sign-off command in full at each level and the project's own checks; `make handoff` writes the hand-off
views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) and the pin tables, as
doc/integration.rst describes. `make model` runs the protocol models outside
CI. Stages rerun only when the content of their inputs changes; results go to `build/`. The top's whole sign-off
run with 14 jobs peaked above the 47 GB of the machine it ran on (two 13 GB syntheses of the mutants check
beside the timing runs) and finished once 24 GB of swap were added; it took about three hours
(runs/signoff_5.rst).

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
