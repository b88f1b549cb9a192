Fixed outline
=============

This run rebuilds the current RTL (73731e6) from an empty build folder, on
a new machine, with the flow changes made for two misses of *Margin, twenty
iterations and the Vt ECO*: the outline goal on ``die_area_um2`` and the
slew misses on the scan enable tree's second level.

- da241bf: the floorplan keeps the outline fixed at RTL freeze (core
  476.28 x 119.07 um, die 480.60 x 123.39 um, 59,301 um2) instead of
  sizing the core from the synthesized cell area at 52%; the detailed
  placement stage builds the scan enable tree with each net bounded to 24
  loads within 50 um.
- a685542: global route no longer splits wires over 80 um (each repeater
  that the long-wire repair inserted rerouted its nets with global-route
  parasitics, and the repair stalled).
- 07806e6: global route allows up to 30 congestion iterations in each of
  its three routes, against 5.
- 2023a8a: the clock tree stage orders each scan chain's leaf groups
  nearest first from its scan input.
- 83e93db: the ECO stage adds a slew round (SLVT swap in place of each
  driver with a pin over Liberty's slew limit at SS).

``make global-route NUM_CORES=12``, then ``make views NUM_CORES=12``, on
2023a8a from an empty build folder.

.. image:: fixed_outline.png
   :width: 100%

The picture is the final database (``final.odb``), in the
units' colours of the earlier records, with the descriptor control in red.

Floorplan and placement
-----------------------

The floorplan stage reports ``core 476.280 x 119.070 um, aspect 4.000,
utilization 52.9% (cells at scan size and macros)``; the macro row, its
orientations and channels are those of the earlier runs. From the detailed
placement stage's log:

.. code-block:: text

   detail_place: scan_en tree level 1, 20417 loads in 1031 groups
   detail_place: scan_en tree level 2, 1031 loads in 98 groups
   ...
   detail_place: scan_en tree level 9, 2 loads in 1 groups
   place: 141749 standard cells, SLVT 7.5%
   place: utilization 53.8% (cells, taps and macros over the core)
   place: core_clk worst setup slack -9.5 ps at the slow corner
   place: pcie_clk worst setup slack 804.7 ps at the slow corner
   place: setup TNS -38.3 ps at the slow corner, 8 core_clk endpoints failing
   place: worst hold slack -11.7 ps at the fast corner

The scan enable tree has nine levels (20,417 flop loads, then 1,031, 98,
37, 21, 13, 8, 4, 2 and 1 groups), with three repeaters between the input
buffer and the tree's root (152.8 to 305.3 um). These figures equal, to
the last digit, those of the same flow's placement in the session before
this rebuild, at the same thread count.

Route probe on the placed database
----------------------------------

Before the rebuild, on the placed database of the same inputs (whose
figures above this rebuild reproduced), ``flow/route_probe.tcl`` with no
extra iteration left 1,173 overflowed gcells (M2 540, M4 311, M5 22, M6
300); the same route with up to 40 extra iterations ended with none after
its third, in 3.5 minutes. That is the evidence for 07806e6. With 30
allowed, the global route stage on the clock tree database of that session
(before 2023a8a) was still iterating at its fifteenth iteration of the
first route, at 2.5 to 4 minutes each, and was stopped.

Clock tree and the scan order
-----------------------------

The clock tree stage reorders each scan chain along the leaf nets of the
tree, so that a chain crosses from one leaf group to another as few times
as it can. Before 2023a8a the leaf groups were visited in the order of
their flops' mean place in the placed chain. Consecutive groups then lay
far apart: the signal wires' horizontal length (half-perimeter, summed
over nets) grew by 198,000 um from placement to the tree, of which 146,000
um on new nets (120,000 um on the repeaters that repair put on the long
shift wires) and 52,700 um on nets that placement had already. A route
probe with no extra iteration on that tree database left 26,490
overflowed gcells. 2023a8a visits the groups nearest first (Manhattan
distance between centroids) from the chain's scan input buffer, and each
group's flops nearest first, the chain's last flop kept last. The growth
from placement fell to 28,000 um (new nets 13,000, common nets 14,700),
and the probe to 2,725 gcells (M2 1,267, M4 719, M5 128, M6 608, M7 3),
with 1,698,000 um of wire against 1,897,000. Those probe figures come from
the session before this rebuild; the tree stage's own figures below come
from this one and equal that session's.

