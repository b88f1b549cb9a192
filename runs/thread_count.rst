Thread count
============

The flow of 6d0931c run from an empty build folder at eight threads, the
default thread count of that commit, with the RTL of b1097a4, in a clone of
6d0931c: ``make eco NUM_CORES=8``, then the routed ECO stage of this
commit's script, run by hand and through ``make eco-route NUM_CORES=8``.
The layout of *Fetch order route* ran at twelve threads. At eight threads
synthesis, placement and the clock tree repeat its figures to the
picosecond; global route and everything after it differ.

At eight threads the routed ECO stage of 6d0931c stopped with two router
violations on the nets that it touched, as ``make signoff`` does from a
clean checkout of that commit. Both were shorts of the output net of a new slew
buffer, on M2 and M3 at (168.73, 94.18) um, with two untouched nets whose
wires the router kept fixed.

Stages
------

.. code-block:: text

   synth cells: cell area             17734.3 um2
   stage global_route: done in 62.3 min
   grt_before_repair: core_clk worst setup slack -101.5 ps at the slow corner
   grt: core_clk worst setup slack -25.0 ps at the slow corner
   grt: setup TNS -175.7 ps at the slow corner, 14 core_clk endpoints failing
   grt: worst hold slack 0.1 ps at the fast corner
   stage detail_route: done in 85.1 min
   route: core_clk worst setup slack -53.2 ps at the slow corner
   route: setup TNS -1315.6 ps at the slow corner, 86 core_clk endpoints failing
   route: worst hold slack -2.8 ps at the fast corner
   eco: slew round swapped 3 drivers; 6 pins over the limit at the slow corner after it
   eco: Vt round chose 168 swaps in place
   eco: core_clk worst setup slack -27.9 ps at the slow corner
   eco: setup TNS -134.2 ps at the slow corner, 9 core_clk endpoints failing
   eco: worst hold slack -2.8 ps at the fast corner

.. list-table::
   :header-rows: 1

   * - figure
     - twelve threads (*Fetch order route*)
     - eight threads, this run
   * - core_clk setup at SS before the global route's repair (ps)
     - -169.6
     - -101.5
   * - setup at SS at the end of global route (ps)
     - +19.6
     - -25.0
   * - hold at FF at the end of global route (ps)
     - +9.2
     - +0.1
   * - setup at SS as routed (ps)
     - -24.9 (30 endpoints)
     - -53.2 (86 endpoints)
   * - hold at FF as routed (ps)
     - -2.3
     - -2.8
   * - Vt swaps of the ECO stage
     - 86
     - 168
   * - setup at SS after the ECO stage (ps)
     - +0.7
     - -27.9 (9 endpoints)
   * - pins over the slew limit at SS after the ECO stage
     - 3
     - 6

Routed ECO
----------

The stage puts three slew buffers and four hold buffers before data inputs
of the function pool macro, where *Fetch order route* put two. Its first
round, the whole routed ECO of 6d0931c with the violation report read line
by line, gives the counts at which that stage stops:

.. code-block:: text

   eco_route: 7 buffers inserted, 14 nets touched (2.9 min)
   eco_route: round 1 of at most 3, 0 nets beside earlier violations to reroute
   eco_route: first pass leaves 779 violations on the die, 248 on the touched nets and new buffers (18.9 min)
   eco_route: repair pass 1 leaves 538 violations on the die, 7 on the touched nets and new buffers (26.9 min)
   eco_route: repair pass 2 leaves 533 violations on the die, 2 on the touched nets and new buffers (28.8 min)
   eco_route: repair pass 3 leaves 533 violations on the die, 2 on the touched nets and new buffers (30.8 min)
   eco_route: left on the touched nets: Short on M2 at (168.7270, 94.1760) - (168.7640, 94.1940) um, sources net:net35999 net:eco_slew_net_38420
   eco_route: left on the touched nets: Short on M3 at (168.7320, 94.1230) - (168.7500, 94.1990) um, sources net:_137680_ net:eco_slew_net_38420
   eco_route: round 1 leaves 2 violations on the touched nets; round 2 also reroutes 35 nets in and beside them (30.9 min)

