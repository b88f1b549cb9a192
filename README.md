# kingklip-rxq

kingklip-rxq is the receive descriptor queue manager of one port of a 2x200GbE
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues through a 4-way, 1,024-entry MAC and VLAN filter, hands the frame a
prefetched receive descriptor, issues one 160-bit DMA command, and writes the
completed descriptor back to the host ring once the data write is
acknowledged. The block is one flat level, `kingklip_rxq`, with 11 SRAM
macros, built for 850 MHz on a seven-metal ASAP7 stack (M8 and M9 removed)
that the project derives from the installed platform.

![routed layout](runs/stagger_three_route.png)

## Targets and results

Figures come from the runs named, on the commits named. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty.
The routed figures come from the current RTL (73731e6: the demand hold of
merge 4d5b301 and the pipelined reclaim check), routed with one rail via
stack in 3 ([one stack in 3, routed](runs/stagger_three_route.rst); flow of
1c01636 to the clock tree, 9da22a1 to the detailed route, d47c874 after it,
with the ECO stage skipped) and judged by a whole sign-off run on that
database (`signoff run signoff/kingklip_rxq.toml -D flow_build=build/flow
-j 12 --record`, started on d47c874). Earlier figures, where given, name
their own run. The design is not signed off.

| target (the specification's) | measured | run, commit |
|---|---|---|
| one frame every two cycles (`bench_frame_interval_cycles` at most 2.0) | 2.000 with no discard at the 57-cycle workload round trip on the RTL; the netlists of the first route predate the demand hold and lose 2 frames | bench `+test=workload`, `signoff run ... --only lock,design,bench` on the current RTL; [first route](runs/first_route.rst), bdcf66b |
| accept to command at most 9 cycles (`bench_command_latency_cycles`) | 8 | bench `+test=latency`, same run |
| about 50,000 logic cells; `FETCH_SLOTS` from 16 to 48 nearest to it | 122,048 logic cells at 32 slots, so `FETCH_SLOTS` = 16; 119,342 at 16 with the current RTL (signoff's size check passes against its bound of 1.5 times the planned 100,000 logic cells) | [trial synthesis](runs/trial_synthesis.rst), RTL of 1a7cf7d; [placement timing](runs/placement_timing.rst); size check in [first route](runs/first_route.rst) |
| supported host fetch round trip | 64 cycles stated at 16 slots (`8 * (16 - 4) - 32`), workloads at 57; at 57 cycles `workload` and `queues` pass at all 16 traffic phases, but 32 queues that turn a line together (`slots`) lose frames at every phase | Verification document, Round trip and phase sweep, and Phase sweep of the demand hold |
| outline 4:1 at 52% utilization, fixed at RTL freeze | die 480.60 x 123.39 um, core 476.28 x 119.07 um; 51.9% at the floorplan, 53.2% placed, 55.8% routed; a goal on `die_area_um2` | [first route](runs/first_route.rst) |
| core_clk 850 MHz | routed and extracted: -101.9 ps on 103 of 41,784 endpoints, TNS -3.85 ns, without the ECO; -4.9 ps on one endpoint at the end of global route, +7.7 ps after the clock tree, -53.3 ps placed. Worst path `u_classifier.stage4_queue_low` to lane 2's descriptor macro enable | [one stack in 3, routed](runs/stagger_three_route.rst), sign-off slack check |
| hold at the fast corner | routed, extracted: +0.7 ps (flow report); signoff's hold items pass in both modes | [one stack in 3, routed](runs/stagger_three_route.rst) |
| pcie_clk 500 MHz | +800.9 ps routed | [one stack in 3, routed](runs/stagger_three_route.rst) |
| global route without overflow | not met: 51 overflowed gcells after the first route (M2 22, M4 15, M6 14) and 79 at the end of the stage, in the descriptor control's channel, with one rail stack in 3; 956 with every stack, 185 with one in 2 ([stack stagger](runs/stack_stagger.rst)) | [one stack in 3, routed](runs/stagger_three_route.rst) |
| clean DRC and LVS | not met: the detailed router left 101 violations after six iterations (the flow stops it there); signoff's deck finds 3 M2.S.6 and 4 M3.S.6 corner spacing markers, and LVS 11 shorts, all among those violations. The M6.S.1 markers of the corrected-grid route are gone, and no router violation lies near the ring configuration macro's pins | [one stack in 3, routed](runs/stagger_three_route.rst), sign-off drc and lvs |
| grid on M6 and M7 only, sized against 3% IR | the own check, which also counts the via landings, reads M6 7.1%, M7 24.1% of the track length; the rails keep one via stack in 3 straps of their supply | `check-grid-share` on the final database of [one stack in 3, routed](runs/stagger_three_route.rst) |
| 16 scan chains, 15 on core_clk within 5% | 15 x 1,351 to 1,352 flops, 80 on pcie_clk; the scan shift simulation passes 64 bits through each of the 16 chains (20,353 flops) of the final netlist | floorplan check and `check-scan-shift` on the final database of [one stack in 3, routed](runs/stagger_three_route.rst) |
| SLVT at most 25% of instances | 7.8% of 144,469 logic cells | `check-slvt-share`, same database |
| clock slew at most 60 ps at TT (signoff's clocks check) | passes: every clock pin within the limit in both modes (the corrected-grid route had 122.3 ps on 141 pins) | sign-off clocks check of [one stack in 3, routed](runs/stagger_three_route.rst) |
| skew and insertion delay (own report) | core_clk 288.3 to 422.7 ps at the registers (134.4 ps spread), macros 292.0 to 367.5 ps; pcie_clk 60.2 to 75.7 ps | `check-clock-tree`, same database |
| static IR drop at most 3% per rail, power | power: the check's items pass on the workload activity of the final netlist (figure not read); IR: not measured, the run was stopped before its ir check | sign-off run of [one stack in 3, routed](runs/stagger_three_route.rst) |
| nothing above M7 | no shape above M7 and no unknown layer in the GDS | `check-gds-layers`, same run |

## Status

The design is not signed off. The latest whole sign-off run ran on the
routed database of the current RTL ([one stack in 3,
routed](runs/stagger_three_route.rst), RTL of 73731e6, flow of d47c874,
started on d47c874): the run had not ended when this was written; of its checks, lock, size, design, structure, equiv, grid, placement, rtl, crossings, parasitics, corners, exceptions, constrained, clocks, sdc and power passed (the run was stopped in its routing check at the session's end, before ir, routing and the goals), bench, coverage, mutants and electrical stand open on their pending rows, and gatesim, drc, lvs and slack failed only on rows that since changed (below). Every check that fails
there stands in `signoff/pending` with its figure; rows that passed there
were removed.

Closed:

- Specification, interface, integration notes and review table (R1 to R17).
- Murphi models of the messages and of the pipeline (`make model`): four runs
  pass, three fail and stay in as the listed misses of `doc/models.rst`.
- RTL of every unit at `FETCH_SLOTS` = 16, lint-clean, read by Verilator and
  Yosys `read_slang`. RTL freeze: the RTL of commit 5367451, with the outline
  above; a later RTL change needs a reason from a report, a review or a
  failing test. The demand hold (merge 4d5b301) is such a change, for the
  failing run `workload`: it passes all 16 traffic phases, and
  `signoff run ... --only lock,design,bench` on 4d5b301 ends OPEN with
  only `slots` failing.
- The seven-metal platform and its subset check; constraints by mode, which
  pass `signoff run --early` in CI; the floorplan and scan check, on placed
  and routed databases.
- The flow from RTL to GDS and the hand-off views (`make views`): the first
  route reached a GDS, its three timing models and the other views were
  written from it, and every own check passes on it with its failing case
  failing.
- In the whole sign-off run (SIGNOFF FAIL, 15 checks passed), size,
  design, structure, equiv, rtl, crossings, placement, grid, parasitics,
  corners, exceptions, constrained, sdc and macros pass; gatesim fails only
  where the RTL bench fails.
- CI (`.ci/run`, empty HOME) passed all 10 steps on fresh clones of
  687db1b, c65e275 (the grid with the straps moved clear of the rails'
  landings), 4a181ba (tie cells and the second repair round), ecd6c41
  (the pipelined reclaim check; run with `NUM_CORES=6`), a882f84 (one
  rail stack in 2 and the lifted ring configuration macro; `NUM_CORES=6`)
  1c01636 (one rail stack in 3; `NUM_CORES=3`) and 9da22a1 (the detailed route's iteration limit and the ECO's violation limit; `NUM_CORES=3`, beside a detailed route).

Open:

- Detailed route: the flow stops the router after six iterations
  (9da22a1), set for one session's time; it left 101 violations (28,808
  after the third iteration, 2,322 after the fourth), which give the 3
  M2.S.6 and 4 M3.S.6 markers and the 11 LVS shorts. The router's later
  iterations are short, so the next route runs more of them.
- Timing: -101.9 ps on 103 endpoints routed, against -4.9 ps at global
  route, on the paths from the classifier's queue number to the lanes'
  macro enables and the fill decision, across the descriptor control's
  channel. The ECO's detailed route restarted three times on DRT-1231 and
  was still in its first iteration, over the whole die, after an hour; it
  was stopped, and `ECO_SKIP=1` kept the routed database.
- Global route keeps 79 overflowed gcells at the end of its stage (51
  after the first route), in the descriptor control's channel, against the
  specification's none.
- Electrical slew: 71 pins over 320 ps at SS (41 at TT, 42 at FF), worst
  0.53 ns at a placement buffer's input.
- Static IR on the staggered grid, routing rules and the frame-interval goal on the final netlist: the run was stopped in its routing check at the session's end, so these have not reported on this route; their pending rows still describe the earlier route. The power check's items passed with the workload activity of the final netlist; its figure was not read.
- Bench run `slots` fails (`signoff/pending`): 32 queues that turn a line
  within one frame interval lose 30 frames, since 12 prefetch slots cannot
  fetch their lines in time; the gate-level runs of both netlists lose the
  same 30. Closing it needs a cache that holds a second line for each
  queue, or more prefetch slots. `workload` passes on the RTL and on both
  netlists.
- Because `slots` fails, signoff cannot judge coverage and mutants, and
  neither is in CI. On a copy in which the three failing zero-discard
  checks only print, the bench catches 29 of 30 and 19 of 20 mutants and
  covers 99.8% of lines and 99.6% of branches (`doc/verification.rst`,
  Mutants); that copy predates the demand hold.
- RTL freeze stands at 5367451 with the demand hold and the pipelined
  reclaim check as reasoned changes after it; the whole pass above is on
  73731e6.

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