.. code-block:: text

   cts: scan chain 0 of 1352 flops now crosses leaf nets 78 times; flop to flop 2894 um, 2647 um before
   cts: scan chain 8 of 1351 flops now crosses leaf nets 226 times; flop to flop 4354 um, 2572 um before
   cts: scan chain 15 of 80 flops now crosses leaf nets 8 times; flop to flop 149 um, 276 um before
   cts: 150717 standard cells, SLVT 7.2%
   cts: utilization 55.5% (cells, taps and macros over the core)
   cts: core_clk worst setup slack 9.3 ps at the slow corner
   cts: pcie_clk worst setup slack 799.7 ps at the slow corner
   cts: setup TNS 0.0 ps at the slow corner, 0 core_clk endpoints failing
   cts: worst hold slack 5.2 ps at the fast corner
   cts: worst hold slack 21.2 ps at the slow corner

The core_clk chains run 2,894 to 4,519 um flop to flop after the
reorder, against 1,943 to 3,670 um as placement stitched them: the order
along the tree's leaf groups costs shift wire, which is the price of
crossing the leaf nets fewer times, since each crossing between leaves
whose arrivals differ needs hold buffers.

Global route
------------

The first route ended with no overflow after 9 of its 30 allowed extra
iterations, in 9.3 minutes. Its final congestion report, from the stage's
log:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1014513        509829           50.25%             0 /  0 /  0
   M3             1674077        752154           44.93%             0 /  0 /  0
   M4             1431084        638995           44.65%             0 /  0 /  0
   M5             1539013        321976           20.92%             0 /  0 /  0
   M6             1192920        317192           26.59%             0 /  0 /  0
   M7             1015985         10237            1.01%             0 /  0 /  0
   Total          7867592       2550383           32.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1750637 um

The two incremental routes after the repair rounds print no congestion
table (they run without ``-verbose``). Neither raised the router's warning
for a route that ends with overflow under ``-allow_congestion`` (GRT-0115),
and none of the three congestion report files that the stage names was
written, where the margin route's stage wrote one with 94 overflowed
gcells. The global route therefore ends with no overflow; the stage prints
no overflow figure of its own for the incremental routes, so this rests on
the absence of the warning and of the report files.

From the stage's reports:

.. code-block:: text

   grt_before_repair: core_clk worst setup slack -138.9 ps at the slow corner
   grt_before_repair: setup TNS -1902.8 ps at the slow corner, 96 core_clk endpoints failing
   grt_before_repair: worst hold slack -27.6 ps at the fast corner
   grt_first_round: core_clk worst setup slack 7.7 ps at the slow corner
   grt_first_round: worst hold slack -4.4 ps at the fast corner
   grt: 152788 standard cells, SLVT 7.2%
   grt: utilization 56.0% (cells, taps and macros over the core)
   grt: core_clk worst setup slack 36.0 ps at the slow corner
   grt: pcie_clk worst setup slack 796.2 ps at the slow corner
   grt: setup TNS 0.0 ps at the slow corner, 0 core_clk endpoints failing
   grt: worst hold slack 9.7 ps at the fast corner
   grt: worst hold slack 27.4 ps at the slow corner

The two rounds inserted 1,312 and 80 buffers for slew, capacitance and
setup, resized 119 and 53 cells (146 of them Vt swaps) and inserted 485
and 194 hold buffers (margin route: 1,747 and 375 buffers, 377 and 1,139
hold buffers). Setup at the end of the stage is +36.0 ps, against +23.0
on the margin route.

Detailed route
--------------

Violations after each iteration, from the router's log:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 70,725
     - 16,930
     - 15,885
     - 831
     - 42
     - 12
     - 3
     - 3
     - 0

