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
   * - ``+rate_sweep=full``
     - runs every rate case of ``single`` or ``busy_queue`` at all 16 phases
       and at its fixed starts (see Rate cases). ``+rate_sweep=light`` runs
       only the light phases and the fixed starts. The light sweep is the
       default where the run has light phases or fixed starts at that slot
       count, and the full sweep elsewhere.
   * - ``+rate_case=N``
     - runs rate case ``N`` alone, in either sweep. A case without light
       phases or fixed starts leaves nothing to run in the light sweep, and
       so does a case of the other run. The run then fails.
   * - ``+rate_phases=N``
     - runs ``N`` of the 16 phases of each rate case, spread evenly over the
       window, in either sweep, and no fixed start
   * - ``+rate_phase=P``
     - runs phase ``P`` alone of each rate case, in either sweep, and no
       fixed start
   * - ``+rate_start=E``
     - runs each rate case at the fixed start ``E`` alone, in place of its
       phases and starts
   * - ``+rate_start_count=K``
     - with ``+rate_start``, runs ``K`` fixed starts from ``E`` on, one edge
       apart unless ``+rate_start_step=D`` sets ``D`` edges
   * - ``+rate_clock_alignment=A``
     - holds ``pcie_clk`` ``A`` ps into its period at the falling
       ``core_clk`` edge before each rate phase's reset, instead of 704.
       ``A`` must be a multiple of 8 below 2,000 at ``+period_ns=1.176``.

The block counts its demand windows on a free-running counter, so a run's
outcome can depend on where its traffic falls against that counter.
``+doorbell_wait_extra`` moves the traffic that follows each doorbell wait by
``N`` cycles and leaves everything else alone. The phase sweeps below use
``N`` from 0 to 15. The rate cases set their phase against the counter
themselves and add ``N`` to it. Seeds give no such spread, because
the bench draws its jitter from a fixed xorshift sequence and every run
repeats exactly.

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
count than the default stops at once with ``BENCH FAIL``.

Three make targets run what sign-off leaves out. Each builds the bench in its
own folder, runs its runs with ``+rate_sweep=full`` and judges each run as
sign-off does::

   make bench-slots48 BENCH_BUILD=build/bench48
   make bench-slots32
   make bench-rates16

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 16 20

   * - target
     - slots
     - runs
     - listed misses
     - default folder
   * - ``bench-slots48``
     - 48
     - all twelve
     - ``slots``
     - ``build/bench48``
   * - ``bench-slots32``
     - 32
     - ``single`` and ``busy_queue``
     - ``single``
     - ``build/bench32``
   * - ``bench-rates16``
     - 16, the design's own parameters
     - ``single`` and ``busy_queue``
     - ``busy_queue``
     - ``build/bench16``

``bench-slots48`` and ``bench-slots32`` build with ``-GFETCH_SLOTS`` and the
macro. ``bench-rates16`` builds as sign-off does and differs from it only in
running the full rate sweep. ``make ci`` runs all three after
``signoff-bench``.

A run that is known to lose frames at that slot count stays in as a listed
miss in ``BENCH_MISSES``. It is run even when ``BENCH_RUNS`` leaves it out. A
listed miss that ends in ``BENCH FAIL`` is reported as ``listed miss, still
fails:`` with its first ``BENCH FAIL`` line and does not fail the target. A
listed miss that passes fails the target with a line that asks you to take
it off the list, so the list stays true. Any other run fails the target
unless its last line is ``BENCH PASS``, and so does a listed miss that
crashes without a ``BENCH FAIL`` line.

