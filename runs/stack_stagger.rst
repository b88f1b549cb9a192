Stack stagger
=============

The global route of *Reclaim pipeline, routed* kept 737 to 956 overflowed
gcells in the middle of the descriptor control's channel, on the horizontal
layers only, and its detailed route was still at about 40,000 violations
after three iterations. This record traces that overflow to the grid's via
stacks, measures the cure on the same database, and takes a new placement
with it through global route and detailed route.

.. image:: stack_stagger.png
   :width: 100%

The picture is the database at the end of the global route stage with one
stack in 2 (below); the units' colours are those of the earlier records,
with the descriptor control in red.

The cause
---------

Of the 843 overflowed gcells in the congestion report at the end of that
global route stage, 790 lie on the columns of the M7 straps (the VSS straps
from x = 221.36 um every 6.4 um and the VDD straps 3.2 um from them), and
their capacity is 16 to 24 tracks against about 27 between the columns.
pdngen drops a via stack from each rail to every M7 strap of its supply that
crosses it. A probe of ``4_pdn.odb`` lists each stack's pads: on M4 a pad
124 x 46 nm (``VIA45_1_2_78_78``), which with the 24 nm spacing closes the
M4 track through it and both neighbours, so 3 of the 11 M4 tracks in every
0.54 um of height; on M6 a pad 132 x 54 nm, which closes 2 of the 8 M6
tracks. Every 3.2 um of east-west routing thus crosses a column with about a
quarter of M4 and M6 closed.

``scripts/cut_demand.py`` counts the global-route guides across the cut at
x = 225 um: 7,203 horizontal guides (M2 3,170, M4 2,678, M6 1,355), against
5,102 at x = 150 um and 3,746 at x = 300 um. Traced back through the logic
to the first register, the nets that cross it start mostly at the per-queue
state (``lines_ahead`` 1,489, ``cached_count`` 996, ``read_position`` 293,
``sweep_queue`` 271) and end at the same state's next-value logic and at
``u_scheduler.queue_wanted``. In the window x = 200 to 220 um,
y = 80 to 110 um, where the overflow is densest, the cell density is 0.39
against 0.53 and 0.57 in windows 50 um to either side, so the placer had
already spread the cells there; the overflow comes from wires that pass
through.

One stack in n
--------------

``flow/pdn_stagger.tcl`` keeps each rail's stack at one in n straps of its
supply, neighbouring rails of one supply one strap further on, and the
first and last stack of each rail segment. ``scripts/stagger_probe.tcl``
routes a database as the global route stage first does (same layer
adjustments, five extra iterations, no repair). On ``9_cts.odb`` of
*Reclaim pipeline, routed*, single-threaded:

.. list-table::
   :header-rows: 1

   * - stacks kept
     - removed
     - overflow (M2 / M4 / M6)
     - rails' drop midway (estimate)
   * - all (25,340)
     - 0
     - 813 (191 / 332 / 290)
     - 0.4 mV
   * - one in 2
     - 10,126
     - 134 (41 / 47 / 46)
     - 1.5 mV
   * - one in 3
     - 13,503
     - 71 (30 / 23 / 18)
     - 3.4 mV
   * - one in 4
     - 15,192
     - 51 (28 / 14 / 9)
     - 6.0 mV

A first version that did not keep each segment's end stacks (11,778
removed at one in 2) left 118. The one-in-3 and one-in-4 probes ran from a
copy of the two scripts that took n as a parameter, as both do from
1c01636. The drop estimate is the plan's (Power, clock and scan): 2.6 uA
per um of VDD rail from ``report_power`` at an input activity of 0.2 on a
clock tree database, and M1 and M2 rails in parallel at 28 ohm/um. It is
not a sign-off figure; signoff's IR check has not run on any of these
grids.

One in 2, placed and routed
---------------------------

The flow of a882f84 (one stack in 2, and the ring configuration macro
96 nm above the ring pointer macro, below) ran ``make global-route
NUM_CORES=3`` from synthesis on the RTL of 73731e6, then ``make views
NUM_CORES=12`` from there. Synthesis gave the same netlist as before
(16,816.8 um2 of cells). From the stage logs and reports:

