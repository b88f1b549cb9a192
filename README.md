# kingklip-rxq

kingklip-rxq is the receive descriptor queue manager of one port of a 2x200GbE
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues through a 4-way, 1,024-entry MAC and VLAN filter, hands the frame a
prefetched receive descriptor, issues one 160-bit DMA command, and writes the
completed descriptor back to the host ring once the data write is
acknowledged. The block is one flat level, `kingklip_rxq`, with 11 SRAM
macros, built for 850 MHz on a seven-metal ASAP7 stack (M8 and M9 removed)
that the project derives from the installed platform.

![routed layout](runs/clean_checkout_route.png)

## Targets and results

Figures come from the runs named, on the commits named. Slack is at the
slow corner (SS, 0.63 V, 100 C) for the standard cells, with 5% OCV and
the specification's uncertainty. The SRAM macros have one typical Liberty
view and none at SS or FF, so every corner times them from that view with
their cell delays derated by 0.90 early and 1.10 late. The setup, hold and
power figures below rest on that view and are therefore estimates.
The layout figures come from the RTL of b1097a4, which is the RTL of this
commit, laid out from an empty build folder by `make signoff` with this
commit's flow at twelve threads: the stages to the ECO stage ran in a
clone of 6bdedef, whose flow is the same up to there, and the rest in the
same clone brought to d2551b7 ([clean checkout
route](runs/clean_checkout_route.rst)). The bench
figures come from the testbench of 6598eb8 on the same RTL. The GDS, LEF
abstract, Liberty models, netlist and SPEF of `make views` are those of
this layout. The design is not signed off.

The same RTL was laid out before, at twelve threads, by the flow of
e1af9dc, which differs from this commit's only in the routed ECO stage
([fetch order route](runs/fetch_order_route.rst)). That layout closed
setup at +0.7 ps, and the whole sign-off run on it (`signoff run
signoff/kingklip_rxq.toml -D flow_build=... -j 10 --record`) wrote
`runs/signoff.csv`. `make` does not make that layout again: from global
route on, every run since gives the layout of this commit, at eight
threads ([thread count](runs/thread_count.rst)) as at twelve, and the
cause of the difference was not found. Rows marked *earlier layout* below
come from that layout's sign-off run.

