# kingklip-rxq

kingklip-rxq is the receive descriptor queue manager of one port of a 2x200GbE
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues through a 4-way, 1,024-entry MAC and VLAN filter, hands the frame a
prefetched receive descriptor, issues one 160-bit DMA command, and writes the
completed descriptor back to the host ring once the data write is
acknowledged. The block is one flat level, `kingklip_rxq`, with 11 SRAM
macros, built for 850 MHz on a seven-metal ASAP7 stack (M8 and M9 removed)
that the project derives from the installed platform.

![routed layout](runs/slot_share.png)

## Targets and results

Figures come from the runs named, on the commits named. Slack is at the
slow corner (SS, 0.63 V, 100 C) for the standard cells, with 5% OCV and
the specification's uncertainty. The SRAM macros have one typical Liberty
view and none at SS or FF, so every corner times them from that view with
their cell delays derated by 0.90 early and 1.10 late. The setup, hold and
power figures below rest on that view and are therefore estimates.
The routed figures come from the current RTL (3ac1294) laid out by the flow
of 2023a8a with the report fix of c74bfb4 ([slot share](runs/slot_share.rst)),
and from the whole sign-off run on that database (`signoff run
signoff/kingklip_rxq.toml -D flow_build=... -j 14 --record`, from a clone
of 648a097, 100 minutes), which wrote `runs/signoff.csv` and ended
`SIGNOFF OPEN`. Rows that name an earlier run give its figures. The design
is not signed off.

