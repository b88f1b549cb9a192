# kingklip-rxq

kingklip-rxq is the receive descriptor queue manager of one port of a 2x200GbE
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues through a 4-way, 1,024-entry MAC and VLAN filter, hands the frame a
prefetched receive descriptor, issues one 160-bit DMA command, and writes the
completed descriptor back to the host ring once the data write is
acknowledged. The block is one flat level, `kingklip_rxq`, with 11 SRAM
macros, built for 850 MHz on a seven-metal ASAP7 stack (M8 and M9 removed)
that the project derives from the installed platform.

![routed layout](runs/doorbell_fence.png)

## Targets and results

Figures come from the runs named, on the commits named. Slack is at the
slow corner (SS, 0.63 V, 100 C) for the standard cells, with 5% OCV and
the specification's uncertainty. The SRAM macros have one typical Liberty
view and none at SS or FF, so every corner times them from that view with
their cell delays derated by 0.90 early and 1.10 late. The setup, hold and
power figures below rest on that view and are therefore estimates.
The routed figures come from the current RTL (f5ded4e: the doorbell fence
and the short-queue and slot rules) laid out by the flow of 2023a8a from an
empty build folder ([doorbell fence](runs/doorbell_fence.rst)), and the
whole sign-off run on that database (`signoff run signoff/kingklip_rxq.toml
-D flow_build=build/flow -j 10 --record`, from the work tree at 8081181),
which wrote `runs/signoff.csv`. Rows that name an earlier run give its
figures. The design is not signed off.

