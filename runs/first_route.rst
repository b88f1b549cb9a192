First route
===========

This run takes the RTL of commit 5367451 (frozen) through the whole flow for
the first time: clock tree, global and detailed route, the ECO stage, fill,
the final database and the GDS. The flow is that of commit 2e46cc3 up to
global route, with the detailed route of 320c9fe and the ECO stage of
687db1b. Detailed routing ran at twelve threads, the other stages at four.

.. image:: first_route.png
   :width: 100%

The picture is the placed database, shaded by unit as in *Floorplan
channels*; the vertical lines are the M7 straps.

Global route on the first grid
------------------------------

The global route that *First full pass* left running finished on the
corrected floorplan (flow of commit df8d6d4, grid with M6 straps 1.62 um
apart). Its own report:

.. code-block:: text

   grt_before_repair: core_clk worst setup slack -331.4 ps at the slow corner
   grt_before_repair: setup TNS -87097.2 ps at the slow corner, 1104 core_clk endpoints failing
   grt_before_repair: worst hold slack -70.6 ps at the fast corner
   grt: core_clk worst setup slack -340.6 ps at the slow corner
   grt: setup TNS -33750.1 ps at the slow corner, 630 core_clk endpoints failing
   grt: worst hold slack -44.2 ps at the fast corner
   congestion_map: 1018 congested gcells, overflow 1145

All but a few of the 946 overflows of the first route lay in the middle of
the descriptor cache's channel (x 195 to 250 um, every row), and all were
horizontal: M2 258, M4 410, M6 276, against 1 on M3 and M5 and none on M7.
The vertical layers were little used (M5 30%, M7 7%).

M6 straps
---------

The rails drop to the M7 straps by their own via stacks, so the M6 straps
carry little current: they only tie the M7 straps together. At a pitch of
1.62 um, with 0.16 um straps, they took 28% of the M6 tracks (29.8% with
the via landings, by ``check-grid-share``), and M6 is the only horizontal
layer over the macros. The straps now stand 6.48 um apart (24 rows, still
midway between two rails), which leaves them 4.5% of M6
(``flow/pdn.tcl``). The same RTL, synthesis and floorplan, placed again:

.. list-table::
   :header-rows: 1

   * - stage
     - M6 straps 1.62 um apart
     - 6.48 um apart
   * - placed WNS / TNS
     - -132.1 ps / -3.30 ns
     - -82.6 ps / -4.41 ns
   * - clock tree WNS (placement parasitics) / hold
     - -19.1 ps / +5.4 ps
     - +7.5 ps / +5.0 ps
   * - global route overflow (5 extra iterations)
     - 946
     - 128
   * - global route WNS / TNS before repair
     - -331.4 ps / -87.1 ns
     - -101.7 ps / -4.59 ns
   * - global route hold before repair
     - -70.6 ps
     - -20.6 ps
   * - after repair and the incremental route
     - -340.6 ps, 630 endpoints; hold -44.2 ps
     - -155.3 ps, 357 endpoints; hold -25.3 ps
   * - overflow after the incremental route
     - 1145
     - 125

The remaining overflow sits in the upper half of the same channel
(x 200 to 240 um). Static IR drop with the sparser straps is measured by
the sign-off run below.

Repair at global route
----------------------

Repair at global route still loses its gains in the incremental route that
follows it. A copy of the stage that reports after each step, on the new
grid, read:

.. code-block:: text

   s0_before_repair: core_clk worst setup slack -101.7 ps at the slow corner
   s1_after_setup: core_clk worst setup slack 5.1 ps at the slow corner
   s2_after_hold: core_clk worst setup slack 5.1 ps at the slow corner
   s2_after_hold: worst hold slack 10.0 ps at the fast corner

and the stage's own report after detailed placement and the incremental
route reads -155.3 ps. Hold repair (1,372 buffers) therefore costs no setup;
the loss comes from legalizing the repaired cells and routing their nets
again around the congested middle of the channel, where single wires of
200 to 300 ps appear between two placement buffers. A second round of
``repair_design`` and ``repair_timing`` after the incremental route, with
its own incremental route, took the first grid's database from -340.6 ps
(TNS -33.75 ns, hold -44.2 ps) to -121.9 ps (TNS -7.90 ns, 118 endpoints,
hold -2.9 ps). That round is not yet in the flow.

Detailed route
--------------

Detailed routing took 80 minutes at twelve threads, 26 GB at its peak, and
the full 30 iterations:

.. code-block:: text

   violations by iteration: 111624 39161 36585 3176 508 186 56 43 39 35 18 17 17
                            2 2 2 2 2 2 2 2 1 1 1 1 1 1 1 1
   Total wire length = 1811895 um.
   Total number of vias = 2222367.
   violation type: Metal Spacing
           srcs: net:config_read_data\[0\] inst:u_ring_manager.u_ring_pointers.u_macro
           bbox = (40.0020, 44.1600) - (40.0260, 44.2080) on Layer M4
   [INFO ANT-0002] Found 0 net violations.