| target (the specification's) | measured | run, commit |
|---|---|---|
| one frame every two cycles (`bench_frame_interval_cycles` at most 2.0) | 2.000 with no discard at the 57-cycle workload round trip on the RTL and on both netlists of the routed database (gatesim passes `workload` from all four starts) | bench `+test=workload`, [slot share](runs/slot_share.rst), 3ac1294 |
| accept to command at most 9 cycles (`bench_command_latency_cycles`) | 8 | bench `+test=latency`, same run |
| about 50,000 logic cells; `FETCH_SLOTS` from 16 to 48 nearest to it | 122,048 logic cells at 32 slots, so `FETCH_SLOTS` = 16; 129,980 at 16 with the current RTL (signoff's size check passes against its bound of 1.5 times the planned 100,000 logic cells) | [trial synthesis](runs/trial_synthesis.rst), RTL of 1a7cf7d; size check of the whole sign-off run, 3ac1294 |
| sustained rate at the supported host fetch round trip (`8 * (S - 4) - 32`, 64 cycles at 16 slots) | met at the workloads' 57 cycles at all 16 traffic phases, and by a busy queue beside 16 slow queues at 57 cycles (16 slots) and 288 cycles (48 slots). Listed misses: `slots` (32 queues that turn a line together) loses 26 to 34 frames at every phase; at the supported round trip `workload` loses 1 frame at 2 of 16 phases and the busy queue 1 to 8 at 10 of 16 phases (16 slots) and 110 to 241 at every phase (48 slots, 320 cycles); at 32 slots and 172 cycles the busy queue loses up to 13 at 9 of 10 phases; `queues` loses 1 or 2 frames at 10 of 16 phases | Interface, Rates; Verification, Frames lost, on 2d94cd2, whose bench output 3ac1294 repeats line for line |
| outline 4:1 at 52% utilization, fixed at RTL freeze | die 480.60 x 123.39 um (59,301 um2), core 476.28 x 119.07 um, as recorded at freeze (5367451). Utilization 57.98% at the end of the flow: the floorplan check passes, 0.02 point inside its 6-point band | `check_floorplan` on the final database, [slot share](runs/slot_share.rst), 3ac1294 |
| core_clk 850 MHz | met, as an estimate: signoff's slack check reads +1.8 ps at SS (`cached_count` to `any_pressed`), +227.3 ps at TT and +327.1 ps at FF, after the ECO's 129 Vt swaps; -45.6 ps as routed on 22 endpoints, +2.1 ps at the end of global route | [slot share](runs/slot_share.rst), 3ac1294 |
| hold at the fast corner | missed, as an estimate: -1.7 ps at FF on 1 of 42,902 endpoints, the data input `wd_in[39]` of a descriptor macro, in both modes (`signoff/pending`); +21.7 ps at SS | same |
| pcie_clk 500 MHz | estimated +799.3 ps routed | [slot share](runs/slot_share.rst), 3ac1294 |
| global route without overflow | met: the first route ends with no overflow after 2 of 30 extra iterations, and the incremental routes raise no congestion warning (GRT-0115) | [slot share](runs/slot_share.rst), 3ac1294 |
| clean DRC and LVS | the detailed router ends with no violation after ten iterations and `check_antennas` finds none; signoff's drc (258 rules) and lvs pass | same |
| grid on M6 and M7 only, sized against 3% IR | the own check, which also counts the via landings, reads M6 7.0%, M7 24.1% of the track length | `check-grid-share` on the final database, 3ac1294 |
| 16 scan chains, 15 on core_clk within 5% | 15 x 1,389 to 1,390 flops, 80 on pcie_clk; the scan shift simulation passes 64 bits through each of the 16 chains (20,916 flops) of the final netlist | floorplan check and `check-scan-shift` on the final database, 3ac1294 |
| SLVT at most 25% of instances | 7.4% of 154,000 logic cells (11,402) | `check-slvt-share`, 3ac1294 |
| clock slew at most 60 ps at TT (signoff's clocks check) | passes: 36.6 ps worst, every clock item in both modes; port register skew within budget | whole sign-off run, 3ac1294 |
| skew and insertion delay (own report) | core_clk 282.8 to 410.1 ps at the registers (127.3 ps spread), macros 301.9 to 372.9 ps; pcie_clk 60.5 to 75.5 ps | `check-clock-tree`, 3ac1294 |
| static IR drop at most 3% per rail, power, slew and capacitance | IR 2.63% on VDD (18.4 mV), 1.40% on VSS; estimated power 86.3 mW at the workload; capacitance passes at every corner. Slew misses: 5 pins over the 320 ps limit at SS, worst 434.6 ps, and 1 at TT and FF (`signoff/pending`) | sign-off ir, power and electrical checks, 3ac1294 |
| nothing above M7 | no shape above M7 and no unknown layer in the GDS | `check-gds-layers`, 3ac1294 |

## Status

The design is not signed off. The current RTL (3ac1294) mends the
doorbell fence, which was 64 low whenever the held doorbells straddled a
multiple of 64, and the short-queue rule, under which a busy queue at 48
slots took every slot that freed while slow queues ran dry. It also moves
the slot lookup of a fetch response to the port's tag, which removes the
path that failed setup on f5ded4e, and narrows the per-queue lines-ahead
counts, which brings the utilization back inside the floorplan check.
The bench cases for both faults (parts of `doorbells` and `single`, and
`make bench-slots48`) fail on ce84d29 and pass on this RTL.

The flow of 2023a8a laid 3ac1294 out ([slot share](runs/slot_share.rst)):
global route ends with no overflow, the detailed route is clean after ten
iterations, the ECO's 129 Vt swaps bring setup from -45.6 ps as routed to
an estimated +1.8 ps at SS, and the utilization is 57.98%, so the
floorplan check passes. Two misses remain that the ECO stage cannot mend,
since it only swaps cells in place: hold at FF (-1.7 ps, estimated, at a
descriptor macro's data input) and slew on 5 pins at SS (worst 434.6 ps
against 320 ps). Both need a routed ECO that inserts buffers and stand in
`signoff/pending`.

The whole sign-off run on that database ended `SIGNOFF OPEN`: 21 checks
pass (size, design, structure, equiv, crossings, drc, rtl, lvs,
parasitics, corners, grid, placement, constrained, clocks, sdc, power,
macros, ir, routing, exceptions and goals), and every failing item stands
on a pending row: slack (hold at FF), electrical (slew), and bench,
gatesim, coverage and mutants on `slots`. Setup at SS passes at +1.8 ps.
The goals on frame interval (2.0) and command latency (8) are met.

Closed:

- Specification, interface, integration notes and review table (R1 to R17).
- Murphi models of the messages and of the pipeline (`make model`): four runs
  pass, three fail and stay in as the listed misses of `doc/models.rst`.
- RTL of every unit at `FETCH_SLOTS` = 16, lint-clean, read by Verilator and
  Yosys `read_slang`. RTL freeze: the RTL of commit 5367451; a later RTL
  change needs a reason from a report, a review or a failing test. The
  demand hold (merge 4d5b301, for the failing run `workload`), the
  pipelined reclaim check (73731e6, for a placed path of -126.3 ps), the
  doorbell fence with the slot and short-queue rules (f5ded4e), their
  repair (2d94cd2, for the failing cases above and the setup miss) and the
  narrower lines-ahead counts (3ac1294, for the floorplan check) are such
  changes.
- Doorbells never act on a ring enabled after they were taken, given the
  one-cycle bound of the Interface document (Doorbells), at every lap of
  the doorbell count.
- The seven-metal platform and its subset check; constraints by mode, which
  pass `signoff run --early` in CI; the floorplan and scan check on placed
  databases, and on the final database of 3ac1294.
- Setup at SS, TT and FF on the final database of 3ac1294 (signoff's slack
  check, estimates on the typical-only SRAM views), and the floorplan check.
- The flow from RTL to GDS and the hand-off views (`make views`): no
  overflow, no routing violation, no antenna violation.
- Every own check passes on the final database of 3ac1294 with its failing
  case failing (`make -k own-checks own-checks-fails`).
- CI (`.ci/run`, empty HOME) passed all 13 steps on fresh clones of
  313c72c (`NUM_CORES=6`) and 3ac1294 (`NUM_CORES=3`), beside layout runs.
  Later commits change documents, run records and `signoff/pending` only.

Open:

- Hold at FF (-1.7 ps on one endpoint) and slew (5 pins at SS, 1 at TT
  and FF) on the final database (`signoff/pending`). A routed ECO that inserts
  buffers is not in the flow yet.
- Bench run `slots` fails (`signoff/pending`): 32 queues that turn a line
  within one frame interval lose 26 frames, since 12 prefetch slots cannot
  fetch their lines in time and none of the queues is short; it fails at
  every traffic phase, and at 48 slots too (8 frames, the listed miss of
  `make bench-slots48`). Closing it needs a cache that holds a second line
  for each queue, or more prefetch slots.
- The sustained rate at the supported round trip (Interface, Rates): at 16
  slots and 64 cycles `workload` loses 1 frame at 2 of 16 traffic phases
  and a busy queue beside 16 slow queues 1 to 8 frames at 10 of 16; at 48
  slots and 320 cycles that busy queue loses 110 to 241 frames a phase; at
  32 slots and 172 cycles up to 13 at 9 of 10 phases; and `queues` loses 1
  or 2 frames at 10 of 16 phases at its own round trip. At these round
  trips the busy queue's demand and the slow queues' staged lines need
  about as many lines in flight as the prefetch slots hold, and no rule
  for short queues that was tried holds both 288 and 320 cycles at 48
  slots ([slot share](runs/slot_share.rst), Short-queue rule). These are
  listed misses.
- Because `slots` fails, signoff cannot judge coverage and mutants. CI
  runs both (`signoff-coverage`, `signoff-mutants`), and both report open
  on their pending rows until `slots` passes. The mutant and coverage
  figures of the Verification document come from a copy of an earlier RTL
  in which the failing zero-discard checks only print, and were not rerun.

The block is flat, so there is no flat timing across a hierarchy to check.

## Building

The flow needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
Verilator, Icarus Verilog, KLayout, Python 3 and, outside CI, Rumur (`apt-get install rumur`) for the
protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the bench at 48 fetch slots, the reset check and its failing case, the stack check and its failing case, the flow through global placement with its checks and their failing cases, the floorplan check and its failing case, and early sign-off on the placed database |
| `make platform` | derives the seven-metal platform into `build/platform/asap7_7m` |
| `make synth` | synthesis through ORFS on the derived platform |
| `make place` | floorplan, taps, power grid, scan swap, global placement, scan stitch and detailed placement |
| `make layout` | the clock tree, global and detailed route, the ECO stage, fill, the final database, netlist and SPEF, and the GDS |
| `make views` | the hand-off views: GDS, LEF abstract, a Liberty timing model per corner, netlist, SPEF and SDC |
| `make signoff` | the layout and views, the own checks and their failing cases, the floorplan check and every sign-off check |
| `make own-checks` | the own checks alone, on `$(FLOW_BUILD)/final.*` |
| `make model` | the two Murphi models (outside CI, about nine minutes) |
| `make signoff-bench` | `signoff run signoff/kingklip_rxq.toml --only lock,design,bench` |
| `make bench-slots48` | the twelve bench runs with the design at 48 fetch slots; `slots` is a listed miss there (`BENCH_MISSES`) |
| `make signoff-mutants`, `make signoff-coverage` | the mutant and coverage checks, which need every bench run to pass |

Make `build/` a link to a folder that you keep, because a stage reruns only
when the content of its inputs changes. CI starts from an empty `build/`.

## Documents

The specification is in `doc/`: the plan (`plan.rst`), the ports, words and
registers (`interface.rst`), integration notes (`integration.rst`), the review
table (`design_review.rst`), the protocol models (`models.rst`) and the test
plan (`verification.rst`). Run records are in `runs/`.
