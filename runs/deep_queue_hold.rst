Deep queue hold
===============

A scheduler rule for the busy queue beside 16 slow queues at the supported
round trip with the reset ``DEMAND_WINDOW``. It clears every loss of that
case at 16 slots, but at 32 slots, on rings that the host fills one after
another, 5 of the 6 fixed starts that lose a frame on the RTL of b1097a4
still lose one. It was not merged and was not laid out, so the RTL handed
over is still that of b1097a4 and the loss stays open.

Rule
----

Within the function whose turn it is, a queue on offer that is not short
and holds 16 descriptors or more (cached plus four for each line ahead) is
passed over while four slots or fewer are free. It then fetches once it runs
short, and goes first as before. The rule adds a compare on the free count
and one term on each of the four candidates of the chosen function, with no
logic for each queue:

.. code-block:: systemverilog

   assign early_allowed = free_count > 7'd4;

   candidate[i] = chosen_wanted[i] && !(recent_turn && recent_queue[1:0] == 2'(i))
                  && !(offered_turn && fetch_queue[1:0] == 2'(i))
                  && (any_pressed || early_allowed || depth[i] < 9'd16);

With the reset window, 32 cycles longer than the supported round trip, the
busy queue's demand lets it keep lines staged beyond its round trip. The
rule stops those lines from taking the last slots while slow queues run dry.

Results
-------

Frames lost in the full rate sweep of ``busy_queue`` (16 phases and the
fixed starts), with the bench of 8eef8ca or a copy of it with the same
cases:

.. list-table::
   :header-rows: 1

   * - case
     - b1097a4
     - with the rule
   * - 16 slots, 64 cycles, window 96 (reset)
     - 4, 3, 2 and 4 at phases 1, 3, 12 and 14, 1 at start 2256
     - none
   * - 16 slots, 64 cycles, window 80
     - none
     - none
   * - 32 slots, 192 cycles, window 224 and 208, rings full first
     - none
     - none
   * - 32 slots, 192 cycles, window 224, rings filled one after another
     - 1 at each of the 6 starts (2307, 2337, 2382, 2393, 2429, 2433)
     - 1 at 5 starts; 2337 passes
   * - 48 slots, 320 cycles, window 352 and 336
     - none
     - none

The full sweep of ``single`` is unchanged at 16, 32 and 48 slots, and the
other runs at 16 slots pass; ``slots`` keeps its 25 discards.

At the start that still loses a frame, the busy queue holds 78 to 79
descriptors against a demand of 87, so it is short, and is some 10 cycles
ahead of its round trip. The slow queues take 12 slots in one 128-cycle
round, and slow queue 60, of demand 1, waits about 58 cycles for a slot,
beyond its slack. Closing that would need the busy queue to give up lines
while it is short, or slow queues of demand 1 to go ahead of those of demand
2, which takes logic on every queue.

.. code-block:: text

   synthesis   b1097a4                         17734.3 um2
   synthesis   with the rule                   17789.6 um2
   synthesis   with the rule, other line numbers in a copy of the sources   17737.3 um2

The second figure from the same logic shows how far the mapper moves with
the source text alone.

Other rules tried
-----------------

Each was run on the same sweeps and dropped:

.. list-table::
   :header-rows: 1

   * - rule
     - result
   * - first-line fetches count as short
     - the busy queue loses 68 to 131 frames at every 16-slot phase
   * - the kept slot counts only free slots
     - the busy queue loses 90 to 153 frames at every 16-slot phase
   * - two kept slots
     - 1 frame at one 16-slot phase
   * - three kept slots
     - the busy queue loses 21 to 48 frames at every 16-slot phase
   * - short means two lines below the demand
     - 16 slots reset window: 1 frame at one phase; rings filled one after another: 1 frame at 1 of 6 starts; window at the round trip plus 16: 18 to 34 frames at every 16-slot phase and up to 76 at 32 slots
   * - short means four lines below the demand
     - 41 to 79 frames at every 16-slot phase
   * - every prefetch that is not short deferred while four slots or fewer are free, for each queue
     - clears 16 slots, up to 10 frames lost at 32 slots and 5 at 48, 17930.8 um2
   * - the deep queue hold from 2 descriptors instead of 16
     - 48 slots fails at 8 of 16 phases
   * - the deep queue hold while six or eight slots are free
     - no change on rings filled one after another

Not checked
-----------

No placement or timing ran on the rule. ``make bench-slots32`` and
``bench-slots48`` ran as their single runs, not as targets, and ``single``
and the other runs were not run at 48 slots on the bench with rings filled
one after another.
