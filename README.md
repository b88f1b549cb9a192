# kingklip-rxq

kingklip-rxq is the receive descriptor queue manager of one port of a 2x200GbE
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues through a 4-way, 1,024-entry MAC and VLAN filter, hands the frame a
prefetched receive descriptor, issues one 160-bit DMA command, and writes the
completed descriptor back to the host ring once the data write is
acknowledged. The block is one flat level, `kingklip_rxq`, with 11 SRAM
macros, built for 850 MHz on a seven-metal ASAP7 stack (M8 and M9 removed)
that the project derives from the installed platform.

![routed layout](runs/routed_eco.png)

## Targets and results

Figures come from the runs named, on the commits named. Slack is at the
slow corner (SS, 0.63 V, 100 C) for the standard cells, with 5% OCV and
the specification's uncertainty. The SRAM macros have one typical Liberty
view and none at SS or FF, so every corner times them from that view with
their cell delays derated by 0.90 early and 1.10 late. The setup, hold and
power figures below rest on that view and are therefore estimates.
The routed figures come from the RTL of 4e23aac laid out by the flow
of 2023a8a ([slot reserve](runs/slot_reserve.rst)) and taken through the
routed ECO stage of e1af9dc ([routed ECO](runs/routed_eco.rst)), and from
the whole sign-off run on that database (`signoff run
signoff/kingklip_rxq.toml -D flow_build=... -j 10 --record`, from a clone
of e1af9dc, 88 minutes), which wrote `runs/signoff.csv`. Rows that name
an earlier run give its figures. The design is not signed off.

