Plan
====

kingklip-rxq is the receive descriptor queue manager of one 200GbE port of an
SR-IOV NIC. It classifies each received frame to one of 64 functions and 256
queues, hands the frame a prefetched receive descriptor, and issues one DMA
command for it. After the DMA engine acknowledges the data write, the block
writes the completed descriptor back into the host ring. The design is one flat
level, ``kingklip_rxq``, with 11 SRAM macros, built at 850 MHz on a seven-metal
ASAP7 stack whose top layer is M7.

The ports, word formats and registers are in the Interface document. This plan
gives the structure behind them and derives the sizes and margins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
   * - ``core_clk``
     - clock
     - 1.176 ns (850 MHz), setup uncertainty 35 ps, hold 8 ps
   * - ``pcie_clk``
     - clock
     - 2.000 ns (500 MHz), asynchronous to ``core_clk``, setup uncertainty
       60 ps, hold 8 ps
   * - ``core_rst_n``
     - reset
     - active low, asynchronous at the pin, two-flop synchronizer, synchronous
       inside
   * - ``pcie_rst_n``
     - reset
     - the same, into ``pcie_clk``
   * - ``func``
     - mode
     - both clocks at speed, ``scan_en`` = 0
   * - ``shift``
     - mode
     - both clocks at 10 ns, ``scan_en`` = 1

Every flop has a synchronous reset or none. Data registers (word and command
pipelines, line buffers) have no reset. The ``pcie_clk`` domain holds only the
write side of the doorbell FIFO and its input registers. The only crossings
are the FIFO's Gray-coded pointers, the FIFO's reset request and reset flag,
and the two reset pins, each through a two-flop synchronizer.

The core clock comes from the receive pipeline's 256-bit bus at 200 Gb/s
(200 Gb/s over 256 bits is 781 MHz, so 850 MHz leaves 9% of margin).

The SRAM macros have one typical Liberty view and none at SS or FF, so every
corner times them from that view, with their cell delays derated by 0.90
early and 1.10 late instead of the 0.95 and 1.05 of the standard cells and
nets. The setup, hold and power figures in this plan are therefore
estimates.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - unit
     - macros
     - job
   * - ``rxq_ingress``
     -
     - input register of ``meta_*``, even-cycle accept, reservation of a
       command credit, a completion entry and a response slot
   * - ``rxq_classifier``
     - ``u_tag0``, ``u_tag1`` (``fakeram_256x128``), ``u_function_pool``
       (``fakeram7_256x32``)
     - set hash, tag read, 4-way compare and way select, function and pool
       read, queue selection
   * - ``rxq_config``
     -
     - configuration decode, global registers, counters, weights, filter
       staging, response FIFO and deferred disable responses
   * - ``rxq_ring_manager``
     - ``u_ring_config``, ``u_ring_pointers`` (``fakeram_256x64``)
     - ring base and size, pointer read-modify-writes for doorbells, fetch
       issue, reclaim and configuration, pending bits, fetch requests
   * - ``rxq_doorbell``
     - ``u_fifo`` (``fakeregfile_32x46``)
     - 32-entry doorbell FIFO from ``pcie_clk`` to ``core_clk``, reset
       handshake
   * - ``rxq_scheduler``
     -
     - weighted round-robin choice of the next queue to fetch
   * - ``rxq_desc_cache``
     -
     - per-queue cache state, fetch slot table, fill control, read mux,
       command build
   * - ``rxq_desc_lane`` (4)
     - ``u_descriptors`` (``fakeram_256x128``)
     - lane ``k`` of every slot's line buffer, its fill mux and its macro
   * - ``rxq_writeback``
     - ``u_completions`` (``fakeram_256x128``)
     - completion FIFO, acknowledgement bitmap, in-order release, line merge,
       ``host_wb_*``
   * - wrappers
     -
     - ``rxq_sram_*`` for each macro kind, ``rxq_clock_gate``, ``rxq_sync``,
       ``rxq_reset_sync``

Frame pipeline
--------------

