Slot reserve
============

The flow of 2023a8a (with the failing-group report of c74bfb4) on the RTL
of 4e23aac. The RTL changes two rules of the descriptor cache that left a
busy queue beside 16 slow queues short of lines at the supported round
trip:

- Prefetched lines may hold ``FETCH_SLOTS - 1`` slots instead of
  ``FETCH_SLOTS - 4``. One slot stays for queues that have nothing.
- A short queue goes first whatever its lines ahead. The bound of
  ``(S - 4) / 2 + 4`` lines kept the busy queue out of the short set at 32
  and 48 slots while it needed more lines than that.

At the supported round trip the busy queue lost up to 240 frames a phase at
48 slots and 111 at 32 slots on 3ac1294, and loses at most 2 and 9 on
4e23aac. The rate cases still lose a few frames at each slot count
(Verification, Frames lost). Those losses and the slot-rule trials behind
the change are under Rate cases below.

The layout meets setup at SS after the ECO (0.0 ps, met) and passes the
floorplan check at 57.5%. Slew is within the limit at every corner. Hold
at FF misses by 1.5 ps on three data inputs of the descriptor macros, and the
whole sign-off was not run on this database.

.. image:: slot_reserve.png
   :width: 100%

Stages
------

``make place NUM_CORES=6`` from an empty build folder, then ``make eco
NUM_CORES=12`` and ``make views NUM_CORES=12`` in the same folder, so
synthesis and placement ran at six threads.

.. code-block:: text

   synth cells: standard cells          140037
   place: utilization 55.6% (cells, taps and macros over the core)
   place: core_clk worst setup slack -16.6 ps at the slow corner
   cts: utilization 57.1% (cells, taps and macros over the core)
   cts: core_clk worst setup slack 8.4 ps at the slow corner
   cts: worst hold slack 6.3 ps at the fast corner
   grt_before_repair: core_clk worst setup slack -51.0 ps at the slow corner
   grt_first_round: core_clk worst setup slack 20.2 ps at the slow corner
   grt: utilization 57.5% (cells, taps and macros over the core)
   grt: core_clk worst setup slack 37.5 ps at the slow corner
   grt: worst hold slack 10.0 ps at the fast corner

Stage times: synthesis 4.9 min, global placement 10.2 and detailed
placement 2.7 at six threads, then clock tree 4.4, global route 32.1,
detailed route 56.1, ECO 8.5, fill 0.9, final 5.4 and GDS 0.4 at twelve.

.. list-table::
   :header-rows: 1

   * - stage
     - 3ac1294
     - 4e23aac
   * - placement, utilization and setup
     - 55.8%, -59.5 ps
     - 55.6%, -16.6 ps
   * - clock tree
     - 57.4%, +8.1 ps
     - 57.1%, +8.4 ps
   * - global route
     - 58.0%, +2.1 ps
     - 57.5%, +37.5 ps
   * - routed setup
     - -45.6 ps, 22 endpoints
     - -50.9 ps, 39 endpoints
   * - after the ECO
     - +1.8 ps, 129 Vt swaps
     - 0.0 ps, 75 Vt swaps
   * - hold at FF
     - -1.7 ps, 1 endpoint
     - -1.5 ps, 3 endpoints
   * - slew over the limit at SS
     - 5 pins
     - none

Routing
-------

Global route ends with no overflow after 4 of 30 extra iterations of the
first route. The detailed route is clean after ten iterations (76,010
violations after the first, then 20,133, 18,448, 1,260, 230, 71, 21, 10,
10, 0), with 1,621,608 um of wire and 1,943,285 vias, and
``check_antennas`` finds no violation.

Timing
------

.. code-block:: text

   route: core_clk worst setup slack -50.9 ps at the slow corner
   route: setup TNS -570.7 ps at the slow corner, 39 core_clk endpoints failing
   route: worst hold slack -1.5 ps at the fast corner
   eco: 0 pins over the slew limit at the slow corner before the slew round
   eco: Vt round chose 75 swaps in place
   eco_swaps: 75 cells swapped in place, 152214 routed nets kept their wires
   eco: 0 pins over the slew limit at the slow corner after extraction
   eco: 0 pins over the slew limit at the fast corner after extraction
   final: core_clk worst setup slack 0.0 ps at the slow corner
   final: worst hold slack -1.5 ps at the fast corner

As routed, 39 endpoints in 16 groups failed setup, led by the classifier's
queue number into the chip enables of the descriptor macros
(``stage4_queue_low`` to ``ce_in`` of lanes 3 and 2, -50.9 and -44.6 ps)
and into the discard logic (``stage4_queue_high`` to ``discard_returned``,
-44.2 ps). The ECO's 75 Vt swaps bring the worst path to 0.0 ps, met with
no margin.

