# Flatworm-VOQ

Flatworm-VOQ is the four-uplink circuit-slot VOQ port group of a hybrid-fabric AI ToR switch, built from RTL
to GDS in ASAP7 at 1.475 GHz. Four downlinks enter on the south edge at 512 bits a cycle, a 4x4 dual
round-robin crossbar with bounded exhaustive service moves whole frames to four hardened `uplink_port`
partitions, and each partition queues them per destination ToR in 32 SRAM macros and drains one queue
cut-through into each slot of the optical circuit switch calendar. The chip's 512-bit ring crosses the top
in two pipeline stages. Scan shifts on five staggered phases, and every macro has our own March BIST behind
AXI4-Lite.

![voq_group routed](doc/images/voq_group.png)

The top `voq_group` as routed in Drain fix 2 (RTL of commit f117823): the four partitions above the south
band with the downlink buffers, the crossbar, the calendar and the registers. The partition's picture,
`doc/images/uplink_port.png`, is of its layout of Drain fix 2 too.

## Targets and results

The RTL of commit f117823 (the drain engine's lookup of a newly opened slot's queue) is laid out at both
levels in Drain fix 2, with the flow of commit 24f8b3f (the only flow change since, in commit 69f1915,
removes a detailed-route round that neither layout reached), and every figure below is of those layouts: the
partition's from its whole sign-off runs, Sign-off 11 and, on the bench of commit 8a1d377, Sign-off 13,
which both give SIGNOFF PASS, the top's from its whole sign-off run, Sign-off 12 (configuration of commit
92b32f0), and the project's own checks on the same databases. The bench has since gained two cases and a
corrected reference model (commits up to 8f7118b), on which the command's bench and mutant checks ran
alone. The top is not signed off: its setup, slew and the command's IR model stay open. Figures that rest on the macros'
typical-only models are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 677.9 ps (1.475 GHz), slack at least 0 | partition: +5.4 ps at SS, met at TT and FF and in shift and capture (Sign-off 11); top: -363.0 ps at SS on 2,423 ends (the downlink buffers' read registers into the crossbar and the crossbar's output registers into the partitions), -137.6 ps at TT on 35 ends, and -15.7 ps at FF and -4.9 ps in shift at SS on one end each, `u_crossbar.g_out[0].captured[29]` into `u_port0/in_data[29]` (Sign-off 12); flat across the hierarchy -382.7 ps at SS, -147.2 ps at TT, -22.9 ps at FF and -15.3 ps in shift | partition met, top open |
| Hold | slack at least 0 in every mode and corner | partition: met at SS, TT and FF in every mode, +6.8 ps at FF (Sign-off 11); top: met in every mode and corner, +0.1 ps at FF in func (Sign-off 12); flat across the hierarchy met in every mode and corner, +5.6 ps at FF | met |
| Uplink line rate in the workload | 100% | 100.00 (bench `workload`, RTL, and the command's gate-level runs) | met |
| Downlink acceptance in the workload | 100% | 100.00 (bench `workload`) | met |
| Cells per partition | about 69,000 | 72,778 synthesized at NUM_QUEUES = 15 (Drain fix 2) | 5.5% over the estimate |
| Cells in the top | about 33,000 (planned 70,000, the plan, Levels and units) | 74,382 synthesized, with the downlink port registers | off the specification's estimate, 6% over the plan |
| Partition utilization | 62% | placed at 62%, 63% of the core after routing (Drain fix 2) | met at placement |
| Channels between partitions | at most 12 um | 11.964 um | met |
| Outline | about 1.4:1, die area at most 505,000 um2 | 832.572 x 605.880 um, 504,439 um2 (1.37:1); the command's goals check passes | met |
| Scan chains | at most 1,200 flops, balanced | partition 32 x 689-690, top 20 x 1,127-1,128, ordered by the clock tree; all 148 shift with the staggered clocks on the final netlists, and BIST through AXI4-Lite and the four-state reset check pass on them (Drain fix 2) | met |
| SLVT share | at most 28% of cells | partition 13.56%, top 17.22% (Drain fix 2) | met |
| Hold buffers | under 7% of cell area in every mode | partition 6.43%, top 9.82% (all modes together) (Drain fix 2) | partition met, top missed |
| Layers | partitions M1-M5, top to M7, M8-M9 power | as set | met by the flow settings |
| Routing | clean | both levels route with 0 violations in the first call (Drain fix 2); the command's routing, DRC and LVS checks pass on the partition (Sign-off 11); the command's routing, DRC and LVS checks pass on the top (Sign-off 12) | met |
| Power at the workload | none of its own (IR rests on it) | partition 173.1 mW (sign-off, B) | estimate |
| IR drop | sign-off: top 1.6%, partition 0.8% at the workload's power; project's check 2.0% and 1.0% at 1.25 times, func and shift | top: the command's ir check reads VDD 10.97% and VSS 10.26% with each partition's current at one node a strap (Sign-off 12, a 'tool:' row); project's check 6.71% func and 6.17% in the top's shift window, at the band's pin channel near x = 349 um (Drain fix 2); partition: the command's ir check passes (Sign-off 11), project's check 1.30% func (at the input port buffers on its south edge) and 0.84% shift (Drain fix 2) | sign-off partition met; project's check open at both levels |
| Clock insertion | partition 300 ps, whole 500 ps at SS (plan) | partition 434.6 ps at most, 399.3 ps mean; top's registers 673.3 ps at most, 650.4 ps mean; partitions' registers up to 693.4 ps (Drain fix 2) | missed |
| Port skew | within 33.9 ps of the mean at every corner | partition: 28.8 ps at SS, the command's clocks check passes (Sign-off 11); top: the command's clocks check passes (Sign-off 12); the project's layout check reads the partitions' clk pins up to 47.1 ps after the top's port registers' mean at SS (Drain fix 2), against 70.3 ps on Drain fix 1 | met by the command; the project's check open at the top |
| Sign-off | SIGNOFF PASS | partition of Drain fix 2: SIGNOFF PASS, 27 checks pass, among them slack, clocks, sdc, exceptions, constrained, DRC, LVS, mutants and gate-level runs 24 of 24 (Sign-off 11, and again on the bench of commit 8a1d377 in Sign-off 13); top of Drain fix 2: SIGNOFF FAIL with 22 checks passed (Sign-off 12); DRC, LVS, routing, levels, gate-level runs 24 of 24 and every item of sdc, exceptions, constrained and clocks pass, and slack, electrical and ir stay open | partition signed off, top open |

## What is closed and what is open

Closed: the specification and interface, the review table, the protocol models, the RTL of both levels,
the self-checking testbench with its reference model, constraints for func, shift and capture, and the flow
from synthesis to GDS at both levels with every stage scripted and saved. The drain engine withdraws a held
first flit in the first window cycle in which the deferral rule no longer lets its frame start, then starts
nothing more in that window, crosses into a page that the writer has just linked without waiting for its
lookup, and looks up a newly opened slot's queue in the cycle in which it reaches the partition, also while
its read side is stopped (review rows C11 to C15); the bench's `held_first`, `line_rate_queues` and
`slot_after_drop` fail on the RTL before these fixes and pass after them, and the bench passes 28 of 28
runs. Both levels of that RTL route with 0 violations (Drain fix 2). The partition's ECO repairs setup with an
8 ps margin, which covers the gap between the flow's extraction and the command's on its `in_data` ends
(Partition ECO 2), and the partition's whole run gives SIGNOFF PASS with 27 checks (Sign-off 11, repeated on
the bench of commit 8a1d377 as Sign-off 13). Hold is met at the
top in every mode and corner by the command and by flat timing, and the scan shift, BIST, four-state reset
and equivalence checks pass on the final netlists (Drain fix 2). The top's whole run passes DRC, LVS,
routing, levels and every item of sdc, exceptions, constrained and clocks (Sign-off 12). The ECO gives each end that still misses
hold after its rounds a delay cell, and the GDS carries no dates, so that a rebuild gives the same file.
The protocol models pass in `make model` in 255 s. The hand-off (`make handoff`) and the pin tables with their
ring check were written from earlier layouts (Hand-off 1, integration notes).

