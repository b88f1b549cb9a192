Reclaim pipeline, routed
========================

This run takes the placed database of *Reclaim pipeline, placed* (RTL of
73731e6, the reclaim check in three stages) on through the clock tree,
global route and detailed route with ``make views NUM_CORES=12``, on the
flow of ecd6c41: the M6 straps at 32 nm and a 3.24 um pitch, the scan_en
tree's top in pairs with BUFx12f repeaters, slew repair against 80% of the
limit at global route, and the clock tree with a leaf buffer for each macro
clock pin and leaves wider than 30 um split. None of these had been routed
before.

.. image:: reclaim_pipeline_route.png
   :width: 100%

The picture is the database at the end of the global route stage.

Clock tree
----------

The stage took 9.9 minutes. It took the 12 macro clock pins off the clock
nets and hung each on a buffer of its own beside a register leaf, and split
183 leaf nets. Placement parasitics, slow corner:

.. code-block:: text

   cts_before_repair: worst hold slack -52.8 ps at the fast corner
   cts: 152722 standard cells, SLVT 7.3%
   cts: utilization 55.2% (cells, taps and macros over the core)
   cts: core_clk worst setup slack 8.9 ps at the slow corner
   cts: setup TNS 0.0 ps at the slow corner, 0 core_clk endpoints failing
   cts: worst hold slack 3.4 ps at the fast corner

Global route
------------

The stage took 115.5 minutes, most of it in the first round's hold repair
(1,457 hold buffers, about 40 minutes, on global-route parasitics). The
first route ended with 737 gcell overflows after its 5 extra iterations, all
on the horizontal layers (M2 180, M4 293, M6 262, M5 2; at most 2 tracks
over in one gcell), while M7 carried 4.3% of its capacity. The router
suggested an adjustment of 12% in place of 15% (GRT-0704).

.. code-block:: text

   grt_before_repair: core_clk worst setup slack -149.5 ps at the slow corner
   grt_before_repair: setup TNS -8828.2 ps at the slow corner, 224 core_clk endpoints failing
   grt_before_repair: worst hold slack -31.9 ps at the fast corner
    worst ps endpoints  start -> end
     -149.5       115  u_ring_manager.u_ring_pointers.u_macro/rd_out[*] -> u_desc_cache.lines_ahead[*]/D
     -148.8         6  u_desc_cache.sweep_queue[*]/QN -> u_desc_cache.spare_demand[*]/D
     -103.0         6  u_desc_cache.sweep_queue[*]/QN -> u_desc_cache.spare_ahead[*]/D
   grt_first_round: core_clk worst setup slack -49.6 ps at the slow corner
   grt_first_round: setup TNS -343.9 ps at the slow corner, 20 core_clk endpoints failing
   grt_first_round: worst hold slack -8.7 ps at the fast corner
   grt: 155853 standard cells, SLVT 7.3%
   grt: utilization 55.8% (cells, taps and macros over the core)
   grt: core_clk worst setup slack -5.0 ps at the slow corner
   grt: setup TNS -5.0 ps at the slow corner, 1 core_clk endpoints failing
   grt: worst hold slack 9.7 ps at the fast corner
    worst ps endpoints  start -> end
       -5.0         1  u_writeback.line_open/QN -> u_writeback.line_closed/D

The congestion report at the end of the stage (``scripts/congestion_map.py``,
overflow summed over 50 um bins) puts the overflow in the middle of the
descriptor control's channel:

.. code-block:: text

   y\x         0      50     100     150     200     250
    100        0       0       0      23     320       9
     50        0       0       0      24     468       5
      0        0       0       0       6     101       0
   congestion_map: 843 congested gcells, overflow 956

Detailed route
--------------

Detailed routing started at twelve threads from ``10_global_route.odb``.
Its first iteration took 29 minutes and left 117,219 violations (the
corrected-grid route: 98,838), the second 22 minutes and 44,799, the third
about 25 minutes and 41,957. That run ended with the build machine's
session in its fourth iteration.

The same database was routed again from the start with a violation report
after every iteration (flow of 19a53de, twelve threads). It followed the
same course: the reports after the second and third iterations list 39,888
and 38,086 markers (the report lists at most 10,000 of one kind, and both
list 10,000 EOL keep-out markers). In the third iteration's report:

.. code-block:: text

   10000 Lef58EolKeepOut (M2 most)       9411 Corner Spacing (M3 most)
    7160 Short (M3, M2, M4)              5788 Metal Spacing (M6, M3, M2)
    3216 Lef58SpacingEndOfLine           1233 Lef58CutSpacingTable
    1125 Recheck                          153 Cut Short

Nearly all markers lie between x = 150 and 300 um, the descriptor control's
channel. The route was stopped there, after 1 h 42 min, since at that rate
it could not reach an ECO and a sign-off run within the session, and the
overflow it was fighting had been traced to the grid (*Stack stagger*).
No routed timing, ECO, GDS or sign-off run on this RTL exists yet.

What it decided
---------------

- The pipelined reclaim check holds through the clock tree (+8.9 ps, hold
  +3.4 ps) and global route (-5.0 ps on one write-back endpoint, hold
  +9.7 ps). Before repair at global route the 256:1 read of the sweep's
  queue misses by 148.8 ps and the ring pointer read into ``lines_ahead``
  by 149.5 ps; repair closes both.
- Global route overflow has grown with the RTL: 737 after the first route
  and 956 at the end of the stage, against 201 and 507 on the RTL of
  5367451 (*Corrected grid to global route*). It lies in the middle of the
  descriptor control's channel on the horizontal layers only. The detailed
  router starts from more violations and runs slower than on that RTL.
- The stage's first hold repair on global-route parasitics inserted 1,457
  buffers and took about 40 minutes; the clock tree stage had read hold at
  +3.4 ps on placement parasitics.

Not run: routed timing, the ECO, fill, GDS, views and the whole sign-off
run on this RTL.
