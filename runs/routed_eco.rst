Routed ECO
==========

The database of *Slot reserve* (RTL of 4e23aac) taken through the new
``eco-route`` stage of e1af9dc, then fill, final, GDS and views, and the
whole sign-off. The stage buffers hold endpoints and slew nets on the
routed database and routes only the nets that it touches, which the Vt
swaps of the ECO stage cannot do.

Hold at FF now passes at +1.3 ps, setup at SS at +0.06 ps, and no pin is
over the slew limit. The sign-off run ended SIGNOFF FAIL on one item, the
pending row for hold at FF, which it found stale. The row is removed. The
bench, coverage, mutants and gatesim stay open on the rate cases and the
``slots`` run.

.. image:: routed_eco.png
   :width: 100%

Stages
------

``make eco-route NUM_CORES=6`` and ``make views NUM_CORES=6`` in the build
folder of *Slot reserve*. The ECO stage ran again at six threads, since its
command line changed, and chose the same 75 swaps with the same figures.

.. code-block:: text

   eco_route: before: worst hold slack -1.5 ps at the fast corner, 17.0 ps at the slow corner
   eco_route: before: worst setup slack 0.0 ps at the slow corner
   eco_route: 0 nets to buffer for slew
   eco_route: 15 endpoints to delay for hold
   eco_route: 15 buffers inserted, 30 nets touched (2.0 min)
   eco_route: 0 routed cells moved by the legalizer
   eco_route: first pass leaves 644 violations on the die, 129 on the touched nets and new buffers (21.2 min)
   eco_route: repair pass 1 leaves 515 violations on the die, 0 on the touched nets and new buffers (30.3 min)
   eco_route: 152229 routed nets after the route; 0 lost their wires, 0 touched nets unrouted, 143 untouched nets with their wires encoded anew
   eco_route: worst hold at the fast corner: -1.5 -> 1.3 ps
   eco_route: worst setup at the slow corner: 0.0 -> 0.1 ps
   stage eco_route: done in 35.4 min

The first run of the stage collected every endpoint under a 3 ps margin.
That took 51 endpoints, 48 of them data inputs of the descriptor macros,
and found no free site for the 14th buffer within 9 um and two rows of its
target, because the rows beside the macro pins are full of the line
buffers' drivers. With a 1 ps margin the stage takes the 3 failing
endpoints and 12 more under 1 ps, and the search now also tries windows of
6 and 10 rows out to 15 um. Three buffers went 11 to 15 um from their
targets, and every endpoint had at least 50 ps of setup slack.

The router's checker counts several hundred violations on a routed
database read back (835 on 3ac1294), which sign-off's DRC passes. The
stage therefore judges only the touched nets and the new buffers, and
leaves the rest to sign-off.

Sign-off
--------

``signoff run signoff/kingklip_rxq.toml -D flow_build=<build>/flow_r1 -j
10 --record`` in a clone of e1af9dc, 88 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1096 s
   PASS  lvs          7 of 7 items passed, 1608 s
   PASS  electrical   13 of 13 items passed, 2314 s
   FAIL  slack        36 of 37 items passed, 2320 s
           fail pending/hold/*/FF: nothing fails under the pending row kingklip_rxq:slack:hold/*/FF: remove the row
   PASS  routing      7 of 7 items passed, 5245 s
   figures: ... setup_slack_ns=6.2e-05 hold_slack_ns=0.001324 ...
   SIGNOFF FAIL kingklip_rxq (not signed off): 23 passed; failed: slack; open: bench, coverage, mutants, gatesim

The timing figures rest on the typical-only SRAM views and are estimates.
The worst hold path at FF is +1.3 ps in both modes, and the worst at SS is
+16.9 ps. The open items are the listed misses of the bench runs
``single`` and ``slots`` and the checks that wait on them. The slack check
was not run again after the row was removed.

.. list-table::
   :header-rows: 1

   * - figure
     - after the ECO stage
     - after the routed ECO
   * - setup at SS
     - 0.0 ps
     - +0.06 ps (sign-off)
   * - hold at FF
     - -1.5 ps, 3 endpoints
     - +1.3 ps (sign-off)
   * - pins over the slew limit, SS and FF
     - none
     - none
   * - standard cells
     - 159,314
     - 159,329
   * - utilization
     - 57.5%
     - 57.5%

Own checks
----------

``make -k own-checks own-checks-fails`` and ``check_floorplan.py`` on the
final database: scan shift through 16 chains (20,916 flops), reset-x,
clock tree, SLVT share (7.1% of 151,275 logic cells), grid share (M6 7.0%,
M7 24.1%), GDS layers and the floorplan check pass, and each ``-fails``
case fails on its bad input for the expected reason.

Not checked
-----------

The stage ran at six threads only, on this database and on a copy of
3ac1294's. Its margin and site search were set on this layout, and another
layout may need more sites or fewer endpoints.