The table gives the settings as ``bench-slots48`` uses them. The other two
targets set ``BENCH_SLOTS``, ``BENCH_RUNS`` and ``BENCH_MISSES`` themselves
and take their folders from ``BENCH32_BUILD`` and ``BENCH16_BUILD``.
``bench-rates16`` also empties ``BENCH_PARAMETERS``. A setting that you give
on the command line overrides a target's own.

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
   * - ``BENCH_PLUSARGS``
     - ``+rate_sweep=full``
     - arguments added to every run
   * - ``BENCH_PARAMETERS``
     - ``-GFETCH_SLOTS=$(BENCH_SLOTS) +define+BENCH_FETCH_SLOTS``
     - parameters of the build, empty for ``bench-rates16``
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
and the rate cases sets ``DEMAND_WINDOW`` to its own mean round trip plus 16
cycles, as that section asks of the host (73 cycles for the workloads). The
rate cases of ``single`` and ``busy_queue`` set their own round trip and
window (see Rate cases). A run that needs zero discards starts counting
after a warm-up of four 256-cycle periods and twice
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

       Then every rate case but the busy queue at the supported round trip
       with the reset window, each from a core reset at a number of traffic
       phases (see Rate cases). At 16 slots the run takes the light sweep
       of three phases, and ``+rate_sweep=full`` runs every case at all 16
       phases.
     - R1, R3, R4, R12, R15, share rule, queue choice, supported round trip
   * - ``+test=busy_queue``
     - The busy queue beside 16 slow queues at the supported round trip with
       the reset ``DEMAND_WINDOW``, from a core reset at a number of traffic
       phases and fixed starts (see Rate cases). At 16 slots the light sweep
       runs three phases and one fixed start, and at 32 slots the fixed
       starts alone.
     - supported round trip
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
   * - ``+test=writeback``
     - Merging of one queue's runs at two and four cycles, ``MERGE_LIMIT`` 0,
       255 with frames twenty cycles apart (no line may be held) and 6 with
       acknowledgements out of order (lines cut at the limit), a line whose
       base read waits behind 12 refused base writes, a 200-cycle
       credit gap and an acknowledgement delay spike at line rate (0.35
       frames a cycle) with the backlog drained, and reason 4 for two
       functions with weights 4 and 12.

       Then, from a core reset, stray acknowledgements of free entries, of a
       discard's zero tag and a repeated one. Those entries' later
       acknowledgements are held 200 cycles, so an early release would show.
     - R7, R9, share rule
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

Rate cases
~~~~~~~~~~

The rate cases hold the block to the rates of the Interface document's Rates
section. The busy queue at the supported round trip with the reset
``DEMAND_WINDOW`` runs in ``busy_queue``, and every other case runs in
``single`` after that run's own tests. The cases keep one numbering across
both runs. Each case drives one of two traffic patterns at one fetch round
trip and one ``DEMAND_WINDOW``. Frames arrive one every two cycles in both.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - pattern
     - queues and frame order
     - warm-up and measured frames
   * - 16 queues
     - One queue in each of functions 1 to 16 takes a frame in turn, so each
       queue gets a frame every 32 cycles.
     - 1,500 and 3,000
   * - busy queue
     - Queue 4 of function 1 takes three frames of every four, and one queue
       in each of functions 2 to 17 takes the fourth in turn, so each slow
       queue gets a frame every 128 cycles.
     - 4,000 and 5,000

The slow queue of function ``F`` is queue ``4 * F``. Every ring holds 1,024
descriptors and is posted 400 ahead of its completions, four a doorbell.
Every credit link is granted 100 credits ahead, lines return after the
case's round trip in order and without jitter, and each command is
acknowledged 10 to 40 cycles after it. A case writes ``DEMAND_WINDOW`` only
when its window differs from the reset value, ``8 * (S - 4)``.
``WEIGHT`` and ``IDLE_PERIODS`` keep their reset values.

Each point of a case starts from a core reset with the bench's seeds and
posting cursor set back to their first values. Before the reset the bench
waits for ``pcie_clk`` to stand 704 ps into its period at a falling
``core_clk`` edge, so the doorbells cross at the same place in every point
of every run, whatever ran before it. A point is a phase or a fixed start.

- Phase ``P`` waits until every ring is posted to its limit and the
  doorbells have drained, and then starts the traffic ``P`` sixteenths of a
  window after the core reset, counting windows of ``DEMAND_WINDOW`` plus 8
  cycles as the block does. At 16 slots the first frame then comes about
  4,000 edges after the release, and about 4,300 at 32 slots.
- Fixed start ``E`` offers the first frame so that the ``core_clk`` edge
  that first samples it valid is ``E`` edges after the first edge that
  samples ``core_rst_n`` high. It does not wait for the rings, so the host
  is still posting its first 400 descriptors when an early start begins.
  The rings start about 540 edges after the release. A start that the
  setup has passed fails, and so does a first frame that reaches the port
  at another edge.

Each point prints the ``pcie_clk`` alignment, the edge at which the rings
started and the edge and window position of the first frame, so you can
match a point to a trace from another bench.

