Clean checkout route
====================

``make signoff`` in a fresh clone, with ``build/`` a link to an empty
folder, at the default twelve threads, with the RTL of b1097a4. The clone
was of 6bdedef. Its routed ECO stage was stopped in its first round, the
clone was brought to d2551b7, whose routed ECO rounds build on the round
before, and ``make signoff`` was started again: every stage up to the ECO
stage was up to date, since no input of theirs had changed, and the run
went on from the routed ECO stage through fill, the final database, the
GDS, the views, the own checks, the floorplan check and the whole
sign-off.

Up to the end of the ECO stage this run repeats the figures of *Thread
count*, made at eight threads in an earlier session, to the picosecond,
and it does not repeat those of *Fetch order route*, made at twelve threads
before that. Between eight and twelve threads the layout does not differ. The
global route stage was also run by hand on this run's clock tree database
at twelve threads in a build folder at another path, in another checkout,
and stopped after its first report: setup before repair was -101.5 ps
again. What makes the route of *Fetch order route* differ was not found.
OpenROAD's issue tracker records global routes of other designs that
differ between identical runs (issue 10023); whether that is the cause
here was not tested.

The routed ECO stage passes in its fourth and last round. Setup at SS is
-28.3 ps at the end of the flow, on 21 endpoints, and 5 pins are over the
slew limit at SS: both are misses.

.. image:: clean_checkout_route.png
   :width: 100%

The picture is the final database, drawn by ``scripts/layout_picture.py``.

Stages
------

.. code-block:: text

   synth cells: cell area             17734.3 um2
   stage synth: done in 4.4 min
   stage global_place: done in 8.3 min
   stage cts: done in 4.2 min
   grt_before_repair: core_clk worst setup slack -101.5 ps at the slow corner
   grt: core_clk worst setup slack -25.0 ps at the slow corner
   grt: setup TNS -175.7 ps at the slow corner, 14 core_clk endpoints failing
   grt: worst hold slack 0.1 ps at the fast corner
   stage global_route: done in 46.3 min
   stage detail_route: done in 54.4 min
   route: core_clk worst setup slack -53.2 ps at the slow corner
   route: setup TNS -1315.6 ps at the slow corner, 86 core_clk endpoints failing
   route: worst hold slack -2.8 ps at the fast corner
   eco: slew round swapped 3 drivers; 6 pins over the limit at the slow corner after it
   eco: Vt round chose 168 swaps in place
   eco: core_clk worst setup slack -27.9 ps at the slow corner
   eco: setup TNS -134.2 ps at the slow corner, 9 core_clk endpoints failing
   eco: worst hold slack -2.8 ps at the fast corner
   stage eco: done in 7.5 min
   stage eco_route: done in 85.4 min
   final: utilization 57.9% (cells, taps and macros over the core)
   final: core_clk worst setup slack -28.3 ps at the slow corner
   final: setup TNS -210.4 ps at the slow corner, 21 core_clk endpoints failing
   final: worst hold slack 1.3 ps at the fast corner
   final: worst hold slack 23.0 ps at the slow corner

The first global route ends with no overflow after 5 of its 30 extra
iterations. The detailed router went from 82,627 violations after its
first iteration to 22,593, 20,920, 1,353, 152, 40, 8, 7, 7 and 0.

The worst path after the ECO stage runs from the read data of the ring
pointer macro (``u_ring_manager.u_ring_pointers.u_macro/rd_out[20]``) to
the lines-ahead counts of the descriptor cache
(``u_desc_cache.lines_ahead[250]``), -27.9 ps, as on every one of its 9
failing endpoints. Its cells are SLVT already; 87 ps and 58.5 ps of it are
wire delay into two loads of long nets (slew 260 ps and 176 ps at their
pins), which a swap in place cannot shorten.

Routed ECO
----------

The stage puts three slew buffers on the nets of the 6 pins over the limit
and four hold buffers before data inputs of the function pool macro.
Round 1 gives the counts and the two shorts of round 1 of *Thread count*:

.. code-block:: text

   eco_route: 7 buffers inserted, 14 nets touched (1.9 min)
   eco_route: first pass leaves 779 violations on the die, 248 on the touched nets and new buffers (12.8 min)
   eco_route: repair pass 1 leaves 538 violations on the die, 7 on the touched nets and new buffers (17.8 min)
   eco_route: repair pass 2 leaves 533 violations on the die, 2 on the touched nets and new buffers (18.9 min)
   eco_route: repair pass 3 leaves 533 violations on the die, 2 on the touched nets and new buffers (20.0 min)
   eco_route: left on the touched nets: Short on M2 at (168.7270, 94.1760) - (168.7640, 94.1940) um, sources net:net35999 net:eco_slew_net_38420
   eco_route: left on the touched nets: Short on M3 at (168.7320, 94.1230) - (168.7500, 94.1990) um, sources net:_137680_ net:eco_slew_net_38420
   eco_route: round 1 leaves 2 violations on the touched nets; round 2 routes again 37 nets in and beside them on this round's route, build/flow/eco_route_round1.odb (20.2 min)

