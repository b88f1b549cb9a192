One stack in 3, routed
======================

This run takes the one-stack-in-3 placement of *Stack stagger* (RTL of
73731e6, flow of 1c01636 through the clock tree) through global route,
detailed route, fill, the final database, the GDS, the views and a whole
sign-off run in both modes. ``make views NUM_CORES=12`` ran synthesis again
(its stamp named another checkout's paths), found the same netlist, and went
on from global route with the flow of 9da22a1; the ECO stage was skipped
(below) and the stages after it ran with ``make views NUM_CORES=12
ECO_SKIP=1`` on the flow of d47c874.

.. image:: stagger_three_route.png
   :width: 100%

The picture is the routed database (``11_route.odb``), in the units'
colours of the earlier records, with the descriptor control in red.

Global route
------------

The stage took 84.2 minutes at twelve threads, against 150.3 at three for
the one-in-2 run of *Stack stagger*. The first route left 51 overflowed
gcells (M2 22, M4 15, M6 14) and the congestion report at the end of the
stage 79, all in the descriptor control's channel
(``scripts/congestion_map.py``). From the stage's reports:

.. code-block:: text

   grt_before_repair: core_clk worst setup slack -154.9 ps at the slow corner
   grt_before_repair: setup TNS -6036.5 ps at the slow corner, 76 core_clk endpoints failing
   grt_first_round: core_clk worst setup slack -55.5 ps at the slow corner
   grt: 152729 standard cells, SLVT 7.3%
   grt: utilization 55.2% (cells, taps and macros over the core)
   grt: core_clk worst setup slack -4.9 ps at the slow corner
   grt: setup TNS -4.9 ps at the slow corner, 1 core_clk endpoints failing
   grt: worst hold slack 7.6 ps at the fast corner
    worst ps endpoints  start -> end
       -4.9         1  u_desc_cache.issue_queue[*]/QN -> u_desc_cache.issue_count[*]/D

The route went to detailed routing with its 79 overflowed gcells: the
specification's "no overflow before detailed route" is not met.

Detailed route
--------------

The stage (flow of 9da22a1, at most five search-and-repair iterations after
the first) took 107.4 minutes at twelve threads, 89.8 of them in the router
(peak 26.2 GB). Violations after each iteration, from the router's log:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 97,432
     - 30,800
     - 28,808
     - 2,322
     - 411
     - 101

The second and third iterations stood still, as in the one-in-2 run of
*Stack stagger* (30,616 and 28,556), which was stopped there; the fourth
(the router's iteration 3) took the count from 28,808 to 2,322 in about
12 minutes. The reading of that run, that the router converges slowly in
the channel, was wrong: it was stopped one iteration too soon. The 101 left
(``reports/drt_drc.rpt``):

.. code-block:: text

   39 Lef58EolKeepOut M2    17 Short M3 (all with VDD or VSS)
   11 Short M2              10 Corner Spacing M3    10 Corner Spacing M2
    4 Metal Spacing M2       3 Lef58EolKeepOut M4   7 others
   1,921 of the third iteration's 2,322 lay at x = 150 to 250 um

``check_antennas`` found no net or pin violation. Total wire length
1,711,417 um, 2,044,509 vias.

Routed and extracted, from the ECO stage's first report:

.. code-block:: text

   route: core_clk worst setup slack -101.9 ps at the slow corner
   route: setup TNS -3853.6 ps at the slow corner, 103 core_clk endpoints failing
   route: worst hold slack 0.7 ps at the fast corner
    worst ps endpoints  start -> end
     -101.9         1  u_classifier.stage4_queue_low[*]/QN -> u_desc_cache.u_lane2.u_descriptors.u_macro/ce_in
      -95.8         1  u_classifier.stage4_queue_low[*]/QN -> u_desc_cache.u_lane3.u_descriptors.u_macro/ce_in
      -85.1        16  u_desc_cache.response_tag[*]/QN -> u_desc_cache.slot_fill_request[*]/D
      -81.7        15  u_classifier.stage4_queue_low[*]/QN -> u_desc_cache.fill_start[*]/D
      -71.4         1  u_classifier.stage4_queue_low[*]/QN -> u_desc_cache.u_lane1.u_descriptors.u_macro/ce_in
      -67.5         1  u_desc_cache.issue_queue[*]/QN -> u_desc_cache.issue_active/D

Setup lost 97 ps from global route to the routed database, on the paths
from the classifier's queue number to the lanes' macro enables and the fill
decision, which cross the descriptor control's channel from x = 50 to
100 um to the lanes at x = 300 to 450 um.

ECO
---

The ECO stage (flow of 9da22a1) read the 101 violations, resized 207
cells (122 of them Vt swaps) and swapped 20 pins, by its own estimate
clearing every setup miss, and destroyed the wires of 342 nets. Its
detailed route then stopped three times on DRT-1231 (pins without an access
point: a lane 2 line buffer's D, then two scan enable pins), and the fourth
attempt's first iteration was at 13,660 violations at 90%, 60 minutes into
the stage. It was stopped: the router's first ECO iteration works over the
whole die, not over the destroyed nets alone. ``ECO_SKIP=1`` (d47c874)
then kept the routed database as ``12_eco.odb``, so every later figure is
the route's own, without the ECO.

What it decided
---------------

- One stack in 3 routes: 101 violations after six iterations of the
  detailed router, against the stall read in *Stack stagger*.
- The detailed route needs its later iterations, which are short: the
  limit of five extra iterations (9da22a1) was set for the time of this
  session and leaves violations that the router removes.
- The ECO's detailed route on this database does not finish in an hour, and
  its DRT-1231 restarts do not converge; it needs another approach before
  it can repair the 103 setup misses.

Sign-off
--------

``signoff run signoff/kingklip_rxq.toml -D flow_build=build/flow -j 12
--record`` started at d47c874 on this database. Its results so far, from
its log (pending reasons left out):

.. code-block:: text

   PASS  lock, size, design, structure, equiv, grid, placement, rtl, crossings, parasitics, corners
   OPEN  bench        15 of 16 items passed (slots: 30 discards)
   OPEN  coverage     1 of 2 items passed (stops on slots)
   OPEN  mutants      0 of 1 items passed (stops on slots)
   FAIL  gatesim      22 of 26 items passed (workload passes on both netlists; slots 30 discards)
   FAIL  drc          3 of 6 items passed (3 M2.S.6, 4 M3.S.6; M6.S.1 gone)
   FAIL  lvs          6 of 7 items passed (11 shorts)
   OPEN  electrical   7 of 13 items passed (71 pins over 320 ps at SS, 41 at TT, 42 at FF)
   FAIL  slack        35 of 38 items passed (setup func SS -101.88 ps, 103 of 41,784 endpoints; hold passes)

The own checks (``make -k own-checks own-checks-fails``) on the final
database all pass, and each failing case fails for its reason: scan shift
(64 bits through each of 16 chains, 20,353 flops), reset-x, clock tree
(core_clk 288.3 to 422.7 ps at the registers, macros 292.0 to 367.5 ps,
pcie_clk 60.2 to 75.7 ps at SS), SLVT 7.8% of 144,469 logic cells, grid
M6 7.1% and M7 24.1% of the track length, no shape above M7. The floorplan
check passes on ``final.odb``.

Later in the same run: exceptions, constrained, sdc and clocks passed
(clocks failed only on its pending row for clock slew, now removed), and
power passed 4 of 5 items, failing only on its pending row, with the
workload activity of the final netlist. The run was stopped after 2 h 38 min
in its routing check, at the session's end, so ir, routing and the goals
did not report and ``runs/signoff.csv`` was not rewritten.
