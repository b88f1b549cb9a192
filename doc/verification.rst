Verification
============

The top-level testbench drives ``kingklip_rxq`` only at its ports, the way the
parser, the host DMA engine and the PCIe doorbell path will. A reference model
watches every port and checks each command, response, fetch and write-back
line against the Interface document. The bench is written from that document
and does not look inside the design. Its only link to the RTL is the constant
``rxq_pkg::FETCH_SLOTS_DEFAULT``, from which it derives the supported fetch
round trip.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/kingklip_rxq_tb.sv``
     - top: clocks, resets, the design as ``dut``, the test sequences and the
       watchdog
   * - ``tb/rxq_ref_model.sv``
     - reference model and checker
   * - ``tb/rxq_meta_source.sv``
     - metadata sender: configuration words, frames at a set rate, gaps, slow
       queues
   * - ``tb/rxq_dma_engine.sv``
     - DMA engine: command and write-back credits, write-back sink, the host
       rings and their doorbells
   * - ``tb/rxq_fetch_responder.sv``
     - fetch credits, line returns after a set round trip, in or out of order,
       and a separate round trip for the lines of one ring
   * - ``tb/rxq_ack_generator.sv``
     - acknowledgements after a set delay with jitter, pauses, delay spikes
       and stray acknowledgements
   * - ``tb/rxq_doorbell_driver.sv``
     - doorbells on ``pcie_clk``
   * - ``tb/rxq_host_memory.sv``
     - host memory: rings, descriptors and written completions
   * - ``tb/rxq_tb_pkg.sv``
     - word layouts, register numbers and descriptor contents

Every input is driven on the falling edge of its clock and every output is
sampled on the rising edge. The DMA engine grants its credits by one-cycle
pulses from the first cycle after ``core_rst_n`` rises and returns one credit
a few cycles after each transfer. A descriptor's contents are a function of
its ring base and of its position since the queue was enabled, so a stale,
repeated or skipped descriptor shows in the command. Ring lines that the host
has not posted hold a poison pattern, and the fetch responder returns the
line as it was when the block asked for it. Ring bases differ in their upper
address bits from queue to queue and start eight lines below a 1 MiB
boundary, so the line addresses of larger rings carry into the upper bits.

Building and running
--------------------