Hold at FF misses on three data inputs of the descriptor macros (lane 0
``wd_in[45]`` -1.5 ps, lane 2 -0.7 ps, lane 0 -0.2 ps), each fed from a
slot's line buffer through the fill select. The macro's clock pin is
reached 44.7 ps after the line buffer's flop, and its library hold is 50 ps
from the typical view. Global route left these paths at +10 ps with its
10 ps margin, and the routed wires took 11.5 ps of it. The three slew nets
of *Slot share* are gone with the new placement, and no pin is over the
limit at any corner.

The hold miss needs buffers on the routed database, which the flow's ECO
stage does not insert, or a larger hold margin for the macro inputs at
global route, which needs a new route. It stands in ``signoff/pending``.

Utilization
-----------

.. code-block:: text

   check_floorplan: utilization 57.5% (cells, taps and macros over the core)
   check_floorplan: PASS

Dropping the bound on lines ahead from the short-queue rule removed a
compare per queue, and the utilization at the end of global route is 0.5
point lower than on 3ac1294.

Own checks
----------

``make -k own-checks own-checks-fails`` on the final database:

.. code-block:: text

   scan-shift: PASS, 64 bits through each of 16 chains, 20916 flops (113 s)
   reset-x: PASS, all 6 control outputs known after both resets
   clock-tree: PASS, both clocks reach every sink through a built tree
   slvt-share: PASS, SLVT is 7.1% of 151260 logic cells (10706), limit 25%
   grid-share: PASS, M6 7.0%, M7 24.1% of the track length taken by the grid
   gds-layers: PASS, no shape above M7 and no unknown layer

Each check's ``-fails`` case fails on its bad input for the expected
reason. The clock tree reaches the core_clk registers at 271.0 to 408.7 ps
(137.8 ps spread) and the macros at 302.1 to 371.8 ps at SS.

Rate cases
----------

The table gives the frames lost per case in the full rate sweep of the
``single`` run (16 phases each), for the RTL before the change and after
it. Every case not listed loses no frame on either.

.. list-table::
   :header-rows: 1

   * - slots, case
     - 3ac1294
     - 4e23aac
   * - 16, busy queue at 57 cycles
     - up to 2 at 2 phases
     - up to 2 at 2 phases
   * - 16, busy queue at 64 cycles
     - up to 8 at 14 phases
     - up to 5 at 8 phases
   * - 16, 16 queues at 64 cycles, window 80
     - 1 at 1 phase (allowed)
     - 2 at 1 phase
   * - 32, busy queue at 160 cycles
     - up to 3 at 6 phases
     - up to 3 at 10 phases
   * - 32, busy queue at 172 cycles
     - up to 19 at 16 phases
     - up to 2 at 9 phases
   * - 32, busy queue at 192 cycles
     - up to 111 at 16 phases
     - up to 9 at 9 phases
   * - 32, 16 queues at 192 cycles, window 208
     - up to 2 at 5 phases
     - up to 5 at 2 phases
   * - 48, busy queue at 288 cycles
     - up to 2 at 6 phases
     - up to 2 at 9 phases
   * - 48, busy queue at 320 cycles
     - up to 240 at 16 phases
     - up to 2 at 7 phases
   * - 48, 16 queues at 320 cycles, window 336
     - up to 6 at 13 phases
     - up to 2 at 2 phases

Other rules were tried on copies of the RTL against the same sweep and are
not in the design:

- No slot kept for queues that have nothing. Every case at 48 slots passes
  but one (16 queues, window 336, 2 frames at 4 phases), and the busy queue
  at 32 slots loses at most 3 frames a phase, but the 16 queues at 32 slots
  lose 6 at one phase, and the busy queue at 16 slots and 64 cycles up to 5
  at 12 phases. The ``slots`` run then also fails its check of a reclaim
  against a fill.
- A demand that takes the last window's count at once, with one descriptor
  more while the count has just fallen, and no slot kept. Every case at 16 and 48 slots
  passes but one frame at one phase, but the busy queue at 32 slots and 192
  cycles loses 20 to 44 frames at 15 of 16 phases. A queue that receives one
  frame every 512 cycles then prefetches as soon as a window counts one
  frame, and in the ``queues`` run 19 queues of 256 lose a frame.

A trace of the busy queue at 32 slots shows the 16 slow queues asking for
their lines within one frame interval, since they take their frames in the
same round of the traffic. While they take the free slots the busy queue's
outstanding lines fall from 18 to 14, its staged lines run out, and frames
are discarded. The remaining losses of the slow queues fall on queues whose
frame count in the window moves between two values and whose demand keeps
the lower one.

Not checked
-----------

The whole sign-off was not run on this database. Gate simulation,
equivalence, DRC, LVS, IR drop and power were therefore not measured on it.
