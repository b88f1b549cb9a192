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
line as it was when the block asked for it.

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
  model knows that the queue was empty from an earlier reason 1 discard, and
  that the line was the queue's next one when it was the only fetch
  outstanding and no other line of the queue returned since shortly before
  that discard.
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
The workloads run at 90% of it, 72 cycles. Every run sets ``DEMAND_WINDOW``
to its own mean round trip plus 16 cycles, as that section asks of the host
(88 cycles for the workloads). A run that needs zero discards starts counting
after a warm-up of four 256-cycle periods and twice ``8 * (FETCH_SLOTS - 4)``
cycles. The traffic shift counts from two demand windows and one round trip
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
       line returns, which must get the descriptor.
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
       beside 16 queues that get a frame every 2,000 cycles, then a busy
       queue beside a queue parked with ten lines ahead. Zero discards on the
       new queues and on each busy queue after warm-up. Last, lines returned
       to idle queues while busy queues hold every prefetch slot, swept over
       eight return times, and each must be fetched once and filled.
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
       functions with weights 4 and 15.
     - R9, share rule
   * - ``+test=config``
     - Reset values, writes and reads of every table, values out of range for
       ``DEMAND_WINDOW``, ``IDLE_PERIODS``, ``SIZE`` and ``WEIGHT``, bad
       addresses, counters cleared on read, words of kind 3, classification
       by ways, VLAN and pools, miss handling, queue ``TAIL``, ``FETCH``,
       ``HEAD`` and ``STATUS`` with the idle bit, and a filter entry rewritten
       ten times under traffic.
     - R11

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
     - Busy queues hold every prefetch slot with a 400-cycle demand window.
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
     - A queue stops with ten lines ahead, and a busy queue beside it must
       lose no frame. The parked queue's lines ahead are printed before and
       after.
   * - line turn
     - ``single``, one queue
     - About 630 line turns at one frame every two cycles.
   * - pulses in the walk
     - ``resets``, core reset in mid-traffic
     - One credit on each link in the first cycle after the release.

Results on the RTL
------------------

RESULTS_PLACEHOLDER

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
- Scan ports are held at zero.