Each later round reads the routed database of the round before and
unroutes only the signal nets in and within 300 nm of its violations:

.. code-block:: text

   eco_route: round 2 of at most 4, on build/flow/eco_route_round1.odb
   eco_route: repair pass 3 leaves 532 violations on the die, 1 on the touched nets and new buffers (17.1 min)
   eco_route: left on the touched nets: Corner Spacing on M2 at (173.7230, 86.0220) - (173.7310, 86.0400) um, sources net:net23767 net:net27195
   eco_route: round 2 leaves 1 violations on the touched nets; round 3 routes again 42 nets in and beside them on this round's route, build/flow/eco_route_round2.odb (17.2 min)
   eco_route: round 3 of at most 4, on build/flow/eco_route_round2.odb
   eco_route: repair pass 3 leaves 532 violations on the die, 1 on the touched nets and new buffers (19.4 min)
   eco_route: left on the touched nets: Corner Spacing on M2 at (185.1530, 47.6460) - (185.1700, 47.6640) um, sources net:_113653_ net:net23255
   eco_route: round 3 leaves 1 violations on the touched nets; round 4 routes again 44 nets in and beside them on this round's route, build/flow/eco_route_round3.odb (19.6 min)
   eco_route: round 4 of at most 4, on build/flow/eco_route_round3.odb
   eco_route: first pass leaves 1202 violations on the die, 671 on the touched nets and new buffers (11.9 min)
   eco_route: repair pass 1 leaves 543 violations on the die, 12 on the touched nets and new buffers (17.8 min)
   eco_route: repair pass 2 leaves 536 violations on the die, 5 on the touched nets and new buffers (19.3 min)
   eco_route: repair pass 3 leaves 531 violations on the die, 0 on the touched nets and new buffers (20.9 min)
   eco_route: pins over the slew limit at the slow corner: 6 -> 5
   eco_route: pins over the slew limit at the fast corner: 5 -> 0
   eco_route: worst hold at the fast corner: -2.8 -> 1.3 ps
   eco_route: worst setup at the slow corner: -27.9 -> -28.3 ps

The violations of rounds 2 and 3 stand at the places where rounds 2 and 3
of *Thread count*, which restarted from the ECO stage's database, left
theirs. The one of round 3 lies between an M2 wire of ``net23255`` and the
V1 landing of ``_113653_`` beside it; the two nets reach the pins A and B
of one cell, ``_172135_``. ``net23255`` has 11 pins over some 27 by 39 um; round 3
rerouted it whole because one of its pins lies beside the violation of
round 2, 40 um away. Round 4 rerouted both nets and their neighbours and
left none. The 531 violations that the router's checker reports on the
die after round 4 are all of the type Metal Spacing, as many as before
the ECO's buffers; signoff's DRC judges the GDS.

The rounds leave every net that they reroute to the router alone, and
do not judge its timing or slew. The 5 pins over the slew limit at SS
after the stage are all loads of ``_133651_``, which round 2 rerouted as
a neighbour of the shorts of round 1: ``place18996/A`` at 361.3 ps,
``_193956_/A2`` at 360.0 ps, ``_194024_/B1`` at 337.0 ps,
``place18997/A`` at 331.8 ps and ``_194002_/B1`` at 331.1 ps, against the
limit of 320 ps. The 6 pins over the limit before the stage are within it
after. Setup failed on 9 endpoints after the ECO stage and on 21 at the end
of the flow (-210.4 ps TNS against -134.2 ps). Among the new ones, the
paths from ``u_desc_cache.engine_retry_held`` to
``u_desc_cache.slot_fill_request`` (up to -16.0 ps) pass through
``place18997``, a load of ``_133651_``; those from
``u_config.probe_index[1]`` to ``u_config.drain_valid`` (up to -4.9 ps)
were not traced.

.. list-table::
   :header-rows: 1

   * - figure
     - *Fetch order route* (twelve threads)
     - *Thread count* (eight threads)
     - this run (twelve threads)
   * - core_clk setup at SS before the global route's repair (ps)
     - -169.6
     - -101.5
     - -101.5
   * - setup at SS at the end of global route (ps)
     - +19.6
     - -25.0
     - -25.0
   * - setup at SS as routed (ps)
     - -24.9 (30 endpoints)
     - -53.2 (86 endpoints)
     - -53.2 (86 endpoints)
   * - Vt swaps of the ECO stage
     - 86
     - 168
     - 168
   * - setup at SS after the ECO stage (ps)
     - +0.7
     - -27.9 (9 endpoints)
     - -27.9 (9 endpoints)
   * - routed ECO
     - 2 buffers, clean in round 1
     - stops after round 3, one router violation left
     - 7 buffers, clean in round 4 of 4
   * - setup at SS, final (ps)
     - +0.7
     - 
     - -28.3 (21 endpoints)
   * - hold at FF, final (ps)
     - +3.2
     - 
     - +1.3
   * - pins over the slew limit at SS, final
     - 0
     - 
     - 5

