Fetch order route
=================

The RTL of b1097a4 laid out from an empty build folder by the flow of
e1af9dc, with its routed ECO stage, at twelve threads from a checkout of 6a39cfa,
through detailed route, the ECO and routed ECO stages, fill, the final
database, the GDS and the views, and then judged by the whole sign-off. The
build folder of *Fetch order* was lost with its machine, so every stage ran
again. Placement, the clock tree and global route repeated that record's
figures to the picosecond.

Detailed route ended with no violation. It left 30 endpoints failing setup
by up to 24.9 ps, hold at -2.3 ps at FF and 3 pins over the slew limit.
The ECO stage's 86 Vt swaps closed setup at +0.7 ps, and the routed ECO
stage's two buffers closed hold at +3.2 ps and slew.

.. image:: fetch_order_route.png
   :width: 100%

Stages
------

``make FLOW_BUILD=build/flow_r3 NUM_CORES=12 views``, about four hours
from synthesis to the views (232 minutes of stages before the views).

.. code-block:: text

   synth cells: cell area             17734.3 um2
   stage global_route: done in 63.1 min
   grt: core_clk worst setup slack 19.6 ps at the slow corner
   grt: worst hold slack 9.2 ps at the fast corner
   stage detail_route: done in 82.1 min
   route: core_clk worst setup slack -24.9 ps at the slow corner
   route: setup TNS -316.5 ps at the slow corner, 30 core_clk endpoints failing
   route: worst hold slack -2.3 ps at the fast corner
   eco: Vt round chose 86 swaps in place
   eco: core_clk worst setup slack 0.7 ps at the slow corner
   eco: 3 pins over the slew limit at the slow corner after extraction
   eco_route: 2 buffers inserted, 4 nets touched (3.3 min)
   eco_route: the router's checker finds 534 violations after the route, 0 on the touched nets and new buffers (27.0 min)
   eco_route: pins over the slew limit at the slow corner: 3 -> 0
   eco_route: worst hold at the fast corner: -2.3 -> 3.2 ps
   final: utilization 57.9% (cells, taps and macros over the core)
   final: core_clk worst setup slack 0.7 ps at the slow corner
   final: worst hold slack 3.2 ps at the fast corner

The detailed router went from 82,741 violations after its first iteration
to 22,351, 21,101, 1,308, 178, 39, 8 and 0, and found no antenna
violation. The worst routed path ran from the descriptor cache's cached
counts to the scheduler's pressed flag (-24.9 ps). After the ECO the worst
path runs from the ring pointer macro's read data to the lines-ahead counts
(+0.7 ps), and the worst hold path at FF ends at the data input of a
descriptor macro (+3.2 ps). The three slew pins were loads of one net,
which the slew buffer now drives.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed
     - after the ECO
     - final
   * - core_clk setup at SS (ps)
     - +19.6
     - -24.9
     - +0.7
     - +0.7
   * - hold at FF (ps)
     - +9.2
     - -2.3
     - -2.3
     - +3.2
   * - pins over the slew limit at SS
     -
     - 3
     - 3
     - 0
   * - utilization
     - 57.9%
     - 57.9%
     - 57.9%
     - 57.9%

The floorplan check passes on the final database at 57.9%, 0.1 point under
its limit.

Sign-off
--------

``signoff run signoff/kingklip_rxq.toml -D flow_build=<build>/flow_r3 -j
10 --record`` in a clone of 622f2bc, 140 minutes, beside a CI run at four
threads. The bench of that commit runs the busy queue at the supported
round trip with the reset window in its own run, ``busy_queue``, so that
``single`` judges the other rate cases alone.

.. code-block:: text

   OPEN  bench        14 of 16 items passed, 131 s
   OPEN  gatesim      20 of 24 items passed, 587 s
   PASS  lvs          7 of 7 items passed, 729 s
   PASS  drc          3 of 3 items passed, 1286 s
   PASS  electrical   13 of 13 items passed, 3780 s
   PASS  slack        36 of 36 items passed, 3791 s
   PASS  clocks       16 of 16 items passed, 6946 s
   PASS  ir           2 of 2 items passed, 7474 s
   PASS  routing      7 of 7 items passed, 7972 s
   figures: ... power_mw=86.329 ... setup_slack_ns=0.000735 hold_slack_ns=0.00316 ...
   SIGNOFF OPEN kingklip_rxq (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR drop is 2.63% on VDD (18.4 mV) and 1.40% on VSS. The open items are
the runs ``busy_queue`` and ``slots`` on the RTL and on both netlists, from
all four starts, and coverage and mutants, which wait on them. Gatesim
passes ``single`` on the final netlist, including the 16 queues at 64
cycles with window 80 at phases 3 and 4 and the busy queue at 57 cycles at
phase 14, which lose a frame each on the RTL of 4e23aac.

.. list-table::
   :header-rows: 1

   * - figure
     - 4e23aac, routed ECO of e1af9dc
     - b1097a4, this run
   * - setup at SS (ps)
     - +0.06
     - +0.7
   * - hold at FF (ps)
     - +1.3
     - +3.2
   * - utilization (final)
     - 57.5%
     - 57.9%
   * - cell area in sign-off (um2)
     - 20,685
     - 20,908
   * - power at the workload (mW)
     - 86.3
     - 86.3
   * - gatesim runs open
     - ``single``, ``slots``
     - ``busy_queue``, ``slots``

The own checks passed on the final database with every failing case
failing, and so did the floorplan check.

The timing figures rest on the typical-only SRAM views and are estimates.