The ingress takes a word only in an even cycle, so a frame touches each macro
on odd edges and leaves the even edges for fills, configuration and the
initialization walk. The ingress reserves everything that a frame can need
before it raises ``meta_ready``, so nothing after the ingress register stalls.
Edge numbers count from the edge that accepts the word.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - work
   * - 0
     - word captured in the ingress register
   * - 1
     - set hashed from the register, both tag macros sample it
   * - 2
     - tag read, 4-way compare and way select, registered
   * - 3
     - function and pool macro samples the set, enabled on a hit only
   * - 4
     - way field selected, queue computed, registered
   * - 5
     - per-queue state read and updated in the same cycle, the descriptor
       macro of the queue's read lane samples the queue, and a fill is decided
       if this frame takes the last cached descriptor and the next line is
       staged
   * - 6
     - the fill, if any, written into all four descriptor macros, and in other
       registers the descriptor read with the first 2:1 mux of each lane pair
   * - 7
     - final 2:1 mux and command build into the output register, completion
       entry written
   * - 8
     - ``host_cmd_valid`` sampled by the DMA engine

The tag read, compare and way select share one cycle, the pattern of the tag
stage in "A Low-Latency, Energy-Efficient L1 Cache Based on a Self-Timed
Pipeline" (Cache Implementation, Pipeline Stages), where the tag memory is read
and compared before the data memory is touched.

Accept to command takes 8 of the 9 cycles that the specification allows. The
ninth is kept for one repeater stage if the placed design needs it, most
likely at edge 5. Per-queue state is read and written in one cycle, so frames
two cycles apart to one queue need no bypass. The fill decided at edge 5 is
written at edge 6, and the next frame to the queue reads the new line at
edge 7, so a queue that receives a frame every two cycles loses none at the
turn of a line.

A configuration word rides the pipeline in a frame slot. Its register writes
take effect at the stage where frames read them: ``MISS_CONTROL`` at edge 4
and queue ``CONTROL`` at edge 5. A filter ``COMMIT`` reads the tag word on an
even edge, writes it back with the new way on a later even edge, and writes
the function and pool macro exactly two cycles after that. A frame reads the
tags two cycles before it reads the function and pool, so it sees the old or
the new entry.

Macro port schedule
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - macro
     - odd edges
     - even edges
   * - tag 0 and 1
     - frame tag read
     - configuration read-modify-write (the kit RAMs have no write mask),
       initialization walk
   * - function and pool
     - frame read on a hit
     - configuration write, initialization walk
   * - descriptor 0 to 3
     - frame read (one macro)
     - line fill (all four at one address)
   * - completion
     - entry write
     - release read-ahead (also on odd edges without an entry write)
   * - ring configuration
     - write-back line address
     - pointer operations (base and size)
   * - ring pointers
     - write of the read-modify-write
     - read of the read-modify-write

Configuration accesses to the ring configuration macro take precedence over
both kinds of edge. The ring pointer macro serves one read-modify-write every
two cycles, shared by fetch issue (which also writes ``HEAD``), doorbells,
reclaim and configuration. A reclaim goes first, then a fetch, then a
doorbell.

Each ring pointer word also holds a 9-bit doorbell fence. The enable of a
queue writes into it the count of doorbells that the FIFO has written since
it was last emptied, as the synchronized write pointer shows it at the
enable's pointer write, and sets the queue's fence flag. A doorbell's
read-modify-write subtracts the fence from the doorbell's own number and
drops the doorbell when the result is negative and the flag is set. At most
34 doorbells wait in the FIFO and its output registers, so a fence is passed
within 36 doorbells of its enable. The flag is cleared once bit 6 of the
count of doorbells taken has turned twice since the enable, 64 to 128
doorbells later, long before the 9-bit numbers can wrap past the fence. The
flag and its phase cost two flops for each queue.

Per-queue state
---------------