Open, each listed with its figure in `signoff/pending`:

- Setup at the top: -363.0 ps at SS on 2,423 ends, -137.6 ps at TT, and one end at FF (-15.7 ps) and in
  shift at SS (-4.9 ps) (Sign-off 12). The misses cross the band over about 350 um: the downlink buffers'
  read registers into the crossbar and the crossbar's registers into the partitions (review row L18). This
  layout is worse than Drain fix 1 (-230.6 ps at SS, -19.3 ps at TT) and Sign-off 8 (-232.6 ps). Three
  changes to the top's global route were tried on its clock-tree database (Top setup 1): setup repair on the
  global routes, the outer buses' band legs released from M6 and M7, and length bounds on the bus nets. All
  three together read -329.3 ps at SS at global route against -425.1 ps for Drain fix 2's own, with 16,212
  overflow markers, so none was routed and none is in the flow. What is left is the band's own: more
  horizontal demand than tracks at the buffer macros' pin channels, some 32,000 hold cells because the band's
  launch and capture clocks part near the tree's root, and the downlink buffers' bank select spread over
  350 um. Fixing the crossbar's output inverters at its edges cured the first class on an earlier layout and
  made the second worse by 156 ps (Top route 4). Top setup 2 built the tree again with the band's registers
  behind one delay chain below their clock mux, so that the band's launch and capture clocks share it. With
  setup repair on the global routes and the band legs released, that top routes clean and reads -252.5 ps at
  SS after the ECO in the flow and in flat timing, and the command's slack check reads -248.7 ps at SS on 804
  ends and -75.6 ps at TT, with FF and shift setup met. But the command also finds hold missed by 1.2 ps at FF
  on 26 `dl3_data` ends and slew over its limit on 302 pins, the ring's stage
  registers, left on the mux, come 67.8 ps before the port registers' mean, flat hold misses at the ring's
  outputs (-17.2 ps on 474 ends at FF), and the top's insertion rises to 688.5 ps, so Drain fix 2 stays the layout of record
  and none of these changes is in the flow. With the length bounds as well the route reached -134.9 ps but kept 94
  violations at the two pin channels next to the crossbar's gap. The scripts are in `runs/top_setup_2/`.