| target (the specification's) | measured | run, commit |
|---|---|---|
| one frame every two cycles (`bench_frame_interval_cycles` at most 2.0) | 2.000 with no discard at the 57-cycle workload round trip, on the RTL and on both netlists of the routed database (gatesim passes `workload`) | bench `+test=workload` and gatesim in the whole sign-off run, [doorbell fence](runs/doorbell_fence.rst), f5ded4e |
| accept to command at most 9 cycles (`bench_command_latency_cycles`) | 8 | bench `+test=latency`, same run |
| about 50,000 logic cells; `FETCH_SLOTS` from 16 to 48 nearest to it | 122,048 logic cells at 32 slots, so `FETCH_SLOTS` = 16; 130,808 at 16 with the current RTL (signoff's size check passes against its bound of 1.5 times the planned 100,000 logic cells) | [trial synthesis](runs/trial_synthesis.rst), RTL of 1a7cf7d; size check of the whole sign-off run, f5ded4e |
| supported host fetch round trip | 64 cycles stated at 16 slots (`8 * (16 - 4) - 32`), at which `workload` loses 1 frame at 8 of the 16 traffic phases, a listed miss; workloads at 57. A busy queue beside 16 queues whose line turns fall together loses none at round trips of 32 to 64 cycles (the second part of `single`; 373 of 5,000 lost before f5ded4e). 32 queues that turn a line together (`slots`) lose 29 frames, a listed miss that the short-queue rule does not clear | Verification document, Round trip and phase sweep, and Phase sweep of the demand hold (on earlier RTL); `+round_trip_percent` runs on f5ded4e, [doorbell fence](runs/doorbell_fence.rst) |
| outline 4:1 at 52% utilization, fixed at RTL freeze | die 480.60 x 123.39 um (59,301 um2), core 476.28 x 119.07 um, as recorded at freeze (5367451); signoff's goal on `die_area_um2` passes. Utilization 58.1% at the end of the flow, 0.1 point past the floorplan check's 6-point band (`signoff/pending`) | [doorbell fence](runs/doorbell_fence.rst), f5ded4e; sign-off goals |
| core_clk 850 MHz | missed, as an estimate: -33.3 ps at SS on 16 endpoints (`response_tag` to `slot_fill_request`) after the ECO's 97 Vt swaps; -58.0 ps as routed, +8.8 ps at the end of global route. signoff's slack check: setup at SS fails with the same figure (`signoff/pending`), setup at TT (+225.6 ps) and FF (+322.7 ps) and both modes' other items pass | [doorbell fence](runs/doorbell_fence.rst), f5ded4e |
| hold at the fast corner | estimated +5.1 ps at FF in signoff's slack check (both modes; +17.7 ps at SS) | whole sign-off run, f5ded4e |
| pcie_clk 500 MHz | estimated +801.2 ps routed | [doorbell fence](runs/doorbell_fence.rst), f5ded4e |
| global route without overflow | met: the first route ends with no overflow after 6 of 30 extra iterations, and the incremental routes after the repair rounds raise no congestion warning (GRT-0115) | [doorbell fence](runs/doorbell_fence.rst), f5ded4e |
| clean DRC and LVS | the detailed router ends with no violation after nine iterations and `check_antennas` finds none; signoff's drc passes on the 128 of 637 windows that its deck ran on, and lvs finds no open or short | [doorbell fence](runs/doorbell_fence.rst), f5ded4e |
| grid on M6 and M7 only, sized against 3% IR | the own check, which also counts the via landings, reads M6 7.0%, M7 24.1% of the track length; the rails keep one via stack in 3 straps of their supply | `check-grid-share` on the final database, [doorbell fence](runs/doorbell_fence.rst), f5ded4e |
| 16 scan chains, 15 on core_clk within 5% | 15 x 1,405 to 1,406 flops, 80 on pcie_clk; the scan shift simulation passes 64 bits through each of the 16 chains (21,159 flops) of the final netlist | floorplan check and `check-scan-shift` on the final database, [doorbell fence](runs/doorbell_fence.rst), f5ded4e |
| SLVT at most 25% of instances | 7.7% of 154,466 logic cells (11,867) | `check-slvt-share`, [doorbell fence](runs/doorbell_fence.rst), f5ded4e |
| clock slew at most 60 ps at TT (signoff's clocks check) | passes: 36.3 ps worst, every clock item in both modes; port register skew within budget | whole sign-off run, f5ded4e |
| skew and insertion delay (own report) | core_clk 286.1 to 434.9 ps at the registers (148.8 ps spread), macros 303.2 to 368.0 ps; pcie_clk 60.3 to 76.0 ps | `check-clock-tree`, [doorbell fence](runs/doorbell_fence.rst), f5ded4e |
| static IR drop at most 3% per rail, power | IR 2.63% on VDD (18.4 mV), 1.40% on VSS; estimated power 88.1 mW at the workload (macros 46.6, clock 10.4, leakage 1.8 mW); no pin over the slew or capacitance limit at any corner | sign-off ir, power and electrical checks, f5ded4e |
| nothing above M7 | no shape above M7 and no unknown layer in the GDS | `check-gds-layers`, [doorbell fence](runs/doorbell_fence.rst), f5ded4e |

## Status

The design is not signed off. The current RTL (f5ded4e) mends two faults
found at the ports: a doorbell taken before a disable, or while its queue was
disabled, moved the tail of the ring enabled after it, and a busy queue
beside 16 queues whose line turns fall together lost frames at the supported
round trip. Both cases are bench runs (parts of `doorbells` and `single`)
that failed on 4669eaa and pass on f5ded4e. The flow of 2023a8a laid it out
from an empty build folder ([doorbell fence](runs/doorbell_fence.rst)):
global route ends with no overflow, the detailed route is clean after nine
iterations, and the ECO's 97 Vt swaps bring setup from -58.0 ps as routed to
an estimated -33.3 ps at SS on 16 endpoints (`response_tag` to
`slot_fill_request`), with hold an estimated +5.1 ps at FF. The utilization
of the fixed outline is 58.1%, 0.1 point over the floorplan check's bound.

The whole sign-off run on that database ended `SIGNOFF FAIL`. 21 checks
pass: lock, size, design, structure, equiv, crossings, grid, lvs, drc,
placement, rtl, power, macros, parasitics, corners, ir, exceptions, clocks,
constrained, sdc and routing. slack failed on setup at SS (-33.3 ps),
which now has a pending row. electrical and goals failed only because
their pending rows (slew, `die_area_um2`) had nothing left to hold, so
those rows are removed: no pin is over the slew limit at any corner, and
the outline goal passes. The run was not repeated with the changed rows.
bench, gatesim, coverage and mutants stand open on the `slots` rows. The
goals on frame interval (2.0) and command latency (8) are met.

The ECO stage chooses its swaps on each routed database, so no ECO script
or patch of an earlier layout is kept.

Closed:

- Specification, interface, integration notes and review table (R1 to R17).
- Murphi models of the messages and of the pipeline (`make model`): four runs
  pass, three fail and stay in as the listed misses of `doc/models.rst`.
- RTL of every unit at `FETCH_SLOTS` = 16, lint-clean, read by Verilator and
  Yosys `read_slang`. RTL freeze: the RTL of commit 5367451; a later RTL
  change needs a reason from a report, a review or a failing test. The
  demand hold (merge 4d5b301, for the failing run `workload`), the
  pipelined reclaim check (73731e6, for a placed path of -126.3 ps), and
  the doorbell fence with the slot and short-queue rules (f5ded4e, for the
  two failing cases above) are such changes.
- Doorbells never act on a ring enabled after they were taken, given the
  one-cycle bound of the Interface document (Doorbells), and a busy queue
  beside queues whose line turns fall together keeps the sustained rate at
  round trips of 32 to 64 cycles.
- The seven-metal platform and its subset check; constraints by mode, which
  pass `signoff run --early` in CI; the floorplan and scan check on placed
  databases.
- The flow from RTL to GDS and the hand-off views (`make views`), rebuilt
  from an empty build folder in about 2.8 hours of stage time at twelve
  threads on f5ded4e: no overflow, no routing violation, no antenna
  violation.
- Every own check passes on the final database of f5ded4e with its failing
  case failing (`make -k own-checks own-checks-fails`).
- CI (`.ci/run`, empty HOME) passed all 12 steps on fresh clones of
  8081181 (`NUM_CORES=3`, 50 minutes) and 27c768c (`NUM_CORES=6`, 47
  minutes), as it did on 2023a8a and 35b6fb7. Later commits change this
  file only.

Open:

- Setup at SS misses by an estimated 33.3 ps on 16 endpoints after the ECO
  (`signoff/pending`, slack). The path reads the returned line's queue
  through the 256:1 select of the per-queue empty flags; the per-queue logic
  that f5ded4e adds spreads the descriptor control. A trial that looks the
  queue up from the port's tag before the response register gave the same
  bench output and removed the group at placement; after the clock tree it
  stood at -6.6 ps on the new port path, against +6.3 ps for f5ded4e, and it
  is not in the tree (Doorbell fence, Timing). The failing-group report of
  the flow now takes a path that starts or ends at a port (`flow/reports.tcl`,
  after the flow that built this database).
- The floorplan check fails on the final database: utilization 58.1%
  against 52% within 6 points (`signoff/pending`, check-floorplan).
- Bench run `slots` fails (`signoff/pending`): 32 queues that turn a line
  within one frame interval lose 29 frames, since 12 prefetch slots cannot
  fetch their lines in time and none of the queues is short; the gate-level
  runs of both netlists lose the same 29. Closing it needs a cache that
  holds a second line for each queue, or more prefetch slots. The
  16-queue `workload` at 64 cycles loses 1 frame at 8 of 16 traffic phases
  in the sweep on earlier RTL, and the short-queue rule leaves it as it was
  at the bench's phase.
- Because `slots` fails, signoff cannot judge coverage and mutants. CI
  runs both (`signoff-coverage`, `signoff-mutants`), and both report open
  on their pending rows until `slots` passes. On a copy in which the three
  failing zero-discard checks only print, the bench caught 29 of 30 and 19
  of 20 mutants and covered 99.8% of lines and 99.6% of branches
  (`doc/verification.rst`, Mutants); that copy predates the demand hold and
  f5ded4e.
- signoff's DRC deck ran on 128 of the die's 637 windows (its own sample);
  the other windows were not checked in this pass.
- The phase sweeps of the Verification document were run on RTL before
  f5ded4e and have not been repeated.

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