.. code-block:: text

   pdn_stagger: 15214 rail stacks kept, 10126 removed
   place: 141833 standard cells, SLVT 7.5%
   place: core_clk worst setup slack -52.9 ps at the slow corner
   place: setup TNS -1390.7 ps at the slow corner, 71 core_clk endpoints failing
   place: worst hold slack -13.3 ps at the fast corner
   cts: core_clk worst setup slack 23.0 ps at the slow corner
   cts: worst hold slack 1.1 ps at the fast corner
   grt_before_repair: core_clk worst setup slack -159.8 ps at the slow corner
   grt_first_round: core_clk worst setup slack -98.6 ps at the slow corner
   grt: 154126 standard cells, SLVT 7.4%
   grt: utilization 55.5% (cells, taps and macros over the core)
   grt: core_clk worst setup slack -28.0 ps at the slow corner
   grt: setup TNS -369.6 ps at the slow corner, 23 core_clk endpoints failing
   grt: worst hold slack 5.5 ps at the fast corner
    worst ps endpoints  start -> end
      -28.0        13  u_ring_manager.u_ring_pointers.u_macro/rd_out[*] -> u_desc_cache.lines_ahead[*]/D
      -19.0         4  u_desc_cache.sweep_queue[*]/QN -> u_desc_cache.spare_ahead[*]/D
      -17.2         3  u_desc_cache.sweep_queue[*]/QN -> u_desc_cache.spare_demand[*]/D
      -14.4         1  u_writeback.line_open/QN -> u_writeback.host_wb_valid/D

The first global route left 393 overflowed gcells (M2 158, M4 121, M6 114)
and the end of the stage 185, against 737 and 956 with every stack. The
stage took 150.3 minutes at three threads; its two hold repairs added 577
and 202 buffers. This placement is more congested than the one of the
probes above (134 at one in 2 there): global placement ran at three
threads here and at twelve there, and the cause of the difference was not
traced.

Detailed routing of this database started at twelve threads (flow of
a882f84, a violation report after every iteration). The first three
iterations left 100,865 (24.6 minutes), 30,616 (29.0 minutes) and 28,556
(25.2 minutes) violations, against 117,219, 44,799 and 41,957 with every
stack. The third iteration's report (at most 10,000 markers of one kind):

.. code-block:: text

   10000 Lef58EolKeepOut (M2 most)       6243 Corner Spacing
    4547 Short                           2910 Metal Spacing
    2390 Lef58SpacingEndOfLine            820 Lef58CutSpacingTable
    1045 Recheck                           75 Cut Short
   by x (50 um bins from 0): 408 812 1545 7369 11111 4455 825 784 675 46

The markers still sit in the descriptor control's channel (x = 150 to
300 um). The route was stopped after its third iteration, when the
session's time ran out; no routed timing, ECO, GDS or sign-off run exists
for this database.

One in 3, to the clock tree
---------------------------

The flow of 1c01636 (one stack in 3) ran ``make global-route
NUM_CORES=3`` from synthesis. Its global route stage had not finished when
this record was written. Its first route left 51 overflowed gcells (M2 22,
M4 15, M6 14), and before repair it read -154.9 ps on 76 endpoints (hold
-21.3 ps at FF). ``scripts/stagger_probe.tcl`` with ``PROBE_STAGGER=1`` on
its ``9_cts.odb`` read 65:

.. code-block:: text

   place: 141586 standard cells, SLVT 7.5%
   place: core_clk worst setup slack -53.3 ps at the slow corner
   place: setup TNS -1096.0 ps at the slow corner, 43 core_clk endpoints failing
   place: worst hold slack -11.2 ps at the fast corner
   cts: 150671 standard cells, SLVT 7.4%
   cts: core_clk worst setup slack 7.7 ps at the slow corner
   cts: worst hold slack 2.9 ps at the fast corner
   probe: 65 overflowed gcells (M2 33, M4 15, M6 17)

What it decided
---------------

- The horizontal overflow of global route came from the grid, not from the
  placement: the rails' via stacks closed about a quarter of M4 and M6 at
  every strap column. Keeping one stack in 2 took the first route's
  overflow from 813 to 134 on one database; on a new placement the stage
  ended at 185 against 956.
- The flow keeps one stack in 3 (``rail_stack_every``): 51 overflowed
  gcells at the first route of its own global route stage (65 in the
  probe). One in 4 gains less
  (51 against 71 on the same database) for nearly twice the rails' drop.
- The ring configuration macro stands 96 nm above the ring pointer macro,
  clear of the wide-metal spacing of M4. The reports after the second and
  third iterations of the one-in-2 route hold no marker within 2 um of
  that pin; whether it stays clear needs a finished detailed route.

- With one stack in 2 the detailed router starts from fewer violations
  than with every stack (30,616 against 44,799 after two iterations), but
  its third iteration gains little, as before; the channel still holds
  nearly all the markers.

Not run: signoff's IR check on any staggered grid; the end of the global
route stage, detailed route and everything after it on one stack in 3; a
finished detailed route on one in 2.