The router ended clean after its ninth iteration, in 127.9 minutes of its
own (the margin route: 96,718 violations after the first iteration, clean
after the tenth). ``check_antennas`` found no net or pin violation. Total
wire length 1,496,261 um (margin route 1,713,629), 1,813,517 vias
(2,055,416).

ECO
---

From the ECO stage's log (routed and extracted at both corners, then after
the swaps):

.. code-block:: text

   route: core_clk worst setup slack -13.6 ps at the slow corner
   route: setup TNS -76.9 ps at the slow corner, 16 core_clk endpoints failing
   route: worst hold slack 2.0 ps at the fast corner
   eco: 0 pins over the slew limit at the slow corner before the slew round
   eco: slew round swapped 0 drivers; 0 pins over the limit at the slow corner after it
   eco: Vt round chose 6 swaps in place
   eco_swaps: 6 cells swapped in place, 145685 routed nets kept their wires
   eco: core_clk worst setup slack 0.3 ps at the slow corner
   eco: setup TNS 0.0 ps at the slow corner, 0 core_clk endpoints failing
   eco: worst hold slack 2.0 ps at the fast corner
   eco: worst hold slack 15.4 ps at the slow corner
   eco: 0 pins over the slew limit at the slow corner after extraction
   eco: 0 pins over the slew limit at the fast corner after extraction

The routed database lost 49.6 ps of setup against the global route's
estimate (+36.0 to -13.6 ps), against about 90 ps on the margin route; the
resizer's Vt swaps (6 cells) recovered it. The slew round had nothing to
do: by the flow's own reading (OpenROAD's extraction, Liberty's limits)
no pin is over its slew limit at SS or FF, where the margin route had 20
at SS by signoff's reading. signoff's electrical check is the judge of
that; see below.

Own checks and the floorplan check
----------------------------------

``make -k own-checks NUM_CORES=2`` and ``scripts/check_floorplan.py`` on
``final.odb``; the failing cases (``own-checks-fails``) were not run again
on this database. From their output:

.. code-block:: text

   scan-shift: PASS, 64 bits through each of 16 chains, 20353 flops (162 s)
   reset-x: PASS, all 6 control outputs known after both resets
   clock-tree: core_clk: 20273 register pins, insertion 276.6 to 398.8 ps, skew 122.1 ps
   clock-tree: core_clk: 11 macro pins, insertion 298.4 to 384.6 ps, skew 86.2 ps
   clock-tree: pcie_clk: 80 register pins, insertion 59.8 to 75.8 ps, skew 16.0 ps
   slvt-share: PASS, SLVT is 7.6% of 144734 logic cells (11065), limit 25%
   grid-share: PASS, M6 7.0%, M7 24.1% of the track length taken by the grid
   gds-layers: PASS, no shape above M7 and no unknown layer
   check_floorplan: PASS

The core_clk registers' arrivals spread over 122.1 ps, against 169.6 ps on
the margin route.

Sign-off
--------

``signoff run signoff/kingklip_rxq.toml -D flow_build=build/flow --only
goals,electrical,slack -j 11 --out build/signoff/partial15`` was started on
the final database when the GDS was written; the views were being written
beside it. It had reported no check after 41 minutes (it had extracted
the three corners and was in the timing of mode shift at SS) and was
stopped, to end the session between runs. No sign-off figure comes from
this database yet: the goals (``die_area_um2`` against the outline of RTL
freeze), electrical (slew) and the rest are still to run on it.

Stage times
-----------

At twelve threads on this machine: synthesis 10.3 min, floorplan 0.8,
taps 0.5, power grid 1.4, scan swap 1.2, global placement 26.0, scan
stitch 1.2, detailed placement 4.6, clock tree 9.7, global route 76.7
(pin access 8.7, first route 9.3), detailed route 148.0 (127.9 in the
router, peak 24.5 GB), ECO 14.3, fill 1.9, final 8.0, GDS 0.8; the views (GDS, LEF, a Liberty model per corner,
netlist, SPEF, SDC) were written by 14:11, ten minutes after the GDS.