Each queue's cache state lives in flops. At edge 4 the queue number is
registered together with its decode in two one-hot halves of 16 bits, so
each queue is selected by one AND gate. Every queue then updates its own
state from its own flops at edge 5 (a frame takes a descriptor if the queue
is enabled, not draining, not over its function's share and not empty). The
256:1 read of the selected queue feeds only the command pipeline, and no
256-way select waits on it. A configuration word reads its queue's enable
and drain flags one cycle early, at edge 4, because only a drain that ends
in between can change them.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - enabled, draining
     - 2
     - queue control
   * - cached count
     - 3
     - descriptors of the cached line still unused (0 to 4)
   * - read position
     - 2
     - lane of the next cached descriptor
   * - line index
     - 13
     - ring line of the cached line
   * - issue and fill sequence
     - 12
     - modulo-64 counters of lines fetched and filled; lines ahead is their
       difference
   * - next line staged, slot
     - 7
     - the next line in ring order has returned, and where it is
   * - demand count and demand
     - 16
     - frames in the current window, and the demand in use
   * - demand rise
     - 2
     - a rise of one frame is held back (the last count is the demand plus
       one), and the hold is in its second window
   * - idle age
     - 4
     - 256-cycle periods without a frame

A frame's ring index is ``4 * line_index + read_position``. The ring pointer
macro keeps tail, fetch index and ``HEAD`` for each queue, and a pending bit in
flops says that the tail and the fetch index differ.

Fetch slots
-----------

A fetch slot holds one outstanding fetch, and then its returned line until the
line is filled. Its table entry gives the state (free, outstanding, staged or
dropping), the queue, the sequence number, the ring index of the first fetched
descriptor and the count of fetched descriptors. Lane ``k`` of every slot's
line sits in ``rxq_desc_lane`` ``k``, each slot's slice behind its own clock
gate.

A returned line is staged. If it is its queue's next line, the queue's
next-line flag points at it, and if the queue has nothing cached it is filled
at the next free even edge. A fill sets the queue's line index, read position
and count from the slot, frees the slot, and looks up the slot of the
following line. Fills for one queue go strictly in ring order, whatever order
the lines return in.

The slot rules, prefetch limits, demand window and reclaim are given in the
Interface document (Descriptor cache). They keep idle and slow queues from
holding the slots that busy queues need. Of the ``FETCH_SLOTS`` slots, one is
kept for queues that have nothing while such a queue waits, and one queue
alone can hold up to ``FETCH_SLOTS - 4`` lines ahead.

Reclaim sweeps the slots one a cycle in three stages. The first stage holds
the next slot and the queue that it held when the sweep reached it, and
registers that queue's count, lines ahead, demand and idle flag through one
256:1 read. The second compares them and registers whether the queue has a
spare line. The third checks the slot itself (staged, newest of its queue, no
fill pending) and offers the reclaim to the ring pointer port. A fill, frame,
pointer operation, enable or reclaim on the queue in the cycle of the read or
of the compare, or a window end, clears the registered result, so the slot
is passed over until the sweep returns: a reclaim can come later than the
state allows, never earlier. The single-cycle form missed placed timing by
an estimated 362 ps, and the read and compare in one cycle by an estimated
126 ps (Run records, Demand hold placement and Reclaim pipeline).

The scheduler gives each free slot to a function in weighted round-robin
order, then to that function's queue with the fewest cached descriptors plus
four for each line ahead. While any queue that wants a fetch is short, with
four or more descriptors fewer than its demand, the round robin runs over the
short queues alone. A queue whose fetch is on offer, or was taken in the last
four cycles, is left out of both sets for that time, because the second stage
would skip it, and the function chosen for it would leave the output idle.
Each slot records whether a fetch for an empty queue took
it, and a prefetch is allowed while a slot is free and the free slots plus
those held by such fetches number more than one. The scheduler is pipelined
over two cycles. The pointer read-modify-write checks again that there is
something to fetch, and cancels the fetch otherwise.

Write-back
----------

Every deliver command takes a completion entry in command order. The entry
holds the queue, the ring index and 104 bits of completion. The release reads
entries ahead into a window of flops on every edge without an entry write,
sends the oldest one once its acknowledgement bit is set, and merges a run of
one queue within one ring line into one ``host_wb`` line. Each line's ring
base comes from a ring configuration read on an odd edge and is kept in the
window, and the line number is added when the line is opened.

Sizes and margins
-----------------

Latency
~~~~~~~

Accept to command is 8 core cycles (9.4 ns) with one cycle in reserve.

Throughput against the fetch round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One frame every two cycles is 425 Mpps, against 298 Mpps for 64-byte frames
at 200 Gb/s (84 bytes each on the wire). It needs 0.5 descriptors a cycle, one
line every 8 cycles. With ``P = FETCH_SLOTS - 1`` slots free to prefetch and a
mean slot hold of ``H`` cycles (the round trip plus the time staged), fetches
supply ``4 * P / H`` descriptors a cycle, so the rate holds while ``H`` stays
within ``8 * P`` cycles. ``H`` holds the host's round trip, the block's own 16
cycles (scheduler, pointer read-modify-write and request register on the way
out, response register and fill on the way back), the time from a queue
qualifying for a prefetch to its request, and the time staged. That time to
the request is under 16 cycles for 93% of the fetches of the ``workload`` run
(see the margin of the demand rule below), so 16 cycles are set aside for it.
The host round trip supported by the chosen slot count is
``8 * (FETCH_SLOTS - 4) - 32`` cycles, which leaves 24 cycles of the mean hold
for lines that wait staged, and the workloads of the testbench run at 90% of
it.

.. list-table::
   :header-rows: 1

   * - ``FETCH_SLOTS``
     - slot hold budget (cycles)
     - supported host round trip (cycles)
     - workload round trip (cycles)
   * - 16 (chosen)
     - 120
     - 64
     - 57
   * - 32
     - 248
     - 192
     - 172
   * - 48
     - 376
     - 320
     - 288

An earlier version of this plan left the time to the request out and supported
80 cycles at 16 slots. At 72 cycles the ``workload`` run lost 7 of about
3,000 frames in its sustained window. At 57 cycles it loses 2, and at 48 to
56 and at 64 cycles none, so the shorter round trip lowered the losses
without removing them. A later sweep that also moved the traffic's phase
found no round trip at which every workload holds (Verification, Round trip
and phase sweep). The demand rule now counts a longer window and holds back
rounding in the count (see the margin of the demand rule below), and
``workload`` holds at every phase of that sweep at 57 cycles. Queues that
turn a line together need their fetches within one frame interval, and with
12 prefetch slots the late ones still miss it.

The 24 cycles left for lines that wait staged are short, so a queue must fetch
just ahead of its use. A prefetch is therefore allowed only while the
descriptors that a queue holds do not exceed the frames that it received in
the last demand window, and the window is set to the slot's hold time. A queue then
holds about one round trip's worth of descriptors, whatever its share of the
traffic, and its last line arrives about when it is needed. A limit counted in
lines instead lets every queue keep a whole line staged, which needs a slot
per busy queue whatever the round trip.

Margin of the demand rule
~~~~~~~~~~~~~~~~~~~~~~~~~

A queue with ``h`` descriptors held when it qualifies for a prefetch needs
its next line before its frame ``h + 1``. With a frame every ``P`` cycles,
that is ``(h + 1) * P`` cycles away. The line arrives ``t_q + L + t_f``
cycles later, where ``L`` is the host round trip, ``t_q`` the time from
qualifying to the request (scheduler, choice of the pointer operation and
its read-modify-write) and ``t_f`` the time from the response to the fill.
A window of ``L + 16`` cycles covers ``t_f`` and the request register, but
not ``t_q``. The queue qualifies at ``h = d``, the frames counted in the last
window, so with ``d = (L + 16) / P`` the line is in time when
``P >= t_q + t_f - 16``. A busy queue, with a short ``P``, has no margin,
and the count rounds ``d`` down by up to one frame, which takes one more
frame interval off the margin of every queue.

In the sustained window of the ``workload`` run (16 queues, a frame every 32
cycles for each, ``L`` = 72) ``t_q`` was measured from 4 to over 28 cycles,
8 on average and under 16 for 93% of the fetches. Most lines arrive in
time, and the late ones give the 7 discards of that run.

A margin costs slot time. A line that arrives ``m`` frame intervals early
waits ``m * P`` cycles staged in its slot, and at 16 slots the 12 that can
prefetch already hold 10.7 lines on average in that run (9.2 outstanding,
1.5 staged). Counting the demand over the window plus 24 cycles, which
covers ``t_q`` in nearly every case, removed every discard of the
``workload`` run at round trips of 52 and 60 cycles, but raised them from 7
to 72 at 72 cycles, because the staged lines then use up the slots. A
margin of a quarter of the demand changed nothing at 72 cycles, and a
margin that applies only while more than eight slots are free cleared the
``workload`` run but lost more frames of a busy queue beside slow queues.
Those margins failed for a second reason. A window of ``W`` cycles holds
``floor(W / P)`` or ``floor(W / P) + 1`` frames of a steady queue,
depending on where its frames fall against the window, so the count moves
by one frame from window to window. Each window end then raises the demand
of several queues at once. They qualify together, a frame interval early,
and the fetches of queues that qualified on time wait behind them. In one
traced loss of ``workload`` at 57 cycles, queue 14 qualified with 2
descriptors held, and six queues took the fetch port first, four of them
raised by the window end just before. Its request left 25 cycles later and
its line came after the frame that needed it.

The block therefore counts the demand over ``DEMAND_WINDOW`` plus 8 cycles,
the mean of ``t_q``, and holds back a count that is one frame above the
demand in use until it has held for three windows. A steady queue then
qualifies at ``d = floor((L + 24) / P)`` descriptors held, its line is due
``(d + 1) * P`` cycles later, and that lies between ``L + 24`` and
``L + 24 + P`` cycles. Queues then seldom qualify at a window end, so the
qualifications of queues that share the rate stay spread out. A count that
rises by two or more frames, as when traffic starts, takes effect at once.
A queue with a frame every 2,000 cycles counts at most one frame in a
window, so its demand in use stays 0 and it takes no prefetch slot.

With this rule ``workload``, ``queues`` and the busy queue of ``slots`` lose
no frame at any of the 16 traffic phases of the Verification document's
sweep. 32 queues that turn a line together still lose frames, because the
12 prefetch slots cannot fetch their lines within one frame interval.
Holding the stated round trip for that pattern needs more prefetch slots
than the 12 that 16 slots give, or a shorter supported round trip.

The ring pointer macro gives 425 M read-modify-writes a second. Fetch issue
takes 106 M of them at the sustained rate, which leaves 319 M for doorbells,
so doorbells must post at least 1.5 descriptors each on average (the
workloads post four).

The completion macro is written on every odd edge at the sustained rate, and
so runs at exactly its port's capacity there. At the 298 Mpps line rate, 30%
of the odd edges carry no write, and the release uses them to catch up after a
credit gap.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x128``
     - 7
     - 16.72 x 84.0
     - 9,831
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 351
   * - ``fakeregfile_32x46``
     - 1
     - 6.08 x 16.8
     - 102
   * - total
     - 11
     -
     - 11,689

The core was sized at 52% utilization, counted as standard cells and macros
over the core area, with a 4:1 aspect. RTL freeze (the RTL of commit
5367451) fixed the outline at a core of 476.28 x 119.07 um (die 480.60 x
123.39 um, 51.9% then), and the floorplan keeps it (``core_outline`` in
``flow/settings.tcl``): a later reasoned RTL change raises the utilization,
not the die, and the floorplan stops above 55%. The README and the run
records carry the figures.

Pins and tracks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - north
     - ``host_*``
     - 1,332
     - M5
   * - south
     - ``meta_*``, ``rsp_*``, ``core_clk``, ``core_rst_n``
     - 198
     - M5
   * - west
     - ``db_*``, ``pcie_clk``, ``pcie_rst_n``
     - 50
     - M4
   * - east
     - ``scan_*``
     - 33
     - M4

M5 has a pitch of 48 nm, so a 444 um north edge has about 9,250 tracks for
1,332 pins. M6 runs east to west at a 64 nm pitch, so a 111 um tall core has
about 1,730 M6 tracks, or about 1,390 after a 20% grid share, against about
500 signals that cross each macro.

IR budget
~~~~~~~~~

The static IR drop limit is 3% of the supply on each rail. The macros are
taken at the specification's powers (2.0 mW for each 256x128 macro, 1.0 mW for
each smaller one, 16 mW in all). The grid feeds every cell from the M7 straps,
which are the block's power pins, through M6 straps and via stacks to the M1
rails and M2 followpins.