Own checks and sign-off
-----------------------

``make signoff`` ran the own checks and their failing cases on the final
database: every check passed and every failing case failed. The
floorplan check passed at 57.9% utilization. The whole sign-off run
that ``make signoff`` then ran on this database, 107 minutes beside CI:

.. code-block:: text

   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 90 s
   OPEN  bench        14 of 16 items passed, 108 s
   OPEN  coverage     1 of 2 items passed, 108 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 212 s
   OPEN  mutants      0 of 1 items passed, 305 s
   OPEN  gatesim      20 of 24 items passed, 390 s
   PASS  placement    4 of 4 items passed, 513 s
   PASS  crossings    6 of 6 items passed, 620 s
   PASS  rtl          6 of 6 items passed, 926 s
   PASS  grid         7 of 7 items passed, 990 s
   PASS  drc          3 of 3 items passed, 2435 s
   FAIL  electrical   11 of 13 items passed, 2536 s
   PASS  parasitics   3 of 3 items passed, 2543 s
   FAIL  slack        35 of 36 items passed, 2556 s
   PASS  corners      11 of 11 items passed, 2558 s
   PASS  lvs          7 of 7 items passed, 2640 s
   PASS  exceptions   3 of 3 items passed, 5228 s
   PASS  constrained  19 of 19 items passed, 5229 s
   FAIL  clocks       14 of 16 items passed, 5229 s
           fail slew/func/TT: 64.281 ps (at most 60), u_desc_cache.demand_count[1248]$_SDFF_PP0_/CLK; 1 of 20915 pins over
           fail slew/shift/TT: 64.281 ps (at most 60), u_desc_cache.demand_count[1248]$_SDFF_PP0_/CLK; 1 of 20915 pins over
   PASS  sdc          23 of 23 items passed, 5230 s
   PASS  macros       19 of 19 items passed, 5539 s
   PASS  power        4 of 4 items passed, 5540 s
   PASS  ir           2 of 2 items passed, 5979 s
   PASS  routing      7 of 7 items passed, 6408 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: -0.02832, recorded as 0.000735 (within 0.0235)
   figures: ... power_mw=86.339 period_ns=1.176 setup_slack_ns=-0.02832 hold_slack_ns=0.00353 ...
   SIGNOFF FAIL kingklip_rxq (not signed off): 20 passed; failed: slack, clocks, electrical, record; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   make status 2

A run of the slack and electrical checks alone on the same database
(``signoff run signoff/kingklip_rxq.toml -D flow_build=build/flow --only
slack,electrical -j 6`` with its own ``--out``) names the failing items:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst place18996/A 0.3613 ns (at most 0.32), _193956_/A2 0.36 ns (at most 0.32)
   fail slew/shift/SS: 5 pins over; worst place18996/A 0.3613 ns (at most 0.32), _193956_/A2 0.36 ns (at most 0.32)
   fail setup/func/SS: -0.02832 ns (at least 0), u_ring_manager.u_ring_pointers.u_macro/rd_out[20] to u_desc_cache.lines_ahead[250]$_SDFFE_PP0P_/D; 21 of 42917 endpoints miss, by 0.2104 ns in all
   figures: period_ns=1.176 setup_slack_ns=-0.02832 hold_slack_ns=0.00353

IR drop is 2.63% on VDD (18.4 mV) and 1.40% on VSS. The record check
compares the figures with ``runs/signoff.csv``, which the sign-off run of
*Fetch order route* wrote; no run with ``--record`` was made on this
layout. These three items, the two clock slew items and the record item
stand in ``signoff/pending`` as listed misses with their figures; the
clone ran with the pending list of d2551b7, which has none of them, so its
verdict is FAIL and ``make`` exits with 2. The pin over the
clock slew limit was not traced; the worst clock slew of *Fetch order
route* was 35.9 ps. The gatesim items open are ``busy_queue`` and ``slots`` on the
synthesized and the final netlist, the listed misses of the bench. The
clone has no locked limits beside it, so its lock check had nothing to
compare (N/A).

With the pending list of 763e6b7, ``signoff run signoff/kingklip_rxq.toml
-D flow_build=build/flow --only slack,electrical,record -j 8`` on the same
database, with its own ``--out``, reads the three checks OPEN on those rows
(SIGNOFF PARTIAL, 30 minutes). The clocks check was not run again with the
clock slew rows.