- Electrical at the top: slew over 0.32 ns on 267 pins at SS, up to 1.24 ns (Sign-off 12), against 187 pins
  and 0.700 ns on Drain fix 1.
- The top's whole sign-off run on Drain fix 2 (Sign-off 12, 5 h 10 min) ends SIGNOFF FAIL with 22 checks
  passed. Lock, design, size, structure, equivalence, bench 16 of 16, RTL, placement, coverage, crossings,
  gate-level runs 24 of 24, mutants, grid, power, parasitics, corners, LVS, macros, DRC, routing, levels and
  goals pass. Sdc, exceptions, constrained and clocks (port skew included) pass every item and failed only
  on their pending rows, which were then removed; their timing audits ran about three hours each. Slack,
  electrical and ir stay open as listed. The project's layout check reads the partitions' clk pins up to
  47.1 ps after the top's port registers' mean at SS (Drain fix 2), against 34.0 ps.
- Clock insertion at both levels: 434.6 ps in the partition against 300 ps, because the tree builder
  branches two ways a level (Clock trees 2), and up to 693.4 ps for the whole against 500 ps (Drain fix 2).
- The top's hold cells, 9.82% of cell area against 7% (Drain fix 2).
- Static IR drop. The command's top ir check reads VDD 10.97% and VSS 10.26% against 1.6% on Drain fix 2
  (Sign-off 12), at the partitions' mid-height, because it puts each partition's current into one node a
  strap there (its current map gives 4.85 mA on each M5 strap at y = 350.3 um). This is the command's model,
  not the grid, so the row is a 'tool:' row, and the project's check stands in. The installed command is
  still version 1.6d, which Sign-off 12 ran; the check was not run again on it. Sign-off 10's 1.63% counted
  the partitions as drawing nothing (the top's power read 186.4 mW), since their own run had no verdict. The
  project's check, with the bumps as sources at 1.25 times the workload, reads 6.71% at the top (func)
  against 2.0%, up from 6.25% on Drain fix 1, and 1.30% in the partition against 1.0% (Drain fix 2).
- The top's detailed route takes over an hour, much of it in one single-threaded phase on the nets into the
  outer buses' repeaters in the channels, and each route of the ECO repeats it (CI time 1; 4,257 s and
  2,942 s in Drain fix 2, with other runs on the machine). CI therefore stops the top at detailed routing.
  The band's route has little margin (16,891 global-route overflow markers in Drain fix 2). The detailed
  route keeps a further call that ends with more violations, since a route cannot be taken back in the
  session; its last round on the nets of remaining violations took 94 to 747 in Top setup 2 and is out of the
  flow, which changes neither layout of record (both reached 0 before it). The ECO's last hold step has run only on a copy of the routed top of Drain fix
  1, where its route reached 0 violations and was then stopped in that single-threaded phase, before its
  extraction; in Drain fix 2 no end missed hold after the rounds, so it added nothing.