Floorplan
---------

The strip runs west to east with the parser to the south and the DMA engine to
the north. The 84 um tall 256x128 macros nearly fill the core's height, so all
macros stand in one row flush with the core's south edge, and a standard-cell
band runs the full length above them. Every kit macro has its pins on one
edge, on M4, and blocks M1 to M4. Each macro faces the logic that uses it.

.. list-table::
   :header-rows: 1
   :widths: 18 32 28 22

   * - region, west to east
     - macros and pin side
     - logic
     - ports
   * - doorbell and ring
     - doorbell FIFO facing west, ring configuration and ring pointers facing
       east
     - ``pcie_clk`` write side at the west edge, ring manager
     - ``db_*`` west, ``host_fetch_req_*`` north
   * - classifier
     - tag 0 facing east, tag 1 and function-pool facing west
     - ingress, hash, compare, configuration
     - ``meta_*``, ``rsp_*`` south
   * - descriptor control
     -
     - per-queue state, slot table, scheduler, final mux, command
     - ``host_cmd_*``, fetch response tag north, ``core_clk`` south
   * - lanes 0 to 3
     - descriptor 0 facing east, descriptor 1 facing west, descriptor 2
       facing east, descriptor 3 facing west
     - each lane pair's slices and pair mux between its two macros
     - fetch data north, each quarter over its lane's macro
   * - write-back
     - completion macro facing west
     - acknowledgement bitmap, release, merge
     - ``host_ack_*``, ``host_wb_*`` north, ``scan_*`` east

