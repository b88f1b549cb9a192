Verification
============

The top-level testbench drives ``kingklip_rxq`` only at its ports, the way the
parser, the host DMA engine and the PCIe doorbell path will. A reference model
watches every port and checks each command, response, fetch and write-back
line against the Interface document. The bench is written from that document
and does not look inside the design. Its only link to the RTL is the constant
``rxq_pkg::FETCH_SLOTS_DEFAULT``, the default of the bench's own
``FETCH_SLOTS`` parameter, from which it derives the supported fetch round
trip.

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
       a separate round trip for the lines of one ring, held lines returned
       at a chosen cycle, and credits held back and granted one at a time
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
``BENCH PASS`` or ``BENCH FAIL``. Further arguments help when you chase a
failure or sweep a setting.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - argument
     - effect
   * - ``+trace_queue=N``
     - prints every fetch, doorbell, command and discard of queue ``N``
       (256 traces all queues)
   * - ``+round_trip_percent=P``
     - runs the workloads at ``P`` percent of the supported round trip
       instead of 90, rounded down to whole cycles, so ``P`` of 38, 50, 63,
       75, 82, 88, 94 and 100 give 24, 32, 40, 48, 52, 56, 60 and 64 cycles
       at 16 slots
   * - ``+demand_margin=N``
     - sets ``DEMAND_WINDOW`` ``N`` cycles above the round trip plus 16
   * - ``+doorbell_wait_extra=N``
     - waits ``64 + N`` cycles instead of 64 after the doorbell backlog
       drains, default 0
   * - ``+busy_phases=N``
     - runs both patterns of the busy queue beside light queues (run
       ``single``) at ``N`` traffic phases, whatever the slot count

The block counts its demand windows on a free-running counter, so a run's
outcome can depend on where its traffic falls against that counter.
``+doorbell_wait_extra`` moves the traffic that follows each doorbell wait by
``N`` cycles and leaves everything else alone. The phase sweeps below use
``N`` from 0 to 15. Seeds give no such spread, because the bench draws its
jitter from a fixed xorshift sequence and every run repeats exactly.

The sign-off command runs every test in turn::

   signoff run signoff/kingklip_rxq.toml --only lock,design,bench -j 2
   signoff run signoff/kingklip_rxq.toml --only coverage -j 4
   signoff run signoff/kingklip_rxq.toml --only mutants -j 4

The first takes about two minutes, coverage about two more and the mutants
about 12 on four cores. Coverage and mutants need every run to pass, and fail
at once otherwise.

The Interface document accepts 16 to 48 fetch slots, and you can run the bench
at another slot count. The sign-off build must leave the design's parameters
alone, so the bench hands its ``FETCH_SLOTS`` to the design only when the
macro ``BENCH_FETCH_SLOTS`` is defined. Without it a bench set to another
count than the default stops at once with ``BENCH FAIL``. The make target
``bench-slots48`` builds the bench with ``-GFETCH_SLOTS=48`` and the macro and
runs every run in ``BENCH_RUNS``::

   make bench-slots48 BENCH_BUILD=build/bench48

