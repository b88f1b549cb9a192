# kingklip-rxq

kingklip-rxq is the receive descriptor queue manager of one port of a 2x200GbE
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues through a 4-way, 1,024-entry MAC and VLAN filter, hands the frame a
prefetched receive descriptor, issues one 160-bit DMA command, and writes the
completed descriptor back to the host ring once the data write is
acknowledged. The block is one flat level, `kingklip_rxq`, with 11 SRAM
macros, built for 850 MHz on a seven-metal ASAP7 stack (M8 and M9 removed)
that the project derives from the installed platform.

![routed layout](runs/margin_route.png)

## Targets and results

Figures come from the runs named, on the commits named. Slack is at the
slow corner (SS, 0.63 V, 100 C) for the standard cells, with 5% OCV and
the specification's uncertainty. The SRAM macros have one typical Liberty
view and none at SS or FF, so every corner times them from that view with
their cell delays derated by 0.90 early and 1.10 late. The setup, hold and
power figures below rest on that view and are therefore estimates.
The routed figures come from the current RTL (73731e6: the demand hold of
merge 4d5b301 and the pipelined reclaim check), rebuilt from an empty build
folder and routed clean with a 40 ps setup margin at global route, twenty
detailed-route iterations and a Vt-swap ECO ([margin, twenty iterations and
the Vt ECO](runs/margin_route.rst); flow of f1b0c0c to the detailed route,
3cd9764 for the ECO and after it). One whole sign-off run ran on that
database (`signoff run signoff/kingklip_rxq.toml -D flow_build=build/flow
-j 11 --record`, from the work tree at 7b3fa81, 86 minutes; its lines are
in the record, under Whole sign-off run) and wrote `runs/signoff.csv`.
The flow of 2023a8a (outline kept as fixed at RTL freeze, scan order along
the clock tree's leaves, 30 global-route iterations, a slew round in the
ECO) was then rebuilt from an empty build folder through GDS ([fixed
outline](runs/fixed_outline.rst)); rows that name that run give its
figures, the others still the margin route's. Only part of sign-off has
run on it (see Status). Earlier figures, where given, name their own run.
The design is not signed off.