Every slot count runs 16 queues at its supported round trip, with the window
at the round trip plus 16 and at the reset value, and the busy queue at 90%
and 100% of that round trip with the reset value. 16 slots add 16 queues at
90% and the busy queue at 32 and 48 cycles, and 32 slots add the busy queue
at 160 cycles. The table gives the cases of the three slot counts that the
make targets run.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 16 12 18 24

   * - slots
     - case
     - run
     - pattern
     - round trip
     - ``DEMAND_WINDOW``
     - light phases and fixed starts
   * - 16
     - 1
     - ``single``
     - 16 queues
     - 64
     - 80
     - phases 3 and 4
   * - 16
     - 2
     - ``single``
     - 16 queues
     - 64
     - 96, reset value
     -
   * - 16
     - 3
     - ``single``
     - 16 queues
     - 57
     - 96, reset value
     -
   * - 16
     - 4
     - ``single``
     - busy queue
     - 32
     - 96, reset value
     -
   * - 16
     - 5
     - ``single``
     - busy queue
     - 48
     - 96, reset value
     -
   * - 16
     - 6
     - ``single``
     - busy queue
     - 57
     - 96, reset value
     - phase 14
   * - 16
     - 7
     - ``busy_queue``
     - busy queue
     - 64
     - 96, reset value
     - phases 3, 5 and 12, start 2,256
   * - 16
     - 8
     - ``busy_queue``
     - busy queue
     - 64
     - 80
     -
   * - 32
     - 1
     - ``single``
     - 16 queues
     - 192
     - 208
     -
   * - 32
     - 2
     - ``single``
     - 16 queues
     - 192
     - 224, reset value
     -
   * - 32
     - 3
     - ``single``
     - busy queue
     - 160
     - 224, reset value
     -
   * - 32
     - 4
     - ``single``
     - busy queue
     - 172
     - 224, reset value
     -
   * - 32
     - 5
     - ``busy_queue``
     - busy queue
     - 192
     - 224, reset value
     - starts 2,244 and 2,365
   * - 32
     - 6
     - ``busy_queue``
     - busy queue
     - 192
     - 208
     -
   * - 32
     - 7
     - ``busy_queue``
     - busy queue, rings filled one after another, acknowledgements after 10 to 40 cycles
     - 192
     - 224, reset value
     - starts 2,307, 2,337, 2,382, 2,393, 2,429 and 2,433
   * - 32
     - 8
     - ``busy_queue``
     - the same, acknowledgements after 25 cycles
     - 192
     - 224, reset value
     - the same starts
   * - 48
     - 1
     - ``single``
     - 16 queues
     - 320
     - 336
     -
   * - 48
     - 2
     - ``single``
     - 16 queues
     - 320
     - 352, reset value
     -
   * - 48
     - 3
     - ``single``
     - busy queue
     - 288
     - 352, reset value
     -
   * - 48
     - 4
     - ``busy_queue``
     - busy queue
     - 320
     - 352, reset value
     -
   * - 48
     - 5
     - ``busy_queue``
     - busy queue
     - 320
     - 336
     -

Every case must lose no frame at any phase or fixed start. The run prints
each point's loss as it ends and a table of its cases at the end. A point
that loses a frame fails the case, and the run then ends with ``BENCH FAIL``
naming each failing case with the most frames that it lost at a point and
its number of failing points.

The full sweep runs every case of the run at all 16 phases and at its fixed
starts. At 16 slots it takes about 130 s for ``single`` and 30 s for
``busy_queue``, far more than the 40 s that sign-off allows all runs
together. The light sweep is the default wherever a run has light
phases or fixed starts, and runs only those. At 16 slots it takes about
3 s for ``single`` and 4 s for ``busy_queue``.

The light phases of 16 slots are those at which each case lost the most
frames in the full sweep on the RTL of commit 3ac1294, and phase 4 of case
1. On the RTL of commit 4e23aac phase 4 of case 1 and phase 14 of case 6
lose a frame each, so ``single`` fails there. Cases 2 to 5 lost no frame
on either of those RTLs and run only in the full sweep, which
``bench-rates16`` runs at 16 slots. The fixed starts are those at which the
busy queue lost frames in a testbench outside the project, counted as
above. At 16
slots start 2,256 loses a frame on the RTL of b1097a4 (see Frames lost).
At 32 slots the two starts of case 5 lose a frame each on the RTL of
4e23aac and none on b1097a4 (see Before the mend).

