Protocol models
===============

The descriptor cache and the write-back engine hold the block's ordering
rules: every posted descriptor goes to exactly one frame in ring order, lines
are filled in ring order whatever order the fetches return in, completions
leave in command order and never before their data write, and no fetch slot,
completion entry or credit is used twice. Two Murphi models check these rules
at the smallest size at which requests collide. The message model treats the
host, the fetch slots, the completion queue and the credit links as messages
that may arrive in any order. The pipeline model runs the frame pipeline edge
by edge with its tables and its macro port schedule. Both are checked by
Rumur, and each counterexample below is a directed test for the testbench.

The rules themselves are in the Interface document (Descriptor cache, Partly
posted lines, Queue disable, Doorbells, Write-back, Where requests meet) and in
the plan (Frame pipeline, Macro port schedule, Fetch slots).

Models
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``model/rxq_messages.m``
     - Host rings and doorbells, fetch issue, prefetch and reclaim, fetch
       requests and responses in any order, staging and fill, frames and
       commands, acknowledgements (stray and repeated), in-order release and
       merge, the three credit links, one queue's disable and enable. A
       message that a state does not expect stops the run with an assertion.
   * - ``model/rxq_pipeline.m``
     - Edges 5 to 8 of the frame pipeline, one rule firing per clock edge:
       per-queue state read and updated at edge 5, fill decided at edge 5 and
       written at edge 6, returned lines filled on free even edges, the
       descriptor lanes, the ring pointer read-modify-write (read on an even
       edge, write on the next), the completion write at edge 7 and the
       release read-ahead, with the per-queue state, the slot table and the
       acknowledgement bitmap. No stall or bypass is modelled after the
       ingress, because the plan has none.
   * - ``model/model.mk``
     - The ``model`` target, included by the top ``Makefile``.

Both models use the same size.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - parameter
     - value
     - why it is enough for requests to collide
   * - queues
     - 2
     - Two queues compete for slots, entries and the ring pointer port, and
       one can reclaim from the other.
   * - ring, line
     - 4, 2
     - Two lines a ring, so a queue can have a line cached and the next one
       fetched, wrap past the ring's end, and reuse slots after their
       write-back. A line of two is the smallest line that can be fetched in
       part.
   * - fetch slots, reserved
     - 3, 1
     - One queue can take two slots by prefetch while the reserved slot still
       serves a demand fetch, and a third line forces a reclaim.
   * - completion entries
     - 4 (2 in the pipeline progress run)
     - Tags are reused while other entries are outstanding, and entries of
       two queues interleave so that merges are cut.
   * - credits on each link
     - 1
     - Every second transfer waits for a pulse.

A ring of 8 in lines of 4 was tried first. The message model then ran past
five minutes (7.2 million states explored and still growing), so the ring was
cut to 4 in lines of 2. The partly posted line of the Interface document
(tail from 0 to 2, then to 4) becomes tail from 0 to 1, then to 2.

Running the models
------------------

Run every model with::

   make model