One M4 spacing violation beside a pin of the ring pointer macro remains.
Timing with the extracted parasitics at both corners:

.. code-block:: text

   route: 153817 standard cells, SLVT 7.0%
   route: core_clk worst setup slack -249.2 ps at the slow corner
   route: pcie_clk worst setup slack 803.1 ps at the slow corner
   route: setup TNS -42569.4 ps at the slow corner, 782 core_clk endpoints failing
   route: worst hold slack -23.1 ps at the fast corner

    worst ps endpoints  start -> end
     -249.2         1  u_classifier.stage4_queue_low[*]/QN -> u_ingress.discard_returned/D
     -196.2         4  u_desc_cache.reclaim_queue[*]/QN -> u_desc_cache.reclaim_slot[*]/D
     -191.9        11  u_desc_cache.cached_count[*]/QN -> u_desc_cache.fill_start[*]/D
     -158.9       514  u_ring_manager.u_ring_pointers.u_macro/rd_out[*] -> u_desc_cache.lines_ahead[*]/D

The extracted design reads 94 ps worse than the global-route estimate. The
worst path crosses from the classifier to the descriptor cache and back to
the ingress unit through six wires of 45 to 105 ps each.

ECO
---

The ECO stage failed twice before it ran through, and each failure changed
``flow/eco.tcl``:

- Setup repair stopped at its first move with RSZ-0074 ("Failed to build
  tree from global routes"): buffer moves and buffer removal build their
  trees from global routes, which the routed database does not hold. Setup
  repair now only resizes, swaps Vt and swaps pins.
- The incremental route of the 5,010 touched nets then stopped with
  GRT-0116 on the channel's overflow. It now takes five extra iterations and
  ``-allow_congestion``, as the global-route stage does.

Hold repair inserted 319 buffers and closed hold to its 10 ps margin. Setup
repair resized 1,293 cells (484 up, 809 to a faster Vt) and swapped the pins
of 216, which took its estimate from -249.2 ps to -16.6 ps (TNS -0.13 ns, 20
endpoints) before the nets were routed again.

The ECO's own route of the 5,010 touched nets started at 38,812
violations after its first iteration over the die and stood at 7,754 after
its second when it was stopped, to free the machine for the sign-off run
once the grid short below was found. The ECO stage now ends its detailed
route after 10 iterations (3434aa1); it has not yet run through.

Fill, final database and GDS
----------------------------

Fill, the final database and the GDS ran on the routed database before the
ECO, copied as the ECO stage's output into a scratch build folder, with the
stage scripts of 1f52f87 (``flow/fill.tcl``, ``flow/final.tcl`` and the
``gds`` recipe of ``flow/flow.mk``). Fill first stopped with DPL-0050 (no
fillers found for SLVTN), since the placer fills beside an SLVT cell with
SLVT fill; with the SLVT fillers added it placed 768,351 fillers. The final
report equals the routed one (-249.2 ps, 782 endpoints, hold -23.1 ps), and
the GDS (317 MB) streamed with the four macros as empty cells.

Views and own checks
--------------------

``flow/views.tcl`` wrote the LEF abstract, the SDC, the netlist, the SPEF,
the GDS and a Liberty model for each of the slow, typical and fast corners,
each corner in a session of its own. Every own check passes on the routed
database, and each failing case fails for its expected reason:

.. code-block:: text

   scan-shift: PASS, 64 bits through each of 16 chains, 19516 flops (110 s)
   reset-x: PASS, all 6 control outputs known after both resets
   clock-tree: PASS, both clocks reach every sink through a built tree
   slvt-share: PASS, SLVT is 7.4% of 145763 logic cells (10821), limit 25%
   grid-share: PASS, M6 9.3%, M7 24.1% of the track length taken by the grid
   gds-layers: PASS, no shape above M7 and no unknown layer

   clock     sinks      count       min       max      skew
   core_clk  register   19436     285.7     448.6     162.9
   core_clk  macro         11     321.6     421.6     100.0
   pcie_clk  register      80      60.3      82.2      21.9
   pcie_clk  macro          1      72.8      85.5      12.7

The floorplan and scan check first stopped with an AttributeError on the
routed database (no ``dbWireShapeItr`` in the Python API). With the wire
decoder (565b100) it passes there and counts 934,340 M1 steps of pin access.

Whole sign-off run
------------------

``signoff run signoff/kingklip_rxq.toml -D flow_build=<scratch build> -j 6
--record`` on that database and GDS, RTL and bench of commit bdcf66b, both
modes (func and shift) at SS, TT and FF. The tool's lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  structure    7 of 7 items passed, 76 s
   OPEN  coverage     1 of 2 items passed, 101 s
   OPEN  bench        14 of 16 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 198 s
   OPEN  mutants      0 of 1 items passed, 457 s
   OPEN  gatesim      20 of 24 items passed, 480 s
   FAIL  lvs          6 of 7 items passed, 615 s
           fail shorts: 1 shorts: VDD to VSS
   FAIL  drc          3 of 6 items passed, 1363 s
           fail rule/M6.AUX.3: 1050 of 'M6 may not bend' at (221.29, 11.86) ...
           fail rule/V6.S.1-2-3: 1080 of 'Min. spacing between V6 : 45nm' at (221.30, 15.13) ...
           fail rule/V6.W.1: 20 of 'Min. width of V6 : 32nm' at (317.22, 86.41) ...
           note: the deck ran on 128 of the die's 637 windows; --seed draws others
   PASS  rtl          6 of 6 items passed, 1365 s
   ERROR power        0 of 1 items passed, 1990 s
           error run: the workload test=workload fails on the final netlist
   ERROR ir           0 of 1 items passed, 1990 s
   PASS  placement    4 of 4 items passed, 2075 s
   PASS  grid         7 of 7 items passed, 2483 s
   FAIL  electrical   7 of 13 items passed, 2852 s
           fail slew/func/SS: 1336 pins over; worst _236781_/A 6.164 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 2856 s
   FAIL  slack        31 of 36 items passed, 2860 s
           fail setup/func/SS: -0.24922 ns ... 782 of 40110 endpoints miss, by 42.57 ns in all
           fail hold/func/FF: -0.023057 ns ... 98 of 40093 endpoints miss, by 0.5086 ns in all
   PASS  corners      11 of 11 items passed, 2860 s
   PASS  crossings    6 of 6 items passed, 2892 s
   PASS  exceptions   3 of 3 items passed, 5028 s
   PASS  constrained  19 of 19 items passed, 5029 s
   FAIL  clocks       14 of 16 items passed, 5029 s
           fail slew/func/TT: 153.72 ps (at most 60), u_writeback.function_entries[26]$_SDFF_PP0_/CLK; 287 of 19516 pins over
   PASS  sdc          23 of 23 items passed, 5030 s
   PASS  macros       19 of 19 items passed, 5166 s
   FAIL  routing      5 of 7 items passed, 5865 s
           fail rules/Metal_Spacing/M4: 1 ... config_read_data[0] and inst:u_ring_manager.u_ring_pointers.u_macro at 40.014 44.184 um
           fail shorts: 1 shorts: VDD to VSS on M6 at 10.160 24.841 um
   ERROR goals        3 of 4 items passed, 0 s
           error bench_frame_interval_cycles: this run measured no figure bench_frame_interval_cycles
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_command_latency_cycles=8 synth_cells=1.2969e+05 die_area_um2=59301 core_area_um2=56711
            cell_area_um2=19714 wire_length_um=1.8119e+06 period_ns=1.176 setup_slack_ns=-0.24922
            hold_slack_ns=-0.023057 timed_endpoints=81798 exceptions=6 excepted_endpoints=68 max_delays_ns=1.176
   SIGNOFF FAIL kingklip_rxq (not signed off): 15 passed; failed: routing, power, ir, drc, lvs, slack,
            clocks, electrical, goals; open: bench, coverage, mutants, gatesim; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

The run took 98 minutes at six cores. ``runs/signoff.csv`` holds its
figures for the record check of later runs.

Each failure stands in ``signoff/pending`` with its figure. The causes:

- The short and the M6 and V6 markers come from the grid. pdngen placed
  each M6 strap 0.245 um above a rail, so that it covered the M6 landing of
  the next rail's via stack; with straps 6.48 um apart, the VDD straps
  covered VSS landings. Measured on the grid stage's database, 2,691 pairs
  of VDD and VSS shapes overlap on M6. At an offset of 0.135 um (c65e275)
  each strap lies 0.055 um clear of both rails' landings and the count is 0.
  The grid at 1.62 um had the same misplacement, but each of its straps lay
  on a landing of its own net, so it shorted nothing.
- Power and IR drop need the activity of the ``workload`` run on the final
  netlist, and that run fails there as it does on the RTL. Neither is
  measured.
- The worst slew is one TIELOx1 net that holds 296 macro data inputs low
  across the die. The flow does not split tie fanout yet.
- Setup and hold are those of the routed database before the ECO.
- Clock slew misses the 60 ps limit at TT on 287 clock pins, at leaves of
  the tree's clustering (24 sinks, 40 um); not yet traced further.
- The frame interval goal has no figure, since the workload run fails.