The bench builds with Verilator from the project root::

   verilator --binary --timing -j 4 --top-module kingklip_rxq_tb \
     rtl/rxq_pkg.sv <other rtl/*.sv> macros/*.v tb/rxq_tb_pkg.sv <other tb/*.sv>

A local build also needs a model of the kit clock gate ``ICGx1_ASAP7_75t_L``,
which the sign-off tool supplies on its own. You run one test at a time::

   ./obj_dir/Vkingklip_rxq_tb +test=workload +period_ns=1.176

``+period_ns`` sets the ``core_clk`` period, and ``pcie_clk`` always runs at
2.0 ns. Each run prints its phases and counts as it goes and ends with
``BENCH PASS`` or ``BENCH FAIL``. Three further arguments help when you chase
a failure. ``+trace_queue=N`` prints every fetch, doorbell, command and
discard of queue ``N`` (256 traces all queues). ``+round_trip_percent=P`` runs
the workloads at ``P`` percent of the supported round trip instead of 90, and
``+demand_margin=N`` sets ``DEMAND_WINDOW`` ``N`` cycles above the round trip
plus 16.

Checks
------

The reference model holds the registers, the filter, the queue states and the
rings as the configuration words and doorbells set them, in the order the
block takes them. It checks the following.

- Every command answers the oldest accepted frame, at most 9 cycles after the
  frame was taken.
- The function and queue follow from the filter, ``MISS_CONTROL`` and the
  pool. A frame accepted while a ``COMMIT`` is in flight may see the old or
  the new entry, never a mix.
- A discard has the first reason that applies. Reason 3 and reason 2 follow
  from the model's state. Reason 4 is accepted only near the share limit and
  is required well beyond it, with a margin for the entries that change while
  the frame is in the pipeline. Reason 1 is allowed except in the case below,
  and the runs that need zero discards count it.
- A frame accepted 8 or more cycles after a line returned to its empty queue
  gets a descriptor, because such a line is filled within six cycles. The
  model knows that the queue was empty from an earlier frame that got a
  reason 1 discard or took the last lane of a line, and that the line was the
  queue's next one when it was the only fetch outstanding and no other line
  of the queue returned since shortly before that frame.
- A deliver command takes exactly the next posted descriptor of its queue,
  with its address, flags and ring index, and a completion entry that is not
  outstanding.
- Every configuration word gets exactly one response with its tag, kind,
  status, index, field and data. Responses leave in order, and a disable
  response may only be late, never early. At the disable response the queue
  has no fetch or accepted frame left, and no completion of any queue that
  was taken before the disable is still outstanding.
- Write-back lines carry the oldest outstanding completions, all
  acknowledged at an earlier edge, one run of one queue within one ring line,
  with the mask, address and completion bits of the Interface document and
  zero in unmasked lanes.
- A write-back line leaves within 9 cycles of the moment that its entries are
  acknowledged, its turn has come and a credit is there, unless the next
  entry in command order was written by then and continues the run. A line
  held for such an entry leaves within 8 cycles of ``MERGE_LIMIT`` after its
  first entry was ready. The 8 cycles allow for the release's read-ahead,
  which reads one entry on each edge without an entry write, so a full line
  can take 8 cycles at the full frame rate.
- Fetches use free tags below ``FETCH_SLOTS`` and read only ring lines that
  hold posted descriptors.
- No link sends more transfers than it has credits.
- No valid output and no ``meta_ready`` appear from the fourth cycle of a core
  reset until 256 cycles after its release, and ``meta_ready`` is never high
  in two cycles in a row. ``db_ready`` is low from the fourth ``pcie_clk``
  edge of a PCIe reset and from the ninth of a core reset.
- Counters match the model's counts when the bench reads them with nothing in
  flight.

Runs
----

The host round trip that the block supports is ``8 * (FETCH_SLOTS - 4) - 16``
cycles, from the Interface document's Rates section: 80 cycles at 16 slots.
The workloads run at 90% of it, 72 cycles. Every run except the reclaim sweep
sets ``DEMAND_WINDOW`` to its own mean round trip plus 16 cycles, as that
section asks of the host (88 cycles for the workloads). A run that needs zero
discards starts counting after a warm-up of four 256-cycle periods and twice
``8 * (FETCH_SLOTS - 4)`` cycles. The traffic shift counts from two demand windows and one round trip
after the shift, because the first complete window ends at most two windows
after it.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it drives and checks
     - covers
   * - ``+test=workload``
     - 16 queues of 7 functions (pools of 1, 2 and 4 queues, VLAN entries,
       misses to a default function), a frame offered every cycle, four
       descriptors a doorbell, acknowledgements with jitter. Zero discards
       over 6,000 cycles, frame interval, counters and every queue's tail
       read back. This is the power workload.
     - R2, R5, R12, ``FIGURE frame_interval_cycles``
   * - ``+test=single``
     - One function with four queues, then one queue alone, each at one frame
       every two cycles. Zero discards after warm-up, about 630 line turns
       for the single queue. Then a queue with nothing posted receives a frame
       every two cycles, all discarded, and must prefetch more than one line
       as soon as its doorbell arrives, because discarded frames count
       toward its demand.
     - R3, R4, R12
   * - ``+test=latency``
     - Single frames with nothing else in flight: deliveries, a closed queue,
       a filter miss. Then six times one descriptor posted to an empty queue,
       and a frame offered so that it is accepted 8 or 9 cycles after the
       line returns, which must get the descriptor. On every second round a
       ``STATUS`` read ahead of the frame must show the line filled.
     - ``FIGURE command_latency_cycles``, fill of an empty queue
   * - ``+test=resets``
     - A core reset in mid-traffic with a word and a doorbell offered at
       release, a stray acknowledgement and one credit per link in the first
       cycle after release. A four-cycle PCIe reset in mid-traffic during a
       doorbell burst. A core reset with ``pcie_clk`` stopped, then the clock
       restarted. A core reset of 1.7 ns. Traffic resumes after each, and the
       counters show no replayed doorbell.
     - R8, R10, R16
   * - ``+test=backpressure``
     - Sender gaps, ``rsp_ready`` at random, command credits returned slowly,
       the response stream stopped until its eight slots fill, and no
       command, fetch or write-back credits for a while.
     - R17, credit links
   * - ``+test=slots``
     - Full traffic on 32 queues moved to 32 others, then one busy queue
       beside 16 queues that get a frame every 2,000 cycles. Zero discards on
       the new queues and on the busy queue after warm-up. A queue parked
       with lines ahead must keep them while a queue posted one descriptor
       at a time asks for fetches and enough slots stay free, and a busy
       queue beside it must then lose no frame. Last, lines returned to idle
       queues while busy queues hold every prefetch slot, swept over eight
       return times, and each must be fetched once and filled.
     - R1, R15
   * - ``+test=doorbells``
     - A storm of 512 single-descriptor doorbells beside full traffic, every
       tail read back and every descriptor delivered exactly once. Five bad
       doorbells (wrong function, tail outside the ring, ``value_high`` set,
       disabled and draining queue). A tail moved from 0 to 2 and then to 4.
       A ring of 8 posted up to seven ahead of its last completion.
     - R5, R13
   * - ``+test=reassign``
     - A queue disabled with fetches (300 to 450 cycle round trip, out of
       order) and completions outstanding, base, size and both enable values
       refused while it drains, then re-enabled on a new ring. Enable
       written again under traffic, which must change nothing. Four drains at
       once and a fifth disable answered busy. A disable that must wait for
       another queue's completion, and one that must wait for its own fetch
       held 1,200 cycles.
     - R6, R14
   * - ``+test=acks``
     - Stray acknowledgements of free entries, of a discard's zero tag and a
       repeated one. Those entries' later acknowledgements are held 200
       cycles, so an early release would show.
     - R7
   * - ``+test=writeback``
     - Merging of one queue's runs at two and four cycles, ``MERGE_LIMIT`` 0,
       255 with frames twenty cycles apart (no line may be held) and 6 with
       acknowledgements out of order (lines cut at the limit), a 200-cycle
       credit gap and an acknowledgement delay spike at line rate (0.35
       frames a cycle) with the backlog drained, and reason 4 for two
       functions with weights 4 and 12.
     - R9, share rule
   * - ``+test=config``
     - Reset values, writes and reads of every table (every function's
       weight, base registers with all bits set), values out of range for
       ``DEMAND_WINDOW``, ``IDLE_PERIODS``, ``SIZE`` and ``WEIGHT``, bad
       addresses, counters cleared on read, words of kind 3, classification
       by ways, VLAN and pools, miss handling, queue ``TAIL``, ``FETCH``,
       ``HEAD`` and ``STATUS`` with the idle bit, and a filter entry rewritten
       ten times under traffic.
     - R11
   * - ``+test=queues``
     - All 256 queues of 64 functions enabled. Every queue's ``STATUS`` after
       its first line (4 cached, nothing ahead) and after one frame (3
       cached, nothing ahead). Traffic over eight queues at a time through
       all 256 at a 40-cycle round trip, zero discards after 250 cycles of
       each group. Every queue's idle bit set, then cleared by a frame. Even
       and then odd queues disabled, every queue's ``CONTROL`` read, frames
       to every queue, the disabled ones enabled on new rings, and five
       frames to every queue, which must all get descriptors.
     - per-queue state, R2, R6

Model scenarios
---------------

The Protocol models document lists eight counterexample scenarios for the
testbench. The table gives the run and phase that drives each one.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - scenario
     - run, phase
     - how
   * - overrun bound
     - ``doorbells``, ring posted up to the last completion
     - A ring of 8 with descriptors 0 to 2 posted, one frame delivered and
       written back, then a doorbell with tail 0. The doorbell must not count
       as bad, and seven frames get descriptors 1 to 7.
   * - late repeated acknowledgement
     - ``acks``
     - Not a legal stimulus, since the DMA engine acknowledges each command
       once. The repeats that stay legal (of a free entry, and of an
       acknowledged entry before its release) are sent and must change
       nothing.
   * - reclaim against a fill
     - ``slots``, reclaim against a fill
     - Busy queues hold every prefetch slot with a 400-cycle demand window
       and a 20-cycle round trip.
       An idle queue gets four descriptors, its line returns 20 to 27 cycles
       after the request, and four frames offered from 8 cycles after the
       return must all get descriptors, with one fetch of the line.
   * - partly posted line
     - ``doorbells``, partly posted line
     - Tail 0 to 2, then 2 to 4, on a ring of 16.
   * - disable with a fetch outstanding
     - ``reassign``, disable with a fetch held
     - The queue's fetches are held 1,200 cycles, the queue is disabled, every
       command is acknowledged, and the response must wait for the fetch.
       The queue is then enabled on a new ring.
   * - parked lines
     - ``slots``, parked lines beside a busy queue
     - A queue stops with about six lines ahead and must keep them while
       slots are free. A busy queue beside it must then lose no frame. The
       parked queue's lines ahead are printed before and after.
   * - line turn
     - ``single``, one queue
     - About 630 line turns at one frame every two cycles.
   * - pulses in the walk
     - ``resets``, core reset in mid-traffic
     - One credit on each link in the first cycle after the release.

Results on the RTL
------------------

The table gives the results on the RTL of the work tree at commit ``dd4eeea``
with the changes in progress on ``rxq_desc_cache.sv``, ``rxq_ingress.sv``,
``rxq_ring_manager.sv`` and ``rxq_writeback.sv`` (the SHA-256 of ``rtl/*.sv``,
concatenated in name order, begins ``9dd15947a1b4``), with
``+period_ns=1.176``. The twelve runs simulate about 155,000 core cycles and
take 13 s together. The sign-off configuration lists the first eleven, and
``+test=queues`` is run by hand until it is added there.

.. list-table::
   :header-rows: 1
   :widths: 16 9 10 9 56

   * - run
     - result
     - cycles
     - seconds
     - notes
   * - ``workload``
     - fail
     - 8,137
     - 0.9
     - frame interval 2.000, 30 discards (reason 1) in the 6,000-cycle
       window
   * - ``single``
     - pass
     - 11,030
     - 1.3
     - 631 line turns without a discard, 5 fetches before the first line of
       the queue with discarded frames returned
   * - ``latency``
     - pass
     - 2,250
     - 0.3
     - command latency 8 cycles, all six frames after a returned line
       delivered
   * - ``resets``
     - pass
     - 9,794
     - 0.9
     - first word taken 258 cycles after the release
   * - ``backpressure``
     - pass
     - 4,116
     - 0.5
     - eight responses held with ``rsp_ready`` low
   * - ``slots``
     - fail
     - 27,806
     - 1.9
     - 41 discards on the new queues after the shift, 34 on the busy queue
       beside slow queues; parked lines kept, reclaim sweep passes
   * - ``doorbells``
     - pass
     - 10,848
     - 1.2
     - ``db_ready`` low in 661 ``pcie_clk`` cycles of the storm
   * - ``reassign``
     - pass
     - 10,684
     - 0.7
     -
   * - ``acks``
     - pass
     - 4,732
     - 0.3
     -
   * - ``writeback``
     - pass
     - 13,352
     - 1.3
     - backlogs drained in 319 and 616 cycles, 8 lines cut at ``MERGE_LIMIT``
   * - ``config``
     - pass
     - 5,974
     - 0.7
     -
   * - ``queues``
     - fail
     - 47,102
     - 3.7
     - 51 discards over the 32 groups, 18 queues got 4 of their 5 probe
       frames

The misses fall into two kinds. The first is a late prefetch at a queue's
line turn. In ``workload``, queue 240 receives a frame every 32 cycles, so
its demand over the 88-cycle window is 2 or 3. With a demand of 2 the queue
asks for its next line only when it holds 2 descriptors, which last 64
cycles, less than the 88-cycle hold. The trace shows the frame that left 2
descriptors at cycle 1947, the request at 1970, the line back at 2042 and a
frame accepted at 2038, which is discarded. The same pattern gives the
discards in ``slots`` and in the groups of ``queues``. The demand rule has no
margin for the rounding of frames to a window, and the 23 cycles from the
decision to the request come on top. The specification must either give the
rule a margin (for example one line above the demand) or bound the time from
the decision to the request.

The second kind is a queue that is empty, has posted descriptors and does not
fetch until its next frame arrives. In the last probes of ``queues`` a frame
reaches each queue every 536 cycles. Queue 7 takes its last cached
descriptor (index 43) at cycle 39,168, and its next fetch goes out at 39,708,
four cycles after the next frame was accepted, so that frame is discarded.
The Interface document lets such a fetch take any free slot, and slots were
free the whole time.

The runs were also built on the RTL as Yosys reads it, which is what the
sign-off mutant check simulates. There ``config`` and ``slots`` fail, because
the ``ACTION`` of filter ways 1 to 3 reads as 0 and frames that hit those
ways go to function 0. The cause is in the tools, not in the RTL or the bench.
Yosys writes the merge ``action_merged[8*stage3_way +: 8] = commit_action``
(``rxq_classifier.sv`` line 238) as a part-select of ``commit_action`` at the
offset ``-8 * stage3_way``, and Verilator reads such a select as if the offset
were 0. Writing the merge with constant indices (a loop over the four ways)
avoids it.

Mutants
-------

The mutant check needs every run to pass, so it cannot run on the work tree
yet. The score below comes from a copy of the sources outside the repository
in which the merge above is written with constant indices and the checks that
fail on the RTL (the zero-discard counts of ``workload``, ``slots`` and
``queues``, and the probe count of ``queues``) print their counts instead of
failing, with ``+test=queues`` added to the runs. It is therefore a lower
bound for a design that meets those checks.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 23 of 30 (one more proved equivalent)
     - 26
   * - control logic
     - 11 of 20
     - 14

.. list-table:: Survivors
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why it survives
   * - ``rxq_scheduler.sv`` 88, first fetch wanted without a free slot;
       ``rxq_desc_cache.sv`` 254, bit 2 of a queue's held count
     - They raise the discards of ``queues`` from 51 to 231 and of
       ``workload`` from 30 to 53, so the zero-discard checks catch them once
       the RTL meets those checks.
   * - ``rxq_desc_cache.sv`` 423 and 435, a queue's demand count and window
       end; 591, reclaim wanted whenever a first fetch waits; ``rxq_pkg.sv``
       248, bit 13 of the enable decode
     - They move the discards of ``queues`` between 35 and 58 against 51, and
       its failed probes between 15 and 20 against 18. They are seen only
       through the checks that the RTL still fails, and whether those checks
       catch them on an RTL that passes is open.
   * - ``rxq_scheduler.sv`` 83, 84, 164 and 216, the waiting flags, the
       choice within function 33 and the last queue chosen
     - They change only the order and time of fetches. The one at line 216
       lowers the discards of ``workload`` from 30 to 5 and of ``queues``
       from 51 to 18, which points at the last-queue rule as one cause of the
       late prefetches.
   * - ``rxq_desc_cache.sv`` 432, bit 4 of a queue's demand count;
       ``rxq_ring_manager.sv`` 286, queue 247's pending bit set by other
       queues; ``rxq_writeback.sv`` 423 and 424, one function's entry count
     - No run shows an effect. The counts of discards, probes and reason 4
       discards are the same as without them, so a sharper test per queue
       and per function is still needed.
   * - ``rxq_classifier.sv`` 297, the function carried by a configuration
       word
     - No later stage reads it for a configuration word.

Not covered
-----------

- Counter saturation at the 32-bit maximum is not reached.
- The ninth latency cycle is checked only as a limit, since the RTL uses
  eight.
- A configuration read of a counter while frames are in flight is not
  checked, because the Interface document leaves open which frames it sees.
- Acknowledgements in the cycle of a release, and doorbells that race a queue
  enable or disable, are left out because their outcome is free.
- ``FETCH`` and ``HEAD`` are read back only in quiet states where the
  Interface document fixes their values.
- The prefetch and reclaim rules are checked only through their effects:
  zero discards where the Interface document promises them, the fill of a
  returned line, and one fetch for each line in the reclaim sweep. The bench
  does not predict which queue a slot goes to, nor which line is reclaimed.
- Whether the reclaim sweep hits the edge where a reclaim and a fill meet is
  not observed, since neither shows at the ports.
- The fill check covers only lines that return while the queue is known to be
  empty, after a reason 1 discard or after the last lane of a line.
- Scan ports are held at zero.