For each run the target copies the model to ``build/model``, sets the run's
constants, generates the checker with ``rumur --threads 4``, compiles it with
``cc -O2 -mcx16`` and runs it for at most 300 s. A run passes only when the
checker prints ``No error found``. A run that fails, crashes or runs past 300 s
fails, and ``make model`` exits non-zero when any run fails. You find each
run's log, with its counterexample trace, in ``build/model/NAME.log`` and its
one-line result in ``build/model/NAME.result``. To run one model alone, use
``make model-NAME``. The runs take about nine
minutes in all. CI does not run them.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - run
     - constants
     - purpose
   * - ``messages``
     - as planned
     - the message model as decided
   * - ``messages_fixed``
     - ``OVERRUN_CHECK_COPY=false``
     - the message model with the overrun fix below
   * - ``messages_late_ack``
     - ``OVERRUN_CHECK_COPY=false``, ``LATE_REPEATED_ACK=true``
     - a repeated acknowledgement that arrives after its entry is reused
   * - ``messages_progress``
     - ``OVERRUN_CHECK_COPY=false``, ``CHECK_PROGRESS=true``
     - liveness of draining, delivery and the busy queue's slots
   * - ``pipeline``
     - as planned
     - the pipeline model as decided
   * - ``pipeline_fixed``
     - ``FILL_BEATS_RECLAIM=true``
     - the pipeline model with the reclaim fix below
   * - ``pipeline_progress``
     - ``FILL_BEATS_RECLAIM=true``, ``CHECK_PROGRESS=true``, ``ENTRIES=2``
     - liveness of the busy queue's slots

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - property
     - message model
     - pipeline model
   * - a slot belongs to one queue, and a queue's slots carry the sequence
       numbers 0 to lines ahead - 1 once each
     - invariant
     - invariant
   * - a completion entry belongs to one command
     - assertion at allocation
     - by construction
   * - each descriptor goes to exactly one frame, in ring order, and only
       after it is posted
     - assertion at each frame
     - assertion on the data read from the lane macro at edge 5
   * - fills in ring order, no fill from before a disable
     - assertions at each fill and response
     - assertion at each fill
   * - release in command order, never before the data write
     - assertions at each write-back line
     - assertions at each write-back line
   * - credits never over-used, pulses after reset counted (R10)
     - invariant, deadlock check
     - not modelled
   * - every legal doorbell taken, every bad one dropped
     - checked for every value wherever the tail or the release position
       moves
     - not modelled
   * - stray and repeated acknowledgements change nothing (R7)
     - rule that sends them in every state
     - rule that sends them in every state
   * - no deadlock
     - deadlock check, liveness "in-flight work drains"
     - deadlock check
   * - a busy queue is not starved by another queue's parked lines (R1)
     - liveness, demand fetch and prefetch
     - liveness, demand fetch and prefetch
   * - partly posted line fetched again and used once (R13)
     - cover, with the data check
     - data check
   * - queue disable with a fetch outstanding (R14)
     - cover, with the disable assertions
     - not modelled
   * - frames two cycles apart lose none at a line turn (R4)
     -
     - assertion at edge 5, cover of the turn
   * - at most one access to a macro port at one edge
     -
     - assertion on the descriptor lanes, completion, ring pointer and ring
       configuration macros

The R numbers are those of the design review table. Every cover must be hit,
or the run fails. For the R1 check the host may stop all traffic to queue 0 for
good while it holds staged lines. The busy queue 1 must then still be able to
fetch into an empty cache, and to hold two lines, which it can only do by
reclaiming one of the parked lines.

The liveness checks, the R4 assertion and the deadlock check were each run once
against a copy of the model with the mechanism removed (no reclaim, no fill
decided at edge 5, credit pulses ignored during the initialization walk). Each
copy failed on the expected property. The copies are not kept.

What the models leave out
-------------------------

- The demand window and the idle timer are not kept. A window or the timer can
  end between any two events, so the models let every prefetch that some
  demand allows go out, and let any queue's newest staged line with no later
  line outstanding be reclaimed. The models therefore check that the slot rules
  are safe for every demand and idle history, but not the demand arithmetic.
- Classification, the filter, configuration other than one queue's disable
  and enable, the response stream, the doorbell FIFO and the ``pcie_clk``
  domain, and resets after the first one.
- The per-function entry share (discard reason 4), ``MERGE_LIMIT`` (a line may
  be held open for any time) and the limit of four draining queues.
- Descriptor contents. A descriptor is known by its ring index, so a stale
  line from an earlier lap of the ring would pass the data check. The
  sequence and fill-order checks cover the ways such a line could be filled.
- The pipeline model leaves out edges 0 to 4, which touch no protocol state.
  A frame appears at edge 5 on an odd edge, and the ingress reservation is
  checked there. It also leaves out credits (always available), doorbell
  checks, queue disable, and configuration read-modify-writes, which the
  arbiter's choice to start none covers. A fetch response or an
  acknowledgement arrives between two edges and is seen from the next edge on.
- The pipeline progress run uses two completion entries. With three it took
  276 s, too close to the limit, and with four it ran past five minutes.

Results
-------

The table gives one run of ``make model`` with four threads, 505 s in all.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 16 10

   * - run
     - result
     - states
     - rules fired
     - time
   * - ``messages``
     - fails, legal doorbell dropped
     - 4,721
     - 22,954
     - 0 s
   * - ``messages_fixed``
     - pass
     - 684,580
     - 4,780,690
     - 17 s
   * - ``messages_late_ack``
     - fails, completion released before its data write
     - 1,838,121
     - 12,841,573
     - 45 s
   * - ``messages_progress``
     - pass
     - 1,369,160
     - 9,392,193
     - 128 s
   * - ``pipeline``
     - fails, line reclaimed and filled at one edge
     - 4,210
     - 11,879
     - 0 s
   * - ``pipeline_fixed``
     - pass
     - 3,268,152
     - 17,950,160
     - 109 s
   * - ``pipeline_progress``
     - pass
     - 2,457,040
     - 12,080,384
     - 132 s

