# kingklip-rxq

kingklip-rxq is the receive descriptor queue manager of one port of a 2x200GbE
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues through a 4-way, 1,024-entry MAC and VLAN filter, hands the frame a
prefetched receive descriptor, issues one 160-bit DMA command, and writes the
completed descriptor back to the host ring once the data write is
acknowledged. The block is one flat level, `kingklip_rxq`, with 11 SRAM
macros, built for 850 MHz on a seven-metal ASAP7 stack (M8 and M9 removed)
that the project derives from the installed platform.

![routed layout](runs/corrected_grid_route.png)

## Targets and results

Figures come from the runs named, on the commits named. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty.
The routed figures come from the RTL of commit 5367451. The current RTL
(73731e6) adds the demand hold (merge 4d5b301), a change made for the failing
bench run `workload`, and the pipelined reclaim check that its placed timing
called for. It has passed the bench and been through global route
([reclaim pipeline, routed](runs/reclaim_pipeline_route.rst), flow of
ecd6c41), and again, with the rails' via stacks thinned to one in 2, through
global route into detailed route ([stack stagger](runs/stack_stagger.rst),
flow of a882f84). No detailed route of it has finished yet. The flow at
1c01636 and later keeps one stack in 3 and has run to its first global
route. The design is not signed off.

