Corrected grid to global route
==============================

This run takes the RTL of commit 5367451 through the flow up to global
route with the three fixes that *First route* called for: the M6 straps
clear of the rails' via landings (c65e275), one tie cell for each tied
input, and a second repair round at global route. It ran at six threads in
a build folder of its own, and was judged at global route.

.. image:: second_grid_run.png
   :width: 100%

Tie cells
---------

The floorplan stage now runs ``repair_tie_fanout`` for TIELOx1 and TIEHIx1,
since synthesis tied every constant input to one cell and one TIELOx1 net
held 296 macro inputs across the die at a slew of 6.16 ns:

.. code-block:: text

   [INFO RSZ-0042] Inserted 311 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 46 tie TIEHIx1_ASAP7_75t_L instances.

Second repair round
-------------------

After the incremental route that follows repair, the global-route stage now
estimates the parasitics again, repairs slew, setup and hold once more and
routes the changed nets again. The stage's reports:

.. code-block:: text

   grt_before_repair: core_clk worst setup slack -167.7 ps at the slow corner
   grt_before_repair: setup TNS -15366.4 ps at the slow corner, 311 core_clk endpoints failing
   grt_before_repair: worst hold slack -49.4 ps at the fast corner
   grt_first_round: core_clk worst setup slack -24.1 ps at the slow corner
   grt_first_round: setup TNS -324.9 ps at the slow corner, 45 core_clk endpoints failing
   grt_first_round: worst hold slack -10.2 ps at the fast corner
   grt: core_clk worst setup slack -98.8 ps at the slow corner
   grt: setup TNS -98.8 ps at the slow corner, 1 core_clk endpoints failing
   grt: worst hold slack 4.2 ps at the fast corner
   congestion_map: 423 congested gcells, overflow 507

    worst ps endpoints  start -> end
      -98.8         1  u_classifier.stage4_queue_high[*]/QN -> u_desc_cache.fill_start[*]/D

Against the global route of *First route*:

.. list-table::
   :header-rows: 1

   * - figure
     - First route (2e46cc3)
     - this run
   * - placed WNS / TNS
     - -82.6 ps / -4.41 ns, 176 endpoints
     - -11.8 ps / -0.04 ns, 10 endpoints
   * - clock tree WNS / hold (placement parasitics)
     - +7.5 ps / +5.0 ps
     - +7.2 ps / +4.6 ps
   * - global route overflow, first route
     - 128
     - 201
   * - global route WNS before repair
     - -101.7 ps
     - -167.7 ps
   * - at the end of the stage
     - -155.3 ps, 357 endpoints, TNS -17.82 ns; hold -25.3 ps
     - -98.8 ps, 1 endpoint, TNS -0.10 ns; hold +4.2 ps
   * - overflow at the end of the stage
     - 125
     - 507

The second round leaves one failing endpoint, a path from the classifier's
queue register to the descriptor cache's fill start that setup repair could
not bring above -86.6 ps. The overflow that the two incremental routes leave
is four times that of the first route's stage, still in the descriptor
cache's channel. The placed slack of -11.8 ps is within the aim of about
-59 ps, but the placements of the two runs differ by the tie cells and the
grid, so this run alone does not show which change gained it.

Not run: detailed route, the ECO, fill, GDS and sign-off on this grid. So
the short and the M6 and V6 markers are shown gone only at the grid stage.