The three failing runs are the misses below, and they stay in ``make model``
until the specification settles them. A failing run stops at its first
counterexample, so the state count of a failing run is only the part of the
space searched before it.

Findings
--------

Overrun check against a stale head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As decided, a doorbell that would move the tail past the release position is
dropped, and the release position that the check reads is the copy that fetch
issue writes into the ring pointer macro. The copy is only as new as the last
fetch, so the check drops legal doorbells. In the trace, the host posts three
descriptors, the block fetches the first line, one frame is delivered,
acknowledged and written back, and the host then fills the ring up to the new
release position.
The copy still holds the old position, and the doorbell is dropped. The queue
then waits for descriptors that the block never fetches.

Fix: compare the new tail against the release position itself, kept in flops
and moved by every write-back line, and drop the copy from the check. That
costs 15 bits for each of the 256 queues (3,840 flops) at the largest ring
size. The ``messages_fixed`` run uses this and passes. The other way out is to
drop no overrunning doorbell and leave the limit to the host, which is what
the Interface document now says (Queues and rings, Doorbells), where head is
the consume position. The specification must say which of the two it keeps,
and a check, if kept, must read the release position.

Repeated acknowledgement after reuse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An acknowledgement sets an entry's bit only if the entry is outstanding and its
bit is clear. A repeat that arrives while the entry is still acknowledged, or
while it is free, is counted and changes nothing, and the model confirms this.
A repeat that arrives after the entry has been released and taken by a new
command looks exactly like that command's own acknowledgement. In the trace,
entry 0's acknowledgement is sent twice, entry 0 is released, a new deliver
command takes entry 0, the repeat arrives before the new command has even
reached the DMA engine, and entry 0 is released before its data write.

Fix: no tag check can close this with an 8-bit tag. The specification must
state that the DMA engine acknowledges each deliver command exactly once, and
that ``stray_acks`` counts only the repeats that arrive before the entry is
reused. The run ``messages_late_ack`` stays failing to show the limit. A
generation bit in the tag would catch a repeat that arrives during the entry's
next use, but not one that comes 256 commands later still, so it is not
proposed.

Reclaim and fill of one line at one edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reclaim picks the newest staged line of another queue at the read of its
pointer read-modify-write, on an even edge. The fill control writes a returned
line on a free even edge. Nothing in the plan orders the two, and the pipeline
model finds them taking the same line at one edge. In the trace, queue 1's
demand fetch returns to an empty cache, and in the same even cycle queue 0's
allowed prefetch finds only the reserved slot free and reclaims queue 1's line.
The line is written into the descriptor macros and dropped with queue 1's fetch
index moved back, so its descriptors would be fetched and delivered a second
time.

Fix: a fill wins. The reclaim takes its line out of the slot table at the read
edge, and a reclaim whose line is filled at that edge does nothing. The fetch
that wanted the slot tries again. A line that the edge-5 decision has chosen
is no longer staged, so the frame-decided fill needs no further rule. The run
``pipeline_fixed`` uses this and passes.

Turn of a line at two-cycle spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's claim holds: a frame that takes the last cached descriptor while the
next line is staged decides the fill, and the frame two cycles later reads the
new line from the macro at edge 7. The model also reaches frames that are
discarded while their queue's next line waits to be filled, which the
Interface document allows (Where requests meet). This happens when the line
returns in the cycle before the frame's state read, or when another queue's
edge-6 fill takes the only free even edge. With two queues sharing the frame
rate, a queue that already ran dry can lose one more frame this way.

Bench scenarios
---------------