In cases 7 and 8 the host does not wait for full rings. From the last
queue enable it offers a doorbell on every ``pcie_clk`` edge to each ring
that has room, lowest queue first, while 40 or fewer doorbells wait, so the
rings fill one after another. At start 2,382 the rings of queues 4 to 32
hold 400 descriptors at the first frame, queue 36 holds 332, queues 40 to
64 hold 8 to 12, and queue 68 none. The six starts are those of a scan from
2,200 to 2,440, one edge apart, at which a slow queue loses a frame on the
RTL of b1097a4, one for each queue that lost (queues 8, 20, 52, 60, 64 and
68). ``+rate_ack_seed=N`` draws the acknowledgement delays of case 7 from
another sequence.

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
     - ``writeback``, stray acknowledgements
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

The figures below are from the RTL of commit b1097a4, which is also the RTL
of e09003e since c3e12f5 backed out the rule of 6d8709f, unless a table
names another commit. Each build used ``verilator --binary --timing
--timescale 1ns/1ps`` with the file lists of ``design.json``, ``macros/*.v``
and a clock gate model, and each run used ``+period_ns=1.176``. The 16-slot
builds override no parameter, as sign-off requires. Runs went one or two
side by side on a machine shared with a layout run. The sections Sign-off
run, Frames lost, Slot counts and Before the mend give figures of the bench
as it stands. The round trip, phase and demand window sweeps ran on an
earlier bench and have not been repeated (see those sections).

The table gives one run of each test at 16 slots with no further argument,
so ``single`` and ``busy_queue`` take their light sweeps. The runs are those
of the sign-off run below, two at a time, and the seconds are Verilator's
own wall times. The twelve runs simulate about 329,000 core cycles. Their
wall times add up to 17.0 s, within the 40 s that sign-off allows. Wall
times on that machine vary by up to half from run to run.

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
     - 0.4
     - frame interval 2.000, no discard in the 6,000-cycle window
   * - ``single``
     - pass
     - 64,124
     - 2.9
     - 635 line turns without a discard. In the light sweep case 1 loses
       no frame at phases 3 and 4, and case 6 none at phase 14.
   * - ``busy_queue``
     - fail, listed miss
     - 87,982
     - 4.0
     - case 7 loses 3 frames at phase 3, none at phase 5, 2 at phase 12
       and 1 at start 2,256
   * - ``latency``
     - pass
     - 2,250
     - 0.1
     - command latency 8 cycles, all six frames after a returned line
       delivered
   * - ``resets``
     - pass
     - 9,784
     - 0.6
     - first word taken 258 cycles after the release
   * - ``backpressure``
     - pass
     - 4,154
     - 0.2
     - eight responses held with ``rsp_ready`` low
   * - ``slots``
     - fail, listed miss
     - 30,548
     - 1.5
     - 25 discards on the new queues after the shift, none on the busy
       queue beside slow queues or beside parked lines, reclaim sweep passes
   * - ``doorbells``
     - pass
     - 25,380
     - 1.4
     - ``db_ready`` low in 452 ``pcie_clk`` cycles of the storm, ``TAIL``
       reads 0 in every lap
   * - ``reassign``
     - pass
     - 12,870
     - 1.2
     -
   * - ``writeback``
     - pass
     - 18,490
     - 1.1
     - five stray acknowledgements seen, as sent
   * - ``config``
     - pass
     - 6,020
     - 0.3
     -
   * - ``queues``
     - pass
     - 59,684
     - 3.2
     - no discard in the 32 groups, held descriptors at most 4 above the
       demand bound

All discards of ``slots`` have reason 1 (no descriptor cached). The loss is a
design miss, not a bench fault. After the shift, 32 queues turn a line
within one 64-cycle frame interval, and the prefetch slots cannot fetch 32
lines in that time (Round trip and phase sweep, below).

On the RTL of commit ce84d29 ``doorbells`` fails all seven laps. Each lap
moves ``TAIL`` of queue 4 to 37 on its new ring, and in the five laps with
the queue disabled ``bad_doorbells`` reads 64 where 65 is expected. The
first failure reads as follows.

.. code-block:: text

   BENCH FAIL 24294.396 ns, cycle 20658, doorbell 64 taken while disabled:
   doorbell 64, taken before the enable, moved TAIL of queue 4 to 37 on its
   new ring

Sign-off run
~~~~~~~~~~~~

Sign-off ran its lock, design and bench steps from the work tree::

   signoff run signoff/kingklip_rxq.toml --only lock,design,bench -j 2 --out <folder>

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - step
     - result
     - notes
   * - lock
     - not applicable
     - the step compares nothing where ``../shared/lock`` is missing
   * - design
     - pass, 14 of 14
     -
   * - bench
     - open, 14 of 16
     - ``slots`` fails with 25 discards and ``busy_queue`` with 3, 2 and 1
       frames lost at phases 3 and 12 and start 2,256 of case 7, each under
       its pending row. The other ten runs pass.

The whole run took 92 s, of which the bench step took 91 s with its build.
Coverage and mutants were not run, since they need every bench run to pass.

Frames lost
~~~~~~~~~~~

The table lists every case of the runs in this section in which the design
loses frames. In the sign-off runs these are ``slots`` and the light sweep
of ``busy_queue``. ``bench-slots48`` lists ``slots`` as a miss,
``bench-rates16`` lists ``busy_queue`` and ``bench-slots32`` lists
``single`` and ``busy_queue``. The other cases show only under a margin or slot count that
those runs do not use.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - run
     - where
     - loss
   * - ``slots``
     - 16 slots, every phase and margin tried
     - 25 to 32 frames of the new queues after the traffic shift at the 16
       phases
   * - ``slots``
     - 48 slots
     - 13 frames of the new queues after the traffic shift
   * - ``busy_queue``
     - 16 slots, light sweep, busy queue at round trip 64, reset window
       (case 7)
     - 3 frames at phase 3, none at phase 5, 2 at phase 12 and 1 at start
       2,256
   * - ``busy_queue``
     - 16 slots, busy queue at round trip 64, reset window (case 7)
     - up to 4 frames at 4 of 16 phases
   * - ``busy_queue``
     - 32 slots, busy queue at round trip 192, reset window, rings filled
       one after another (cases 7 and 8)
     - 1 frame at each of the 6 fixed starts, in both cases: queue 8 at
       start 2,307, 64 at 2,337, 60 at 2,382, 20 at 2,393, 52 at 2,429 and
       68 at 2,433
   * - ``single``
     - 32 slots, busy queue at round trip 160, reset window (case 3)
     - 1 frame at 2 of 16 phases
   * - ``single``
     - 32 slots, busy queue at round trip 172, reset window (case 4)
     - up to 3 frames at 3 of 16 phases
   * - ``workload``, ``queues``
     - ``DEMAND_WINDOW`` set away from the round trip plus 16
     - see Demand window sweep

The other cases of ``single`` and ``busy_queue`` lose no frame at any phase
or fixed start of the full sweep. Every frame lost in the rate cases has
reason 1 and is a frame of a slow queue. The Interface document lists these
four cases as rate losses.

At 16 slots start 2,256 loses a frame at some clock alignments and two at
others, and never the three frames of the outside testbench. A scan of
``+rate_clock_alignment`` over all 250 alignments at that start lost 1 frame
at 139 of them and 2 at the other 111.

At 32 slots the busy queue at the supported round trip loses no frame
while the host fills its rings side by side (case 5). The outside starts
of 2,244 and 2,365 lose none at the default alignment, and 2,244 loses none
at any of the 250 alignments. Nor does any start from 2,240 to 2,471 or
from 4,520 to 4,751, one edge apart, at the default alignment, or any of
the 16 phases. With the rings filled one after another (cases 7 and 8) it
loses one frame of a slow queue at 58 of the 241 starts from 2,200 to
2,440 with random acknowledgements and at 50 with acknowledgements after
25 cycles, at the default alignment. Start 2,382 loses measured frame
3,480, of queue 60, at edge 17,348 at all 250 alignments in both cases, and
in case 7 with 16 acknowledgement seeds at 16 alignments each; the other
five starts lose their frame at 30 to 32 of 32 alignments. On full rings
the 16 phases of both cases lose none. With ``DEMAND_WINDOW`` at the round
trip plus 16 (case 6, and cases 7 and 8 in a copy of the bench with that
window) the busy queue loses no frame at 16, 32 and 48 slots. On the RTL
of 4e23aac the starts of case 5 lose a frame each (see Before the mend).

Round trip and phase sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~

This sweep and the demand window sweep ran on an earlier bench, before
``busy_queue`` and the fixed starts, and before each rate phase held
``pcie_clk`` at one alignment. The light sweep of ``single`` then ran case
1 at phase 3, case 6 at phase 14 and case 7 at phases 3, 5 and 12, and
``acks`` was a run of its own. Neither sweep has been repeated since.

The phase sweep ran all twelve runs at 16 slots and the bench's own
57-cycle round trip with ``+doorbell_wait_extra=N`` for ``N`` from 0 to 15.
In ``single`` the extra cycles also move each phase of the light sweep.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - run
     - phases passed (of 16)
     - discards at the failing phases
   * - ``slots``
     - 0
     - 25 to 32 on the new queues after the traffic shift. The busy queue
       beside slow queues and beside parked lines loses none at any phase.
   * - ``single``
     - 12 (all but ``N`` of 0, 1, 10 and 11)
     - 2 to 5 in the light sweep, in the table below
   * - the other ten runs
     - 16
     -

The table gives the frames lost in each phase of the light sweep of
``single`` at each failing ``N``. At the other twelve it loses none.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - ``N``
     - case 1, phase 3
     - case 6, phase 14
     - case 7, phases 3, 5 and 12
   * - 0
     - 0
     - 0
     - 3 0 2
   * - 1
     - 0
     - 0
     - 0 0 2
   * - 10
     - 0
     - 0
     - 0 0 2
   * - 11
     - 0
     - 0
     - 0 0 2

The round trip sweep ran ``workload`` at each of the 16 phases with
``+round_trip_percent`` of 38, 50, 63, 75, 82, 88, 94 and 100, that is at
round trips of 24, 32, 40, 48, 52, 56, 60 and 64 cycles. It passed at all
128 points. ``+round_trip_percent`` moves only the first part of
``single``, since each rate case sets its own round trip, so the sweep
leaves ``single`` out.

The new queues of ``slots`` were not traced on b1097a4. The limit below
comes from traces on earlier RTL and from the 12 prefetch slots that the
Interface document gives 16 slots. ``workload`` and ``slots`` show up to 16
fetches in flight on b1097a4, so the limit may be somewhat higher there. A
fetch issued after a queue runs dry delivers the next frame in time only
when the wait from the frame that took the last descriptor to the request,
plus the round trip and 9 cycles, is at most the 64-cycle frame interval.
The 32 new queues turn a line within one such interval, and only 12 slots
may prefetch, so a queue that misses a prefetch waits up to about 44 cycles
for its request. That bounds the round trip for this pattern to about 11
cycles at 16 slots. A window shorter than a queue's frame interval counts
none of its frames, so the queue cannot prefetch at all. Closing the
pattern needs a cache that holds a second line for each queue, so that a
prefetched line leaves its slot when it arrives, or more prefetch slots.

Demand window sweep
~~~~~~~~~~~~~~~~~~~

The demand window is a register, so a driver could add a margin to it. The
sweep ran all twelve runs at 16 slots and the 57-cycle round trip with
``+demand_margin=M`` for margins of -8, 0, 4, 8, 12, 16, 24, 32, 56, 128 and
256 cycles, and ``workload`` and ``slots`` alone for every margin from 0 to
72. The table gives the discards that fail a run, and for ``single`` the
most frames lost at a phase of its light sweep. The other eight runs pass at
every margin.

.. list-table::
   :header-rows: 1

   * - margin (window)
     - ``workload``
     - ``slots``, new queues
     - ``queues``
     - ``single``
   * - -8 (65)
     - 0
     - 20
     - 0
     - 3
   * - 0 (73)
     - 0
     - 25
     - 0
     - 3
   * - 4 (77)
     - 0
     - 25
     - 0, demand bound
     - 3
   * - 8 (81)
     - 0
     - 12
     - 0
     - 3
   * - 12 (85)
     - 0
     - 25
     - 0
     - 3
   * - 16 (89)
     - 0
     - 22
     - 0
     - 3
   * - 24 (97)
     - 0
     - 24
     - 0
     - 3
   * - 32 (105)
     - 0
     - 14
     - 0
     - 3
   * - 56 (129)
     - 0
     - 23
     - 17
     - 3
   * - 128 (201)
     - 0
     - 44
     - 710
     - 3
   * - 256 (329)
     - 3
     - 14
     - 3,111
     - 3

``workload`` passes at 72 of the 73 margins from 0 to 72 and loses 5 frames
at 14. The new queues of ``slots`` lose 2 to 44 frames at every margin from
0 to 72, and its busy queue none at any margin tried. No register setting
closes ``slots``. At a margin of 4, ``queues`` loses no frame but fails its
demand bound, since queues 205, 222, 237 and 254 each hold 1 cached
descriptor and 2 lines ahead against a demand of at most 4. At every margin
tried, the light sweep of ``single`` loses 3 frames at phase 3 and 2 at
phase 12 of case 7, as without a margin.

Slot counts
~~~~~~~~~~~

The three make targets ran with the default settings, four build threads
and two runs at a time, on the bench of 8eef8ca, beside a layout run. The
times include the build.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - target
     - result
     - time
     - ``single`` and ``busy_queue``
   * - ``bench-rates16``
     - pass, ``busy_queue`` a listed miss
     - 343 s
     - ``single`` passes in 175 s. ``busy_queue`` fails in 72 s, 1 of 2
       cases losing frames.
   * - ``bench-slots32``
     - pass, ``single`` and ``busy_queue`` listed misses
     - 288 s
     - ``single`` fails in 115 s, 2 of 4 cases losing frames.
       ``busy_queue`` fails in 159 s, 2 of 4 cases losing frames.
   * - ``bench-slots48``
     - pass, ``slots`` a listed miss
     - 251 s
     - ``single`` passes in 103 s and ``busy_queue`` in 82 s.

In ``bench-slots48`` the eleven other runs pass, and ``slots`` loses 13
frames on the new queues after the traffic shift. Each of the ten runs other
than ``single`` and ``busy_queue`` takes at most 6 s. At 48 slots the 44 prefetch slots
outnumber the 32 queues, so the reason for the loss at 16 slots does not
hold there, and the new queues were not traced.

The table gives the frames lost at each point of the full sweep in each
rate case that loses frames, from the runs of the table above. Every case
not listed loses no frame at any point.

.. list-table::
   :header-rows: 1
   :widths: 8 36 40 16

   * - slots
     - case
     - frames lost at phases 0 to 15, then at the fixed starts
     - points failed
   * - 16
     - 7, busy queue at round trip 64, reset window
     - 0 4 0 3 0 0 0 0 0 0 0 0 2 0 4 0, then 1
     - 5 of 17
   * - 32
     - 3, busy queue at round trip 160, reset window
     - 0 0 0 0 0 0 0 0 1 0 0 0 0 1 0 0
     - 2 of 16
   * - 32
     - 4, busy queue at round trip 172, reset window
     - 0 0 0 0 0 0 0 0 0 0 1 0 0 3 2 0
     - 3 of 16
   * - 32
     - 7, busy queue at round trip 192, reset window, rings filled one
       after another, acknowledgements after 10 to 40 cycles
     - 0 at every phase, then 1 1 1 1 1 1
     - 6 of 22
   * - 32
     - 8, the same with acknowledgements after 25 cycles
     - 0 at every phase, then 1 1 1 1 1 1
     - 6 of 22

Before the mend
~~~~~~~~~~~~~~~

A rate case shows a miss only if it fails on RTL that has the miss. The
light sweeps therefore also ran on the RTL of commit 4e23aac, the last
before the fetch order and slot rules of b1097a4. Each build took that
commit's ``rtl/`` and the bench as it stands. Both runs fail there at 16
slots, and ``busy_queue`` fails at 32 slots too.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 30

   * - slots
     - run
     - case and points
     - frames lost on 4e23aac
   * - 16
     - ``single``
     - case 1 at phases 3 and 4, case 6 at phase 14
     - 0 and 1, and 1
   * - 16
     - ``busy_queue``
     - case 7 at phases 3, 5 and 12 and start 2,256
     - 0, 0, 5 and 5
   * - 32
     - ``busy_queue``
     - case 5 at starts 2,244 and 2,365
     - 1 and 1

On b1097a4 the same ``single`` loses no frame, so the two points that fail
on 4e23aac are the test of the mend for the 16-queue case and the busy
queue at 90% of the round trip. The losing frame of case 1 belongs to queue
60 and that of case 6 to queue 12. At 32 slots start 2,244 loses a frame of
slow queue 60 and start 2,365 one of the busy queue. With the alignment held
the full sweep of case 1 on 4e23aac loses 1 frame at phase 4 and none
elsewhere, and that of case 6 loses 1 frame at each of phases 5 and 14.
Each of those ran with ``+rate_case`` alone after the tests of ``single``.

The table below is from an earlier bench, before the alignment was held and
before ``busy_queue`` was split off. The full sweep then ran at 16, 32 and
48 slots through the make targets in a scratch copy of the work tree that
held the ``rtl/`` of 4e23aac, with ``BENCH_MISSES=single``. It has not been
repeated, and a phase can now lose other figures than it shows.

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 32 16

   * - RTL
     - slots
     - case
     - frames lost at phases 0 to 15
     - phases failed
   * - 4e23aac
     - 16
     - 1, 16 queues at round trip 64, window 80
     - 0 0 0 2 0 0 0 0 0 0 0 0 0 0 0 0
     - 1
   * - 4e23aac
     - 16
     - 6, busy queue at round trip 57, reset window
     - 0 0 0 0 0 1 0 0 0 0 0 2 0 0 0 0
     - 2
   * - 4e23aac
     - 16
     - 7, busy queue at round trip 64, reset window
     - 0 2 0 1 0 0 2 5 0 0 4 3 5 0 0 2
     - 8
   * - 4e23aac
     - 32
     - 1, 16 queues at round trip 192, window 208
     - 0 5 0 0 0 0 0 0 0 0 0 0 0 0 1 0
     - 2
   * - 4e23aac
     - 32
     - 3, busy queue at round trip 160, reset window
     - 1 0 0 0 1 1 3 2 0 1 3 1 1 0 2 0
     - 10
   * - 4e23aac
     - 32
     - 4, busy queue at round trip 172, reset window
     - 1 0 0 0 1 1 1 0 2 0 1 0 2 1 1 0
     - 9
   * - 4e23aac
     - 32
     - 5, busy queue at round trip 192, reset window
     - 9 3 1 7 0 1 0 0 5 2 0 0 0 0 1 3
     - 9
   * - 4e23aac
     - 48
     - 1, 16 queues at round trip 320, window 336
     - 0 0 0 0 0 2 0 0 0 0 0 0 0 0 1 0
     - 2
   * - 4e23aac
     - 48
     - 3, busy queue at round trip 288, reset window
     - 0 1 0 1 1 0 0 0 0 0 1 2 2 1 1 2
     - 9
   * - 4e23aac
     - 48
     - 4, busy queue at round trip 320, reset window
     - 1 0 0 0 0 0 0 1 0 0 2 1 1 1 0 1
     - 7

The cases not listed lose no frame in these runs. On 4e23aac these are cases
2 to 5 at 16 slots and case 2 at 32 and 48 slots, so no RTL in hand shows
that they can fail. Case 1 at 16 slots fails on 4e23aac because it must now
lose no frame, where it was allowed one a phase before.

On that bench the light sweep of ``single`` failed on 4e23aac only in case
7, with 4 frames at phase 12, and its light sweep and full sweep differed at
the same phase. Case 1 at phase 3 lost 2 frames in the full sweep and none
in the light sweep (see Not covered).

Mutants
-------

The mutant check needs every run to pass, so ``signoff run --only mutants``
fails on the work tree while ``slots`` and ``busy_queue`` fail. The score below
was measured on the RTL of commit 2889866, from a copy of the sources under
``build/`` in which the three zero-discard checks that that RTL missed
(``workload``, and the traffic shift and the busy queue of ``slots``)
printed their counts instead of failing. A mutant that one of those checks
would catch counts as a survivor there, so the score is a lower bound. The
draw has not been repeated since, and the line numbers below are those of
that RTL.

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
the same copy on the RTL of commit 2889866 and have not been repeated since.
All runs together reach 99.8% of the RTL's lines (1,227 of 1,230) and 99.6% of its branches (470 of 472), against a bar of 90%, with no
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
  frames are checked at line rate (71 in ``workload`` on b1097a4).
- A queue's demand count reached 16 frames a window only on queues 132 and
  176 of ``single`` in the mutant draw on 2889866, so a fault in its upper
  bits on another queue can pass (see Mutants).
- Each rate point runs at one clock alignment, 704 ps unless
  ``+rate_clock_alignment`` sets another, and the frames lost at a point
  change with it. The sweeps cover the phase and the start against the
  block's counters, not the alignment, which only the scans under Frames
  lost went through. Before the alignment was held exactly, a phase could
  lose other figures in a light sweep than in the full sweep. Case 1 of 16
  slots at phase 3 on the RTL of 4e23aac lost 2 frames in the full sweep and
  none in the light sweep. With the alignment held, case 1 at phase 4 loses
  1 frame there both alone and in the full sweep.
- A fixed start copies an outside start only as far as this bench's setup
  matches that of the outside testbench. The bench enables its queues and starts its rings about
  540 edges after the release and posts the first 400 descriptors of each
  ring four a doorbell from then on, so an early start meets rings that are
  still filling.
- ``host_cmd_data`` and the other data outputs are not checked while their
  valid is low, because the Interface document gives them no value there.
- Scan ports are held at zero.
