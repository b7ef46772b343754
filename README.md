# Flatworm-VOQ

Flatworm-VOQ is the four-uplink circuit-slot VOQ port group of a hybrid-fabric AI ToR switch, built from RTL
to GDS in ASAP7 at 1.475 GHz. Four downlinks enter on the south edge at 512 bits a cycle, a 4x4 dual
round-robin crossbar with bounded exhaustive service moves whole frames to four hardened `uplink_port`
partitions, and each partition queues them per destination ToR in 32 SRAM macros and drains one queue
cut-through into each slot of the optical circuit switch calendar. The chip's 512-bit ring crosses the top
in two pipeline stages. Scan shifts on five staggered phases, and every macro has our own March BIST behind
AXI4-Lite.

![voq_group routed](doc/images/voq_group.png)

The top `voq_group` as routed from commit 38c44bc: the four partitions above the south band with the
downlink buffers, the crossbar, the calendar and the registers (Sign-off 6). The partition's picture,
from the same build, is `doc/images/uplink_port.png`.

## Targets and results

Figures come from the layouts that commit 38c44bc builds (Sign-off 6): the partition's whole
sign-off run, the top's sign-off checks run alone (routing, LVS, slack, clocks, electrical, parasitics,
goals, levels, power and IR; the top's DRC, bench, mutants and gate-level checks were not run on these
layouts), flat timing across the hierarchy, the project's layout and IR checks, and the bench on the
RTL. Later commits change only documents and `signoff/pending`. Nothing is signed off. Figures that rest on
the macros' typical-only models are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 677.9 ps (1.475 GHz), slack at least 0 | partition sign-off +1.5 ps (met at SS, TT and FF); top sign-off -199.3 ps at SS (1,346 ends, the crossbar's output registers into the partitions' in_data), -1.5 ps at TT; flat across the hierarchy -203.7 ps at SS (4,641 ends), -0.5 ps at TT (1 end), +71.3 ps at FF | partition met, top open |
| Hold | slack at least 0 in every mode and corner | partition sign-off -22.4 ps at SS, -19.2 ps at TT, -21.2 ps at FF (in_data into the ingress registers); top sign-off met at every corner and mode; flat met at SS and TT in every mode and at FF in func and capture, -3.5 ps on 2 ends at FF in shift | open |
| Uplink line rate in the workload | 100% | 100.00 (bench `workload`, RTL and the command's gate-level runs of the partition) | met |
| Downlink acceptance in the workload | 100% | 100.00 (bench `workload`) | met |
| Cells per partition | about 69,000 | 72,571 synthesized at NUM_QUEUES = 15 | 5.2% over the estimate |
| Cells in the top | about 33,000 (planned 70,000, the plan, Levels and units) | 74,382 synthesized, with the downlink port registers | off the specification's estimate, 6% over the plan |
| Partition utilization | 62% | 62.3% routed | met |
| Channels between partitions | at most 12 um | 11.964 um | met |
| Outline | about 1.4:1, die area at most 505,000 um2 | 832.572 x 605.880 um, 504,439 um2 (1.37:1) | met |
| Scan chains | at most 1,200 flops, balanced | partition 32 x 689-690, top 20 x 1,127-1,128, ordered by the clock tree; all 148 shift on the final netlists, and BIST and the four-state reset check pass on them | met |
| SLVT share | at most 28% of cells | partition 16.71%, top 18.15% (routed) | met |
| Hold buffers | under 7% of cell area in every mode | partition 4.69%, top 9.62% (all modes together) | partition met, top missed |
| Layers | partitions M1-M5, top to M7, M8-M9 power | as set | met by the flow settings |
| Routing | clean | both detailed routes end with 0 violations; partition: the command's routing, DRC and LVS checks pass; top: the command's LVS passes, its routing check was stopped before it ended, its DRC was not run | partition met, top open until its checks end |
| Power at the workload | none of its own (IR rests on it) | partition 174.2 mW (sign-off) | estimate |
| IR drop | sign-off: top 1.6%, partition 0.8% at the workload's power; project's check 2.0% and 1.0% at 1.25 times, func and shift | partition: sign-off 0.40%, project's check 0.90% func and 0.84% shift (met); top: project's check 7.78% func and 6.90% in the top's shift window, 1.18% in a partition's window; the command's ir check is a tool row (11.01%, below) | partition met, top open |
| Clock insertion | partition 300 ps, whole 500 ps at SS (plan) | partition 423.4 ps at most, 390.8 ps mean; top's registers 656.8 ps at most, 628.5 ps mean; partitions' registers up to 675.0 ps (project's layout check) | missed |
| Port skew | within 33.9 ps of the mean at every corner | partition 13.7 ps at SS (sign-off, met); top: the project's layout check reads the partitions' clock pins up to 56.1 ps after the mean at SS and 61.5 ps at FF (missed); the command's clocks check was stopped before it ended | partition met, top open |
| Sign-off | SIGNOFF PASS | partition: whole run SIGNOFF FAIL, 23 checks pass, slack open (hold), electrical failed on 8 ports without a buffer, and two rows stale (clocks and DRC passed), since removed; top: no whole run on these layouts | open |

## What is closed and what is open

Closed: the specification and interface, the review table, the protocol models, the RTL of both levels,
the self-checking testbench with its reference model, constraints for func, shift and capture, and the flow
from synthesis to GDS at both levels with every stage scripted and saved. Both levels now route without a
violation: the partition's cells are held to regions by function in the first placement
(Partition route 5), and the band has a port-register strip, wider pin channels and repeated outer
buses (Top route 3). The partition's sign-off run passes routing, DRC, LVS, clocks (port skew
13.7 ps), IR, power, equivalence, crossings, the bench, coverage, mutants and gate-level simulation, and its
setup is met at every corner (Sign-off 6). The routed netlists of both levels are proved equal to the
RTL. The bench ends a failing run with a non-zero exit, draws every test's traffic from `+seed`, holds
`dl_ready` to the interface's 120 of 128 rule and checks that no port takes a transfer at an edge that
clears the logic behind it (Bench on the RTL). The flow's extractions reach the timer, so the partition's
timing views carry its wires (design review L16). The hand-off (`make handoff`), the pin tables with their
ring check and the IR maps are written (Hand-off 1, integration notes).

Changes after the RTL freeze, each with its report: the downlink port register and the crossbar's own reset
count (RTL timing 1, design review C7 to C10, L9, L10), the drain's registered flags (L11), and the
state behind each ready port cleared one edge after its reset (C8).

Open, each listed with its figure in `signoff/pending`:

- Setup at the top: the command reads -199.3 ps at SS on 1,346 ends, from the crossbar's output
  registers into the partitions' in_data across the band, and -1.5 ps at TT on one end. Flat timing reads
  -203.7 ps at SS on 4,641 ends.
- Hold in the partition: -22.4 ps at SS and -21.2 ps at FF on the in_data ports into the ingress
  registers, which the flow's timing reads as met, and on which repair took out eight of the port
  buffers (the electrical miss). The top's hold is met at every corner and mode by the command.
- Clock insertion at both levels: the partition's tree is 16 to 18 levels, 423.4 ps at SS against 300 ps,
  because the tree builder branches two ways a level (Clock trees 2); the whole reaches 675 ps
  against 500 ps. The top's port window: the project's layout check puts the partitions' clock pins 35.5 to
  61.5 ps after the mean of the top's clk_core port registers against 34.0 ps, and the command's clocks
  check was stopped before it ended.
- The top's hold cells, 9.62% of cell area against 7% (33,240 cells, all modes together).
- The top's static IR drop. The project's check reads 7.78% in func and 6.90% in the top's shift window
  against 2.0%, worst at the band's pin channels (x = 349 um, y = 16 to 20 um), where the M8 to M5 stacks
  are the largest step (Top IR 1, Top route 3). The sign-off command's ir check is a tool
  row, because it draws each hardened partition's power at one point on each of its supply straps (the
  strap's middle), where the partition draws it along the whole strap (Top IR 1). The project's
  check stands in.
- The top's sign-off: the command's DRC, bench, coverage, mutants and gate-level checks were not run on
  these layouts, and no whole run of the top has been made on them; its rows for DRC and for the checks
  that were run stand at the figures of Sign-off 6.
- The bench's remaining weaknesses (Bench on the RTL): its estimate of a downlink buffer's occupancy is exact
  only in the incast run, and from the ports a partition that takes flits while its logic is in reset is
  caught only when the gap exceeds about 9 cycles.
- The test-mode timing of functional inputs assumes that the tester drives them 2 ns after their group's
  edge (constraints/voq_group/test_ports.sdc); a neighbour that drove them from its own flop at the edge
  would need that statement revisited.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command (`signoff run --only lock,design,bench,coverage,mutants`) at both levels, the flow of
both levels at full size through detailed routing and fill, a gate on each level's flow report against
`signoff/pending`, equivalence of the routed netlists with the RTL, `signoff run --early` on each placed
level, and the project's floorplan and reset checks. `make signoff` rebuilds every level to GDS and runs the
sign-off command in full at each level and the project's checks; `make handoff` writes the hand-off
views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) and the pin tables, as
the integration notes describe. `make model` runs the protocol models outside
CI. Stages rerun only when the content of their inputs changes; results go to `build/`. `make bench-rtl` runs
every bench test at two seeds in the simulator in about a minute. The top's whole sign-off run with 14 jobs
peaked above the 47 GB of the machine it ran on and finished only with 24 GB of swap (Sign-off 5);
`make signoff` therefore runs each level with 4 jobs (`SIGNOFF_CORES`). The partition's whole run with 8
jobs, beside the top's layout build, peaked at 43.6 GB of used memory without swap and took 50 minutes
(Sign-off 6).

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs a level off), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and rumur. The team's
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
