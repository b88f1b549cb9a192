First full pass
===============

This run takes the RTL of commit 5367451 (unchanged since, and frozen by
this record) through the flow of commit b9b17f1 and its successors,
floorplan variant EF of *Floorplan channels*, at eight to fourteen threads.
It is the first run to reach global routing with its repair.

.. image:: first_full_pass.png
   :width: 100%

The picture is the placed database of the corrected floorplan (see
*Unpowered rows found by CI* below), shaded by unit as in *Floorplan
channels*.

Clock tree
----------

The macros' clock pins hang on the register tree, and the scan chains are
reordered by leaf net as in *Placement timing*. Repair at both corners, with
placement parasitics:

.. code-block:: text

   cts_before_repair: core_clk worst setup slack -214.7 ps at the slow corner
   cts_before_repair: worst hold slack -40.2 ps at the fast corner
   [INFO RSZ-0046] Found 3339 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5253 hold buffers.
   cts: 149685 standard cells, SLVT 7.0%
   cts: utilization 55.1% (cells, taps and macros over the core)
   cts: core_clk worst setup slack 7.8 ps at the slow corner
   cts: pcie_clk worst setup slack 791.7 ps at the slow corner
   cts: worst hold slack 5.4 ps at the fast corner

Early sign-off on the placed database
-------------------------------------

``signoff run signoff/kingklip_rxq.toml --early`` on the placed database of
this run (commit 6a426c3):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 26 s
   PASS  exceptions   3 of 3 items passed, 450 s
   PASS  constrained  19 of 19 items passed, 451 s
   PASS  sdc          23 of 23 items passed, 452 s
   figures: timed_endpoints=81798 exceptions=6 excepted_endpoints=68 max_delays_ns=1.176

Sign-off checks on a clock-tree netlist
---------------------------------------

While the layout ran, signoff's logic checks ran on the clock-tree database
of variant F (same RTL and synthesis, placed with the control between the
lane pairs), given to signoff as the final database of a scratch build
folder (``-D flow_build=...``, with ``--only``):

.. code-block:: text

   PASS  size         2 of 2 items passed, 33 s
         figures: synth_cells=1.2969e+05
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  crossings    6 of 6 items passed, 119 s
   PASS  rtl          6 of 6 items passed, 786 s
   PASS  structure    7 of 7 items passed, 59 s
         note: constant outputs that are listed: 95
         note: unread inputs that are listed: 224
   FAIL  gatesim      20 of 24 items passed, 495 s

The first structure run failed on 95 constant outputs and 224 unread
inputs; all are reserved or unused bits that the Interface document
defines, and they are now listed with their reasons in
``signoff/kingklip_rxq.toml``. Gate simulation fails only where the RTL
bench fails (``workload``, 2 discards, and ``slots``, 18), from all four
starts, on both the synthesized and the clock-tree netlist: the netlists
behave as the RTL does.

Global route
------------

Global route (``flow/global_route.tcl``) used the layer adjustments of the
probe (M2 0.35, M3 0.25, M4 to M7 0.15). Each extra iteration took 1.5 to
2.5 minutes on one thread. A route with up to 30 extra iterations was still
iterating after 24 (about 50 minutes) and was stopped; the flow now allows
5, which left 344 gcell overflows, all of one to two tracks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1018659        596518           58.56%             2 /  0 / 106
   M3             1637842        888312           54.24%             0 /  0 /  0
   M4             1416264        757380           53.48%             2 /  0 / 132
   M5             1503189        441132           29.35%             0 /  1 /  2
   M6             1047401        389822           37.22%             2 /  0 / 104
   M7             1014708         55300            5.45%             0 /  0 /  0
   Total          7638063       3128464           40.96%             6 /  1 / 344
   [INFO GRT-0018] Total wirelength: 2164184 um

The route is written with its overflow (``-allow_congestion``), and
detailed routing is left to remove it. Global-route parasitics cost 258 ps
of setup slack against the placement estimate, and repair at both corners
took it back:

.. code-block:: text

   grt_before_repair: core_clk worst setup slack -250.0 ps at the slow corner
   grt_before_repair: setup TNS -22521.7 ps at the slow corner, 397 core_clk endpoints failing
   grt_before_repair: worst hold slack -65.9 ps at the fast corner
   [INFO RSZ-0038] Inserted 769 buffers in 368 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -217.080 |  -226078.2 |   -18173.3 |    353 | u_desc_cache.slot_fill_request\[6\]$_SDFFE_PP0P_/D
    final |      12 |    1126 |      453 |     20 |   140 |    +0.2% |    2.762 |  -206362.9 |        0.0 |      1 | u_desc_cache.issue_queue\[1\]$_DFF_P_/D
   [INFO RSZ-0046] Found 2217 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -78.906 | -4959.059 | u_ring_manager.pending[180]$_SDFFE_PP0P_/SI

Hold repair inserted 517 buffers and closed hold with its 10 ps margin.
The incremental route after repair then ran for 33 minutes on one thread
and was stopped: the router takes its options afresh at each call, so the
incremental call ran without an iteration limit and without
``-allow_congestion``, and would have ended in an error (GRT-0116) on the
remaining overflow without writing the database. The flow now gives the
incremental call both, and the stage runs again from the clock-tree
database at fourteen threads.

The rerun wrote the repaired global-route database, whose own report reads:

