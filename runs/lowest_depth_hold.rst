Lowest depth hold
=================

Scheduler rules for the busy queue beside 16 slow queues at the supported
round trip with the reset ``DEMAND_WINDOW``, tried on top of the rule of
*Deep queue hold*. None clears every case, none was merged, and the RTL
handed over is still that of b1097a4.

Cause
-----

A trace of case 7 at 32 slots, start 2,382, shows the cause that *Deep
queue hold* gives. On rings that the host fills one after another, most of
the 16 slow queues turn their lines within one 128-cycle round. Slow queues
of demand 2, with about 176 cycles of slack, take free slots 9 down to 1
from edge 16,963 to 17,097. Queue 60, of demand 1 and about 48 cycles of
slack, qualifies at edge 17,110 and gets a slot only at 17,175, because the
busy queue, short at 78 to 87 descriptors against a demand of 87, takes
every slot that its own fills free, about one every 10 cycles. At 48 slots
the slow queues that run dry first hold 2 descriptors and the others 3, not
1 and 2, which is why a hold from 2 descriptors failed there.

Rules and results
-----------------

Frames lost, with the testbench of 8eef8ca copied into the build folder of
each trial (case numbers of the Verification document). On the RTL with
the deep queue hold, cases 7 and 8 at 32 slots lose 1 frame at 5 of 22
points.

.. list-table::
   :header-rows: 1

   * - rule
     - 16 slots
     - 32 slots
     - 48 slots
     - synthesis (um2)
   * - no pressed priority while one slot or none is free
     - not run
     - case 7 loses 32, 8, 0, 0, 53 and 21 at the six starts
     - not run
     - not run
   * - pressed priority ignored at every other last-slot choice
     - not run
     - case 7 loses 19, 4, 0, 0, 27 and 5
     - not run
     - not run
   * - hold queues deeper than the lowest depth of recent fetches (256-cycle periods)
     - not run
     - case 7 passes, case 8 loses 1 at two starts, case 5 at three phases
     - cases 4 and 5 pass
     - not run
   * - the same with 512-cycle periods, and a turn that offers no queue passes on
     - cases 7 and 8 pass
     - case 5 loses 1 at start 2,244
     - ``single`` case 1 loses up to 7 at 6 of 16 phases
     - 17,849.5
   * - hold only queues with no line ahead, turn passes on after a barren cycle (w4)
     - cases 7 and 8 pass; ``queues`` loses 405 frames, ``slots`` 29
     - cases 5 to 8 pass
     - cases 4 and 5 pass; ``queues`` loses 204, ``slots`` 32
     - 17,976.6, and 17,724.2 from the same logic written another way
   * - w4 with no hold while the lowest depth is 0
     - case 7 loses 5 and 6 at two phases
     - cases 7 and 8 lose 1 at two starts
     - not run
     - 17,815.1
   * - w4 holding only one descriptor above the lowest depth
     - cases 7 and 8 pass, ``slots`` 29
     - case 5 loses 1 at one phase and start 2,244
     - not run
     - not run

Rule w4 clears every busy-queue case, but it holds fast queues that have no
line ahead while recent fetches were first fetches (lowest depth 0), so
they run dry, and ``queues`` fails at 16 and 48 slots. Releasing the hold at
depth 0 brings back the 16-slot or the 32-slot losses. The synthesis area
moves by 250 um2 with the source text alone, so one synthesis a rule does
not judge the fit.

Not checked
-----------

No placement or timing ran on any rule. At 48 slots only w4 and the RTL of
b1097a4 ran the other bench runs, and ``make bench-slots32`` and
``bench-slots48`` did not run as targets.
