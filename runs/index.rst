Runs
====

Each row is one run of the flow that decided something. Slack figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, before the clock tree (ideal clocks). Areas are standard cells
without fill, with flops at their scan size where the stage has swapped them.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 10 10 10 10 8 12

   * - run
     - stage reached
     - ``FETCH_SLOTS``
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `trial_synthesis`_
     - synthesis
     - 32
     -
     -
     -
     -
     -
     - 17,651
   * - `first_placement`_
     - detailed placement
     - 32
     - -465.6
     - -1871.0
     - -9.6
     -
     -
     - 17,515 (synthesis)

   * - `placement_16_slots`_
     - detailed placement
     - 16
     - -254.8
     - -332.5
     - -10.1
     -
     -
     - 15,984 (synthesis)
   * - `first_route_attempt`_
     - global route (stopped)
     - 16
     - +1.1 (clock tree)
     - 0.0
     - +5.6 (clock tree)
     - 154,391
     -
     - 15,792 (synthesis)
   * - `placement_timing`_
     - detailed placement; clock tree
     - 16
     - -49.9; +8.1 (clock tree, run 4)
     - -1.16; 0.0
     - -15.9; +5.9 (clock tree, run 4)
     - 114,916 (run 4, placed)
     -
     - 16,314 (synthesis)

   * - `floorplan_channels`_
     - detailed placement; route probe
     - 16
     - -65.4 (D); -73.6 (F)
     - -1.42 (D); -3.74 (F)
     - -13.7 (D); -13.8 (F)
     - 16,890 (D); 9,767 (F)
     -
     - 16,314 (synthesis)

   * - `first_full_pass`_
     - global route with repair (variant EF, unpowered rows); detailed placement (corrected floorplan)
     - 16
     - EF: -87.3 placed; +7.8 (clock tree); -194.4 (global route). Corrected: -132.1 placed
     - EF: -2.42; 0.0; -6.01. Corrected: -3.30
     - EF: +5.4 (clock tree); -30.6 (global route). Corrected: -12.8
     - EF: 1,531 (probe); 563 (global route). Corrected: 2,355 (probe)
     -
     - 16,314 (synthesis)

   * - `first_route`_
     - detailed route, fill, GDS, views, whole sign-off run
     - 16
     - -82.6 placed; +7.5 (clock tree); -155.3 (global route); -249.2 (routed, extracted)
     - -4.41; 0.0; -17.82; -42.57
     - -11.7 placed; +5.0 (clock tree); -25.3 (global route); -23.1 (routed)
     - 128 (global route, 5 extra iterations); 125 after repair
     - 1 (router); signoff: 2,150 markers on M6 and V6, 1 LVS short
     - 16,314 (synthesis)

   * - `second_grid_run`_
     - global route with two repair rounds
     - 16
     - -11.8 placed; +7.2 (clock tree); -167.7 (global route, before repair); -98.8 (end of stage, 1 endpoint)
     - -0.04; 0.0; -15.37; -0.10
     - -11.7 placed; +4.6 (clock tree); +4.2 (end of stage)
     - 201 (global route, 5 extra iterations); 507 at the end of the stage
     -
     - 16,314 (synthesis)

   * - `corrected_grid_route`_
     - detailed route, fill, GDS, views, whole sign-off run (ECO stopped)
     - 16
     - -98.8 (global route, end of stage); -107.5 (routed, extracted)
     - -0.10; -7.43
     - +4.2 (global route); -0.7 (routed)
     - 507 at the end of the global route stage
     - 1 (router); signoff: 2,006 M6.S.1 markers, LVS clean
     - 16,314 (synthesis)
   * - `demand_hold_placement`_
     - detailed placement
     - 16
     - -362.3
     - -18.60
     - -11.6
     -
     -
     - 16,766 (synthesis)
   * - `reclaim_pipeline`_
     - detailed placement
     - 16
     - -126.3 (one stage); -28.8 (two stages)
     - -0.19; -0.22
     - -12.3; -11.6
     -
     -
     - 16,817 (synthesis)
   * - `reclaim_pipeline_route`_
     - global route; detailed route stopped in its fourth iteration
     - 16
     - +8.9 (clock tree); -149.5 (global route, before repair); -5.0 (end of stage, 1 endpoint)
     - 0.0; -8.83; -0.005
     - +3.4 (clock tree); +9.7 (end of stage)
     - 737 (global route, 5 extra iterations); 956 at the end of the stage
     -
     - 16,817 (synthesis)

   * - `stack_stagger`_
     - one stack in 2: global route, detailed route started; one in 3: clock tree and a route probe
     - 16
     - one in 2: -52.9 (placed); +23.0 (clock tree); -28.0 (end of global route, 23 endpoints); one in 3: -53.3 (placed); +7.7 (clock tree)
     - -1.39; 0.0; -0.37; -1.10; 0.0
     - one in 2: +5.5 (end of global route); one in 3: +2.9 (clock tree)
     - probes of one database: 813 (every stack), 134, 71, 51 (one in 2, 3, 4); one in 2: 393 (first route), 185 (end of stage); one in 3: 51 (first route), 65 (probe)
     - one in 2: 100,865, 30,616, 28,556 after three iterations (stopped)
     - 16,817 (synthesis)
   * - `stagger_three_route`_
     - detailed route, fill, GDS, views, whole sign-off run (ECO skipped)
     - 16
     - -4.9 (global route, end of stage, 1 endpoint); -101.9 (routed, extracted, 103 endpoints)
     - -0.005; -3.85
     - +7.6 (global route); +0.7 (routed)
     - 51 (first route); 79 at the end of the stage
     - 101 (router, after six iterations)
     - 16,817 (synthesis)
   * - `margin_route`_
     - detailed route, Vt ECO, fill, GDS, views, sign-off by groups, then one whole sign-off run (22 checks pass; open: the slots run and what it blocks, slew, outline goal)
     - 16
     - +23.0 (global route); -67.4 (routed, 44 endpoints); -0.7 (Vt round, 1 endpoint); +0.5 (after the ECO)
     - 0.0; -1.14; 0.0
     - +8.0 (global route); +3.6 (routed and after the ECO)
     - 64 (first route); 94 at the end of the stage
     - 0 (router, after ten iterations); signoff drc and lvs clean
     - 20,138 (final)
   * - `fixed_outline`_
     - detailed route, ECO (slew round with nothing to do, 6 Vt swaps), fill, GDS, own checks; outline of RTL freeze, scan order along the tree's leaves, 30 route iterations; sign-off only in part
     - 16
     - -9.5 (placed, 8 endpoints); +9.3 (clock tree); +36.0 (global route); -13.6 (routed, 16 endpoints); +0.3 (after the ECO)
     - -0.04 (placed); 0.0 (global route); -0.08 (routed); 0.0 (after the ECO)
     - -11.7 (placed); +5.2 (clock tree); +9.7 (global route); +2.0 (routed and after the ECO)
     - 0 (first route, after 9 iterations; no congestion warning in the incremental routes)
     - 0 (router, after nine iterations)
     - utilization 56.0% of the 476.28 x 119.07 um core (final)
   * - `doorbell_fence`_
     - detailed route, ECO (97 Vt swaps, slew round with nothing to do), fill, GDS, own checks, whole sign-off; RTL of f5ded4e (doorbell fence, short queues), flow of 2023a8a
     - 16
     - -213.4 (placed, 41 endpoints); +6.3 (clock tree); +8.8 (global route); -58.0 (routed, 45 endpoints); -33.3 (after the ECO, 16 endpoints)
     - -3.62 (placed); 0.0 (global route); -0.84 (routed); -0.39 (after the ECO)
     - -11.3 (placed); +6.5 (clock tree); +10.0 (global route); +5.1 (routed and after the ECO)
     - 0 (first route, after 6 iterations; no congestion warning in the incremental routes)
     - 0 (router, after nine iterations)
     - utilization 58.1% of the 476.28 x 119.07 um core (final)
   * - `slot_share`_ (2d94cd2)
     - global route, stopped; RTL of 2d94cd2 (fence lap, short-queue bound, slot lookup from the port tag), flow of 2023a8a
     - 16
     - -39.4 (placed, 51 endpoints); +10.3 (clock tree); -125.3 (global route before repair)
     - -0.63 (placed); 0.0 (clock tree)
     - -14.0 (placed); +4.0 (clock tree)
     -
     -
     - utilization 58.0% after the clock tree
   * - `slot_share`_ (3ac1294)
     - detailed route, ECO (129 Vt swaps, slew round of 3 swaps), fill, GDS, views, own checks, whole sign-off (SIGNOFF OPEN: hold at FF and slew on pending rows); RTL of 3ac1294 (5-bit lines-ahead counts)
     - 16
     - -59.5 (placed, 41 endpoints); +8.1 (clock tree); +2.1 (global route); -45.6 (routed, 22 endpoints); +1.8 (after the ECO)
     - -0.89 (placed); 0.0 (global route); -0.37 (routed); 0.0 (after the ECO)
     - -11.7 (placed); +3.1 (clock tree); +9.2 (global route); -1.7 (routed and after the ECO)
     - 0 (first route, after 2 iterations; no congestion warning in the incremental routes)
     - 0 (router, after ten iterations); signoff drc and lvs clean
     - utilization 57.98% of the 476.28 x 119.07 um core (final)
   * - `slot_reserve`_
     - place at six threads, clock tree, global and detailed route, ECO (75 Vt swaps, slew round with nothing to do), fill, GDS, views, own checks; RTL of 4e23aac (one slot kept for queues that have nothing, short queues without the lines-ahead bound), flow of 2023a8a; whole sign-off not run
     - 16
     - -16.6 (placed, 1 endpoint); +8.4 (clock tree); +37.5 (global route); -50.9 (routed, 39 endpoints); 0.0 (after the ECO)
     - -0.02 (placed); 0.0 (global route); -0.57 (routed); 0.0 (after the ECO)
     - -12.5 (placed); +6.3 (clock tree); +10.0 (global route); -1.5 (routed and after the ECO)
     - 0 (first route, after 4 iterations)
     - 0 (router, after ten iterations)
     - utilization 57.5% of the 476.28 x 119.07 um core (final)

   * - `routed_eco`_
     - routed ECO of e1af9dc on the ECO database of `slot_reserve`_ (15 hold buffers, 30 nets rerouted), fill, GDS, views, own checks, whole sign-off (SIGNOFF FAIL on the stale pending row for hold at FF, which is removed; bench, coverage, mutants and gatesim open on the rate cases and ``slots``); RTL of 4e23aac
     - 16
     - 0.0 (before); +0.06 (sign-off)
     - 0.0
     - -1.5 (before); +1.3 (sign-off, FF)
     -
     - 0 on the touched nets (router); signoff drc and lvs clean
     - utilization 57.5% of the 476.28 x 119.07 um core (final)

   * - `fetch_order`_
     - place, clock tree and global route (detailed route running when recorded); RTL of b1097a4 (fetch before doorbell, kept slot only while a queue with nothing waits, no offer behind a fetch that claims the last slot), flow of 53cb3da at twelve threads
     - 16
     - -130.5 (placed, 685 endpoints); -12.5 (clock tree); -135.7 (first global route); +19.6 (global route)
     - -27.45 (placed); 0.0 (global route)
     - -11.5 (placed); +2.2 (clock tree); +9.2 (global route)
     - 0 (first route, after 9 iterations)
     -
     - utilization 57.9% after global route
   * - `fetch_order_route`_
     - views and whole sign-off (SIGNOFF OPEN, 24 passed; bench, coverage, mutants, gatesim open on busy_queue and slots); RTL of b1097a4, flow of e1af9dc at twelve threads from an empty build folder
     - 16
     - -24.9 (routed, 30 endpoints); +0.7 (after the ECO's 86 Vt swaps, final)
     - -0.32 (routed); 0.0 (final)
     - -2.3 (routed, FF); +3.2 (after the routed ECO's 2 buffers, FF)
     - 0 (first route, after 9 iterations)
     - 0 after 8 iterations; signoff drc and lvs clean
     - utilization 57.9% (57.893%) final; 20,908 in sign-off
   * - `early_prefetch_hold`_
     - synthesis; a scheduler rule for the busy queue at the supported round trip, on the RTL of b1097a4, not merged
     - 16
     -
     -
     -
     -
     -
     - 17,834.7 (synthesis, +100.4 over b1097a4)

   * - `thread_count`_
     - routed ECO stage, which fails after its three rounds; RTL of b1097a4, flow of 6d0931c at eight threads from an empty build folder
     - 16
     - -53.2 (routed, 86 endpoints); -27.9 (after the ECO's 168 Vt swaps, 9 endpoints)
     - -1.32 (routed); -0.13 (after the ECO)
     - -2.8 (routed, FF)
     - 0 (first route, after 5 extra iterations)
     - 0 after 10 iterations; the routed ECO leaves 1 router violation on the nets that it touched after each of rounds 2 and 3
     - utilization 57.9% after the ECO
   * - `clean_checkout_route`_
     - views, own checks and whole sign-off by ``make signoff``; RTL of b1097a4, from an empty build folder at twelve threads, stages to the ECO from a clone of 6bdedef and the rest from d2551b7, whose routed ECO rounds build on the round before
     - 16
     - -53.2 (routed, 86 endpoints); -27.9 (after the ECO's 168 Vt swaps, 9 endpoints); -28.3 (final, 21 endpoints)
     - -1.32 (routed); -0.13 (after the ECO); -0.21 (final)
     - -2.8 (routed, FF); +1.3 (after the routed ECO's 4 hold buffers, FF)
     - 0 (first route, after 5 extra iterations)
     - 0 after 10 iterations; the routed ECO leaves no router violation on the nets that it touched after round 4 of 4
     - utilization 57.9% final
   * - `deep_queue_hold`_
     - synthesis; a scheduler rule that holds deep queues back while few slots are free, on the RTL of b1097a4, not merged
     - 16
     -
     -
     -
     -
     -
     - 17,789.6 (synthesis, +55.3 over b1097a4; 17,737.3 from the same logic with other line numbers)
   * - `macro_clock_route`_
     - ``make gds`` and ``make views`` from an empty build folder with the flow of 2d2f10f, own checks and signoff's timing checks alone: macro clock moved a tree level up, clock leaf driver upsized, round 1 started again with a site barred, post-route ECO; no whole sign-off run
     - 16
     - -27.9 (after the ECO, 9 endpoints); +1.8 (after the routed ECO and final)
     - -0.13 (after the ECO); 0.0 (final)
     - +0.9 (final, FF)
     - 0 (first route, after 5 extra iterations)
     - the routed ECO leaves no router violation on the nets that it touched after round 1, started again once; DRC not run
     - utilization 57.9% final
   * - `lowest_depth_hold`_
     - bench and synthesis; scheduler rules on top of `deep_queue_hold`_ that hold queues deeper than recent fetches, not merged
     - 16, 32, 48
     -
     -
     -
     -
     -
     - 17,849.5 to 17,976.6 (synthesis of three rules)

.. _trial_synthesis: trial_synthesis.rst
.. _first_placement: first_placement.rst
.. _placement_16_slots: placement_16_slots.rst
.. _first_route_attempt: first_route_attempt.rst
.. _placement_timing: placement_timing.rst
.. _floorplan_channels: floorplan_channels.rst
.. _first_full_pass: first_full_pass.rst
.. _first_route: first_route.rst
.. _second_grid_run: second_grid_run.rst
.. _corrected_grid_route: corrected_grid_route.rst
.. _demand_hold_placement: demand_hold_placement.rst
.. _reclaim_pipeline: reclaim_pipeline.rst
.. _reclaim_pipeline_route: reclaim_pipeline_route.rst
.. _stack_stagger: stack_stagger.rst
.. _stagger_three_route: stagger_three_route.rst
.. _margin_route: margin_route.rst
.. _fixed_outline: fixed_outline.rst
.. _doorbell_fence: doorbell_fence.rst
.. _slot_share: slot_share.rst
.. _slot_reserve: slot_reserve.rst
.. _routed_eco: routed_eco.rst
.. _fetch_order: fetch_order.rst
.. _early_prefetch_hold: early_prefetch_hold.rst
.. _fetch_order_route: fetch_order_route.rst
.. _thread_count: thread_count.rst
.. _clean_checkout_route: clean_checkout_route.rst
.. _deep_queue_hold: deep_queue_hold.rst
.. _macro_clock_route: macro_clock_route.rst
.. _lowest_depth_hold: lowest_depth_hold.rst

Hold is at the fast corner, before the clock tree unless marked. Overflow is
the gcell overflow of a global route with no extra iterations (the route
probe) unless marked. The DRC count is the detailed router's, with
signoff's deck results after it where a GDS was judged.
