# Flatworm-VOQ

Flatworm-VOQ is the four-uplink circuit-slot VOQ port group of a hybrid-fabric AI ToR switch, built from RTL
to GDS in ASAP7 at 1.475 GHz. Four downlinks enter on the south edge at 512 bits a cycle, a 4x4 dual
round-robin crossbar with bounded exhaustive service moves whole frames to four hardened `uplink_port`
partitions, and each partition queues them per destination ToR in 32 SRAM macros and drains one queue
cut-through into each slot of the optical circuit switch calendar. The chip's 512-bit ring crosses the top
in two pipeline stages. Scan shifts on five staggered phases, and every macro has our own March BIST behind
AXI4-Lite.

![voq_group routed](doc/images/voq_group.png)

The top `voq_group` as routed in Drain fix 1 (RTL of commit d85131c): the four partitions above the south
band with the downlink buffers, the crossbar, the calendar and the registers. The partition's picture,
`doc/images/uplink_port.png`, is of its layout of Drain fix 1 too.

## Targets and results

The RTL of commit d85131c (the drain engine's withdrawal and page-crossing fixes) is laid out at both levels
in Drain fix 1, with the flow of commit 8fab17c, whose stage keys the current flow still matches, and every
figure below is of those layouts: the partition's from its whole sign-off run,
Sign-off 9, the top's from its whole run, Sign-off 10, and the project's own checks on the same databases.
Neither level is signed off. Figures that rest on the macros' typical-only models are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 677.9 ps (1.475 GHz), slack at least 0 | partition: -4.0 ps at SS on 3 in_data ends (Sign-off 9; the flow's extraction reads +1.1 ps), met at TT and FF and in shift and capture; top: -230.6 ps at SS on 2,522 ends (the crossbar's output registers into partition 0's in_data), -19.3 ps at TT on 3 ends (Sign-off 10); flat across the hierarchy -240.2 ps at SS and -13.9 ps at TT, met in shift and capture | open at both levels |
| Hold | slack at least 0 in every mode and corner | partition: met at SS, TT and FF in every mode (Sign-off 9); top: -4.4 ps at FF in func (7 ends, dl1_data into downlink 1's port registers) and -7.0 ps at FF in capture (4 ends, the crossbar into partition 3's in_data), shift met (Sign-off 10); flat across the hierarchy func -16.5 ps at FF and -6.9 ps at TT (ring stage 2 into ring_out_data), capture -11.1 ps at FF | partition met, top open |
| Uplink line rate in the workload | 100% | 100.00 (bench `workload`, RTL, and the command's gate-level runs) | met |
| Downlink acceptance in the workload | 100% | 100.00 (bench `workload`) | met |
| Cells per partition | about 69,000 | 72,611 synthesized at NUM_QUEUES = 15 (Drain fix 1) | 5.2% over the estimate |
| Cells in the top | about 33,000 (planned 70,000, the plan, Levels and units) | 74,382 synthesized, with the downlink port registers | off the specification's estimate, 6% over the plan |
| Partition utilization | 62% | 62% routed (Drain fix 1) | met |
| Channels between partitions | at most 12 um | 11.964 um | met |
| Outline | about 1.4:1, die area at most 505,000 um2 | 832.572 x 605.880 um, 504,439 um2 (1.37:1); the command's goals check passes | met |
| Scan chains | at most 1,200 flops, balanced | partition 32 x 689-690, top 20 x 1,127-1,128, ordered by the clock tree; all 148 shift with the staggered clocks on the final netlists, and BIST through AXI4-Lite and the four-state reset check pass on them (Sign-off 10) | met |
| SLVT share | at most 28% of cells | partition 17.65%, top 15.11% (Drain fix 1) | met |
| Hold buffers | under 7% of cell area in every mode | partition 4.32%, top 10.55% (all modes together) (Drain fix 1) | partition met, top missed |
| Layers | partitions M1-M5, top to M7, M8-M9 power | as set | met by the flow settings |
| Routing | clean | both levels route with 0 violations in the first call (Drain fix 1); the command's routing and LVS checks pass on the partition (Sign-off 9), and routing, DRC and LVS on the top (Sign-off 10) | met |
| Power at the workload | none of its own (IR rests on it) | partition 173.1 mW (sign-off, B) | estimate |
| IR drop | sign-off: top 1.6%, partition 0.8% at the workload's power; project's check 2.0% and 1.0% at 1.25 times, func and shift | top: the command reads VDD 1.63% and VSS 1.64% at the outer buses' repeaters in the channel near x = 629 um (Sign-off 10); project's check 6.25% func and 6.00% in the top's shift window, at the band's pin channel near x = 349 um and the outer buses' repeaters near x = 629 um (Sign-off 10); partition: the command's ir check passes (Sign-off 9), project's check 1.44% func (at the input port buffers on its south edge) and 0.84% shift (Drain fix 1) | sign-off partition met; project's check open at both levels |
| Clock insertion | partition 300 ps, whole 500 ps at SS (plan) | partition 459.5 ps at most, 428.6 ps mean (Drain fix 1); top's registers 675.6 ps at most, 642.8 ps mean; partitions' registers up to 702.1 ps (Sign-off 10) | missed |
| Port skew | within 33.9 ps of the mean at every corner | the command's clocks check passes on the partition (B); at the top it failed on the layout of Sign-off 8 (ring stage 1 up to 54.3 ps from the mean at SS) and did not finish on this one, since its timing audit ran past the 180-minute time-out (Sign-off 10); the project's layout check reads the partitions' clk pins up to 70.3 ps after the top's port registers' mean at SS | partition met, top open |
| Sign-off | SIGNOFF PASS | top of Drain fix 1: SIGNOFF FAIL, 21 checks pass, among them bench 16 of 16, gatesim 24 of 24, mutants, DRC, LVS, routing and goals; open: slack, electrical, ir, clocks; failed: sdc, exceptions and constrained, whose timing audit ran past the 180-minute time-out, and levels, since no partition run has judged its GDS to a verdict (Sign-off 10); partition of the current RTL: 20 checks pass, among them bench 15 of 15, gatesim 24 of 24, equiv, LVS and routing, and slack fails by 4.0 ps (Sign-off 9, whose mutants, DRC and timing audits had not reported); the partition's bench, coverage and mutants pass with its new list of twelve runs (Sign-off 10); the partition of B signed off (Sign-off 7) | open at both levels |

## What is closed and what is open

Closed: the specification and interface, the review table, the protocol models, the RTL of both levels,
the self-checking testbench with its reference model, constraints for func, shift and capture, and the flow
from synthesis to GDS at both levels with every stage scripted and saved. The drain engine withdraws a held
first flit in the first window cycle in which the deferral rule no longer lets its frame start, then starts
nothing more in that window, and crosses into a page that the writer has just linked without waiting for its
lookup (review rows C11 to C14); the bench's `held_first` and `line_rate_queues` fail on the RTL before these
fixes and pass after them, and the bench passes 26 of 26 runs. The flow gate reads the modes and scenes as
the flow's stages do and is seen to fail on an unlisted top hold miss (Drain fix 1). Both levels of that
RTL route with 0 violations. The partition's whole run on it passes the 20 checks that had reported,
gate-level runs 24 of 24 among them, and misses setup by 4.0 ps on three `in_data` ends (Sign-off 9). The
top's whole run on it gives SIGNOFF FAIL and passes 21 checks, among them gate-level runs 24 of 24, DRC, LVS, routing and mutants, and the
scan shift, BIST and four-state reset checks pass on the final netlists of both levels (Sign-off 10). The
protocol models pass in `make model` in 255 s. The hand-off (`make handoff`) and the pin tables with their
ring check were written from earlier layouts (Hand-off 1, integration notes).

Open, each listed with its figure in `signoff/pending`:

- Setup in the partition: -4.0 ps at SS on three `in_data` ends into the ingress registers, where the
  flow's extraction reads +1.1 ps (Sign-off 9). A setup margin in the ECO closed it and opened a hold miss
  of 2.1 ps on another `in_data` end, so it was not taken (Partition ECO 1).
- Setup at the top: -230.6 ps at SS on 2,522 ends and -19.3 ps at TT (Sign-off 10). The misses cross the
  band over about 350 um: the crossbar's registers into partitions 0 and 3, the downlink buffers' read
  registers into the crossbar, and the partitions' `cfg_rdata` into the register file at the west end
  (review row L18). Fixing the crossbar's output inverters at its edges cured the first class and made the
  second worse by 156 ps, so it was not taken (Top route 4).
- Hold at the top: -4.4 ps at FF in func (7 ends, `dl1_data` into downlink 1's port registers) and -7.0 ps
  in capture (4 ends, the crossbar into partition 3), by the command with the partitions' views; flat
  timing reads func hold -16.5 ps at FF on `ring_out_data` from ring stage 2, which the command meets
  (Sign-off 10).
- Electrical at the top: slew over 0.32 ns on 187 pins at SS, up to 0.700 ns, among them the outer buses'
  repeaters.
- The top's sdc, exceptions, constrained and clocks checks: their timing audit of func at SS ran past the
  command's 180-minute time-out in the whole run, with other runs on the machine (Sign-off 10). Alone on
  the layout of Sign-off 8 the first three passed and clocks failed on port skew (ring stage 1 up to 54.3 ps
  from the mean, against 33.9 ps). The project's check reads the partitions' clk pins up to 70.3 ps after
  the top's port registers' mean at SS.
- Clock insertion at both levels: 459.5 ps in the partition against 300 ps, because the tree builder
  branches two ways a level (Clock trees 2), and up to 702.1 ps for the whole against 500 ps.
- The top's hold cells, 10.55% of cell area against 7%.
- Static IR drop. The command's top ir check reads VDD 1.63% and VSS 1.64% against 1.6%, at the outer
  buses' repeaters in the channel near x = 629 um. The project's check, with the bumps as sources at 1.25
  times the workload, reads 6.25% at the top (func) against 2.0% and 1.44% in the partition against 1.0%.
- The top's detailed route takes 66 minutes, about half of it in one single-threaded phase on the nets into
  the outer buses' repeaters in the channels, and the ECO's route repeats it (CI time 1). CI therefore
  stops the top at detailed routing; a whole CI run of this form has not been made here. The band's route
  has little margin (about 15,700 global-route overflow markers), and the flow's last detailed-route round,
  which clears and routes again the nets of remaining violations, has not yet run on a real violation.
- Six mutants survive the partition's sign-off bench (Sign-off 10) and three the top's, and need better
  tests.
- Release 1.0: no release run has been made yet.
- The sign-off command takes at most twelve bench runs, so both levels' lists leave out `line_rate`,
  `slot_after_drop` and the second seeds of `ready_random` and `line_rate_queues`, which `make bench-rtl` runs.
- The bench's remaining weaknesses (Bench on the RTL): its estimate of a downlink buffer's occupancy is exact
  only in the incast run, and from the ports a partition that takes flits while its logic is in reset is
  caught only when the gap exceeds about 9 cycles.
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
finish (Sign-off 10); alone on the layout of Sign-off 8 the four checks that rest on them took 8,225 s.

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
