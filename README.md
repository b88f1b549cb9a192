# kingklip-rxq

kingklip-rxq is the receive descriptor queue manager of one port of a 2x200GbE
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues through a 4-way, 1,024-entry MAC and VLAN filter, hands the frame a
prefetched receive descriptor, issues one 160-bit DMA command, and writes the
completed descriptor back to the host ring once the data write is
acknowledged. The block is one flat level, `kingklip_rxq`, with 11 SRAM
macros, built for 850 MHz on a seven-metal ASAP7 stack (M8 and M9 removed)
that the project derives from the installed platform.

![placed layout](runs/placement_16_slots.png)

## Targets and results

Figures come from the runs named, on the commit named. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty.

| target (the specification's) | measured | run, commit |
|---|---|---|
| one frame every two cycles (`bench_frame_interval_cycles` at most 2.0) | the run prints 2.000, but it fails on 7 discards, so sign-off does not take the figure | bench `+test=workload`, 3eb9441 |
| accept to command at most 9 cycles (`bench_command_latency_cycles`) | 8 | bench `+test=latency`, 3eb9441 |
| about 50,000 logic cells; `FETCH_SLOTS` from 16 to 48 nearest to it | 122,048 logic cells at 32 slots, so `FETCH_SLOTS` = 16; 115,382 at 16 | [trial synthesis](runs/trial_synthesis.rst), RTL of 1a7cf7d; [placement at 16 slots](runs/placement_16_slots.rst), 9a2fc48 |
| supported host fetch round trip | 80 cycles at 16 slots (`8 * (16 - 4) - 16`); workloads at 72 | plan, Throughput against the fetch round trip |
| outline 4:1 at 52% utilization | 473.0 x 118.3 um core, 52.0% at the floorplan, 53.0% after placement | [placement at 16 slots](runs/placement_16_slots.rst), 9a2fc48 |
| core_clk 850 MHz, placed setup slack no worse than about -59 ps | -254.8 ps (3,809 failing endpoints) | [placement at 16 slots](runs/placement_16_slots.rst), 9a2fc48 |
| pcie_clk 500 MHz | +792.6 ps at placement | [placement at 16 slots](runs/placement_16_slots.rst), 9a2fc48 |
| grid on M6 and M7 only, about 20% of their tracks | M6 13.7%, M7 19.1% | [placement at 16 slots](runs/placement_16_slots.rst), 9a2fc48 |
| 16 scan chains, 15 on core_clk within 5% | 15 x 1,271 flops (0% spread), 80 on pcie_clk | [placement at 16 slots](runs/placement_16_slots.rst), 9a2fc48 |
| SLVT at most 25% of instances | 7.8% after placement | [placement at 16 slots](runs/placement_16_slots.rst), 9a2fc48 |
| static IR drop at most 3% per rail | not yet run | |
| nothing above M7 | not yet checked on a GDS (no routing yet) | |

## Status

The design is not signed off. This commit holds the specification, the
protocol models, the whole RTL at full size, its testbench, the seven-metal
platform script and the flow through detailed placement.

Closed:

- Specification, interface, integration notes and review table (R1 to R17).
- Murphi models of the messages and of the pipeline (`make model`): four runs
  pass, three fail and stay in as the listed misses of `doc/models.rst`.
- RTL of every unit at `FETCH_SLOTS` = 16, lint-clean, read by Verilator and
  Yosys `read_slang`.
- `signoff run --only lock,design,bench`: lock and design pass, 9 of 12 bench
  runs pass (commit 3eb9441).
- The seven-metal platform and its subset check; constraints by mode, which
  pass `signoff run --early` on the placed database; the floorplan and scan
  check.

Open:

- Bench runs `workload`, `slots` and `queues` lose frames to late prefetches
  (`signoff/pending`): a demand of one to three frames a window triggers the
  next fetch too late for the slot hold time, so the prefetch rule needs a
  margin. The frame interval figure is therefore not yet taken.
- The placement figures in the table come from the RTL of 9a2fc48; the RTL of
  3eb9441 has been timed only before placement (935 ps worst path).
- Placed setup slack is -255 ps on core_clk, against about -59 ps wanted at
  placement. The causes and fixes are in `runs/first_placement.rst` and
  `runs/placement_16_slots.rst`.
- The scan stitch may end chain 15 on a synchronizer's first stage (see
  `runs/placement_16_slots.rst`).
- Mutants and coverage are not yet in CI, because two bench runs fail.
- Clock tree, routing, GDS, power, IR drop, equivalence, crossings and the
  whole sign-off run have not been run.

The block is flat, so there is no flat timing across a hierarchy to check.
CI takes about an hour, most of it in synthesis and global placement of
about 130,000 cells; the specification's aim is 20 minutes.

## Building

The flow needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
Verilator, Python 3 and, outside CI, Rumur (`apt-get install rumur`) for the
protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the stack check and its failing case, the flow through global placement with its checks and their failing case, the floorplan check and its failing case, and early sign-off on the placed database |
| `make platform` | derives the seven-metal platform into `build/platform/asap7_7m` |
| `make synth` | synthesis through ORFS on the derived platform |
| `make place` | floorplan, taps, power grid, scan swap, global placement, scan stitch and detailed placement |
| `make model` | the two Murphi models (outside CI, about nine minutes) |
| `make signoff-bench` | `signoff run signoff/kingklip_rxq.toml --only lock,design,bench` |

Make `build/` a link to a folder that you keep, because a stage reruns only
when the content of its inputs changes. CI starts from an empty `build/`.

## Documents

The specification is in `doc/`: the plan (`plan.rst`), the ports, words and
registers (`interface.rst`), integration notes (`integration.rst`), the review
table (`design_review.rst`), the protocol models (`models.rst`) and the test
plan (`verification.rst`). Run records are in `runs/`.