| target (the specification's) | measured | run, commit |
|---|---|---|
| one frame every two cycles (`bench_frame_interval_cycles` at most 2.0) | 2.000 with no discard at the 57-cycle workload round trip; gatesim passes `workload` on the synthesized and the final netlist | whole sign-off run of `make signoff`, [clean checkout route](runs/clean_checkout_route.rst) |
| accept to command at most 9 cycles (`bench_command_latency_cycles`) | 8 | bench `+test=latency`, same run |
| about 50,000 logic cells; `FETCH_SLOTS` from 16 to 48 nearest to it | 122,048 logic cells at 32 slots, so `FETCH_SLOTS` = 16; 129,980 at 16 with the RTL of 3ac1294 (signoff's size check passes against its bound of 1.5 times the planned 100,000 logic cells); synthesis of b1097a4 gives 140,731 standard cells with the flow's own count | [trial synthesis](runs/trial_synthesis.rst), RTL of 1a7cf7d; size check of the whole sign-off run of `make signoff`; [clean checkout route](runs/clean_checkout_route.rst) |
| sustained rate at the supported host fetch round trip (`8 * (S - 4) - 32`, 64 cycles at 16 slots) | met by `workload` at its 57 cycles, by every 16-queue case, by the busy queue at 32 and 48 slots at the supported round trip, and by every case at 48 slots, at all 16 traffic phases. `single`, which holds the 16-queue case at 64 cycles with window 80 at the phases that lost frames on the RTL of 4e23aac, passes on the final netlist. Listed misses: `slots` (32 queues that turn a line together) loses 25 frames; `busy_queue`, the busy queue beside 16 slow queues at 16 slots and 64 cycles with the reset window, loses up to 4 frames at 4 of 16 phases and 1 at its fixed start; at 32 slots the busy queue loses 1 frame at 2 of 16 phases at 160 cycles and up to 3 at 3 of 16 phases at 172 cycles | Interface, Rates; Verification, Frames lost; `make bench-rates16 bench-slots32 bench-slots48`; gatesim of the whole sign-off run of `make signoff` |
| outline 4:1 at 52% utilization, fixed at RTL freeze | die 480.60 x 123.39 um (59,301 um2), core 476.28 x 119.07 um, as recorded at freeze (5367451). Utilization 57.9% at the end of the flow, under the floorplan check's limit of 58% | `check_floorplan` on the final database, [clean checkout route](runs/clean_checkout_route.rst) |
| core_clk 850 MHz | missed, as an estimate: -28.3 ps at SS on 21 endpoints (-210.4 ps TNS) at the end of the flow, as signoff's slack check finds it in func mode (a listed miss); -27.9 ps on 9 after the ECO's 168 Vt swaps, -53.2 ps as routed on 86, -25.0 ps at the end of global route | [clean checkout route](runs/clean_checkout_route.rst) |
| hold at the fast corner | met, as an estimate: +1.3 ps at FF after the routed ECO's four hold buffers (-2.8 ps before), +23.0 ps at SS; signoff's slack check reads +3.5 ps | [clean checkout route](runs/clean_checkout_route.rst) |
| pcie_clk 500 MHz | estimated +796.5 ps at the end of the flow | [clean checkout route](runs/clean_checkout_route.rst) |
| global route without overflow | met: the first route ends with no overflow after 5 of 30 extra iterations | [clean checkout route](runs/clean_checkout_route.rst) |
| clean DRC and LVS | the detailed router ends with no violation after ten iterations; the routed ECO leaves no router violation on the nets that it touched after its fourth and last round; signoff's drc and lvs pass | [clean checkout route](runs/clean_checkout_route.rst); whole sign-off run of `make signoff` |
| grid on M6 and M7 only, sized against 3% IR | the own check, which also counts the via landings, reads M6 7.0%, M7 24.1% of the track length | `check-grid-share` on the final database |
| 16 scan chains, 15 on core_clk within 5% | 15 x 1,389 flops, 80 on pcie_clk; the scan shift simulation passes 64 bits through each of the 16 chains (20,915 flops) of the final netlist | floorplan check and `check-scan-shift` on the final database |
| SLVT at most 25% of instances | 7.4% of 154,328 logic cells (11,469) | `check-slvt-share` |
| clock slew at most 60 ps at TT (signoff's clocks check) | missed at one pin: 64.3 ps at the clock pin of `u_desc_cache.demand_count[1248]`, 1 of 20,915 pins, in both modes (listed misses); the other 14 clock items pass. On the earlier layout the worst clock slew was 35.9 ps | whole sign-off run of `make signoff`; *earlier layout* |
| skew and insertion delay (own report) | core_clk 284.5 to 477.4 ps at the registers (192.9 ps spread), macros 299.8 to 451.2 ps; pcie_clk 61.9 to 78.6 ps | `check-clock-tree` |
| static IR drop at most 3% per rail, power, slew and capacitance | IR 2.63% on VDD (18.4 mV) and 1.40% on VSS, estimated power 86.3 mW at the workload, signoff's ir, power and grid checks pass. Slew missed: 5 pins over the limit at SS, up to 361.3 ps against 320 ps, all loads of one net that the routed ECO rerouted; none at FF; signoff's electrical check fails on them in both modes (listed misses) | whole sign-off run of `make signoff`, [clean checkout route](runs/clean_checkout_route.rst) |
| nothing above M7 | no shape above M7 and no unknown layer in the GDS | `check-gds-layers` |

The own checks and the floorplan check ran on the final database of this
layout in its `make signoff` run: every check passes and every failing
case fails.

## Status

The design is not signed off. On this commit's layout setup at SS misses
by 28.3 ps, 5 pins are over the slew limit at SS and one clock pin is over
the clock slew limit at TT. The whole sign-off run of `make signoff` on it
ended SIGNOFF FAIL: 20 checks passed (size, structure, design, equiv,
placement, crossings, rtl, grid, drc, parasitics, corners, lvs,
exceptions, constrained, sdc, macros, power, ir, routing and goals);
slack (setup in func mode at SS), electrical (slew at SS in both modes),
clocks (clock slew at TT at one pin in both modes) and record (setup
against `runs/signoff.csv`, which holds the earlier layout's +0.7 ps)
failed; bench, coverage, mutants and gatesim stayed open on the pending
rows of `busy_queue` and `slots`. Those failures now stand as listed
misses in `signoff/pending`, with their figures, so the same run with this
commit's pending list would end SIGNOFF OPEN; that was not run. The
whole sign-off run on the earlier layout ended SIGNOFF OPEN with 24 checks
passed ([fetch order route](runs/fetch_order_route.rst)).

The RTL lets a fetch go before a doorbell at the ring pointer port, keeps
the last slot for queues that have nothing only while one waits, and
offers no fetch while a taken fetch claims the last free slot. The rate
cases that lost frames on the RTL of 4e23aac lose none on it, except the
busy queue at 64 cycles at 16 slots and at 160 and 172 cycles at 32 slots
(Verification, Frames lost).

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
- The routed ECO stage routes in up to four rounds: a round that leaves a
  router violation on a net that it touched writes its routed database
  and lists the signal nets in and within 300 nm of the violation, and the
  next round unroutes only those on that database and routes them again;
  after the last round the stage stops with an error. Each violation left
  is printed with its type, layer, box and nets, and a line of the
  router's report that the stage cannot read stops it. From a clean
  checkout the stage passes in round 4, so `make signoff` goes on to the
  views, the own checks and the sign-off.
- The layout of the RTL of b1097a4 from RTL to GDS and the hand-off views
  (`make views`): no overflow, no routing violation, no router violation
  on the routed ECO's nets, hold at FF +1.3 ps, 57.9% utilization.
- Every own check passes on the final database with its failing case
  failing, and so does the floorplan check (`make signoff`).
- CI (`.ci/run`, with only PATH and an empty HOME in its environment) on
  a fresh clone of 3a1af73 passed all 15 steps, beside the whole sign-off
  run of `make signoff`, with `slots` and `busy_queue` open on their
  pending rows and listed misses.

Open:

- Setup at SS on this commit's layout: -28.3 ps on 21 endpoints (-210.4
  ps TNS) at the end of the flow. The worst paths run from the read data
  of the ring pointer macro to the descriptor cache's lines-ahead counts,
  through SLVT cells and two long nets; the ECO stage's 168 Vt swaps
  brought them from -53.2 to -27.9 ps (9 endpoints). The routed ECO stage
  does not repair setup, and after it 21 endpoints fail: among the new
  ones, the paths from `engine_retry_held` to `slot_fill_request`, up to
  -16.0 ps, pass through a load of the rerouted net `_133651_` below; the
  paths from `probe_index` to `drain_valid` (-4.9 ps) were not traced
  ([clean checkout route](runs/clean_checkout_route.rst)).
- Slew at SS: 5 pins over the limit of 320 ps, up to 361.3 ps, all loads
  of `_133651_`, a net that round 2 of the routed ECO rerouted beside the
  shorts of round 1. The rounds reroute such nets whole and judge neither
  their slew nor their timing.
- Clock slew at TT: 64.3 ps against 60 ps at the clock pin of
  `u_desc_cache.demand_count[1248]`, 1 of 20,915 pins; not traced.
- The routed ECO stage passes from a clean checkout only in its fourth
  and last round; rounds 2 and 3 each left one corner spacing on M2, at
  the places where the rounds of the earlier stage, which restarted from
  the ECO stage's database, left theirs ([thread count](runs/thread_count.rst)).
- `make` does not make the layout of *fetch order route* again, which
  met setup (+0.7 ps) and slew; the cause of the difference, from global
  route on, was not found.
- The busy queue beside 16 slow queues at the supported round trip with the
  reset `DEMAND_WINDOW` at 16 slots (bench run `busy_queue`, a listed miss
  on its pending row). It loses up to 4 frames at 4 of 16 phases at 64
  cycles, because slow queues of demand 1 fetch their next lines about 256
  cycles before they use them and those lines hold the slots that a slow
  queue of demand 0 needs when it runs dry. A scheduler rule that holds
  those prefetches back clears the loss in the rate sweeps, but its
  synthesis is 100.4 um2 above the RTL of b1097a4, while the layout leaves
  61 um2 under the floorplan check's limit ([early prefetch
  hold](runs/early_prefetch_hold.rst)). It is not merged. At 32 slots the
  busy queue at the supported 192 cycles loses no frame in the bench, at
  its 16 phases, its two fixed starts or any start from 2,240 to 2,471
  edges after the reset release.
- At 32 slots the busy queue with the reset window loses 1 frame at 2 of 16
  phases at 160 cycles and up to 3 at 3 of 16 phases at 172 cycles (listed
  miss `single` of `make bench-slots32`). With `DEMAND_WINDOW` at the round
  trip plus 16 it loses none, as the Interface document's Rates section
  asks of the host.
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
| `make layout` | the clock tree, global and detailed route, the ECO stage, the routed ECO stage, fill, the final database, netlist and SPEF, and the GDS |
| `make views` | the hand-off views: GDS, LEF abstract, a Liberty timing model per corner, netlist, SPEF and SDC |
| `make signoff` | the layout and views, the own checks and their failing cases, the floorplan check and every sign-off check |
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
