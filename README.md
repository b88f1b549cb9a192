# kingklip-rxq

kingklip-rxq is the receive descriptor queue manager of one port of a 2x200GbE
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues through a 4-way, 1,024-entry MAC and VLAN filter, hands the frame a
prefetched receive descriptor, issues one 160-bit DMA command, and writes the
completed descriptor back to the host ring once the data write is
acknowledged. The block is one flat level, `kingklip_rxq`, with 11 SRAM
macros, built for 850 MHz on a seven-metal ASAP7 stack (M8 and M9 removed)
that the project derives from the installed platform.

![placed layout](runs/first_full_pass.png)

## Targets and results

Figures come from the runs named, on the commits named. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty.
The RTL of commit 5367451 is the current RTL, frozen by the
[first full pass](runs/first_full_pass.rst).

| target (the specification's) | measured | run, commit |
|---|---|---|
| one frame every two cycles (`bench_frame_interval_cycles` at most 2.0) | the run prints 2.000, but it fails on 2 discards at the 57-cycle workload round trip, so sign-off does not take the figure | bench `+test=workload`, 6a426c3 |
| accept to command at most 9 cycles (`bench_command_latency_cycles`) | 8 | bench `+test=latency`, 6a426c3 |
| about 50,000 logic cells; `FETCH_SLOTS` from 16 to 48 nearest to it | 122,048 logic cells at 32 slots, so `FETCH_SLOTS` = 16; 119,342 at 16 with the current RTL (signoff's size check passes: 129,690 cells in all against its bound of 1.5 times the planned 100,000 logic cells) | [trial synthesis](runs/trial_synthesis.rst), RTL of 1a7cf7d; [placement timing](runs/placement_timing.rst); size check on 6a426c3 |
| supported host fetch round trip | 64 cycles at 16 slots (`8 * (16 - 4) - 32`); workloads at 57 | plan, Throughput against the fetch round trip |
| outline 4:1 at 52% utilization, fixed at RTL freeze | die 480.60 x 123.39 um, core 476.28 x 119.07 um, 51.9% at the floorplan, 53.3% placed, 55.1% after the clock tree (variant EF); a goal on `die_area_um2` in `signoff/kingklip_rxq.toml` | [first full pass](runs/first_full_pass.rst) |
| core_clk 850 MHz | current floorplan: placed -132.1 ps (72 failing endpoints); -19.1 ps after the clock tree and repair (3 endpoints, placement parasitics); -331.4 ps (1,104 endpoints) with global-route parasitics before repair, with 946 overflows. Variant EF: placed -87.3 ps; +7.8 ps after the clock tree and repair (placement parasitics); -250.0 ps with global-route parasitics, +2.8 ps at the end of repair there, and -194.4 ps (139 endpoints) after the incremental route that follows repair | [floorplan channels](runs/floorplan_channels.rst) variant EF; [first full pass](runs/first_full_pass.rst) |
| hold at the fast corner | current floorplan: +5.4 ps after the clock tree (6,017 hold buffers). Variant EF: +5.4 ps after the clock tree (5,253 hold buffers); -78.9 ps with global-route parasitics, closed to its 10 ps margin by 517 more buffers, and -30.6 ps after the incremental route | [first full pass](runs/first_full_pass.rst) |
| pcie_clk 500 MHz | +791.7 ps after the clock tree | [first full pass](runs/first_full_pass.rst) |
| global route without overflow | variant EF: 344 gcell overflows after 5 extra iterations (M2 106, M4 132, M6 104, M5 2), 563 after repair and the incremental route, against 114,916 on the first floorplan; the current floorplan's route probe reads 2,355 against EF's 1,531 | [first full pass](runs/first_full_pass.rst) |
| grid on M6 and M7 only, about 20% of their tracks | M6 18.3%, M7 19.1% (strap and spacing width over the core, flow/pdn.tcl); the own check, which also counts the via landings, reads M6 29.5%, M7 24.1% | [placement timing](runs/placement_timing.rst) run 4 (the grid has not changed since) |
| 16 scan chains, 15 on core_clk within 5% | 15 x 1,295 to 1,296 flops (0.08% spread), 80 on pcie_clk | floorplan check on the placed databases of variant EF and of the current floorplan |
| SLVT at most 25% of instances | 7.0% of all cells after the clock tree | [first full pass](runs/first_full_pass.rst) |
| static IR drop at most 3% per rail | not yet run (no routed design) | |
| nothing above M7 | not yet checked on the design's GDS (no routed design) | |

## Status

The design is not signed off, and no run has completed detailed routing.
This commit holds the specification, the protocol models, the whole RTL at
full size, its testbench, the seven-metal platform script, the flow through
the GDS and hand-off views, and the project's own sign-off checks.

Closed:

- Specification, interface, integration notes and review table (R1 to R17).
- Murphi models of the messages and of the pipeline (`make model`): four runs
  pass, three fail and stay in as the listed misses of `doc/models.rst`.
- RTL of every unit at `FETCH_SLOTS` = 16, lint-clean, read by Verilator and
  Yosys `read_slang`. RTL freeze: the RTL of commit 5367451, with the outline
  above; a later RTL change needs a reason from a report, a review or a
  failing test.
- The seven-metal platform and its subset check; constraints by mode, which
  passed `signoff run --early` on a placed database
  ([placement timing](runs/placement_timing.rst)); the floorplan and scan
  check, which passes on the placed database of the current floorplan.
- Floorplan channels sized by the units' placed area, with the descriptor
  cache's control in one channel west of the four descriptor macros
  ([floorplan channels](runs/floorplan_channels.rst)): the route probe's
  overflow fell from 114,916 to 1,531. Every channel that holds rows now
  also holds a strap of each supply, after CI found rows beside the
  doorbell macro without VDD; that floorplan passes the grid check and the
  floorplan and scan check, and its probe reads 2,355.
- Clock tree with the macro clock pins on the register tree; setup and hold
  meet after repair with placement parasitics (variant EF).
- On a clock-tree netlist of the current RTL, signoff's size, structure,
  equiv, rtl and crossings checks pass, and gatesim fails only on the two
  bench runs that fail on the RTL ([first full pass](runs/first_full_pass.rst)).
- Own checks with a failing case each (`scripts/own_checks.mk`): scan shift
  through every chain of a netlist, four-state reset of the control
  outputs, clock skew and insertion delay, SLVT share, grid share and GDS
  layers. They have run on placed and clock-tree databases only
  ([placement timing](runs/placement_timing.rst)).

Open:

- Global route on variant EF keeps 563 overflows after repair and its
  incremental route, and its setup slack there is -194.4 ps: the incremental
  route after repair undoes most of the repair. That database also has the
  unpowered rows, and the corrected floorplan has been taken through the
  clock tree (-19.1 ps setup, +5.4 ps hold) but not yet through global
  route. Detailed routing, the ECO
  stage, fill, the GDS, the views, power, IR drop and the whole sign-off run
  in both modes have not run on the design.
- Bench runs `workload` and `slots` fail (`signoff/pending`); the other ten
  pass (`make signoff-bench` on 6a426c3). The workloads run at 57 cycles,
  90% of the supported 64, where `workload` loses 2 frames in its sustained
  window and `slots` loses 18 frames of new queues after a traffic shift and
  11 of a busy queue beside slow queues. No demand window setting closes
  either run (Verification, Demand window sweep): that needs more prefetch
  slots than 16, a shorter supported round trip, or an RTL change to the
  prefetch rule.
- The same sweep found a write-back check failure of `single` at two
  demand window margins that the bench does not use, not yet traced
  (Verification, Demand window sweep).
- Coverage and mutants can't be judged by signoff while a bench run fails,
  since both checks need every run to pass first, so they are not in CI yet
  (`make signoff-mutants`, `make signoff-coverage`). On a copy in which the
  three failing zero-discard checks only print, the bench catches 29 of 30
  and 19 of 20 mutants and covers 99.8% of lines and 99.6% of branches.
  Two survivors stay (`doc/verification.rst`, Mutants): no reclaim for a
  waiting prefetch, which the Interface document allows, and bit 4 of one
  queue's frame count, which needs 16 frames a window on that queue.
- CI: `.ci/run` on a fresh clone of 6a446d8, with an empty HOME and four
  threads, passed all 10 steps in about 56 minutes, most of it in
  synthesis and global placement (the specification's aim is 20 minutes).
  The run before it, on bc7d2dc, had failed `ci-flow` on VDD rails beside
  the doorbell macro cut off from the grid, and `ci-flow-fails` on a broken
  case that no longer made its macros overlap; 7c15b08 fixed both
  ([first full pass](runs/first_full_pass.rst)). The databases of variant
  EF in that record come from the flawed floorplan.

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
