Verification
============

The top-level testbench drives ``kingklip_rxq`` only at its ports, the way the
parser, the host DMA engine and the PCIe doorbell path will. A reference model
watches every port and checks each command, response, fetch and write-back
line against the Interface document. The bench is written from that document
and does not look inside the design. Its only link to the RTL is the constant
``rxq_pkg::FETCH_SLOTS_DEFAULT``, from which it derives the fetch round trip.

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
     - fetch credits, line returns after a set round trip, in or out of order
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
``BENCH PASS`` or ``BENCH FAIL``. Two further arguments help when you chase a
failure. ``+trace_queue=N`` prints every fetch, doorbell, command and discard
of queue ``N`` (256 traces all queues). ``+round_trip_percent=P`` runs the
workloads at ``P`` percent of the supported round trip instead of 90, and
``+demand_margin=N`` sets ``DEMAND_WINDOW`` ``N`` cycles above the round trip.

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
  the frame is in the pipeline. Reason 1 is always allowed, and the runs that
  need zero discards count it.
- A deliver command takes exactly the next posted descriptor of its queue,
  with its address, flags and ring index, and a completion entry that is not
  outstanding.
- Every configuration word gets exactly one response with its tag, kind,
  status, index, field and data. Responses leave in order, and a disable
  response may only be late, never early. At the disable response the queue
  has no completion, fetch or accepted frame left.
- Write-back lines carry the oldest outstanding completions, all
  acknowledged at an earlier edge, one run of one queue within one ring line,
  with the mask, address and completion bits of the Interface document and
  zero in unmasked lanes.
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

The workloads use the supported fetch round trip of ``8 * (FETCH_SLOTS - 4)``
cycles from the Interface document's Rates section and run at 90% of it (201
cycles at 32 slots, 86 at 16). Every run sets ``DEMAND_WINDOW`` to its own
fetch round trip, as the Interface document asks of the host. A run that needs
zero discards starts counting after a warm-up of four 256-cycle periods and two
supported round trips.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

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
       every two cycles. Zero discards after warm-up, about 600 line turns
       for the single queue.
     - R3, R4, R12
   * - ``+test=latency``
     - Single frames with nothing else in flight: deliveries, a closed queue,
       a filter miss.
     - ``FIGURE command_latency_cycles``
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
       the new queues and on the busy queue after warm-up.
     - R1, R15
   * - ``+test=doorbells``
     - A storm of 512 single-descriptor doorbells beside full traffic, every
       tail read back and every descriptor delivered exactly once. Five bad
       doorbells (wrong function, tail outside the ring, ``value_high`` set,
       disabled and draining queue). A tail moved from 0 to 2 and then to 4.
     - R5, R13
   * - ``+test=reassign``
     - A queue disabled with fetches (300 to 450 cycle round trip, out of
       order) and completions outstanding, base, size and enable refused
       while it drains, then re-enabled on a new ring. Four drains at once
       and a fifth disable answered busy.
     - R6, R14
   * - ``+test=acks``
     - Stray acknowledgements of free entries, of a discard's zero tag and a
       repeated one. Those entries' later acknowledgements are held 200
       cycles, so an early release would show.
     - R7
   * - ``+test=writeback``
     - Merging of one queue's runs at two and four cycles, ``MERGE_LIMIT`` 0
       and 16, a 200-cycle credit gap and an acknowledgement delay spike at
       line rate (0.35 frames a cycle) with the backlog drained, and reason 4
       for two functions with weights 4 and 15.
     - R9, share rule
   * - ``+test=config``
     - Reset values, writes and reads of every table, bad addresses, counters
       cleared on read, words of kind 3, classification by ways, VLAN and
       pools, miss handling, queue ``TAIL``, ``FETCH``, ``HEAD`` and
       ``STATUS``, and a filter entry rewritten ten times under traffic.
     - R11

Results on the RTL
------------------

The table gives the results of the current RTL at 16 fetch slots, so the
workloads run at a round trip of 86 cycles, with ``+period_ns=1.176``. The
eleven runs simulate 89,000 core cycles and take 8 to 12 s together,
depending on the load of the machine.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 10 50

   * - run
     - result
     - cycles
     - seconds
     - notes
   * - ``workload``
     - fail
     - 8,151
     - 0.7
     - frame interval 2.000, 755 discards (reason 1) in 3,000 frames
   * - ``single``
     - fail
     - 10,666
     - 0.7
     - 245 discards for one function in 3,000 cycles, 246 for one queue in
       4,000 cycles
   * - ``latency``
     - pass
     - 1,524
     - 0.2
     - command latency 8 cycles
   * - ``resets``
     - pass
     - 9,795
     - 0.7
     - first word taken 258 cycles after release
   * - ``backpressure``
     - pass
     - 4,110
     - 0.6
     - eight responses held with ``rsp_ready`` low
   * - ``slots``
     - fail
     - 16,402
     - 1.9
     - 70 discards on the new queues, 248 on the busy queue
   * - ``doorbells``
     - pass
     - 8,658
     - 1.3
     - ``db_ready`` low in 633 ``pcie_clk`` cycles of the storm
   * - ``reassign``
     - pass
     - 7,070
     - 1.1
     -
   * - ``acks``
     - pass
     - 4,732
     - 0.7
     -
   * - ``writeback``
     - pass
     - 11,730
     - 1.3
     - full lines at two and four cycles, backlogs drained in 127 and 286
       cycles
   * - ``config``
     - pass
     - 5,266
     - 0.6
     -

The three failures are discards of reason 1. The block keeps 8 to 10 fetches
in flight on average, fewer than the 12 slots that may prefetch, because with
``DEMAND_WINDOW`` equal to the round trip a queue asks for its next line only
once it holds fewer descriptors than it received in the last round trip. That
line returns one frame late, plus the block's own time to send the fetch and
fill the line. A shorter round trip makes it worse (407 discards for one queue
at 50% of the supported round trip), and a window longer than the round trip
makes it better:

.. list-table::
   :header-rows: 1

   * - ``DEMAND_WINDOW``
     - ``workload``
     - ``single``, one function
     - ``single``, one queue
     - ``slots``, shift
     - ``slots``, busy queue
   * - round trip
     - 755
     - 245
     - 246
     - 70
     - 248
   * - round trip + 16
     - 520
     - 55
     - 3
     - 71
     - 33
   * - round trip + 32
     - 248
     - 3
     - 6
     - 58
     - 34

You can repeat these runs with ``+demand_margin=N``, which adds ``N`` cycles
to the window that every run writes. The specification must state the margin
that the demand rule needs beyond one round trip, either as a longer window
or as a rule that keeps one line more than the demand.

To see the checks fail, three faults were placed in a copy of the RTL
outside the repository. Each was caught, as the table shows.

.. list-table::
   :header-rows: 1

   * - fault
     - failing runs
     - first message
   * - release without its acknowledgement bit
     - ``acks``, ``doorbells``, ``latency``
     - completion written back before its acknowledgement
   * - doorbell accepted with ``value_high`` set
     - ``doorbells``
     - fetch of a ring line that holds no posted descriptor
   * - ``meta_ready`` raised with no command credit left
     - ``backpressure``, ``resets``
     - command sent without a credit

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
- Writing 1 to an enabled queue's enable bit is not tried, since the
  Interface document does not say whether it clears the ring pointers.
- Scan ports are held at zero.
