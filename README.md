# kingklip-rxq

kingklip-rxq is the receive descriptor queue manager of one port of a 2x200GbE
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues through a 4-way, 1,024-entry MAC and VLAN filter, hands the frame a
prefetched receive descriptor, issues one 160-bit DMA command, and writes the
completed descriptor back to the host ring once the data write is
acknowledged. The block is one flat level, `kingklip_rxq`, with 11 SRAM
macros, built for 850 MHz on a seven-metal ASAP7 stack (M8 and M9 removed)
that the project derives from the installed platform.

![routed layout](runs/macro_clock_route.png)

## Targets and results

Figures come from the runs named, on the commits named. Slack is at the
slow corner (SS, 0.63 V, 100 C) for the standard cells, with 5% OCV and
the specification's uncertainty. The SRAM macros have one typical Liberty
view and none at SS or FF, so every corner times them from that view with
their cell delays derated by 0.90 early and 1.10 late. The setup, hold and
power figures below rest on that view and are therefore estimates.

The layout figures come from the RTL of b1097a4, which is the RTL of this
commit, laid out by `make signoff` from an empty build folder with the flow
of 2d2f10f, which is this commit's flow, at twelve threads ([macro clock
route](runs/macro_clock_route.rst)). The bench figures come from the
testbench of 8eef8ca on the same RTL. The GDS, LEF abstract, Liberty
models, netlist and SPEF of `make views` are those of this layout.
The whole sign-off run with `--record` has not been made on this layout,
so the design is not signed off and `runs/signoff.csv` still holds the
figures of an earlier layout of the same RTL (setup +0.7 ps), against which
signoff's record check would fail. On this layout, signoff ran only its
timing checks (`--only`), and the own checks ran on the final database.
Of those, slack (36 of 36 items, setup and hold in both modes at SS, TT
and FF), electrical (13 of 13), parasitics and corners pass. The clocks,
sdc, constrained and exceptions checks had not ended when this commit was
made.