A run that is known to lose frames at that slot count stays in as a listed
miss in ``BENCH_MISSES``. It is run even when ``BENCH_RUNS`` leaves it out. A
listed miss that ends in ``BENCH FAIL`` is reported as ``listed miss, still
fails:`` with its first ``BENCH FAIL`` line and does not fail the target. A
listed miss that passes fails the target with a line that asks you to take
it off the list, so the list stays true. Any other run fails the target
unless its last line is ``BENCH PASS``, and so does a listed miss that
crashes without a ``BENCH FAIL`` line.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - variable
     - default
     - meaning
   * - ``BENCH_BUILD``
     - ``build/bench48``
     - folder for the model, the logs and one result line per run
   * - ``BENCH_SLOTS``
     - 48
     - fetch slots of the bench and the design
   * - ``BENCH_RUNS``
     - all twelve runs
     - runs to run
   * - ``BENCH_MISSES``
     - ``slots``
     - listed misses
   * - ``BENCH_PARALLEL``
     - 2
     - runs side by side
   * - ``BENCH_THREADS``
     - 4
     - Verilator build threads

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
  gets a descriptor, because such a line is filled within six cycles. Each
  piece of work that can take the even edge of that fill first adds two
  cycles, as the Interface document states (Where requests meet). The model
  counts as such work every other returned line, every frame that took the
  last fetched descriptor of a line or found its queue empty, and every queue
  register word, from 8 cycles before the response to the fill, and extends
  the bound until no further work falls inside it. The model knows that the
  queue was empty from its enable, from an earlier frame that got a reason 1
  discard, or from a frame that took the last lane of a line. It knows that
  the line was the queue's next one when it was the only fetch outstanding
  and no other line of the queue returned since shortly before that frame.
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
  can take 8 cycles at the full frame rate. Both bounds grow by two cycles
  for each queue base or size write that takes the ring configuration edge
  from 8 cycles before that moment to the end of the wait, because the line's
  base is read on that edge.
- Fetches use free tags below ``FETCH_SLOTS`` and read only ring lines that
  hold posted descriptors.
- No link sends more transfers than it has credits.
- No valid output and no ``meta_ready`` appear from the fourth cycle of a core
  reset until 256 cycles after its release, and ``meta_ready`` is never high
  in two cycles in a row. ``db_ready`` is low from the fourth ``pcie_clk``
  edge of a PCIe reset and from the ninth of a core reset.
- Counters match the model's counts when the bench reads them with nothing in
  flight.
- A doorbell is judged at the second core edge after the port takes it,
  against the queue state that the accepted configuration words have set by
  then. One taken a cycle or more before the enable word of its queue is
  accepted is dropped and counted, so it never moves the tail of the new
  ring. Two kinds of doorbell may be dropped or act, and a read of
  ``bad_doorbells`` may count each of them or not. The first is a doorbell
  taken while its queue was open in the 400 cycles before a disable of that
  queue, since it may still be on its way when the disable takes effect. The
  second is one taken from a cycle before an enable word is accepted up to
  its response.

Runs
----

