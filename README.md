# kingklip-rxq

kingklip-rxq is the receive descriptor queue manager of one port of a 2x200GbE
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues through a 4-way, 1,024-entry MAC and VLAN filter, hands the frame a
prefetched receive descriptor, issues one 160-bit DMA command, and writes the
completed descriptor back to the host ring once the data write is
acknowledged. The block is one flat level, `kingklip_rxq`, with 11 SRAM
macros, built for 850 MHz on a seven-metal ASAP7 stack (M8 and M9 removed)
that the project derives from the installed platform.

![placed layout](runs/placement_timing.png)

## Targets and results

Figures come from the runs named, on the commits named. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty.
The RTL of commit 5367451 is the current RTL.

| target (the specification's) | measured | run, commit |
|---|---|---|
| one frame every two cycles (`bench_frame_interval_cycles` at most 2.0) | the run prints 2.000, but it fails on 2 discards at the 57-cycle workload round trip, so sign-off does not take the figure | bench `+test=workload`, 55d1df1 |
| accept to command at most 9 cycles (`bench_command_latency_cycles`) | 8 | bench `+test=latency`, 55d1df1 |
| about 50,000 logic cells; `FETCH_SLOTS` from 16 to 48 nearest to it | 122,048 logic cells at 32 slots, so `FETCH_SLOTS` = 16; 119,342 at 16 with the current RTL | [trial synthesis](runs/trial_synthesis.rst), RTL of 1a7cf7d; [placement timing](runs/placement_timing.rst), RTL of 5367451 |
| supported host fetch round trip | 64 cycles at 16 slots (`8 * (16 - 4) - 32`); workloads at 57 | plan, Throughput against the fetch round trip |
| outline 4:1 at 52% utilization | 476.3 x 119.1 um core, 51.9% at the floorplan, 55.0% after the clock tree | [placement timing](runs/placement_timing.rst) run 4, RTL of 5367451, flow of 679e2ae |
| core_clk 850 MHz, placed setup slack no worse than about -59 ps | -49.9 ps placed (78 failing endpoints); +8.1 ps after the clock tree and repair, with placement parasitics | [placement timing](runs/placement_timing.rst) runs 3 and 4 |
| hold at the fast corner | +5.9 ps after the clock tree and repair (4,074 hold buffers) | [placement timing](runs/placement_timing.rst) run 4 |
| pcie_clk 500 MHz | +804.6 ps after the clock tree | [placement timing](runs/placement_timing.rst) run 4 |
| grid on M6 and M7 only, about 20% of their tracks | M6 18.3%, M7 19.1% (strap and spacing width over the core, flow/pdn.tcl); the own check, which also counts the via landings, reads M6 29.5%, M7 24.1% | [placement timing](runs/placement_timing.rst) run 4 |
| 16 scan chains, 15 on core_clk within 5% | 15 x 1,295 to 1,296 flops (0.08% spread), 80 on pcie_clk | [placement timing](runs/placement_timing.rst) run 4 |
| SLVT at most 25% of instances | 7.0% of all cells after the clock tree; 7.5% of logic cells by the own check | [placement timing](runs/placement_timing.rst) run 4 |
| static IR drop at most 3% per rail | not yet run (no routed design) | |
| nothing above M7 | not yet checked on the design's GDS (no routed design) | |

## Status

The design is not signed off, and no run has routed it yet. This commit
holds the specification, the protocol models, the whole RTL at full size,
its testbench, the seven-metal platform script, the flow through the GDS
and hand-off views, and the project's own sign-off checks.

Closed:

- Specification, interface, integration notes and review table (R1 to R17).
- Murphi models of the messages and of the pipeline (`make model`): four runs
  pass, three fail and stay in as the listed misses of `doc/models.rst`.
- RTL of every unit at `FETCH_SLOTS` = 16, lint-clean, read by Verilator and
  Yosys `read_slang`. Placed setup slack is within the goal (-49.9 ps).
- The seven-metal platform and its subset check; constraints by mode, which
  pass `signoff run --early` on the placed database; the floorplan and scan
  check; the crossings of the doorbell FIFO and both resets, listed in
  `signoff/kingklip_rxq.toml`, which pass signoff's crossings check on a
  placed database.
- Clock tree with the macro clock pins on the register tree, scan chains
  reordered by leaf net and a buffer tree on `scan_en`; setup and hold meet
  after repair with placement parasitics.
- Own checks with a failing case each (`scripts/own_checks.mk`): scan shift
  through every chain of a netlist, four-state reset of the control
  outputs, clock skew and insertion delay, SLVT share, grid share and GDS
  layers. They have run on placed and clock-tree databases only: on the
  current RTL the scan shift passes through all 16 chains (e6a63d8), and
  the clock tree reads 90.1 ps of skew on core_clk and 17.7 ps on pcie_clk
  with placement parasitics ([placement timing](runs/placement_timing.rst)).
  The GDS check has run only on a GDS streamed from a placed database.

Open:

- Global route overflows on the horizontal layers (M2, M4, M6) in the
  channels between the tag, function pool and descriptor macros: 154,391
  gcell overflows at first, 114,916 with routability-driven placement (see
  `runs/first_route_attempt.rst`). Detailed routing, fill, the GDS, the
  views, power, IR drop and the whole sign-off run have therefore not run.
- Bench runs `workload` and `slots` fail (`signoff/pending`); the other ten
  pass (`signoff run --only lock,design,bench` on 55d1df1). The plan now
  supports a 64-cycle round trip and the workloads run at 57 cycles, where
  `workload` loses 2 frames in its sustained window and `slots` loses 18
  frames of new queues after a traffic shift and 11 of a busy queue beside
  slow queues. The demand rule keeps no margin, so late prefetches lose
  frames (Plan, Margin of the demand rule). More prefetch slots than 16
  give, or a change to the rule, is needed.
- Coverage and mutants can't be judged by signoff while a bench run fails,
  since both checks need every run to pass first, so they are not in CI yet
  (`make signoff-mutants`, `make signoff-coverage`). On a copy in which the
  three failing zero-discard checks only print, the bench catches 29 of 30
  and 19 of 20 mutants and covers 99.8% of lines and 99.6% of branches.
  Two survivors stay (`doc/verification.rst`, Mutants): no reclaim for a
  waiting prefetch, which the Interface document allows, and bit 4 of one
  queue's frame count, which needs 16 frames a window on that queue.

The block is flat, so there is no flat timing across a hierarchy to check.
`.ci/run` on a fresh clone of 92ab200 passed all 10 steps in 69 minutes, most
of it in synthesis and global placement of about 140,000 cells (38 minutes
for the flow check alone); the specification's aim is 20 minutes. Later
commits change the testbench, the documents, the pending rows and the names
of the `scan_en` buffers; `make signoff-bench` on 55d1df1 ends SIGNOFF
PARTIAL with only the two listed bench runs open.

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