.. code-block:: text

   grt: 152398 standard cells, SLVT 7.3%
   grt: utilization 55.6% (cells, taps and macros over the core)
   grt: core_clk worst setup slack -194.4 ps at the slow corner
   grt: setup TNS -6006.9 ps at the slow corner, 139 core_clk endpoints failing
   grt: worst hold slack -30.6 ps at the fast corner
   congestion_map: 494 congested gcells, overflow 563

    worst ps endpoints  start -> end
     -194.4         1  u_writeback.line_open/QN -> u_writeback.host_wb_valid/D
     -132.0         2  u_scheduler.fetch_valid/QN -> u_desc_cache.issue_queue[*]/D
     -114.2         2  u_classifier.stage3_payload[*]/QN -> u_config.data4[*]/D
     -113.1        16  u_desc_cache.engine_retry_slot[*]/QN -> u_desc_cache.slot_fill_request[*]/D

So the incremental route after repair, with detailed placement's moves and
five iterations of its own, undid most of the repair: setup fell from
+2.8 ps at the end of repair to -194.4 ps, and the overflow rose from 344 to
563. The worst path spends 225 ps on one wire between two placement
buffers of ``line_open``'s net (675 ps of slew at the far end), a net that
repair had left within its limits on the first route. Repair at global route
is therefore not yet a reliable estimate of the routed design.

Unpowered rows found by CI
--------------------------

``.ci/run`` on a fresh clone of bc7d2dc (the flow of this run) passed 8 of
its 10 steps and failed ``ci-flow``: the grid check (``check_power_grid``
in ``flow/ci_layout.tcl``) found VDD cut in two, PSM-0069, with 35 M1 and 35
M2 rail pieces unconnected at x 2.16 to 6.70 um, y 2.4 to 20.8 um. That is
the channel west of the doorbell macro, which variant EF's weight of 0.2
had made 6.6 um wide: beside the macro its rails are 4.5 um long, and the
nearest VDD strap on M7 (x 6.688 to 7.232 um) overlaps them by 8 to 18 nm,
too little for a via. So the rows beside the doorbell macro, where the
``pcie_clk`` write side sits, had no VDD, and this run's databases from the
floorplan on cannot be signed off.

The floorplan now gives every channel that holds rows at least two halos,
one strap pitch and one strap width (10.96 um), so that a VDD and a VSS
strap cross its rails, and shares the rest of the free width by weight as
before (``flow/floorplan.tcl``; the strap width and pitch now stand in
``flow/settings.tcl`` for both the floorplan and the grid). The channels
west of the doorbell macro, of the ring manager and of the function pool
grow from 6.6 and 9.9 um to 10.96 um, and the control's channel shrinks from
196.7 to 190.1 um. On the new floorplan the same grid check passes, and so
does the floorplan and scan check on its placed database. Its placement
(the picture above) and route probe:

.. code-block:: text

   place: 141107 standard cells, SLVT 7.1%
   place: utilization 53.3% (cells, taps and macros over the core)
   place: core_clk worst setup slack -132.1 ps at the slow corner
   place: setup TNS -3299.9 ps at the slow corner, 72 core_clk endpoints failing
   place: worst hold slack -12.8 ps at the fast corner
   probe: overflow M2 789, M4 839, M6 724, 2,355 in all (1,707 gcells)

The narrower control channel costs 45 ps of placed slack and 824 more probe
overflows against variant EF. Its clock tree and repair, with placement
parasitics:

.. code-block:: text

   cts_before_repair: core_clk worst setup slack -357.0 ps at the slow corner
   cts_before_repair: worst hold slack -43.7 ps at the fast corner
   [INFO RSZ-0046] Found 2708 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6017 hold buffers.
   cts: 151384 standard cells, SLVT 7.1%
   cts: utilization 55.4% (cells, taps and macros over the core)
   cts: core_clk worst setup slack -19.1 ps at the slow corner
   cts: setup TNS -21.1 ps at the slow corner, 3 core_clk endpoints failing
   cts: worst hold slack 5.4 ps at the fast corner

Its global route, with 5 extra iterations, left 946 overflows, and its
parasitics cost far more slack than variant EF's did (from the stage's log,
before repair; the stage had not ended when this record was written):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1018932        597003           58.59%             2 /  0 / 258
   M4             1417019        768458           54.23%             2 /  0 / 410
   M6             1044913        391810           37.50%             2 /  0 / 276
   Total          7635738       3168458           41.50%             8 /  0 / 946
   grt_before_repair: core_clk worst setup slack -331.4 ps at the slow corner
   grt_before_repair: setup TNS -87097.2 ps at the slow corner, 1104 core_clk endpoints failing
   grt_before_repair: worst hold slack -70.6 ps at the fast corner

Placement parasitics thus read 300 ps more slack than global-route ones on
this design, and repair at the clock tree does not see the difference. The
next runs should judge the placement at global route, find which nets carry
the loss (long nets across the control's channel, as ``line_open`` above),
and repair where the estimate holds.

The same CI run also failed ``ci-flow-fails``: its broken case slid tag 1
20 um west, which overlapped tag 0 in the first floorplan but not in
variant EF, so the macro check was not shown to fail. The case now moves
tag 1 onto the middle of tag 0 whatever the channel between them, and on
the new floorplan both the macro check (DPL-0033) and the VDD check
(PSM-0069) fail on it.

Not yet run on this design: detailed routing, the ECO stage, fill, the final
database, the GDS, the views, the own checks on a routed database, power, IR
drop and the whole sign-off run in both modes.