The host round trip that the block supports is ``8 * (FETCH_SLOTS - 4) - 32``
cycles, from the Interface document's Rates section: 64 cycles at 16 slots.
The workloads run at 90% of it, 57 cycles. Every run except the reclaim sweep
and the busy queue of ``single`` sets ``DEMAND_WINDOW`` to its own mean round
trip plus 16 cycles, as that section asks of the host (73 cycles for the
workloads). The busy queue keeps the reset value of 96 cycles, which the same
section says covers the supported round trip. A run that needs zero discards starts
counting after a warm-up of four 256-cycle periods and twice
``8 * (FETCH_SLOTS - 4)`` cycles, plus 48 cycles for each slot above the
default, because a single queue at 48 slots still ramps up 2,000 cycles after
its first frame. The traffic shift counts from two demand windows and one round trip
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
       toward its demand. With the acknowledgements held, the four queues
       then fill the completion queue past the share limit, and one frame to
       each of the other two functions, which hold no entry, must not get
       reason 4 after their traffic at line rate. Last, the four queues are
       emptied while the block holds no fetch credit, and credits granted one
       at a time must fetch for them in queue order, while every queue of
       function 33 keeps a line cached.

       Then the busy queue beside light queues. After a reset, queue 4 and
       one queue in each of 16 other functions run on rings of 1,024, each
       posted 400 descriptors ahead of its completions, four a doorbell,
       with ``DEMAND_WINDOW`` at its reset value, the fetch round trip at 90%
       of the supported one, every credit link granted 100 credits ahead and
       each command acknowledged 10 to 40 cycles after it. Frames arrive one
       every two cycles in a fixed order of 64. Queue 4 takes three of every
       four and the 16 light queues take the fourth in turn, so each light
       queue gets a frame every 128 cycles. No frame may be discarded among
       5,000 after a warm-up of 4,000, and the discards are printed by
       queue. A second pattern gives queue 4 seven frames in eight beside
       eight light queues. Away from the default slot count, each pattern
       runs at 10 traffic phases from a core reset, each phase starting its
       traffic a further twentieth of the demand window after the setup
       (18 cycles at 48 slots). At the default, only the first pattern runs,
       at one phase, to keep the sign-off runs short, and the run prints
       that the second was skipped. ``+round_trip_percent=100`` runs it at the
       supported round trip.
     - R1, R3, R4, R12, R15, share rule, queue choice, supported round trip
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
       the new queues and on the busy queue after warm-up. Those queues are
       then disabled, which frees their staged lines. A queue parked with
       lines ahead must keep them while another queue, posted one descriptor
       only after the last is taken, asks for a first fetch into its empty
       cache and slots stay free, and a busy queue beside it must then lose
       no frame. The parked queue then builds its lines again, and first
       fetches held 2,000 cycles take every other slot, so that no slot is
       free and no fetch waits. Its lines must stay. Last, lines returned to
       idle queues while busy queues hold every prefetch slot, swept over
       eight return times. Each must be fetched once and all four of its
       descriptors delivered, with any discard judged against the fill time.
     - R1, R12, R15
   * - ``+test=doorbells``
     - A storm of 512 single-descriptor doorbells beside full traffic, every
       tail read back and every descriptor delivered exactly once. Five bad
       doorbells (wrong function, tail outside the ring, ``value_high`` set,
       disabled and draining queue). A tail moved from 0 to 2 and then to 4.
       A ring of 8 posted up to seven ahead of its last completion. After a
       reset, queue 4 on a ring of 64 with nothing posted and no fetch
       credit gets a doorbell with tail 37 behind forty doorbells of
       disabled queues. The queue is disabled as soon as the port takes that
       doorbell and, once the disable is answered, enabled on a new ring. In
       a second case the queue is already disabled, and its new base, size
       and enable are written as soon as the port takes the doorbell. Each
       case runs three times. 400 cycles after the enable response ``TAIL``
       must read 0 and ``bad_doorbells`` 41, a fetch credit granted then must
       stay unused for 400 cycles, and a line posted on the new ring
       afterwards must be delivered from its first descriptor.

       Last, after a further reset, the stale doorbell is placed a few
       numbers past a multiple of 64 of the doorbells taken since the FIFO
       was emptied, the count that an enable records. Doorbells of closed
       queues bring the count up so that the stale one is number 64, 129,
       194, 259 or 324, with fillers taken before the multiple still in the
       FIFO at the enable. For these five the queue is disabled, and its base, size
       and enable are written as soon as the port takes the doorbell.
       ``TAIL`` must read 0 400 cycles after the enable response, and
       ``bad_doorbells`` must count every filler and the stale doorbell.
       Doorbells 384 and 451 are taken while the queue is open, and the
       queue is then disabled and enabled on a new ring while queue register
       reads, one every two cycles, keep the doorbells in the FIFO until the
       enable is answered. ``TAIL`` must read 0, and ``bad_doorbells`` may
       count the stale doorbell or not, since it may have acted on the old
       ring.
     - R5, R6, R13, doorbells against an enable
   * - ``+test=reassign``
     - A queue disabled with fetches (300 to 450 cycle round trip, out of
       order) and completions outstanding, base, size and both enable values
       refused while it drains, then re-enabled on a new ring. Enable
       written again under traffic, which must change nothing. Four drains at
       once and a fifth disable answered busy. A disable that must wait for
       another queue's completion, and one that must wait for its own fetch
       held 1,200 cycles. A held first line returned at ten offsets, from the
       cycle that takes the disable word to nine cycles after it, so that
       one return meets the disable's state cycle, and then the first line
       of a new ring delivered. A queue disabled with lines staged and
       enabled on a new ring, with frames before and after its first line
       returns, which must take only the new ring's descriptors.
     - R6, R14
   * - ``+test=acks``
     - Stray acknowledgements of free entries, of a discard's zero tag and a
       repeated one. Those entries' later acknowledgements are held 200
       cycles, so an early release would show.
     - R7
   * - ``+test=writeback``
     - Merging of one queue's runs at two and four cycles, ``MERGE_LIMIT`` 0,
       255 with frames twenty cycles apart (no line may be held) and 6 with
       acknowledgements out of order (lines cut at the limit), a line whose
       base read waits behind 12 refused base writes, a 200-cycle
       credit gap and an acknowledgement delay spike at line rate (0.35
       frames a cycle) with the backlog drained, and reason 4 for two
       functions with weights 4 and 12.
     - R9, share rule
   * - ``+test=config``
     - Reset values, writes and reads of every table (every function's
       weight, base registers with all bits set), values out of range for
       ``DEMAND_WINDOW``, ``IDLE_PERIODS``, ``SIZE`` and ``WEIGHT``, bad
       addresses, counters cleared on read, words of kind 3, classification
       by ways (the lowest of two matching ways, and way 3 alone), VLAN and
       pools, miss handling, queue ``TAIL``, ``FETCH``,
       ``HEAD`` and ``STATUS`` with the idle bit, and a filter entry rewritten
       ten times under traffic.
     - R11
   * - ``+test=queues``
     - All 256 queues of 64 functions enabled. One line posted to one queue
       at a time, in queue order, and each must fetch it within 300 cycles,
       although the pointer update of every other queue has just found its
       ring fetched. Every queue's ``STATUS`` after its first line (4 cached,
       nothing ahead) and after one frame (3 cached, nothing ahead). Traffic
       over eight queues at a time through all 256 at a 40-cycle round trip,
       zero discards after 250 cycles of each group. A second pass over the
       same groups reads every queue's ``STATUS`` after 250 cycles, and each
       must hold at most its demand plus one line and at most
       ``FETCH_SLOTS - 4`` lines ahead (the demand taken as the most frames
       in any window over the last three). Every queue's idle bit set, then
       cleared by a frame. With every weight at 1 and the
       acknowledgements held, half of the functions fill the completion queue
       past the share limit, and one frame to each function of the other
       half, which holds no entry, must not get reason 4. Every queue must
       then deliver a frame, so that a descriptor lost to a reason 4 discard
       shows. Even and then odd queues disabled, every queue's ``CONTROL`` read, frames to every queue,
       the disabled ones enabled on new rings, and five frames to every
       queue, which must all get descriptors.
     - per-queue state, R2, R6, share rule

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
       after the request, and four frames are offered from 8 cycles after
       the return. The line must be fetched once and its four descriptors
       delivered, and a discard is allowed only while the model's fill bound,
       extended by the busy queues' work, has not passed.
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