| target (the specification's) | measured | run, commit |
|---|---|---|
| one frame every two cycles (`bench_frame_interval_cycles` at most 2.0) | 2.000 with no discard at the 57-cycle workload round trip on the RTL; the netlists of the first route predate the demand hold and lose 2 frames | bench `+test=workload`, `signoff run ... --only lock,design,bench` on the current RTL; [first route](runs/first_route.rst), bdcf66b |
| accept to command at most 9 cycles (`bench_command_latency_cycles`) | 8 | bench `+test=latency`, same run |
| about 50,000 logic cells; `FETCH_SLOTS` from 16 to 48 nearest to it | 122,048 logic cells at 32 slots, so `FETCH_SLOTS` = 16; 119,342 at 16 with the current RTL (signoff's size check passes against its bound of 1.5 times the planned 100,000 logic cells) | [trial synthesis](runs/trial_synthesis.rst), RTL of 1a7cf7d; [placement timing](runs/placement_timing.rst); size check in [first route](runs/first_route.rst) |
| supported host fetch round trip | 64 cycles stated at 16 slots (`8 * (16 - 4) - 32`), at which `workload` loses 1 frame at 8 of the 16 traffic phases, a listed miss; workloads at 57; at 57 cycles `workload` and `queues` pass at all 16 traffic phases, but 32 queues that turn a line together (`slots`) lose frames at every phase | Verification document, Round trip and phase sweep, and Phase sweep of the demand hold |
| outline 4:1 at 52% utilization, fixed at RTL freeze | recorded at freeze (5367451): die 480.60 x 123.39 um (59,301 um2); now die 484.92 x 124.47 um, core 480.60 x 120.15 um (60,358 um2), since the floorplan sizes the core from the cell area and the reasoned RTL changes after the freeze grew it by 1.8%: the goal on `die_area_um2` fails and stands in `signoff/pending`; 55.5% routed | [margin, twenty iterations and the Vt ECO](runs/margin_route.rst), sign-off goals |
| core_clk 850 MHz | met by the flow, as an estimate: routed and extracted, after the ECO's 6 Vt swaps, +0.3 ps at SS, no endpoint failing; -13.6 ps on 16 endpoints as routed, +36.0 ps at the end of global route, +9.3 ps after the clock tree. signoff's slack check on this database: see Status. On the margin route signoff's slack check passed every item in both modes at SS, TT and FF | [fixed outline](runs/fixed_outline.rst), 2023a8a; sign-off slack on 3cd9764 ([margin route](runs/margin_route.rst)) |
| hold at the fast corner | estimated +2.0 ps routed and extracted (flow report); on the margin route signoff's hold items passed in both modes at every corner | [fixed outline](runs/fixed_outline.rst), 2023a8a |
| pcie_clk 500 MHz | estimated +799.9 ps routed | [fixed outline](runs/fixed_outline.rst), 2023a8a |
| global route without overflow | met on the flow of 2023a8a: the first route ends with no overflow after 9 of 30 extra iterations, and neither incremental route after the repair rounds raises the congestion warning (GRT-0115) or writes a congestion report; the routed figures below predate this flow (64 gcells after the first route and 94 at the end of the stage on the margin route) | [fixed outline](runs/fixed_outline.rst), 2023a8a |
| clean DRC and LVS | the detailed router ends with no violation after nine iterations and `check_antennas` finds none; signoff's drc and lvs have not run on this database. On the margin route signoff's drc found nothing on the 128 of 637 windows that its deck ran on and lvs found no open or short | [fixed outline](runs/fixed_outline.rst), 2023a8a; [margin route](runs/margin_route.rst) |
| grid on M6 and M7 only, sized against 3% IR | the own check, which also counts the via landings, reads M6 7.0%, M7 24.1% of the track length; the rails keep one via stack in 3 straps of their supply | `check-grid-share` on the final database, [fixed outline](runs/fixed_outline.rst), 2023a8a |
| 16 scan chains, 15 on core_clk within 5% | 15 x 1,351 to 1,352 flops, 80 on pcie_clk; the scan shift simulation passes 64 bits through each of the 16 chains (20,353 flops) of the final netlist | floorplan check and `check-scan-shift` on the final database, [fixed outline](runs/fixed_outline.rst), 2023a8a |
| SLVT at most 25% of instances | 7.6% of 144,734 logic cells (11,065) | `check-slvt-share`, [fixed outline](runs/fixed_outline.rst), 2023a8a |
| clock slew at most 60 ps at TT (signoff's clocks check) | passes: every clock item in both modes | sign-off clocks check of [margin, twenty iterations and the Vt ECO](runs/margin_route.rst) |
| skew and insertion delay (own report) | core_clk 276.6 to 398.8 ps at the registers (122.1 ps spread), macros 298.4 to 384.6 ps; pcie_clk 59.8 to 75.8 ps | `check-clock-tree`, [fixed outline](runs/fixed_outline.rst), 2023a8a |
| static IR drop at most 3% per rail, power | IR 2.63% (18.4 mV), within the limit; estimated power 86.3 mW at the workload (macros 46.7, clock 9.8, leakage 1.8 mW) | sign-off ir and power checks, same database |
| nothing above M7 | no shape above M7 and no unknown layer in the GDS | `check-gds-layers`, [fixed outline](runs/fixed_outline.rst), 2023a8a |

## Status

The design is not signed off. The whole sign-off run on the routed
database ([margin, twenty iterations and the Vt
ECO](runs/margin_route.rst), RTL of 73731e6, flow of 3cd9764) ended
`SIGNOFF OPEN`: 22 checks pass (lock, size, structure, design, equiv, drc,
rtl, grid, lvs, placement, crossings, parasitics, slack, corners, power,
exceptions, constrained, clocks, sdc, macros, ir, routing), and bench,
coverage, mutants, gatesim, electrical and goals stand open. Every item
that fails is open on its row of `signoff/pending` with its figure: the
`slots` run (bench, both gate-level netlists, and coverage and mutants,
which stop on it), 20 slew pins at SS (6 at TT, 5 at FF), and the outline
goal (`die_area_um2` 60,358 um2, at most 59,302). Goals: the frame
interval (2.0) and the command latency (8) are met.

The flow of 2023a8a was rebuilt from an empty build folder through GDS
([fixed outline](runs/fixed_outline.rst)): the floorplan keeps the outline
fixed at RTL freeze (core 476.28 x 119.07 um, die 480.60 x 123.39 um), the
scan enable tree bounds each net to 24 loads within 50 um, the clock tree
stage orders each scan chain's leaf groups nearest first from its scan
input, global route allows 30 congestion iterations, and the ECO has a
slew round. Global route ends with no overflow; the detailed route is
clean after nine iterations; setup is an estimated +0.3 ps at SS after the
ECO's 6 Vt swaps (-13.6 ps as routed), hold an estimated +2.0 ps at FF; by
the flow's reading no pin is over its slew limit at SS or FF. The own checks pass on its final
database (scan shift, reset-x, clock tree, SLVT share, grid share, GDS
layers; their failing cases were not run again on it) and so does the
floorplan check. Of sign-off, only goals, electrical and slack were
started on it (`--only goals,electrical,slack -j 11`), and were stopped
after 41 minutes, before any reported. The whole sign-off run on it, which would show whether
the outline goal and the slew items now pass, has not run.

Closed:

- Specification, interface, integration notes and review table (R1 to R17).
- Murphi models of the messages and of the pipeline (`make model`): four runs
  pass, three fail and stay in as the listed misses of `doc/models.rst`.
- RTL of every unit at `FETCH_SLOTS` = 16, lint-clean, read by Verilator and
  Yosys `read_slang`. RTL freeze: the RTL of commit 5367451; a later RTL
  change needs a reason from a report, a review or a failing test. The
  demand hold (merge 4d5b301, for the failing run `workload`) and the
  pipelined reclaim check (73731e6, for a placed path of -126.3 ps) are
  such changes; the pass above is on 73731e6.
- The seven-metal platform and its subset check; constraints by mode, which
  pass `signoff run --early` in CI; the floorplan and scan check, on placed
  and routed databases.
- The flow from RTL to GDS and the hand-off views (`make views`), rebuilt
  from an empty build folder in about 3.2 hours of stage time at twelve threads: the
  detailed route ends with no violation, LVS finds no open or short,
  signoff's DRC finds nothing on the windows it ran, and IR is 2.63%
  (426ac54 database; ir passes on 3cd9764's).
- Timing at 850 MHz: the ECO on the routed database swaps Vt alone (87
  cells, one of them the launch register of the last failing path) and
  keeps every wire (checked by its swap step, whose failing case is `make
  check-eco-swaps-fails`); setup +0.5 ps and hold +3.6 ps, both estimates,
  and signoff's slack check passes.
- Every own check passes on the final database with its failing case
  failing (`make -k own-checks own-checks-fails`), and the floorplan check
  passes on it.
- CI (`.ci/run`, empty HOME) passed all 10 steps on fresh clones of
  687db1b, c65e275, 4a181ba, ecd6c41, a882f84, 1c01636, 9da22a1 and
  f1b0c0c, and all 12 steps (coverage and mutants added) on 35b6fb7 and
  on 2023a8a (`NUM_CORES=3`, beside the flow's rebuild; on 2023a8a, 101
  minutes). Later commits change `signoff/pending`, `runs/` and this file
  only.

Open:

- Timing is met with an estimated +0.3 ps at SS on the fixed outline (+0.5
  on the margin route), the design's whole margin. Setup loses 49.6 ps from
  global route to the routed database there (+36.0 to -13.6 ps; about 90 on the
  margin route); the ECO's Vt swaps recover it.
- Electrical slew: 20 pins over 320 ps at SS (6 at TT, 5 at FF); 8 of them
  are inputs of the scan enable tree's second level, up to 0.44 ns.
- Sign-off of the fixed outline: the flow of 2023a8a ends global route
  with no overflow (64 and 94 overflowed gcells on the margin route) and
  routes clean, but the whole sign-off run on its database, which would
  judge the outline goal and the slew items, has not run.
- The outline grew 1.8% past the one recorded at RTL freeze, so the goal
  on `die_area_um2` fails.
- Bench run `slots` fails (`signoff/pending`): 32 queues that turn a line
  within one frame interval lose 30 frames, since 12 prefetch slots cannot
  fetch their lines in time; the gate-level runs of both netlists lose the
  same 30. Closing it needs a cache that holds a second line for each
  queue, or more prefetch slots. `workload` passes on the RTL and on both
  netlists.
- Because `slots` fails, signoff cannot judge coverage and mutants. CI
  runs both (`signoff-coverage`, `signoff-mutants`, from 35b6fb7), and
  both report open on their pending rows until `slots` passes. On a copy in which the three failing zero-discard
  checks only print, the bench catches 29 of 30 and 19 of 20 mutants and
  covers 99.8% of lines and 99.6% of branches (`doc/verification.rst`,
  Mutants); that copy predates the demand hold.
- signoff's DRC deck ran on 128 of the die's 637 windows (its own sample);
  the other windows were not checked in this pass.

The block is flat, so there is no flat timing across a hierarchy to check.

## Building

The flow needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
Verilator, Icarus Verilog, KLayout, Python 3 and, outside CI, Rumur (`apt-get install rumur`) for the
protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the reset check and its failing case, the stack check and its failing case, the flow through global placement with its checks and their failing cases, the floorplan check and its failing case, and early sign-off on the placed database |
| `make platform` | derives the seven-metal platform into `build/platform/asap7_7m` |
| `make synth` | synthesis through ORFS on the derived platform |
| `make place` | floorplan, taps, power grid, scan swap, global placement, scan stitch and detailed placement |
| `make layout` | the clock tree, global and detailed route, the ECO stage, fill, the final database, netlist and SPEF, and the GDS |
| `make views` | the hand-off views: GDS, LEF abstract, a Liberty timing model per corner, netlist, SPEF and SDC |
| `make signoff` | the layout and views, the own checks and their failing cases, the floorplan check and every sign-off check |
| `make own-checks` | the own checks alone, on `$(FLOW_BUILD)/final.*` |
| `make model` | the two Murphi models (outside CI, about nine minutes) |
| `make signoff-bench` | `signoff run signoff/kingklip_rxq.toml --only lock,design,bench` |
| `make signoff-mutants`, `make signoff-coverage` | the mutant and coverage checks, which need every bench run to pass |

Make `build/` a link to a folder that you keep, because a stage reruns only
when the content of its inputs changes. CI starts from an empty `build/`.

## Documents

The specification is in `doc/`: the plan (`plan.rst`), the ports, words and
registers (`interface.rst`), integration notes (`integration.rst`), the review
table (`design_review.rst`), the protocol models (`models.rst`) and the test
plan (`verification.rst`). Run records are in `runs/`.