Each scenario is a directed run for the testbench, written for a ring of 8
(size 3) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - scenario
     - port events
     - expected
   * - overrun bound
     - Enable queue A. Doorbell tail 3. Return its fetch. One frame to A,
       acknowledge it, take its write-back line (release position 1). Doorbell
       tail 0, which posts the ring up to 7 ahead of the release position.
     - The doorbell is taken, ``bad_doorbells`` stays 0, and the next seven
       frames to A get descriptors 1 to 7. As planned the doorbell is dropped.
   * - late repeated acknowledgement
     - Deliver commands until a ``wb_tag`` comes round again (256 commands).
       Repeat the first command's ``host_ack`` after its entry is reused and
       before the new command's acknowledgement.
     - Not a legal stimulus once the specification adopts the fix. Repeats
       sent while the entry is acknowledged but not released, or free, are
       counted in ``stray_acks`` and change nothing.
   * - reclaim against a fill
     - Fill all but the four reserved slots with staged lines of busy queues.
       Leave queue B without frames for longer than the idle time, then ring
       its doorbell so that it fetches into an empty cache. Keep queue A
       allowed to prefetch, and sweep the return of B's fetch over eight
       cycles around A's next prefetch.
     - B's line is filled once, B's next frame gets B's first posted
       descriptor, and no descriptor of B is fetched or delivered twice.
   * - partly posted line
     - Doorbell tail 2, let the fetch return, doorbell tail 4, frames to the
       queue until it runs dry.
     - Line 0 is fetched twice, once for descriptors 0 and 1 and once for 2
       and 3. Each descriptor goes to one frame in order.
   * - disable with a fetch outstanding
     - Hold a fetch response of queue A. Send frames to A, then disable A.
       Acknowledge every command, then return the held fetch.
     - Frames after the disable are discarded (reason 2). The disable
       response comes only after the fetch has returned and A's last
       completion has been written back. A re-enabled A gets nothing from the
       old fetch.
   * - parked lines
     - Give queue A two staged lines, then send it nothing. Send queue B
       frames every two cycles with its doorbells four descriptors each.
     - After A turns idle, B's prefetches reclaim A's lines and B holds more
       than the reserved slot.
   * - line turn
     - Frames every two cycles to one queue over 20 line turns, fetch round
       trip inside the supported one.
     - No discard.
   * - pulses in the walk
     - Pulse every credit link in the first cycles after ``core_rst_n``
       rises, during the initialization walk.
     - The credits are counted, and traffic runs after the walk.

Decisions to record
-------------------

These are the points where the models had to choose, and the specification
must state each one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - topic
     - decision
   * - release position
     - The ring index one past the last descriptor written back is kept per
       queue in flops. A doorbell overrun check, if the specification keeps
       one, reads it, and ring full is a tail one short of it.
   * - head
     - The models keep the release position and the consume position (the
       Interface document's head) apart. Fetch issue may write the consume
       position into the ring pointer macro, but no check may use that copy.
   * - repeated acknowledgements
     - Counted only when they arrive before the entry is reused. The DMA
       engine acknowledges each deliver command exactly once.
   * - reclaim and fill
     - A fill and a reclaim never take one line. The fill wins, and the
       reclaim takes its line out of the slot table at its read edge.
   * - which fetches reclaim
     - A demand fetch that finds no free slot, and an allowed prefetch that
       finds no more than the reserved slots free, may both reclaim.
   * - reclaim victim
     - Only the victim queue's newest line, and only when no later line of it
       is outstanding, for either reason (idle or over its demand). The
       fetch index moves back to the first descriptor that the line fetched,
       and the issue sequence drops by one.
   * - reserved slots
     - Reserved slots serve only fetches for queues with nothing cached,
       staged or outstanding. They alone keep any queue from starving, and
       reclaim is what lets a busy queue prefetch past parked lines.
   * - sequence numbers
     - Compared for equality and subtracted only, so a counter wide enough
       for ``FETCH_SLOTS`` lines ahead is exact.
   * - fill order
     - A fill decided at edge 5 owns the next even edge. A returned line is
       filled on the next even edge that carries no such fill. When two
       queues' lines are both ready, the order is free.
   * - disable response
     - Waits until no completion of the queue is outstanding and no fetch of
       the queue is outstanding. Outstanding fetches of a draining queue are
       freed on return without a fill. The Interface document's wait for every
       completion taken before the disable, of any queue, covers this.
   * - credits
     - Pulses are counted from the third rising edge after reset, walk
       included.
       Without this the block holds no credits and deadlocks.
   * - merge
     - Only entries of one queue, in command order, in one ring line, and all
       acknowledged. The hold time does not affect order.
   * - ring pointer port
     - Read on even edges and written on odd edges, one operation every two
       cycles. A reclaim and the fetch that wanted its slot are two
       operations.