The ring configuration macro stands on the ring pointer macro with a gap of
96 nm. Its lowest pin lies 48 nm above its edge, and the M4 blockage of the
macro below is a wide shape that asks 72 nm of M4 spacing; abutted, the two
left one M4 spacing violation that the router could not remove.

The fetch response is bit-sliced, so each 128-bit quarter enters the north
edge right above its lane. Signals that cross a macro run on M5, M6 or M7.
Macros keep a halo of at least 2 um, and the band above the row is at least
14 um tall so that its rows get taps.

Channel widths follow the placed cell area of each unit. The descriptor
cache's control holds the per-queue state of all 256 queues in registers
(demand, lines ahead, cached count, idle age, read position and the queue
flags) with their read multiplexers, and the scheduler's and ring manager's
per-queue flags sit beside it; together they are about two thirds of the cell
area, and they get one contiguous channel of about 195 um. It stands west
of the four descriptor macros, beside the classifier and the ring manager
that feed it, and the lane pairs follow it to the east. Each lane is about
3% of the cell area (its staging and pair registers), so the lane channels
are about 20 um wide, and the macros' pins face into them; descriptors 1 and
2 stand back to back. An east-to-west signal can cross a macro's column
only on M6 over the macro or in the band above the row, and M6 shares its
tracks with the grid: channels sized by weight alone left the descriptor
control spread over five channels, and its own nets then crowded the
horizontal layers at every macro column. With the control between the lane
pairs instead, it spilled into the channel of lanes 0 and 1 and pushed
their logic west of descriptor 0. The weights stand in
``flow/settings.tcl``, and the run record
*Floorplan channels* gives the areas and the global-route overflow of each
variant.