Round 2 unroutes the 35 nets in and within 300 nm of those violations, so
that the router may move them too:

.. code-block:: text

   eco_route: first pass leaves 1584 violations on the die, 1053 on the touched nets and new buffers (20.6 min)
   eco_route: repair pass 1 leaves 560 violations on the die, 29 on the touched nets and new buffers (28.5 min)
   eco_route: repair pass 2 leaves 534 violations on the die, 3 on the touched nets and new buffers (30.3 min)
   eco_route: repair pass 3 leaves 532 violations on the die, 1 on the touched nets and new buffers (31.8 min)
   eco_route: left on the touched nets: Corner Spacing on M2 at (173.7230, 86.0220) - (173.7310, 86.0400) um, sources net:net23767 net:net27195

A copy of round 2 with three more repair passes, at shifts -1, -4 and 1,
was run beside it by hand: its fourth pass left the same violation, so
those passes are not in the script.

Round 3 unroutes 76 nets. Its first run, through ``make eco-route``, was
killed by the machine's memory limit (28.7 GB resident) while that copy of
round 2 ran beside it. Round 3 was then run again by hand, alone
(``ECO_ROUTE_ROUND=3``), on the list of nets that round 2 wrote, which is
the list that the make run's round 2 wrote:

.. code-block:: text

   eco_route: round 3 of at most 3, 76 nets beside earlier violations to reroute
   eco_route: first pass leaves 2024 violations on the die, 1493 on the touched nets and new buffers (13.0 min)
   eco_route: repair pass 1 leaves 578 violations on the die, 47 on the touched nets and new buffers (19.1 min)
   eco_route: repair pass 2 leaves 534 violations on the die, 3 on the touched nets and new buffers (20.6 min)
   eco_route: repair pass 3 leaves 532 violations on the die, 1 on the touched nets and new buffers (22.3 min)
   eco_route: left on the touched nets: Corner Spacing on M2 at (185.1530, 47.6460) - (185.1700, 47.6640) um, sources net:_113653_ net:net23255
   eco_route: the router's checker finds 532 violations after the route, 1 on the touched nets and new buffers (22.4 min)

Round 3 is the last, so the stage stops there with an error, and at eight
threads ``make eco-route`` and ``make signoff`` end at this stage. Each
round clears the violations that the one before it left and leaves one
elsewhere among the nets that it unrouted: the rounds do not converge on
this route.

The stage's reader of the router's report was run by hand (``tclsh``) on
a report of this run, which it read in full, and on a report with a line
of unknown form, on which it stopped with ``unparsed line``.

What this run shows
-------------------

- At eight threads the routed ECO stage of 6d0931c stops on two shorts
  after three repair passes. Its first pass and both copies of round 2
  repeat each other's counts exactly: the stage is deterministic at a
  fixed thread count.
- The rounds clear the two shorts of round 1, but rounds 2 and 3 each
  leave one corner spacing violation between a net that they rerouted and
  an untouched one, at another place each time. At eight threads the
  stage still fails. Every round starts again from the ECO stage's
  database and reroutes all the nets listed so far. Rounds that start
  from the route of the round before and unroute only the nets at its
  violations are those of *Clean checkout route*, which leave none after
  round 4.
- At eight threads setup is -27.9 ps at SS after the ECO stage, on 9
  endpoints, against +0.7 ps in *Fetch order route*. The routed ECO stage
  does not repair setup.
- The difference is not the thread count: *Clean checkout route*, at
  twelve threads from an empty build folder, repeats this run's figures
  to the picosecond through the ECO stage and its routed ECO's round 1.

.. image:: thread_count.png
   :width: 100%

The picture is the ECO stage's database at eight threads, drawn by
``scripts/layout_picture.py``; its placement is that of *Fetch order route*.
