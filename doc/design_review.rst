Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Findings R1 to R12 came from that first
round and R13 to R17 from a second reading of the plan. Each row gives the
failing case, its severity, the fix now in the specification, and the bench
run or flow figure that covers it. Bench runs are named by their ``+test``
argument and described in the Verification document.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At driver start or after a traffic shift, staged lines of queues that
       no longer get frames hold 28 of 32 slots, and busy queues share the
       four reserved ones, so most of their frames are discarded.
     - high
     - Idle queues get no prefetch. A fetch that finds no slot reclaims the
       newest staged line of an idle queue with nothing outstanding after it,
       and that queue's fetch index moves back.
     - ``slots`` (traffic shift, no discard after the new queues' first
       round trip), message model
   * - R2
     - A queue whose cache runs dry takes several reserved slots at once,
       whose lines then wait staged for hundreds of cycles.
     - high
     - Any fetch for a queue with a line cached, staged or outstanding counts
       as a prefetch.
     - ``workload``, zero discards at the stated round trip
   * - R3
     - With four lines ahead, one queue gets 68 Mpps at a 200-cycle round
       trip.
     - high
     - Lines ahead are limited only by the per-queue bound
       (``FETCH_SLOTS - 4``) and by the queue's demand over one round trip.
       The scheduler favours the queue with the fewest cached descriptors
       plus four for each line ahead.
     - ``single`` (one function, then one queue, at one frame every two
       cycles)
   * - R4
     - Frames two cycles apart to one queue lose one frame at each turn of a
       line, because the fill lands after the next frame's lookup.
     - high
     - The fill is decided in the state cycle of the frame that takes the
       last descriptor and written on the next even edge, before the next
       frame's lookup.
     - ``single``, pipeline model
   * - R5
     - Writing head for every write-back line and a doorbell for every
       descriptor overload the ring pointer macro.
     - high
     - Head is written with each fetch issue only. Doorbells must post at
       least 1.5 descriptors each at the sustained rate, as the Interface
       document states.
     - ``workload`` (four descriptors a doorbell), ``doorbells`` (storm with
       back-pressure, nothing lost)
   * - R6
     - A queue that is disabled and given a new ring at once receives old
       completions and a staged line of its old ring.
     - high
     - A disable drains the queue, and its response waits for the last
       completion. Base and size writes are refused while enabled or
       draining.
     - ``reassign``
   * - R7
     - An acknowledgement for a discard's tag, or a repeated one, releases a
       later entry before its data write.
     - medium
     - Discards carry no tag. Only an acknowledgement of an outstanding,
       unacknowledged entry counts, and others are counted as errors.
     - ``writeback``, message model
   * - R8
     - A short ``pcie_rst_n`` pulse lets the read side leave reset before the
       write pointer is cleared, and old doorbells replay.
     - high
     - The read side waits for the write side's reset to assert and release.
       The pulse must last four ``pcie_clk`` cycles.
     - ``resets``, crossings check
   * - R9
     - Write-back neither merges nor catches up after a credit gap.
     - medium
     - The release reads ahead on free edges, holds a line open for a
       continuing run up to ``MERGE_LIMIT``, and sends one line a cycle.
     - ``writeback``
   * - R10
     - Credits granted during the initialization walk are lost and the block
       never accepts a word.
     - medium
     - Credits and acknowledgements count from the third rising edge after
       the reset's release.
     - ``resets``
   * - R11
     - A filter update lets a frame pair the new function with the old tag.
     - medium
     - The function and pool write lands exactly two cycles after the tag
       write.
     - ``config``
   * - R12
     - The cell-count rule shrinks the slot count, and with it the supported
       round trip.
     - medium
     - The plan derives the round trip from the chosen slot count and the
       workloads run at 90% of it.
     - ``workload``, ``single``, ``busy_queue``
   * - R13
     - The host moves a tail from 0 to 2 and later to 4. Whole-line fetches
       either use stale descriptors 2 and 3, skip them, or never serve a
       tail of 2.
     - high
     - A fetch covers only the posted part of its line. Its slot keeps the
       start index and count, and the rest of the line is fetched again.
     - ``doorbells`` (partly posted lines), message model
   * - R14
     - A queue disabled while a fetch is outstanding answers the disable at
       once. Re-enabled on a new ring, it fills the old ring's late line.
     - high
     - The disable response also waits for every outstanding fetch of the
       queue to return.
     - ``reassign``, message model
   * - R15
     - Queues that receive a frame every 2,000 cycles are never idle, hold
       all prefetch slots with staged lines, and starve a busy queue.
     - high
     - A queue prefetches only while it holds fewer descriptors than it
       received in the last demand window, which is set to the round trip,
       and a fetch that finds no slot may reclaim a staged line beyond that
       demand.
     - ``slots`` (slow queues beside a busy one)
   * - R16
     - A core reset while ``pcie_clk`` is stopped, or shorter than one
       ``pcie_clk`` period, is never seen by the doorbell write side, and
       doorbells stay blocked.
     - high
     - The core side holds a reset request to the write side until it sees
       the write side in reset, then releases its read side when the write
       side leaves reset.
     - ``resets``
   * - R17
     - With ``rsp_ready`` captured in a flop, the response registers cannot
       know whether a response was taken.
     - medium
     - ``rsp_ready`` drives the response registers' enable directly, within
       the south edge's input budget.
     - ``backpressure``, timing of ``rsp_ready``