| target (the specification's) | measured | run, commit |
|---|---|---|
| one frame every two cycles (`bench_frame_interval_cycles` at most 2.0) | 2.000 with no discard at the 57-cycle workload round trip; gatesim passes `workload` on the synthesized and the final netlist | whole sign-off run of 6d0931c on an earlier layout of the same RTL (`runs/signoff.csv`), [macro clock route](runs/macro_clock_route.rst) |
| accept to command at most 9 cycles (`bench_command_latency_cycles`) | 8 | bench `+test=latency`, same run |
| about 50,000 logic cells; `FETCH_SLOTS` from 16 to 48 nearest to it | 122,048 logic cells at 32 slots, so `FETCH_SLOTS` = 16; 129,980 at 16 with the RTL of 3ac1294 (signoff's size check passes against its bound of 1.5 times the planned 100,000 logic cells); synthesis of b1097a4 gives 140,731 standard cells with the flow's own count | [trial synthesis](runs/trial_synthesis.rst), RTL of 1a7cf7d; size check of the whole sign-off run of 6d0931c; [clean checkout route](runs/clean_checkout_route.rst) |
| sustained rate at the supported host fetch round trip (`8 * (S - 4) - 32`, 64 cycles at 16 slots) | met by `workload` at its 57 cycles, by every 16-queue case, by the busy queue at 48 slots and, on full rings, at 32 slots, and by every case with `DEMAND_WINDOW` at the round trip plus 16, at all 16 traffic phases. `single` passes on the final netlist. Listed misses: `slots` (32 queues that turn a line together) loses 25 frames; `busy_queue`, the busy queue beside 16 slow queues with the reset window, loses up to 4 frames at 4 of 16 phases and 1 at its fixed start at 16 slots and 64 cycles, and 1 frame at each of its 6 fixed starts at 32 slots and 192 cycles when the host fills its rings one after another; at 32 slots the busy queue also loses 1 frame at 2 of 16 phases at 160 cycles and up to 3 at 3 of 16 phases at 172 cycles | Interface, Rates; Verification, Frames lost; `make bench-rates16 bench-slots32 bench-slots48` on 8eef8ca; gatesim of the whole sign-off run of 6d0931c on an earlier layout of the same RTL |
| outline 4:1 at 52% utilization, fixed at RTL freeze | die 480.60 x 123.39 um (59,301 um2), core 476.28 x 119.07 um, as recorded at freeze (5367451). Utilization 57.9% at the end of the flow, under the floorplan check's limit of 58% | `check_floorplan` on the final database, [macro clock route](runs/macro_clock_route.rst) |
| core_clk 850 MHz | +1.8 ps at SS with no endpoint failing, the flow's own figure at the end of the flow (0.0 ps TNS); signoff's slack check passes in every mode at SS, TT and FF | [macro clock route](runs/macro_clock_route.rst) |
| hold at the fast corner | +0.9 ps at FF and +22.9 ps at SS, the flow's own figures at the end of the flow; signoff's slack check passes | [macro clock route](runs/macro_clock_route.rst) |
| pcie_clk 500 MHz | estimated +796.5 ps at the end of the flow | [macro clock route](runs/macro_clock_route.rst) |
| global route without overflow | met: the first route ends with no overflow after 5 of 30 extra iterations | [clean checkout route](runs/clean_checkout_route.rst) |
| clean DRC and LVS | not run on this layout. The router leaves no violation on the nets that the routed ECO touched, and its checker reports 531 on the die, those of the route before the ECO | [clean checkout route](runs/clean_checkout_route.rst), [macro clock route](runs/macro_clock_route.rst) |
| grid on M6 and M7 only, sized against 3% IR | the own check, which also counts the via landings, reads M6 7.0%, M7 24.1% of the track length | `check-grid-share` on the final database |
| 16 scan chains, 15 on core_clk within 5% | 15 x 1,389 flops, 80 on pcie_clk; the scan shift simulation passes 64 bits through each of the 16 chains (20,915 flops) of the final netlist | floorplan check and `check-scan-shift` on the final database |
| SLVT at most 25% of instances | 7.4% of 154,328 logic cells (11,469) | `check-slvt-share` |
| clock slew at most 60 ps at TT (signoff's clocks check) | worst 40.6 ps, no clock pin over 60 ps of 20,926, by `scripts/clock_slew.tcl` in the post-route ECO stage. | `scripts/clock_slew.tcl` in the post-route ECO stage; signoff's clocks check had not ended on this layout |
| skew and insertion delay (own report) | core_clk 284.5 to 477.4 ps at the registers (192.9 ps spread), macros 298.9 to 451.2 ps; pcie_clk 61.9 to 78.6 ps | `check-clock-tree` |
| static IR drop at most 3% per rail, power, slew and capacitance | IR drop and power not run on this layout. No pin over the slew limit at SS or FF after extraction in the post-route ECO stage, and signoff's electrical check passes (worst slew 305.8 ps at SS against 320 ps). | signoff `--only` timing checks, [macro clock route](runs/macro_clock_route.rst) |
| nothing above M7 | no shape above M7 and no unknown layer in the GDS | `check-gds-layers` |

The own checks (`make own-checks own-checks-fails`) and the floorplan
check ran on the final database of this layout: every check passes and
every failing case fails.

## Status

The layout of `make` from a clean checkout meets setup at SS, hold at FF,
slew and clock slew at TT in the flow's own figures, and the ECO stages
leave no miss on a net that they changed. It is not signed off: the whole
sign-off run with `--record` on it has not been made, and the bench cases
`slots` and `busy_queue` still lose frames, so the bench, gatesim,
coverage and mutant checks stay open on their pending rows.

The RTL lets a fetch go before a doorbell at the ring pointer port, keeps
the last slot for queues that have nothing only while one waits, and
offers no fetch while a taken fetch claims the last free slot. The rate
cases that lost frames on the RTL of 4e23aac lose none on it, except the
busy queue at 64 cycles at 16 slots, at 160 and 172 cycles at 32 slots, and
at the supported 192 cycles at 32 slots on rings that the host fills one
after another (Verification, Frames lost).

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
  repair (2d94cd2, for failing bench cases and a setup miss), the
  narrower lines-ahead counts (3ac1294, for the floorplan check), the
  slot reserve of one (4e23aac) and the fetch order and slot rules of
  b1097a4 (both for the failing rate cases) are such changes.
- Doorbells never act on a ring enabled after they were taken, given the
  one-cycle bound of the Interface document (Doorbells), at every lap of
  the doorbell count.
- The seven-metal platform and its subset check; constraints by mode, which
  pass `signoff run --early` in CI; the floorplan and scan check on placed
  databases and on the final database.
- The routed ECO stage: slew and hold buffers, a macro's clock moved one
  tree level up where its read data miss setup and its inputs have room,
  and a leaf driver one size up for each clock pin over 60 ps at TT. When
  its first round leaves a router violation beside a new cell, it bars
  that cell's site and starts again on the ECO's database, up to three
  times; later rounds route the nets in and beside a violation again, up to
  round 4. The post-route ECO stage runs the Vt rounds again and stops the
  flow on any setup, hold or slew miss, or clock pin over the limit at TT,
  on a net that the routed ECO changed; `make check-eco-post-fails` shows
  it catching both kinds.
- The layout of the RTL of b1097a4 from RTL to GDS and the hand-off views
  (`make views`): no overflow, no router violation on the routed ECO's
  nets, setup +1.8 ps and hold +0.9 ps at the end of the flow, no pin over
  the slew limit, worst clock slew 40.6 ps at TT, 57.9% utilization.
- Every own check passes on the final database with its failing case
  failing, and so does the floorplan check.
- CI: `.ci/run` on a fresh clone of cf80c1a with an empty home passes
  its 15 steps in 86 minutes on a machine shared with a layout run, far
  above the aim of 20 minutes. The flow through global placement and its
  failing case take 40 minutes of it.

Open:

- The busy queue beside 16 slow queues at the supported round trip with
  the reset `DEMAND_WINDOW` (bench run `busy_queue`, a listed miss on its
  pending row and of `bench-rates16` and `bench-slots32`). At 16 slots and
  64 cycles it loses up to 4 frames at 4 of 16 phases, because slow queues
  of demand 1 fetch their next lines about 256 cycles before they use them
  and those lines hold the slots that a slow queue of demand 0 needs when
  it runs dry. At 32 slots and 192 cycles, on rings that the host fills one
  after another while the frames arrive, it loses 1 frame at each of its 6
  fixed starts (about one start in four from 2,200 to 2,440), because a
  slow queue of demand 1 waits past its slack for a slot while the busy
  queue is short. The earlier rule of [early prefetch
  hold](runs/early_prefetch_hold.rst) and the rule of [deep queue
  hold](runs/deep_queue_hold.rst), which holds deep queues back while few
  slots are free, clear the 16-slot losses; the second leaves the loss at 5
  of the 6 starts at 32 slots, and neither is merged. With `DEMAND_WINDOW`
  at the round trip plus 16 the busy queue loses no frame at 16, 32 and 48
  slots.
- At 32 slots the busy queue with the reset window on full rings loses 1
  frame at 2 of 16 phases at 160 cycles and up to 3 at 3 of 16 phases at
  172 cycles (listed miss `single` of `make bench-slots32`). With
  `DEMAND_WINDOW` at the round trip plus 16 it loses none, as the Interface
  document's Rates section asks of the host.
- Bench run `slots` fails (`signoff/pending`): 32 queues that turn a line
  within one frame interval lose 25 frames at 16 slots, since the prefetch
  slots cannot fetch their lines in time and none of the queues is short,
  and 13 at 48 slots (a listed miss of `make bench-slots48`). Closing it
  needs a cache that holds a second line for each queue, or more prefetch
  slots.
- Because `slots` and `busy_queue` fail, signoff cannot judge coverage and
  mutants. CI runs both (`signoff-coverage`, `signoff-mutants`), and both
  report open on their pending rows. The mutant and coverage figures of the
  Verification document come from a copy of an earlier RTL in which the
  failing zero-discard checks only print, and were not rerun.
- The whole sign-off run of `make signoff SIGNOFF_ARGS=--record` on this
  layout, which judges DRC, LVS, IR drop, power, the netlist checks and
  the record, and writes `runs/signoff.csv` again. Until it passes, the
  record check stands on its pending row.
- Setup (+1.8 ps) and hold at FF (+0.9 ps) close with little margin, and
  rest on the macros' typical view.
- The frames lost in the rate cases depend on where `pcie_clk` stands
  against `core_clk` at the core reset. Every rate phase now holds one
  alignment; other alignments were scanned only at a few starts
  (Verification, Not covered).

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
| `make layout` | the clock tree, global and detailed route, the ECO stage, the routed ECO stage, the post-route ECO stage, fill, the final database, netlist and SPEF, and the GDS |
| `make views` | the hand-off views: GDS, LEF abstract, a Liberty timing model per corner, netlist, SPEF and SDC |
| `make signoff` | the layout and views, the own checks and their failing cases, the floorplan check and every sign-off check; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make check-eco-post-fails` | the post-route ECO's judgement on the routed database with every net listed as changed, and on a clock listing with one pin on a listed net; both must fail |
| `make own-checks` | the own checks alone, on `$(FLOW_BUILD)/final.*` |
| `make model` | the two Murphi models (outside CI, about nine minutes) |
| `make signoff-bench` | `signoff run signoff/kingklip_rxq.toml --only lock,design,bench` |
| `make bench-slots48` | the twelve bench runs with the design at 48 fetch slots; `slots` is a listed miss there (`BENCH_MISSES`) |
| `make signoff-mutants`, `make signoff-coverage` | the mutant and coverage checks, which need every bench run to pass |

Make `build/` a link to a folder that you keep, because a stage reruns only
when the content of its inputs changes. CI starts from an empty `build/`.
`NUM_CORES` is the thread count of every OpenROAD stage: 12, unless make's
command line gives another (`make NUM_CORES=8 ...`); a `NUM_CORES` in the
environment is not read. Eight and twelve threads gave the same layout
through the ECO stage. The routed ECO stage's detailed route takes about
29 GB of memory at eight threads.

## Documents

The specification is in `doc/`: the plan (`plan.rst`), the ports, words and
registers (`interface.rst`), integration notes (`integration.rst`), the review
table (`design_review.rst`), the protocol models (`models.rst`) and the test
plan (`verification.rst`). Run records are in `runs/`.