- Mutants that survive the partition's bench. The command's mutants each change one unrolled cell (one page
  and bank of the frame-end table, one queue's lookup), where our hand-made copies had changed every page and
  queue (Bench on the RTL). The `admission` run now ends with a full store whose frame ends fall on every
  place of every page, and `slot_close`'s arrival sweep gives every queue its turn, which catch
  `buffer_manager.sv` 344 (mutant 19) and 189 (mutant 96). The command's bench and mutant checks on the bench
  of commit 8f7118b (`--only bench,mutants`) pass 15 of 15 runs and catch 28 of 30 and 20 of 20 mutants at the
  partition (27 and 19 in Sign-off 13). `buffer_manager.sv` 344 (mutant 32, page 172's bank 7 end bit) and
  184 (mutant 26, queue 8's cursor lookup) survive: we argue that neither can reach the ports, and monitors
  in every bench run and in a scratch case holding 171 pages never saw either change an output; this is
  argued and probed, not proven. At the top the same checks pass 16 of 16 runs and catch 28 of 30 and 19 of 20;
  `port_ingress.sv` 87, `downlink_buffer.sv` 547 and `drain_engine.sv` 579 survive there and were not read
  further (Bench on the RTL).
- Release 1.0: no release run has been made yet.
- The sign-off command takes at most twelve bench runs, so both levels' lists leave out `line_rate`,
  `slot_after_drop` and the second seeds of `ready_random` and `line_rate_queues`, which `make bench-rtl` runs.
- The bench's remaining weaknesses (Bench on the RTL): its estimate of a downlink buffer's occupancy is exact
  only in the incast run, and from the ports a partition that takes flits while its logic is in reset is
  caught only when the gap exceeds about 9 cycles. Its reference model took a new `CAL_LENGTH` one slot
  boundary early and wrapped by modulo; it now follows the interface (Global registers), and the `registers`
  run rewrites the length and an entry while the calendar runs, which the old model fails. The bench's
  32-cycle guard on calendar writes leaves writes within 4 to 32 cycles of a boundary untested.
- The test-mode timing of functional inputs assumes that the tester drives them 2 ns after their group's
  edge (constraints/voq_group/test_ports.sdc); a neighbour that drove them from its own flop at the edge
  would need that statement revisited.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command (`signoff run --only lock,design,bench,coverage,mutants`) at both levels and,
beside it, the flow of both levels at full size through detailed routing. The partition goes on through its
ECO to the final views that the top is laid out on; the top stops at detailed routing, and its ECO runs in
`make signoff`. A gate holds each level's flow report (the partition's final database, the top's routed
one) against `signoff/pending`, the equivalence checker proves the same netlists equal to the RTL, and
`signoff run --early` and the project's floorplan check run on each level once it is placed, with the reset
check on the RTL. `make signoff` rebuilds every level to GDS and runs the
sign-off command in full at each level and the project's checks; `make handoff` writes the hand-off
views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode) and the pin tables, as
the integration notes describe. `make model` runs the protocol models outside
CI. Stages rerun only when the content of their inputs changes; results go to `build/`. `make bench-rtl` runs
every bench test at two seeds in the simulator in about two minutes. The top's whole sign-off run with 14 jobs
peaked above the 47 GB of its machine (Sign-off 5), and with 10 jobs it reached 48.2 GB in six minutes; with
8 jobs it peaked at 46.9 GB of used memory and took 2 h 34 min (Sign-off 7). `make signoff` runs each level
with 4 jobs (`SIGNOFF_CORES`) and builds the top's layout beside the partition's run, which with 8 jobs
peaked at 43.6 GB together (Sign-off 6). On the top of Drain fix 1 the whole run with 8 jobs took
5 h 14 min beside other runs, three of them spent in the single-threaded timing audits, which did not
finish (Sign-off 10); alone on the layout of Sign-off 8 the four checks that rest on them took 8,225 s. The
top's configuration therefore gives the command a patience of 5, and on the top of Drain fix 2 the whole
run with 8 jobs took 5 h 10 min beside other runs, its audits about three hours each (Sign-off 12).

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
