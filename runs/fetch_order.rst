Fetch order
===========

The flow of 53cb3da on the RTL of b1097a4, which changes three rules of
the fetch path to cut the frames lost in the rate cases:

- The ring manager takes a fetch before a doorbell at the ring pointer
  port, instead of alternating the two.
- The slot kept for queues that have nothing is kept only while such a
  queue waits.
- The scheduler offers no fetch in the two cycles after the ring manager
  takes one that claims the last free slot.

This record covers the rate cases and the layout up to the point reached
when it was written. The layout was still in detailed route then, so no
routed, ECO or sign-off figure is given.

Rate cases
----------

A monitor in a copy of the testbench followed every fetch of the full rate
sweep on 4e23aac, from the cycle its queue qualified to its commit, and
every lost frame back to the line it lacked.

- In the 16-queue cases each lost frame was 1 cycle late. The queues
  qualified 2 cycles apart with their doorbells beside them, and the port
  alternated fetch and doorbell, so each fetch of the burst waited 2
  cycles more than the one before it.
- At the peaks of the busy-queue cases the one free slot was the kept
  slot (9% of the time at 32 slots, 16% at 48), while no queue that had
  nothing existed. Fetches offered in the two cycles before a taken fetch
  showed in the free count failed at the ring manager and gave the next
  slot to the queue ahead.

Frames lost in the full sweep (most in one phase, phases of 16 that lose):

.. list-table::
   :header-rows: 1

   * - slots, case
     - 4e23aac
     - b1097a4
   * - 16, busy queue at 57 cycles
     - 2, 2
     - none
   * - 16, busy queue at 64 cycles
     - 5, 8
     - 4, 4
   * - 16, 16 queues at 64 cycles, window 80
     - 2, 1
     - none
   * - 32, busy queue at 160 cycles
     - 3, 10
     - 1, 2
   * - 32, busy queue at 172 cycles
     - 2, 9
     - 3, 3
   * - 32, busy queue at 192 cycles
     - 9, 9
     - none
   * - 32, 16 queues at 192 cycles, window 208
     - 5, 2
     - none
   * - 48, busy queue at 288 cycles
     - 2, 9
     - none
   * - 48, busy queue at 320 cycles
     - 2, 7
     - none
   * - 48, 16 queues at 320 cycles, window 336
     - 2, 2
     - none

The 16-slot losses at 64 cycles fall on slow queues of demand 0 whose
first-line fetch waited 57 to 63 cycles for a slot. Slow queues of demand 1
had fetched their lines some 256 cycles before use and held the slots.
A rule that defers those prefetches while a queue of demand 0 is down to
its last descriptor (6d8709f) cleared every 16-slot case in the sweep and
changed nothing at 32 and 48 slots. It added 2,070 standard cells and
253 um2 of cell area, and the floorplan stage refused the design:

.. code-block:: text

   synth cells: standard cells          142801
   synth cells: cell area             17980.2 um2
   Error: floorplan.tcl, 45 floorplan: utilization 55.0% in a core of 476.28 x 119.07 um is above the 55% maximum

The rule was backed out (c3e12f5). The 32-slot losses at 160 and 172
cycles fall on slow queues of demand 1 while the busy queue keeps five or
six lines staged under the reset window. Four order rules tried on them
moved the losses between phases or onto the busy queue.

Layout
------

``make place NUM_CORES=12`` and then ``make views NUM_CORES=12`` from an
empty build folder. The same placement had been run at six threads
(stopped in global route) and gave the same figures to the picosecond.

.. code-block:: text

   synth cells: standard cells          140731
   place: utilization 55.7% (cells, taps and macros over the core)
   place: core_clk worst setup slack -130.5 ps at the slow corner
   cts: utilization 57.4% (cells, taps and macros over the core)
   cts: core_clk worst setup slack -12.5 ps at the slow corner
   cts: worst hold slack 2.2 ps at the fast corner
   grt_before_repair: core_clk worst setup slack -169.6 ps at the slow corner
   grt_first_round: core_clk worst setup slack -135.7 ps at the slow corner
   grt: utilization 57.9% (cells, taps and macros over the core)
   grt: core_clk worst setup slack 19.6 ps at the slow corner
   grt: worst hold slack 9.2 ps at the fast corner

At placement, 685 endpoints failed on the path from the ring pointer
macro's read data through the fetch commit to the lines-ahead counts
(-130.5 ps), which the clock tree's repair took to -12.5 ps. After the
first global route, 512 endpoints failed from the configuration unit's
probe index to its FIFO data (-135.7 ps). That path crosses the die, and
two of its nets took 84 and 99 ps of wire. The second round of repair
closed every group, and global route ended with no overflow after 9 extra
iterations.

The utilization at the end of global route is 57.9%, 0.4 point above
4e23aac's layout and 0.1 point under the floorplan check's limit of 58%.
It comes from the repair, which inserted 641 hold buffers in the first
round against 526, and not from the RTL, whose cell area is 7 um2 above
4e23aac's.

Not checked
-----------

Detailed route, the ECO stages, the own checks and the sign-off had not
run when this record was written.