| target (the specification's) | measured | run, commit |
|---|---|---|
| one frame every two cycles (`bench_frame_interval_cycles` at most 2.0) | 2.000 with no discard at the 57-cycle workload round trip on the RTL; the netlists of the first route predate the demand hold and lose 2 frames | bench `+test=workload`, `signoff run ... --only lock,design,bench` on the current RTL; [first route](runs/first_route.rst), bdcf66b |
| accept to command at most 9 cycles (`bench_command_latency_cycles`) | 8 | bench `+test=latency`, same run |
| about 50,000 logic cells; `FETCH_SLOTS` from 16 to 48 nearest to it | 122,048 logic cells at 32 slots, so `FETCH_SLOTS` = 16; 119,342 at 16 with the current RTL (signoff's size check passes against its bound of 1.5 times the planned 100,000 logic cells) | [trial synthesis](runs/trial_synthesis.rst), RTL of 1a7cf7d; [placement timing](runs/placement_timing.rst); size check in [first route](runs/first_route.rst) |
| supported host fetch round trip | 64 cycles stated at 16 slots (`8 * (16 - 4) - 32`), workloads at 57; at 57 cycles `workload` and `queues` pass at all 16 traffic phases, but 32 queues that turn a line together (`slots`) lose frames at every phase | Verification document, Round trip and phase sweep, and Phase sweep of the demand hold |
| outline 4:1 at 52% utilization, fixed at RTL freeze | die 480.60 x 123.39 um, core 476.28 x 119.07 um; 51.9% at the floorplan, 53.2% placed, 55.8% routed; a goal on `die_area_um2` | [first route](runs/first_route.rst) |
| core_clk 850 MHz | current RTL with one stack in 2: placed -52.9 ps (71 endpoints), clock tree +23.0 ps, end of global route -28.0 ps (23 endpoints, TNS -0.37 ns), hold +5.5 ps; not yet detail-routed ([stack stagger](runs/stack_stagger.rst), flow of a882f84). With every stack: placed -28.8 ps, clock tree +8.9 ps, global route -5.0 ps on one endpoint ([reclaim pipeline, placed](runs/reclaim_pipeline.rst), [routed](runs/reclaim_pipeline_route.rst)). RTL of 5367451 routed on the corrected grid, extracted: -107.5 ps, TNS -7.43 ns, 225 failing endpoints, without the ECO (its reroute stops on DRT-1231). First route: -249.2 ps, 782 endpoints. Global route: -98.8 ps on one endpoint | [corrected grid, routed](runs/corrected_grid_route.rst), flow of b4b06dd; [first route](runs/first_route.rst) |
| hold at the fast corner | routed, extracted: -0.7 ps on one endpoint (first route: -23.1 ps) | [corrected grid, routed](runs/corrected_grid_route.rst) |
| pcie_clk 500 MHz | +803.1 ps routed | [first route](runs/first_route.rst) |
| global route without overflow | current RTL: with every rail stack, 737 gcell overflows after 5 extra iterations and 956 at the end of the stage, in the middle of the descriptor control's channel on M2, M4 and M6, 790 of 843 gcells on the M7 strap columns, whose stack pads close about a quarter of M4 and M6 ([reclaim pipeline, routed](runs/reclaim_pipeline_route.rst)). With one stack in 2: 393 and 185; a probe of one placement with every stack and with one in 2, 3 and 4 reads 813, 134, 71 and 51; one in 3 on its own placement, 51 at the first route ([stack stagger](runs/stack_stagger.rst)); earlier: 128 gcell overflows after 5 extra iterations, 125 after repair, in the middle of the descriptor cache's channel (946 and 1,145 with the denser M6 straps of df8d6d4) | [first route](runs/first_route.rst) |
| clean DRC and LVS | LVS clean on the corrected grid (the short is gone); DRC: the M6.AUX.3, V6.S.1-2-3 and V6.W.1 markers are gone, 2,006 M6.S.1 markers remain (not yet traced); router: 1 M4 spacing violation at a ring pointer macro pin, where the abutted ring configuration macro's lowest pin stood 48 nm from the lower macro's wide M4 blockage (72 nm needed); the flow lifts that macro 96 nm since 2c799d4, not yet through a finished detailed route | [corrected grid, routed](runs/corrected_grid_route.rst) |
| grid on M6 and M7 only, sized against 3% IR | M6 3.9%, M7 19.1% with 32 nm M6 straps (grid stage of the stack stagger runs); M6 4.5% on the first route (strap and spacing width over the core, `flow/pdn.tcl`); the rails keep one via stack in 3 straps of their supply, which the plan estimates at 3.4 mV of rail drop midway between stacks (not a sign-off figure); the own check, which also counts the via landings, reads M6 9.3%, M7 24.1% | `check-grid-share` on the first routed database |
| 16 scan chains, 15 on core_clk within 5% | 15 x 1,295 to 1,296 flops, 80 on pcie_clk; the scan shift simulation passes 64 bits through every chain of the routed netlist | floorplan check and `check-scan-shift` on the first routed database |
| SLVT at most 25% of instances | 7.4% of logic cells | `check-slvt-share` on the first routed database |
| clock slew at most 60 ps at TT (signoff's clocks check) | 122.3 ps on 141 of 19,516 clock pins (first route: 153.7 ps, 287). The clock tree of `flow/cts.tcl` now reads 0 pins over at its stage estimate, not yet routed | [corrected grid, routed](runs/corrected_grid_route.rst) |
| skew and insertion delay (own report) | core_clk 285.7 to 448.6 ps at the registers (162.9 ps spread), macros 321.6 to 421.6 ps; pcie_clk 60.3 to 85.5 ps | `check-clock-tree` on the first routed database |
| static IR drop at most 3% per rail, power | not measured: signoff's power and IR checks need the `workload` run to pass on the final netlist, and it fails there as on the RTL | signoff run of [first route](runs/first_route.rst) |
| nothing above M7 | no shape above M7 in the first routed GDS | `check-gds-layers` |

## Status

The design is not signed off. The latest whole sign-off run ran on the
routed database of the corrected grid ([corrected grid,
routed](runs/corrected_grid_route.rst), RTL of 5367451, flow of 4a181ba,
sign-off at b4b06dd): SIGNOFF FAIL, 15 checks passed, with routing, DRC and
LVS failing only where `signoff/pending` still listed rows that now pass
(removed since). Every check that fails there stands in `signoff/pending`
with its figure.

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
  and 1c01636 (one rail stack in 3; `NUM_CORES=3`).

Open:

- The current RTL (73731e6, the reclaim check in three stages) has no
  finished detailed route. With every rail stack, the router still had
  about 40,000 violations after three iterations and was stopped
  ([reclaim pipeline, routed](runs/reclaim_pipeline_route.rst)). With one
  stack in 2 it ends global route at -28.0 ps (23 endpoints), hold +5.5 ps,
  185 overflowed gcells, and its detailed route left 100,865, 30,616 and
  28,556 violations after its first three iterations, when it was stopped
  for the session's end ([stack stagger](runs/stack_stagger.rst)). The
  flow now keeps one stack in 3, which has run to the clock tree (+7.7 ps,
  hold +2.9 ps) and a first global route (51 overflowed gcells). Routed timing, the ECO, GDS and a whole
  sign-off run on this RTL are still to come.
- Timing: the corrected-grid route misses setup by 107.5 ps (225
  endpoints) and hold by 0.7 ps (1 endpoint). The ECO stage's detailed
  route stops on DRT-1231 at one scan input, whichever repair it makes, so
  no ECO has reached a GDS yet. Since ecd6c41 the ECO keeps its router log,
  destroys the wires of the nets whose pins DRT-1231 names and routes
  again, at most three times; this has not yet met a DRT-1231.
- DRC: 2,006 M6.S.1 markers on the corrected-grid route. Traced on the
  grid alone: the rails' via stacks land on M6 with 54 nm pads, which stood
  28 nm from the 160 nm M6 straps (the deck asks 32 nm). 9e25401 makes the
  straps 32 nm wide at half the pitch, 92 nm from the pads; a probe of the
  grid-stage database finds no M6 pad within 32 nm of a strap (M6 share
  3.9%). Not yet routed. The router leaves one M4 spacing violation at a
  ring pointer macro pin.
- Electrical slew: 506 pins over 320 ps at SS, worst 0.91 ns at the top of
  the scan_en tree. 9e25401 carries the top of that tree in pairs with
  BUFx12f repeaters and repairs slew at global route against 80% of the
  limit; not yet routed.
- Clock slew at TT: 122.3 ps routed. `flow/cts.tcl` now gives every macro
  clock pin its own leaf buffer and splits leaves wider than 30 um; judged
  at the clock tree stage and global route only.
- Global route overflow in the descriptor control's channel: 956 at the
  end of the stage with every rail stack, traced to the stacks' M4 and M6
  pads at the M7 strap columns. One stack in 2 left 185 at the end of the
  stage; one in 3 (the flow now) left 51 after its first route, not yet
  through the rest of the global route stage. None of the staggered grids has been
  through signoff's IR check; the plan's estimate of the rails' drop
  midway between stacks is 3.4 mV at one in 3.
- Bench run `slots` fails (`signoff/pending`): 32 queues that turn a line
  within one frame interval lose 30 frames, since 12 prefetch slots cannot
  fetch their lines in time. Closing it needs a cache that holds a second
  line for each queue, or more prefetch slots. `workload` passes on the RTL
  with the demand hold; the routed netlists above predate it.
- Because `slots` fails, signoff cannot judge coverage and mutants, and
  neither is in CI. On a copy in which the three failing zero-discard
  checks only print, the bench catches 29 of 30 and 19 of 20 mutants and
  covers 99.8% of lines and 99.6% of branches (`doc/verification.rst`,
  Mutants); that copy predates the demand hold.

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