Power, clock and scan
---------------------

The rails are the cells' M1 rails with M2 followpins. Straps run on M6
(horizontal) and M7 (vertical) only, with nothing on M3 to M5 but vias. The
M7 straps are the block's power pins, because the chip grid lands on M7. The
rails reach the M7 straps through via stacks, whose M6 landing pads are 54 nm
tall, so between two rails 216 nm of M6 is free. M6 allows widths of 32 nm,
then 160 nm and up, and the deck asks 32 nm between M6 shapes; a 160 nm strap
midway between two rails stands 28 nm from the pads. The M6 straps are
therefore 32 nm wide, midway between two rails (92 nm from the pads), at a
3.24 um pitch, and only tie the M7 straps together across the rows. The
grid's share of M6 and M7 tracks is recorded in the runs.

Each via stack also lands on M4 with a pad 46 nm tall, which closes 3 of the
11 M4 tracks in 0.54 um of height, and its 54 nm M6 pad closes 2 of the 8 M6
tracks. With a stack at every crossing of a rail and a strap of its supply,
every 3.2 um of east-west routing crossed a column with about a quarter of
M4 and M6 closed, and almost all of the global route's horizontal overflow
lay on those columns. A rail therefore keeps its stack at one in three
straps of its supply (``rail_stack_every`` in ``flow/settings.tcl``), and
neighbouring rails of one supply step on by one strap, which leaves a third
of the pads in each column; a rail segment keeps its first and last stacks.
Between two stacks a rail then runs 19.2 um instead of 6.4 um. With M1 and
M2 in parallel at about 28 ohm/um (the platform's RC settings) and 2.6 uA
per um of VDD rail (an estimated 131 mW of standard cells at 0.63 V over
42,700 um2 of rows, from ``report_power`` at an input activity of 0.2 on a
clock tree database), the drop midway rises from 0.4 mV to 3.4 mV, against
the 21 mV budget. The run record *Stack stagger* gives the overflow for one
stack in 1, 2, 3 and 4.

``core_clk`` enters at the middle of the south edge and drives the core
registers and the core-side clock pins of ten macros through one tree. The
macro clock pins hang on the register tree: the flow takes them off the clock
nets before the tree is built and connects each to the leaf net of the
nearest flop that the tree reaches through buffers alone. Left to the tree
builder, the macros get a tree of their own that arrives well ahead of the
flops. Each fetch slot's slice has its
own clock gate in each lane, built from the kit's ICG cell with its test
enable tied to ``scan_en``. LVT is the base flavour. SLVT is used only where
timing repair needs it, and at most 25% of instances.

There are 16 scan chains, 15 on ``core_clk`` balanced within 5% and one on
``pcie_clk``. ASAP7's scan flop has no asynchronous reset and only an inverted
output. The flow swaps flops for scan flops after the floorplan and stitches
the chains by placement after global placement. The stitch ends each chain of
odd length in an inverter, so ``scan_out`` equals ``scan_in`` delayed by the
chain's flop count. No chain ends on a synchronizer's first stage. Once the
tree is built, each chain is reordered so that flops on one leaf net follow
each other, because a shift path between two leaves can see up to 45 ps of
skew at the fast corner and then needs hold buffers. ``scan_en`` reaches every
scan flop and clock gate through a buffer tree of its own, built at detailed
placement, since timing repair leaves a net under case analysis alone. Once a
level of that tree has few loads spread more than 100 um apart, it goes on in
pairs, a group wider than 50 um gets a BUFx12f, and BUFx12f repeaters at most
100 um apart carry the signal from the input buffer at the east edge to the
top of the tree.

Seven-metal stack
-----------------

A project script derives the seven-metal platform from the installed ASAP7
platform by removal only: M8, M9, V7, V8 and the pad layer go from the
technology LEF, from the RC settings and extraction rules, and from the
tracks. Every flow stage and the sign-off configuration use the derived
files, so the kit's rule decks still apply.