The figures below are from the RTL of commit 2d94cd2 with the bench as it
stands. Each build used ``verilator --binary --timing --timescale 1ns/1ps``
with the file lists of ``design.json``, ``macros/*.v`` and a clock gate
model, and each run used ``+period_ns=1.176``. The 16-slot build overrides
no parameter, as sign-off requires. Runs went three side by side on a
machine shared with a layout run. Sign-off itself was not run.

The RTL handed over is that of commit 3ac1294, which keeps each queue's
count of lines ahead only as wide as the slot count needs. At 16 slots its
twelve runs print the same lines as those of 2d94cd2, apart from
Verilator's closing lines, and at 48 slots the count keeps its width, so
the figures of this section hold for it.

The table gives one run of each test at 16 slots with no further argument.
The twelve runs simulate about 214,000 core cycles. Their wall times add up
to 19.0 s, and all twelve took 9.1 s with three side by side, within the
40 s that sign-off allows. Wall times on that machine vary by up to half from
run to run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 9 53

   * - run
     - result
     - cycles
     - seconds
     - notes
   * - ``workload``
     - pass
     - 8,123
     - 0.8
     - frame interval 2.000, no discard in the 6,000-cycle window
   * - ``single``
     - pass
     - 36,698
     - 3.3
     - 633 line turns without a discard, no discard of the busy queue beside
       16 light queues
   * - ``latency``
     - pass
     - 2,250
     - 0.1
     - command latency 8 cycles, all six frames after a returned line
       delivered
   * - ``resets``
     - pass
     - 9,790
     - 1.1
     - first word taken 258 cycles after the release
   * - ``backpressure``
     - pass
     - 4,110
     - 0.4
     - eight responses held with ``rsp_ready`` low
   * - ``slots``
     - fail, listed miss
     - 30,446
     - 3.3
     - 26 discards on the new queues after the shift, none on the busy
       queue beside slow queues or beside parked lines, reclaim sweep passes
   * - ``doorbells``
     - pass
     - 25,368
     - 1.5
     - ``db_ready`` low in 447 ``pcie_clk`` cycles of the storm, ``TAIL``
       reads 0 in every lap
   * - ``reassign``
     - pass
     - 12,882
     - 1.9
     -
   * - ``acks``
     - pass
     - 4,732
     - 0.5
     -
   * - ``writeback``
     - pass
     - 13,778
     - 1.0
     - backlogs drained in 319 and 602 cycles
   * - ``config``
     - pass
     - 6,020
     - 0.5
     -
   * - ``queues``
     - pass
     - 59,692
     - 4.5
     - no discard in the 32 groups, held descriptors at most 4 above the
       demand bound, each first line fetched 17 cycles after its doorbell on
       average

All discards of ``slots`` have reason 1 (no descriptor cached). The loss is a
design miss, not a bench fault. After the shift, 32 queues turn a line
within one 64-cycle frame interval, and the 12 prefetch slots cannot fetch 32
lines in that time (Round trip and phase sweep, below).

The same runs on the RTL of commit ce84d29 fail ``doorbells``, ``single`` and
``slots`` and pass the other nine. ``doorbells`` fails all seven laps. Each
lap moves ``TAIL`` of queue 4 to 37 on its new ring, and in the five laps
with the queue disabled ``bad_doorbells`` reads 64 where 65 is expected.
The first failure reads as follows.

.. code-block:: text

   BENCH FAIL 24294.396 ns, cycle 20658, doorbell 64 taken while disabled:
   doorbell 64, taken before the enable, moved TAIL of queue 4 to 37 on its
   new ring

``single`` loses one frame each of light queues 24 and 40 beside the busy
queue (2 discards among the 5,000 measured frames), and ``slots`` loses 29
frames on the new queues.

Frames lost
~~~~~~~~~~~

The table lists every case of the runs in this section in which the design
loses frames. ``slots`` is the only one in the sign-off runs and in
``bench-slots48``, where it is the listed miss. The other cases show only
under a phase, round trip, margin or slot count that those runs do not use.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - run
     - where
     - loss
   * - ``slots``
     - 16 slots, every phase and margin tried
     - 26 to 34 frames of the new queues after the traffic shift at the 16
       phases
   * - ``slots``
     - 48 slots
     - 8 frames of the new queues after the traffic shift
   * - ``queues``
     - 16 slots, 10 of the 16 phases
     - 1 or 2 frames in the groups of eight queues
   * - ``workload``
     - round trips of 52 and 64 cycles
     - 1 frame at 4 and at 2 of the 16 phases
   * - ``single``
     - 64-cycle round trip, 10 of the 16 phases
     - 1 to 8 frames of the busy queue beside 16 light queues
   * - ``single``
     - 32 slots, 9 of 10 phases of the first pattern and 2 of the second
     - up to 13 frames, nearly all of the busy queue
   * - ``single``
     - 48 slots at the supported round trip of 320 cycles
     - 110 to 241 frames, and 6 to 36 with eight light queues, nearly all of
       the busy queue
   * - ``workload``, ``queues``
     - ``DEMAND_WINDOW`` set away from the round trip plus 16
     - see Demand window sweep

Round trip and phase sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase sweep ran all twelve runs at 16 slots and the bench's own
57-cycle round trip with ``+doorbell_wait_extra=N`` for ``N`` from 0 to 15.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - run
     - phases passed (of 16)
     - discards at the failing phases
   * - ``slots``
     - 0
     - 26 to 34 on the new queues after the traffic shift. The busy queue
       beside slow queues and beside parked lines loses none at any phase.
   * - ``queues``
     - 6 (``N`` of 0, 1, 6, 7, 10 and 11)
     - 1 or 2 in the groups of eight queues, each a single frame of one
       queue (queues 30, 75, 189, 245, 178, 48 and 218 among them)
   * - the other ten runs
     - 16
     -

The failing phases of ``queues`` come in pairs (2 and 3, 4 and 5, 8 and 9,
12 and 13, 14 and 15) with the same count. Its loss was not traced.

The round trip sweep ran ``workload`` and ``single`` at each of the 16
phases with ``+round_trip_percent`` of 38, 50, 63, 75, 82, 88, 94 and 100.
In ``single`` the round trip applies to the single queue and to the busy
queue beside light queues, whose ``DEMAND_WINDOW`` stays at its reset value
of 96 cycles.

.. list-table::
   :header-rows: 1

   * - round trip (cycles)
     - 24
     - 32
     - 40
     - 48
     - 52
     - 56
     - 60
     - 64
   * - ``workload``, phases passed
     - 16
     - 16
     - 16
     - 16
     - 12
     - 16
     - 16
     - 14
   * - ``single``, phases passed
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 6

``workload`` loses 1 frame at phases 2 to 5 at 52 cycles (queue 149 at phase
2) and 1 frame at phases 14 and 15 at 64 cycles (queue 150 at phase 14).
``single`` at 64 cycles, the supported round trip, loses 1 to 8 frames of
the busy queue, queue 4, beside 16 light queues at phases 1, 3, 4, 5, 8, 10,
11, 12, 13 and 15. At the bench's own phase it passes at every round trip.

The new queues of ``slots`` were not traced on 2d94cd2. The limit below
comes from earlier traces and does not depend on the demand rule, so it
should still hold. A fetch issued after a queue runs dry delivers the next frame in time
only when the wait from the frame that took the last descriptor to the
request, plus the round trip and 9 cycles, is at most the 64-cycle frame
interval. The 32 new queues turn a line within one such interval, and only
12 slots may prefetch, so a queue that misses a prefetch waits up to about
44 cycles for its request. That bounds the round trip for this pattern to
about 11 cycles at 16 slots. A window shorter than a queue's frame interval
counts none of its frames, so the queue cannot prefetch at all. Closing the
pattern needs a cache that holds a second line for each queue, so that a
prefetched line leaves its slot when it arrives, or more prefetch slots.

Demand window sweep
~~~~~~~~~~~~~~~~~~~

The demand window is a register, so a driver could add a margin to it. The
sweep ran all twelve runs at 16 slots and the 57-cycle round trip with
``+demand_margin=M`` for margins of -8, 0, 4, 8, 12, 16, 24, 32, 56, 128 and
256 cycles, and ``workload`` and ``slots`` alone for every margin from 0 to
72. The table gives the discards that fail a run. The other nine runs pass
at every margin.

.. list-table::
   :header-rows: 1

   * - margin (window)
     - ``workload``
     - ``slots``, new queues
     - ``queues``
   * - -8 (65)
     - 0
     - 25
     - 13
   * - 0 (73)
     - 0
     - 26
     - 0
   * - 4 (77)
     - 0
     - 29
     - 1
   * - 8 (81)
     - 1
     - 20
     - 0
   * - 16 (89)
     - 1
     - 19
     - 0
   * - 24 (97)
     - 0
     - 32
     - 7
   * - 32 (105)
     - 0
     - 19
     - 23
   * - 56 (129)
     - 36
     - 31
     - 27
   * - 128 (201)
     - 12
     - 41
     - 567
   * - 256 (329)
     - 164
     - 11
     - 1,624

``workload`` passes at 31 of the 73 margins from 0 to 72, every margin up to
39 except 6, 8, 9, 11, 13, 14, 16, 19 and 38, where it loses 1 or 2 frames.
From 40 cycles up it loses 1 to 68. The new queues of ``slots`` lose 3 to 44
frames at every margin, and its busy queue none at the margins of the table.
No register setting closes ``slots``.

Slot counts
~~~~~~~~~~~

``make bench-slots48 BENCH_THREADS=3 BENCH_PARALLEL=3`` on 2d94cd2 passed
with all twelve runs. Eleven passed, and ``slots`` failed as its listed miss
with 8 discards on the new queues after the traffic shift. ``single`` took
39 s, since it runs both patterns of the busy queue at 10 phases, and each
other run at most 5 s. At 48 slots the 44 prefetch slots outnumber the 32
queues, so the reason for the loss at 16 slots does not hold there, and the
new queues were not traced.

The table gives the measured discards of ``single`` with ``+busy_phases=10``,
phase by phase, with ``-GFETCH_SLOTS`` and ``BENCH_FETCH_SLOTS`` for 32 and
48 slots. The bench's round trip is 90% of the supported one, and the busy
queue's ``DEMAND_WINDOW`` stays at its reset value of ``8 * (S - 4)``. The
last row adds ``+round_trip_percent=100``. Every discard has reason 1.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - slots, round trip
     - phase step
     - three frames in four, 16 light queues
     - seven frames in eight, 8 light queues
   * - 16, 57 cycles
     - 4 cycles
     - 0 0 0 0 0 0 0 0 0 0
     - 0 0 0 0 0 0 0 0 0 0
   * - 32, 172 cycles
     - 10 cycles
     - 0 3 2 13 5 8 5 1 1 4
     - 0 0 0 0 0 0 2 0 0 1
   * - 48, 288 cycles
     - 18 cycles
     - 0 0 0 0 0 0 0 0 0 0
     - 0 0 0 0 0 0 0 0 0 0
   * - 48, 320 cycles
     - 18 cycles
     - 206 115 201 169 162 110 129 231 241 228
     - 6 8 23 25 26 34 32 30 36 30

At 32 slots the lost frames are of the busy queue, apart from one frame of a
light queue at four phases and two at one. At 48 slots and 320 cycles they
are of the busy queue, apart from one frame of a light queue at six phases. The Interface document states that the reset value of
``DEMAND_WINDOW`` covers the supported round trip, so both rows are design
misses. Neither was traced.

Mutants
-------

The mutant check needs every run to pass, so ``signoff run --only mutants``
fails on the work tree while ``slots`` fails. The score below was measured
on an earlier RTL, from a copy of the sources under ``build/`` in which the
three zero-discard checks that that RTL missed (``workload``, and the
traffic shift and the busy queue of ``slots``) printed their counts instead
of failing. A mutant that one of those checks would catch counts as a
survivor there, so the score is a lower bound. The draw was not rerun on
2d94cd2, and the line numbers below are those of the earlier RTL.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 29 of 30 (one more proved equivalent)
     - 26
   * - control logic
     - 19 of 20
     - 14

The copy was run with ``signoff run --only mutants -j 4`` and took 11
minutes. Before the tests below were added, the same draw on the same RTL
gave 26 of 30 and 16 of 20. The table gives each survivor of that run and the
test that now catches it, or why none does. Five more mutants of the
scheduler and of the demand count (``rxq_scheduler.sv`` 90 and 220,
``rxq_desc_cache.sv`` 503, 507 and 515) only change when lines arrive. The
zero-discard check of the ``queues`` groups catches each of them (4 to 23
discards against none), so they survive whenever that check is relaxed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - test and result
   * - ``rxq_desc_cache.sv`` 266, bit 2 of a queue's held count in the
       prefetch rule
     - The second pass of ``queues`` reads every queue's ``STATUS`` and finds
       queue 197 holding 1 cached and 2 lines ahead against a demand of at
       most 4. Caught.
   * - ``rxq_desc_cache.sv`` 339, a frame of function 58 or 59 over its share
       still taking a descriptor
     - ``queues`` has every queue deliver once after the share phase, and the
       delivered descriptor is 6 or 7 past the expected one. Caught.
   * - ``rxq_scheduler.sv`` 166, the cached count of a queue of function 33
       added to the queue choice of every function
     - ``single`` empties the four queues of function 12 with no fetch
       credit and grants credits one at a time, while every queue of
       function 33 holds a line. The fetches go to queues 48, 50 and 51
       instead of 48, 49 and 50. Caught.
   * - ``rxq_writeback.sv`` 447, function 13's entry count rising when one
       of its entries is released in the cycle of its delivery
     - The share phase of ``queues`` offers a frame to every function that
       holds no entry, and function 13 gets reason 4. Caught.
   * - ``rxq_desc_cache.sv`` 495, bit 1 of queue 75's lines ahead lost when
       the count falls from 3
     - The second pass of ``queues`` finds queue 75 with 60 lines ahead.
       Caught.
   * - ``rxq_scheduler.sv`` 86, no reclaim for a prefetch that waits
     - Not reachable by a test. The Interface document says that an allowed
       prefetch that finds four or fewer slots free may reclaim a line, so a
       block that never does so still meets it.
   * - ``rxq_desc_cache.sv`` 512, bit 4 of one queue's frame count in the
       demand window
     - Not reached. The mutated queue must receive 16 or more frames in one
       window, which only queues 132 and 176 of ``single`` do. A run that
       drives each of the 256 queues that hard would take about 77,000 cycles
       (6 s) on its own.

Coverage
--------

The coverage check needs every run to pass as well, so its figures come from
the same copy on the earlier RTL and were not rerun on 2d94cd2. All runs together reach 99.8% of the RTL's lines (1,227 of
1,230) and 99.6% of its branches (470 of 472), against a bar of 90%, with no
exclusion. These are not reached:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - line
     - why
   * - ``rxq_config.sv`` 255, ``default`` of the global register write
     - A global write reaches this case only with status 0, and the address
       check gives status 0 to writes of fields 1 to 4 alone, which have
       their own items.
   * - ``rxq_desc_cache.sv`` 801 and 802, the fill engine dropping the fill
       request of a staged slot
     - No stimulus was found. A slot asks for a fill only when it returns as
       its queue's next line to an empty queue, and every path that fills
       the queue first (a frame's fill, a disable) frees the slot at the same
       edge. This has not been proved.

Not covered
-----------

- Counter saturation at the 32-bit maximum is not reached.
- The ninth latency cycle is checked only as a limit, since the RTL uses
  eight.
- A configuration read of a counter while frames are in flight is not
  checked, because the Interface document leaves open which frames it sees.
- Acknowledgements in the cycle of a release are left out because their
  outcome is free. Doorbells that race a queue disable, or that the port
  takes around an enable word, are held only to the outcomes that the model
  allows for them (see Checks).
- ``FETCH`` and ``HEAD`` are read back only in quiet states where the
  Interface document fixes their values.
- The prefetch and reclaim rules are checked through their effects (zero
  discards where the Interface document promises them, the fill of a
  returned line, one fetch for each line in the reclaim sweep, parked lines
  kept while no fetch needs a slot) and through the upper bound on the
  descriptors held in ``queues``. The bench does not predict which queue a
  slot goes to beyond the queue order of ``single``, nor which line is
  reclaimed.
- Whether the reclaim sweep hits the edge where a reclaim and a fill meet is
  not observed, since neither shows at the ports.
- The fill check covers only lines that return while the queue is known to be
  empty, from its enable, after a reason 1 discard or after the last lane of
  a line. Under load the work ahead of a fill pushes its bound out, so fewer
  frames are checked at line rate (39 in ``workload`` on 2d94cd2).
- A queue's demand count reaches 16 frames a window only on queues 132 and
  176 of ``single``, so a fault in its upper bits on another queue can pass
  (see Mutants).
- ``host_cmd_data`` and the other data outputs are not checked while their
  valid is low, because the Interface document gives them no value there.
- Scan ports are held at zero.