| target (the specification's) | measured | run, commit |
|---|---|---|
| one frame every two cycles (`bench_frame_interval_cycles` at most 2.0) | 2.000 with no discard at the 57-cycle workload round trip on the RTL; gatesim passes `workload` on both netlists of 4e23aac's routed database after the routed ECO | `signoff run --only lock,design,bench` on the RTL of b1097a4 (Verification); whole sign-off run, e1af9dc on 4e23aac |
| accept to command at most 9 cycles (`bench_command_latency_cycles`) | 8 | bench `+test=latency`, same run |
| about 50,000 logic cells; `FETCH_SLOTS` from 16 to 48 nearest to it | 122,048 logic cells at 32 slots, so `FETCH_SLOTS` = 16; 129,980 at 16 with the RTL of 3ac1294 (signoff's size check passes against its bound of 1.5 times the planned 100,000 logic cells); synthesis of 4e23aac gives 140,037 standard cells with the flow's own count | [trial synthesis](runs/trial_synthesis.rst), RTL of 1a7cf7d; size check of the whole sign-off run, 3ac1294; [slot reserve](runs/slot_reserve.rst), 4e23aac |
| sustained rate at the supported host fetch round trip (`8 * (S - 4) - 32`, 64 cycles at 16 slots) | on the RTL of b1097a4 met by `workload` at its 57 cycles, by every 16-queue case and by every case at 48 slots, at all 16 traffic phases. Listed misses: `slots` (32 queues that turn a line together) loses 25 to 32 frames at every phase; a busy queue beside 16 slow queues loses up to 4 frames at 4 of 16 phases at 16 slots and 64 cycles, and 1 or up to 3 at 2 or 3 of 16 phases at 32 slots and 160 or 172 cycles | Interface, Rates; Verification, Frames lost; `single` with `+rate_sweep=full` (`make bench-rates16 bench-slots32 bench-slots48`), RTL of b1097a4 |
| outline 4:1 at 52% utilization, fixed at RTL freeze | die 480.60 x 123.39 um (59,301 um2), core 476.28 x 119.07 um, as recorded at freeze (5367451). Utilization 57.5% at the end of the flow: the floorplan check passes | `check_floorplan` on the final database, [slot reserve](runs/slot_reserve.rst), 4e23aac |
| core_clk 850 MHz | met, as an estimate: +0.06 ps at SS in the sign-off's timing after the ECO's 75 Vt swaps and the routed ECO; -50.9 ps as routed on 39 endpoints, +37.5 ps at the end of global route | whole sign-off run and [routed ECO](runs/routed_eco.rst), e1af9dc on 4e23aac; [slot reserve](runs/slot_reserve.rst) |
| hold at the fast corner | met, as an estimate: +1.3 ps at FF in both modes after the routed ECO's 15 buffers (-1.5 ps before); +16.9 ps at SS | whole sign-off run and [routed ECO](runs/routed_eco.rst), e1af9dc on 4e23aac |
| pcie_clk 500 MHz | estimated +788.2 ps routed | [slot reserve](runs/slot_reserve.rst), 4e23aac |
| global route without overflow | met: the first route ends with no overflow after 4 of 30 extra iterations | [slot reserve](runs/slot_reserve.rst), 4e23aac |
| clean DRC and LVS | the detailed router ends with no violation after ten iterations and `check_antennas` finds none; the routed ECO leaves no router violation on the nets that it touched; signoff's drc and lvs pass | [slot reserve](runs/slot_reserve.rst), 4e23aac; whole sign-off run, e1af9dc on 4e23aac |
| grid on M6 and M7 only, sized against 3% IR | the own check, which also counts the via landings, reads M6 7.0%, M7 24.1% of the track length | `check-grid-share` on the final database, 4e23aac |
| 16 scan chains, 15 on core_clk within 5% | 15 x 1,389 to 1,390 flops, 80 on pcie_clk; the scan shift simulation passes 64 bits through each of the 16 chains (20,916 flops) of the final netlist | floorplan check and `check-scan-shift` on the final database, 4e23aac |
| SLVT at most 25% of instances | 7.1% of 151,260 logic cells (10,706) | `check-slvt-share`, 4e23aac |
| clock slew at most 60 ps at TT (signoff's clocks check) | passed: every clock item in both modes; port register skew within budget | whole sign-off run, e1af9dc on 4e23aac |
| skew and insertion delay (own report) | core_clk 271.0 to 408.7 ps at the registers (137.8 ps spread), macros 302.1 to 371.8 ps; pcie_clk 62.0 to 76.8 ps | `check-clock-tree`, 4e23aac |
| static IR drop at most 3% per rail, power, slew and capacitance | signoff's ir, power and electrical checks pass: IR 2.63% on VDD (18.4 mV) and 1.40% on VSS, estimated power 86.3 mW at the workload, no pin over the slew limit at SS or FF | whole sign-off run, e1af9dc on 4e23aac |
| nothing above M7 | no shape above M7 and no unknown layer in the GDS | `check-gds-layers`, 4e23aac |

## Status

The design is not signed off. The whole sign-off run on the routed
database of 4e23aac, after the routed ECO of e1af9dc, passed 23 checks
(size, design, structure, equiv, drc, rtl, lvs, grid, electrical,
parasitics, corners, crossings, placement, exceptions, constrained,
clocks, sdc, power, macros, ir, routing, goals and lock). It failed slack
only on the pending row for hold at FF, which it found stale and which is
removed, and left bench, coverage, mutants and gatesim open on the rate
cases and the `slots` run ([routed ECO](runs/routed_eco.rst)).

The current RTL, that of b1097a4, lets a fetch go before a doorbell at
the ring pointer port, keeps the last slot for queues that have nothing only while
one waits, and offers no fetch while a taken fetch claims the last free
slot. In the full rate sweep it loses no frame at 48 slots and none in the
16-queue cases. A busy queue beside 16 slow queues still loses up to 4
frames at 4 of 16 phases at 16 slots and 64 cycles, and up to 3 at 3 of 16
phases at 32 slots and 172 cycles (Interface, Rates). Its layout reached
the end of global route with +19.6 ps at SS, no overflow and 57.9%
utilization ([fetch order](runs/fetch_order.rst)), and detailed route was
running when this was written.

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
  databases, and on the final database of 4e23aac.
- Setup at SS (+0.06 ps) and hold at FF (+1.3 ps) as the sign-off
  estimates them, slew within the limit at SS and FF, DRC, LVS, IR drop
  and the floorplan check, on the database of 4e23aac after the routed
  ECO stage (`make eco-route`, between the ECO and fill).
- The flow from RTL to GDS and the hand-off views (`make views`): no
  overflow, no routing violation, no antenna violation.
- Every own check passes on the final database of 4e23aac with its failing
  case failing (`make -k own-checks own-checks-fails`).
- CI (`.ci/run`, empty HOME) on a fresh clone of e09003e (`NUM_CORES=4`,
  beside a layout run) passed 14 of 15 steps. `bench-slots48` failed
  because `single` passed there while it was still a listed miss. 332894d
  takes it off the list. On a fresh clone of 53cb3da the six CI steps that
  the later commits touch (`signoff-bench`, the three bench targets,
  `signoff-coverage` and `signoff-mutants`) all passed, with `slots` and
  `single` open on their pending rows and listed misses. The other nine
  steps were not run again, since those commits change only the testbench,
  documents, run records and `signoff/pending`.

Open:

- The layout of the current RTL (b1097a4) from detailed route on, and a
  whole sign-off run on it. Its utilization after global route, 57.9%,
  leaves 0.1 point under the floorplan check's limit for the ECO stages.
- The sustained rate at the supported round trip (Interface, Rates). On
  the RTL of b1097a4 the full rate sweep of `single` loses no frame at 48
  slots and none in the 16-queue cases. A busy queue beside 16 slow queues
  loses up to 4 frames at 4 of 16 phases at 16 slots and 64 cycles, where
  lines of slow queues fetched early hold the slots that dry queues need,
  and 1 or up to 3 frames at 2 or 3 of 16 phases at 32 slots and 160 or
  172 cycles, where the reset window keeps five or six of the busy queue's
  lines staged. A rule that defers the early lines (6d8709f) cleared the
  16-slot losses in the sweep but added 253 um2 of cells, which the
  floorplan target has no room for, and was backed out (c3e12f5).
- Bench run `slots` fails (`signoff/pending`): 32 queues that turn a line
  within one frame interval lose 25 to 32 frames at every traffic phase on
  the RTL of b1097a4, since the prefetch slots cannot fetch their lines in
  time and none of the queues is short, and 13 at 48 slots (a listed miss of
  `make bench-slots48`). Closing it needs a cache that holds a second line
  for each queue, or more prefetch slots.
- Because `slots` and `single` fail, signoff cannot judge coverage and
  mutants. CI runs both (`signoff-coverage`, `signoff-mutants`), and both
  report open on their pending rows. The mutant and coverage figures of the
  Verification document come from a copy of an earlier RTL in which the
  failing zero-discard checks only print, and were not rerun.
- The frames lost at a given phase depend on the traffic that the block ran
  before its core reset, as seen from the bench (Verification, Not
  covered). This was not traced in the RTL.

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

## Documents

The specification is in `doc/`: the plan (`plan.rst`), the ports, words and
registers (`interface.rst`), integration notes (`integration.rst`), the review
table (`design_review.rst`), the protocol models (`models.rst`) and the test
plan (`verification.rst`). Run records are in `runs/`.
