Early prefetch hold
===================

A scheduler rule for the busy queue beside 16 slow queues at the supported
round trip with the reset ``DEMAND_WINDOW``, which loses frames at 16 slots
on the RTL of b1097a4. The rule mends those losses in the rate sweeps, but
its synthesis is 100.4 um2 above b1097a4's, more than the layout has room
for under the floorplan check's 58% limit. It was not merged and was not
laid out, so the loss stays open.

Cause
-----

A trace of the 16-slot case at 64 cycles showed slow queues of demand 1
taking 7 of the 16 slots within about 40 cycles, when a frame left each of
them one descriptor. Those lines were used some 250 cycles later. The slow
queues of demand 0 then ran dry together, and each first-line fetch lost
every freed slot to the short busy queue for 57 to 63 cycles, beyond its
slack.

Rule
----

A 9-bit count restarts whenever a queue that has nothing waits for its
first line while four slots or fewer are free, and runs down over 511
cycles. While it runs, four slots or fewer are free and no short queue
waits, the queue choice within a function passes over a queue that holds
one descriptor and no line ahead. The logic is a counter, one registered
flag and one term on each of the four candidates of the chosen function.

.. code-block:: systemverilog

   always_ff @(posedge clk) begin
     if (rst) begin
       first_age <= '0;
       early_held <= 1'b0;
     end else begin
       if (first_fetch_waiting && free_count <= 7'd4) begin
         first_age <= '1;
       end else if (first_age != '0) begin
         first_age <= first_age - 9'd1;
       end
       early_held <= first_age != '0 && free_count <= 7'd4;
     end
   end

   early = early_held && !any_pressed && chosen_ahead[i] == 6'd0 && chosen_cached[i] == 3'd1;
   candidate[i] = chosen_wanted[i] && !early && ...

A first form that also started the count on the first-line fetches of the
ramp-up, when slots are plentiful, lost 1 frame at 4 of 232 traffic offsets
at 32 slots and 192 cycles, where b1097a4 loses none. The condition on the
free count removed that.

Results
-------

The sweeps ran every traffic offset of the window with a copy of the
testbench from before its clock alignment was fixed, or the bench's 16
phases where marked.

.. list-table::
   :header-rows: 1

   * - case
     - b1097a4
     - with the rule
   * - 16 slots, busy queue at 64 cycles, reset window
     - up to 4 frames at 13 of 104 offsets
     - none at 104 offsets
   * - 16 slots, busy queue at 64 cycles, window 80
     - none at 88 offsets
     - none at 88 offsets
   * - 16 slots, every other rate case (16 phases)
     - none
     - none
   * - 32 slots, busy queue at 192 cycles, reset window
     - none at 232 offsets
     - none at 232 offsets
   * - 32 slots, busy queue at 160 cycles (16 phases)
     - 1 frame at 2 phases
     - 1 frame at 1 phase
   * - 32 slots, busy queue at 172 cycles (16 phases)
     - up to 3 frames at 3 phases
     - up to 2 frames at 4 phases
   * - 48 slots, every rate case (16 phases)
     - none
     - none
   * - bench run ``slots`` at 16 slots
     - 25 discards
     - 28 discards

Every other bench run at 16 slots passed with the rule.

.. code-block:: text

   synthesis   b1097a4 (6a39cfa)    17734.3 um2   140731 cells
   synthesis   first form           17780.3 um2   140986 cells
   synthesis   with the rule        17834.7 um2   141348 cells
   synthesis   b1097a4, two terms of one expression swapped   17714.3 um2

The rule's own logic is about ten flops and 25 gates. Most of the 100 um2
comes from the mapper reworking the design, as the swapped-term synthesis
of unchanged function shows (20 um2 less than b1097a4). The layout of
b1097a4 ends at 57.893% against the check's 58% (*Fetch order route*),
which leaves 61 um2 of the 56,710.7 um2 core, and 100 um2 of cells is 0.18
point of it.

Not checked
-----------

No placement or timing ran on the rule. Its term sits on the scheduler's
choice path into the fetch queue registers, beside the depth compare on the
same multiplexers. The figures above come from the bench before its clock
alignment was fixed. The fixed starts of ``busy_queue`` at 32 slots (2,244
and 2,365 edges after the reset release) lose no frame with or without the
rule.
