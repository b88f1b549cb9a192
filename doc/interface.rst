Interface
=========

kingklip-rxq sits between the receive parser and the host DMA engine of one
200GbE port. You send it one metadata word per received frame. It classifies
the frame to a function and a queue, takes the next receive descriptor of that
queue from its cache, and sends one DMA command. Once the DMA engine
acknowledges the data write, the block writes the completed descriptor back to
the host ring. Configuration travels in band on the metadata stream, and its
responses leave on a separate stream. Doorbells from the host arrive on the PCIe
clock.

Ports
-----

All ports except the doorbell port and the clocks are timed on ``core_clk``.
Every input is captured in a register with no logic between pin and flop, and
every output comes straight from a register. The one exception is
``rsp_ready``, which drives the enable of the response output registers
directly (see `Response stream`_).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 850 MHz (1.176 ns)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``meta_valid``
     - in
     - 1
     - metadata word valid
   * - ``meta_ready``
     - out
     - 1
     - the block takes the word presented in this cycle
   * - ``meta_data``
     - in
     - 128
     - frame or configuration word
   * - ``rsp_valid``
     - out
     - 1
     - configuration response valid
   * - ``rsp_ready``
     - in
     - 1
     - the receiver takes the response presented in this cycle
   * - ``rsp_data``
     - out
     - 64
     - configuration response
   * - ``host_fetch_req_valid``
     - out
     - 1
     - descriptor line fetch request
   * - ``host_fetch_req_addr``
     - out
     - 58 (63:6)
     - host address of the 64-byte line
   * - ``host_fetch_req_tag``
     - out
     - 6
     - fetch slot that owns the request
   * - ``host_fetch_req_credit``
     - in
     - 1
     - one-cycle pulse, grants one fetch request credit
   * - ``host_fetch_rsp_valid``
     - in
     - 1
     - fetched line returned
   * - ``host_fetch_rsp_tag``
     - in
     - 6
     - tag of the request that the line answers
   * - ``host_fetch_rsp_data``
     - in
     - 512
     - the line, descriptor k in bits 128k+127 to 128k
   * - ``host_cmd_valid``
     - out
     - 1
     - DMA command valid
   * - ``host_cmd_data``
     - out
     - 160
     - DMA command
   * - ``host_cmd_credit``
     - in
     - 1
     - one-cycle pulse, grants one command credit
   * - ``host_ack_valid``
     - in
     - 1
     - data write of a delivered frame is complete
   * - ``host_ack_tag``
     - in
     - 8
     - write-back tag of that command
   * - ``host_wb_valid``
     - out
     - 1
     - write-back line valid
   * - ``host_wb_addr``
     - out
     - 58 (63:6)
     - host address of the ring line
   * - ``host_wb_mask``
     - out
     - 4
     - bit k set: descriptor k of the line is written
   * - ``host_wb_data``
     - out
     - 512
     - completed descriptors, descriptor k in bits 128k+127 to 128k
   * - ``host_wb_credit``
     - in
     - 1
     - one-cycle pulse, grants one write-back credit
   * - ``pcie_clk``
     - in
     - 1
     - doorbell clock, 500 MHz (2.0 ns), asynchronous to ``core_clk``
   * - ``pcie_rst_n``
     - in
     - 1
     - doorbell reset, active low, asynchronous at the pin
   * - ``db_valid``
     - in
     - 1
     - doorbell valid
   * - ``db_ready``
     - out
     - 1
     - the block takes the doorbell presented in this cycle
   * - ``db_data``
     - in
     - 46
     - doorbell
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs (chains 0 to 14 on ``core_clk``, chain 15 on ``pcie_clk``)
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, driven low in the RTL until the chains are stitched

Transfers
---------

Valid and ready streams
~~~~~~~~~~~~~~~~~~~~~~~

On ``meta_*``, ``rsp_*`` and ``db_*`` a word is transferred at a rising clock
edge where both valid and ready are high. The sender holds valid and the word
until the transfer. ``meta_ready`` and ``db_ready`` are registered outputs that
do not depend on valid in the same cycle. The block raises them only when it
has room for the word, so a word presented while ready is high is always taken.

``meta_ready`` is high in even cycles only, counted from the end of the
initialization walk, so the block takes at most one metadata word every two
cycles. It is high only when the block holds a command credit, a free
completion entry and a free response slot for the word, whatever its kind.
A response stream that is stopped for long therefore stops the metadata stream
once the eight response slots are taken.

Credit links
~~~~~~~~~~~~

Fetch requests, DMA commands and write-back lines travel on credit links. The
receiver grants one credit with each one-cycle pulse on the link's credit
input. The block sends one transfer per credit, never more, and holds zero
credits after a core reset. Credit pulses are counted from the edge given in
`Resets and initialization`_, including the cycles of the initialization
walk. The receiver must never grant more than 127 credits that the block has
not yet used on one link.

A fetch response needs no credit, because the fetch slot that the tag names is
owned by the request until the response returns. The receiver returns each
fetch exactly once, with the tag of its request, in any order. ``host_ack``
is never back-pressured.

Response stream
~~~~~~~~~~~~~~~

``rsp_valid`` and ``rsp_data`` come from registers whose update is enabled by
``rsp_ready`` directly. The block must know at the edge of a transfer whether
the response was taken, so this is the one port with logic between pin and
flop. The input path from ``rsp_ready`` has the south edge's 530 ps budget
like every other south port.

Word formats
------------

Bit numbers are given from the most significant bit. A field marked reserved
must be zero when you send it and reads as zero.

Metadata word
~~~~~~~~~~~~~

.. list-table:: Frame word (``meta_data``, kind 0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:126
     - kind
     - 0 frame, 1 configuration write, 2 configuration read, 3 reserved
   * - 125:78
     - mac
     - destination MAC address
   * - 77
     - vlan_present
     - the frame carries a VLAN tag
   * - 76:65
     - vlan_id
     - VLAN identifier, ignored when ``vlan_present`` is 0
   * - 64:51
     - length
     - frame length in bytes
   * - 50:19
     - rss_hash
     - RSS hash computed by the parser
   * - 18:0
     - handle
     - packet buffer handle

.. list-table:: Configuration word (``meta_data``, kind 1 or 2)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:126
     - kind
     - 1 write, 2 read
   * - 125:118
     - tag
     - request tag, returned in the response
   * - 117:56
     - reserved
     -
   * - 55:52
     - table
     - register table (see `Registers`_)
   * - 51:40
     - index
     - entry of the table
   * - 39:32
     - field
     - register of the entry
   * - 31:0
     - data
     - write data, ignored by a read

A word of kind 3 is dropped. It gets no command and no response, and the
``bad_words`` counter counts it.

Response word
~~~~~~~~~~~~~

Every configuration word gets exactly one response.

.. list-table:: Response word (``rsp_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:56
     - tag
     - tag of the configuration word
   * - 55:54
     - kind
     - kind of the configuration word (1 or 2)
   * - 53:52
     - status
     - 0 done, 1 refused, 2 bad address, 3 busy
   * - 51:40
     - index
     - index of the configuration word
   * - 39:32
     - field
     - field of the configuration word
   * - 31:0
     - data
     - read data, or 0 after a write or a failed read

The table number is not returned. Responses leave in the order of their
configuration words, except that the response to a queue disable waits until
the queue has drained (see `Queue disable`_) and later responses may pass it.
Match responses by tag.

Doorbell
~~~~~~~~

.. list-table:: Doorbell (``db_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45:40
     - function
     - function that writes the doorbell
   * - 39:32
     - queue
     - queue whose tail moves
   * - 31:16
     - value_high
     - must be zero
   * - 15:0
     - tail
     - new tail, the ring index one past the last posted descriptor

Receive descriptor
~~~~~~~~~~~~~~~~~~

The host posts 16-byte descriptors in a ring. Four descriptors make one aligned
64-byte line, and descriptor ``i`` of the ring sits in lane ``i mod 4`` of line
``i / 4``.

.. list-table:: Receive descriptor, as posted
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:72
     - reserved
     - ignored
   * - 71:64
     - flags
     - host flags, copied into the command and the completion
   * - 63:0
     - buffer_address
     - host address of the receive buffer

DMA command
~~~~~~~~~~~

The block sends one command for every frame word that it accepts: a deliver
command when the frame has a descriptor, a discard command otherwise. A
discard tells the DMA engine to free the packet buffer.

.. list-table:: DMA command (``host_cmd_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 159
     - opcode
     - 1 deliver, 0 discard
   * - 158:156
     - reason
     - discard reason (table below), 0 for deliver
   * - 155:148
     - wb_tag
     - completion entry, to be returned on ``host_ack_tag``; 0 for discard
   * - 147:142
     - function
     - function of the frame
   * - 141:134
     - queue
     - queue of the frame
   * - 133:118
     - ring_index
     - ring index of the descriptor; 0 for discard
   * - 117:104
     - length
     - frame length in bytes
   * - 103:85
     - handle
     - packet buffer handle
   * - 84
     - vlan_present
     - copied from the frame word
   * - 83:72
     - vlan_id
     - copied from the frame word (0 when ``vlan_present`` is 0)
   * - 71:64
     - flags
     - descriptor flags; 0 for discard
   * - 63:0
     - buffer_address
     - host buffer address from the descriptor; 0 for discard

.. list-table:: Discard reasons
   :header-rows: 1

   * - code
     - reason
   * - 1
     - no descriptor cached for the queue
   * - 2
     - queue disabled or draining
   * - 3
     - filter miss with the miss action set to discard
   * - 4
     - function over its completion share
   * - 5, 6, 7, 0
     - not used

When several reasons apply, the first in this order is given: a filter miss
with the discard action (3), then a disabled or draining queue (2), then a
function over its share (4), then no cached descriptor (1). For a filter miss
that is discarded, ``function`` and ``queue`` are 0.

Fetch request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~

``host_fetch_req_addr`` is the line address, ring base plus line number, in
64-byte units. The response carries the whole line. The block uses only the
descriptors of the line that were posted when it issued the fetch (see
`Partly posted lines`_) and ignores the other lanes.

Write-back line and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write-back line writes completed descriptors over their own places in the
ring. ``host_wb_addr`` is the ring line's address, and ``host_wb_mask`` has a
bit for each descriptor of the line that the transfer writes. Unmasked lanes
of ``host_wb_data`` are zero and must not be written.

.. list-table:: Completed descriptor (each lane of ``host_wb_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127
     - done
     - always 1
   * - 126:93
     - reserved
     -
   * - 92:85
     - flags
     - descriptor flags
   * - 84:79
     - function
     - function of the frame
   * - 78
     - filter_hit
     - 1 when a filter entry matched, 0 when the default function was used
   * - 77
     - vlan_present
     - copied from the frame word
   * - 76:65
     - vlan_id
     - copied from the frame word
   * - 64:51
     - length
     - frame length in bytes
   * - 50:32
     - handle
     - packet buffer handle
   * - 31:0
     - rss_hash
     - RSS hash

Classification
--------------

The filter holds 1,024 entries in 256 sets of four ways. An entry matches a
frame when it is valid, its MAC equals the frame's, its ``vlan_present`` equals
the frame's, and, when both carry a VLAN, its VLAN ID equals the frame's. If
several ways of a set match, the lowest way wins.

The set of a frame is an XOR of eight-bit groups::

   set = mac[47:40] ^ mac[39:32] ^ mac[31:24] ^ mac[23:16] ^ mac[15:8] ^ mac[7:0]
         ^ (vlan_present ? vlan_id[7:0] ^ {4'b0, vlan_id[11:8]} : 8'h00)

Software computes the same set when it places an entry, because an entry in
another set never matches.

A hit gives the way's function (6 bits) and pool (2 bits). A miss gives the
default function and pool of ``MISS_CONTROL``, or a discard command, as that
register says. Queue ``q`` belongs to function ``q[7:2]``. The pool selects how
many of the function's four queues receive frames, and the queue is
``{function, rss_hash[1:0] & mask}``.

.. list-table:: Pool
   :header-rows: 1

   * - pool
     - queues
     - mask
   * - 0
     - 1
     - 00
   * - 1
     - 2
     - 01
   * - 2, 3
     - 4
     - 11

Queues and rings
----------------

Each of the 256 queues owns a ring of ``2**size`` descriptors (``size`` from 2
to 15) at a 64-byte aligned base address. The ring pointers are ring indices
in ``0`` to ``2**size - 1``:

- tail, written by doorbells, one past the last posted descriptor;
- fetch index, the next descriptor that the block fetches;
- head, the next descriptor that the block hands to a frame.

The ring is empty when the tail equals the fetch index. The host must not post
more than ``2**size - 1`` descriptors ahead of the last completion that it has
seen written back.

A queue receives frames only while it is enabled. Enabling a queue sets its
tail, fetch index and head to zero and empties its cache. Queue registers
reset to 0. Write ``SIZE`` before you enable a queue, since a queue enabled
with ``SIZE`` 0 takes no descriptor.

Descriptor cache
~~~~~~~~~~~~~~~~

The block caches one line of descriptors for each queue and keeps further
lines, fetched ahead, in its fetch slots. A frame takes the next cached
descriptor in ring order. If the queue has none cached, the frame gets a
discard command (reason 1) at once and is counted. A frame never waits, so one
queue cannot stall the others.

Fetch slots (``FETCH_SLOTS``, default 16) are shared by all queues:

- A fetch for a queue that has no line cached, staged or outstanding may take
  any free slot.
- Any other fetch is a prefetch. A prefetch is issued only while a slot is
  free, only for a queue that is not idle, only while the queue has fewer
  than ``FETCH_SLOTS - 4`` lines ahead (outstanding and staged), and only
  while the descriptors that it holds, cached plus four for each line ahead,
  do not exceed its demand. While a queue that has nothing waits for its
  fetch, prefetched lines must also hold fewer than ``FETCH_SLOTS - 1``
  slots. The last slot is then left to that queue, and the fetches of such
  queues never hold back a prefetch.
- The demand of a queue is the number of frames that it received in the last
  complete demand window. The window lasts ``DEMAND_WINDOW`` cycles plus 8,
  the mean wait from qualifying for a prefetch to the request. Set
  ``DEMAND_WINDOW`` to a slot's hold time, which is the fetch round trip of
  your host plus the block's own part (see `Rates`_). A queue then holds
  about what it uses while a fetch is under way, and its lines do not wait
  staged in the slots that other queues need.
- The prefetch rule holds back a count that is exactly one frame above the
  demand in use. It keeps the earlier demand until the count has been one
  frame higher in three windows in a row. Any other change of the count
  takes effect at the end of its window, and reclaim always reads the last
  count. A steady queue's count moves by one frame with the phase of its
  frames against the window, and without this hold many queues would
  qualify at the same window end.
- A queue is idle when it has received no frame for ``IDLE_PERIODS`` periods
  of 256 cycles (default 8 periods, 2,048 cycles).
- A fetch that finds no slot reclaims the newest staged line of a queue that is
  idle, or that would still hold more than its demand without that line, and
  that has no later line outstanding. The line is dropped, and that queue's
  fetch index moves back to the line's first fetched descriptor, so it is
  fetched again later. A prefetch that the slot rule alone holds back may
  reclaim such a line in the same way. A fill wins over a reclaim: a line
  that is filled at the edge where a reclaim would take it is not reclaimed,
  and the fetch that wanted its slot tries again.
- Every frame that reaches its queue counts toward the queue's demand and
  clears its idle age, whatever command it gets.

Functions take free slots in weighted round-robin order by their ``WEIGHT``
registers. A queue is short when it holds at least four descriptors fewer than
its demand, so it runs dry within a window unless a line comes. While any
short queue waits for a fetch, the round robin serves only the functions and
queues that are short, and the others wait. A queue does not count as waiting while its last fetch is on offer to the ring
manager or during the four cycles after the ring manager takes it, because its
flags do not show that fetch yet. The fetch output then serves the other
queues, so a busy queue that is short most of the time cannot leave it idle.
No fetch is offered in the two cycles after the ring manager takes one that
claims the last free slot, since the free count does not show that slot
taken yet and the offer would fail.
Within a function, the queue with the fewest cached descriptors plus four for
each line ahead (outstanding or staged) goes first, the lowest queue on a tie.

Partly posted lines
~~~~~~~~~~~~~~~~~~~

A fetch covers the descriptors from the fetch index up to the tail or the end
of the line, whichever comes first. The fetch index then moves past them only.
When the host later posts the rest of the line, the block fetches the same line
again for those descriptors. Lines are filled into the cache strictly in ring
order, whatever order the fetches return in, and each descriptor is handed to
exactly one frame.

Queue disable
~~~~~~~~~~~~~

Writing 0 to the enable bit of an enabled queue starts a drain. While it
drains, the queue's frames get discard commands (reason 2), its staged lines
are freed, and its outstanding fetches are freed when they return, without a
fill. The response to the disable is sent once every completion taken before
the disable, of any queue, has been written back and every fetch of the queue
has returned. Base and size writes are refused (status 1) while the queue is
enabled or draining, and so is any ``CONTROL`` write while it drains. Writing 1
to an enabled queue changes nothing and is answered with status 0. Writing 0
to a disabled queue that is not draining changes nothing and is answered with
status 0. At most four disables may drain at once, and a fifth disable write
is answered with status 3 (busy) and changes nothing.

After the disable response you can give the queue a new ring. Doorbells of
the old ring that are still in the doorbell FIFO never move the new ring's
tail (see `Doorbells`_).

Doorbells
~~~~~~~~~

A doorbell sets the queue's tail. It is dropped, and counted in
``bad_doorbells``, when its function does not own the queue
(``queue[7:2] != function``), when the queue is disabled or draining, when the
tail lies outside the ring (``tail >= 2**size``), or when ``value_high`` is not
zero. The block judges a doorbell when it leaves the doorbell FIFO, which can
be many cycles after ``db_ready`` took it.

A doorbell taken before the ``CONTROL`` write that enables its queue belongs
to the old ring, or to none, and is dropped and counted even though the queue
is enabled when it leaves the FIFO. This holds for a doorbell taken while the
queue was disabled or draining and for one taken before the disable. The
enable records how many doorbells the FIFO has written, as the core side sees
them through the pointer synchronizer, so the rule needs one bound from you.
A doorbell taken at least one ``core_clk`` cycle before the enable word is
accepted is always dropped. A doorbell taken after the enable response has
been sent always acts on the new ring. One taken in between may do either.

Write-back
~~~~~~~~~~

Every deliver command takes a completion entry, whose number is the command's
``wb_tag``. Entries are numbered from 0 after a core reset, one up for each
deliver command, modulo 256. They are taken and released in command order.
``host_ack`` marks an entry as acknowledged only if the entry is outstanding
and not yet acknowledged. Any other acknowledgement (a free entry, a repeated
one) is counted in ``stray_acks`` and changes nothing. A discard command has
no entry and must never be acknowledged.

The DMA engine must acknowledge each deliver command exactly once. An 8-bit
tag cannot tell a late repeat from the acknowledgement of a later command that
reuses the entry, so ``stray_acks`` counts only the repeats that arrive before
the entry is taken again. A repeat after that releases the new command's
completion before its data write.

The block releases the oldest outstanding entry once it is acknowledged, so
completions leave in command order and never before their data write.
Consecutive entries of one queue whose descriptors lie in one ring line are
merged into one write-back line. An entry continues the run when it belongs to
the line's queue and ring line and its lane is not yet in the line, so in a
ring of four, index 0 of the next lap may join index 3. A line is held open
while the next entry in command order has been written and continues the run,
for at most ``MERGE_LIMIT`` cycles from the line's first entry (default 16).
It is sent at once when no later entry exists yet or the next one does not
continue the run.

When fewer than 64 entries are free, a frame of a function that holds more than
``4 * WEIGHT`` entries gets a discard command (reason 4).

Registers
---------

A configuration word addresses a register by table, index and field. An
address outside the tables below gets status 2. Reads of write-only fields and
writes of read-only fields also get status 2. A word that gets status 2
changes nothing. A write of a value outside a field's stated range gets
status 1 and changes nothing. Write data bits outside the register's fields
are ignored.

.. list-table:: Tables
   :header-rows: 1

   * - table
     - name
     - index
   * - 0
     - global
     - 0
   * - 1
     - filter
     - entry, ``4 * set + way`` (0 to 1023)
   * - 2
     - queue
     - queue (0 to 255)
   * - 3
     - function
     - function (0 to 63)

.. list-table:: Global registers (table 0, index 0)
   :header-rows: 1

   * - field
     - name
     - access
     - reset
     - bits
   * - 0
     - ``ID``
     - RO
     - ``0x6b72_0001``
     - block identifier and version
   * - 1
     - ``MISS_CONTROL``
     - RW
     - 0
     - [0] miss action (0 discard, 1 default function), [13:8] default function, [17:16] default pool
   * - 2
     - ``DEMAND_WINDOW``
     - RW
     - ``8 * (FETCH_SLOTS - 4)``
     - [11:0] demand window in cycles (16 to 4095), the fetch round trip
   * - 3
     - ``IDLE_PERIODS``
     - RW
     - 8
     - [3:0] periods of 256 cycles without a frame before a queue is idle
       (1 to 15). The idle age restarts only at a core reset and at each frame
       of the queue, not at an enable.
   * - 4
     - ``MERGE_LIMIT``
     - RW
     - 16
     - [7:0] cycles that a write-back line is held open (0 sends every
       completion in a line of its own)
   * - 8
     - ``frames``
     - RC
     - 0
     - frame words accepted
   * - 9
     - ``filter_misses``
     - RC
     - 0
     - frames with no matching filter entry
   * - 10
     - ``no_descriptor``
     - RC
     - 0
     - discards with reason 1
   * - 11
     - ``queue_off``
     - RC
     - 0
     - discards with reason 2
   * - 12
     - ``over_share``
     - RC
     - 0
     - discards with reason 4
   * - 13
     - ``bad_doorbells``
     - RC
     - 0
     - doorbells dropped
   * - 14
     - ``stray_acks``
     - RC
     - 0
     - acknowledgements that changed nothing
   * - 15
     - ``bad_words``
     - RC
     - 0
     - metadata words of kind 3

RC counters are 32 bits, saturate at the maximum, and read as their value and
clear in the same access. A write to them gets status 2. A counter read counts
every event of the frames accepted two or more words before it. The discard
reason of the frame just before it may fall to the next read. Each event is
counted by exactly one read.

.. list-table:: Filter registers (table 1)
   :header-rows: 1

   * - field
     - name
     - access
     - bits
   * - 0
     - ``KEY_LOW``
     - RW
     - [31:0] MAC bits 31:0
   * - 1
     - ``KEY_HIGH``
     - RW
     - [15:0] MAC bits 47:32, [27:16] VLAN ID, [28] vlan_present, [31] valid
   * - 2
     - ``ACTION``
     - RW
     - [5:0] function, [9:8] pool
   * - 3
     - ``COMMIT``
     - WO
     - any value: write the staged entry into this index

Writes of fields 0 to 2 go to one set of staging registers, whatever the
index. A write of ``COMMIT`` copies the staged key and action into the entry
that the index names. Reads of fields 0 to 2 return the entry at the index
from the filter macros, not the staging registers. A committed entry is atomic
to frames: a frame sees the whole old entry or the whole new one.

.. list-table:: Queue registers (table 2)
   :header-rows: 1

   * - field
     - name
     - access
     - bits
   * - 0
     - ``CONTROL``
     - RW
     - [0] enable, [1] draining (read only). While a queue drains,
       ``CONTROL`` reads 2.
   * - 1
     - ``BASE_LOW``
     - RW
     - [31:6] base address bits 31:6; bits 5:0 read as 0
   * - 2
     - ``BASE_HIGH``
     - RW
     - [31:0] base address bits 63:32
   * - 3
     - ``SIZE``
     - RW
     - [3:0] ring size as a power of two, 2 to 15 (other values are refused)
   * - 4
     - ``TAIL``
     - RO
     - [15:0] tail
   * - 5
     - ``FETCH``
     - RO
     - [15:0] fetch index
   * - 6
     - ``HEAD``
     - RO
     - [15:0] head as of the last fetch issue
   * - 7
     - ``STATUS``
     - RO
     - [2:0] cached descriptors, [13:8] lines ahead, [16] idle

``HEAD`` is written in the same ring pointer access as each fetch issue, so it
may lag the head that frames have reached by the frames since that fetch. A
disable leaves ``TAIL``, ``FETCH`` and ``HEAD`` as they are until the next
enable, and ``STATUS`` then reads no cached descriptor and no line ahead.

.. list-table:: Function registers (table 3)
   :header-rows: 1

   * - field
     - name
     - access
     - reset
     - bits
   * - 0
     - ``WEIGHT``
     - RW
     - 4
     - [3:0] round-robin weight, 1 to 15 (0 is refused)

Where requests meet
-------------------

The block settles every meeting of requests on one resource as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - configuration write and a frame on one filter set
     - A ``COMMIT`` writes the tag macro first and the function and pool macro
       exactly two cycles later, the same distance as a frame's tag read and
       its function read. A frame therefore sees the old entry or the new one.
       A frame accepted before the ``COMMIT`` word sees the old entry, and one
       accepted after its response sees the new one. For frames between the
       two, the order is free. A read accepted after a ``COMMIT`` returns the
       committed entry.
   * - doorbell, fetch issue and reclaim on one ring
     - Each is one read-modify-write of the ring pointer macro, and they are
       served one at a time, so each sees the others' results. Their order
       among themselves is free. At the macro's port a reclaim goes first,
       then a fetch, then a doorbell.
   * - fill and frame on one queue
     - A frame that takes the queue's last cached descriptor, while the next
       line is staged, decides the fill in the same cycle, and the next frame
       to the queue, two cycles later, finds the new line. A line that returns
       to a queue with nothing cached is filled within six cycles of the
       response when nothing else claims the even edge of its fill. A fill
       that a frame decides goes first, returned lines are filled one at a
       time, and a queue register word in its state cycle holds a returned
       line back, so each of these ahead of a line delays its fill by two
       cycles. A frame that arrives before that fill gets a discard command.
   * - write-back line address and a ring base or size write
     - The first entry of a write-back line reads its ring's base from the
       ring configuration on an odd edge. A ``BASE_LOW``, ``BASE_HIGH`` or
       ``SIZE`` write to any queue, accepted or refused, takes that edge
       first, five cycles after the edge that accepts its word. Each such
       write delays a line that waits for its base by two cycles, and
       back-to-back writes hold the line for as long as they last.
   * - acknowledgement and release on one entry
     - An acknowledgement in the cycle before the entry would be released
       is seen by the release. An acknowledgement of an entry that is being
       released, or has been, is a stray acknowledgement.
   * - doorbell and a queue disable or enable
     - A doorbell that leaves the FIFO while its queue drains or is disabled
       is dropped. A doorbell taken at least one ``core_clk`` cycle before
       the enable word is accepted is dropped after the enable too, so it
       never acts on the new ring. One taken after the enable response acts
       on the new ring, and for one taken between the two the outcome is
       free (see `Doorbells`_).
   * - queue disable with work in flight
     - Frames of the queue already past the state lookup keep their
       descriptors and their completions are written back before the disable
       response. Later frames are discarded. Outstanding fetches return and
       are freed. The response waits for both. A queue register word
       accepted after the disable response has been taken sees the drain
       ended. One accepted before may see the queue still draining.
   * - frame and configuration word
     - Both ride one pipeline in the order accepted. A configuration word
       accepted before a frame takes effect for that frame, except for the
       filter, as above.

Resets and initialization
-------------------------

``core_rst_n`` and ``pcie_rst_n`` are asynchronous at their pins and released
synchronously inside, each through a two-flop synchronizer. The parser, the
DMA engine and the block share ``core_rst_n``.

``core_rst_n`` must stay low across at least three rising edges of
``core_clk`` with the clock running. A shorter pulse may be ignored.
``meta_ready`` and every valid output are low from the third rising edge after
``core_rst_n`` falls.

A core reset clears every register of the core domain and every table. After
``core_rst_n`` is released, the block walks the 256 addresses of the filter,
ring configuration and ring pointer macros, writing zeros, which takes 256
cycles. During the walk ``meta_ready`` is low and the block drives no valid
output. Credit pulses and acknowledgements are counted when sampled at the
third rising edge after ``core_rst_n`` rises or later, walk included. The DMA
engine must not grant earlier. The first metadata word can be taken in the
first even cycle after the walk, and it sees every queue disabled, every
filter entry invalid and every register at its reset value.

A core reset also empties the doorbell FIFO. The core side holds a reset
request to the doorbell write side until it sees, through the synchronizers,
the write side enter reset, and the read side stays in reset until it sees the
write side leave it. If ``pcie_clk`` is stopped, the doorbell path stays in
reset until the clock runs again, and the rest of the block runs on. Doorbells
posted before a core reset are lost.

A PCIe reset alone clears the doorbell write side and empties the FIFO.
``pcie_rst_n`` must stay low for at least four ``pcie_clk`` cycles with the
clock running. The core side's read side is held in reset until it has seen
the write side's reset assert and release, so no old doorbell is replayed.
The core domain and its tables are not affected.

``db_ready`` falls within three ``pcie_clk`` edges after ``pcie_rst_n`` falls,
and within four after a core reset reaches the write side. Doorbells taken in
that window, or still in the FIFO, are lost. After the reset handshake both
sides leave reset, and ``db_ready`` rises about nine ``pcie_clk`` edges after
``pcie_rst_n`` rises (the count depends on the ratio of the clocks, because
the handshake crosses twice). While ``pcie_clk`` is stopped, ``db_ready``
keeps its last value, and nothing is taken.

The first doorbell taken after either reset is the first one that moves a tail.

Rates
-----

The block takes one frame every two core cycles (425 Mpps) when every queue
that receives frames has descriptors cached in time.

The ring pointer macro serves one read-modify-write every two cycles. At the
sustained frame rate, fetch issue takes one in four of them, so doorbells can
average at most 0.375 per core cycle (319 M/s). Doorbells must therefore post
at least 1.5 descriptors each on average at the sustained rate. A faster
doorbell stream is back-pressured on ``db_ready`` and nothing is lost. A
fetch goes before a doorbell, because queues that turn their lines together
ask for their fetches in a burst, so doorbells wait on ``db_ready`` during
such a burst.

A fetch slot is held from its allocation until its line is filled. That is
the host's fetch round trip, from ``host_fetch_req_valid`` to
``host_fetch_rsp_valid``, plus the block's own part of at most 16 cycles
(allocation to request, and response to fill), plus any time that the line
waits staged. With ``S = FETCH_SLOTS`` slots, of which ``S - 1`` can hold
prefetched lines, the sustained rate holds while the mean hold time stays
within ``8 * (S - 1)`` cycles. A queue also waits up to 16 cycles, in 93% of
the fetches measured, from qualifying for a prefetch to its request. The host
round trip that the block supports is ``8 * (S - 4) - 32`` cycles, or 64
cycles at the default of 16 slots, which leaves 24 cycles of the mean hold
time for lines that wait staged. Set ``DEMAND_WINDOW`` to your round trip
plus 16 cycles. A longer window, such as the reset value at a shorter round
trip, can lose frames, as the table below shows. The reset value, ``8 * (S - 4)``, is the setting for
the supported round trip.

A queue that takes less than a line in a window keeps its prefetched line
staged until its cached descriptors are used, and so raises the mean hold
time. A queue qualifies for its next prefetch when a frame takes a
descriptor, so its line is due one frame interval or less after the window
plus the 8 cycles that the block adds for the wait to the request. The table
gives the frames that the testbench loses on the RTL handed over, at 16
traffic phases for each case or at the traffic starts that the row names
(the Verification document, Frames lost). A
busy queue takes three frames in four beside 16 slow queues that take one frame in 64 each, with ``DEMAND_WINDOW``
at its reset value. Every other case of the table in the Verification
document loses no frame.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 36

   * - traffic
     - slots
     - round trip
     - frames lost
   * - busy queue beside 16 slow queues
     - 16
     - 64
     - up to 4 at 4 of 16 phases
   * - the same, on rings that the host fills one after another while the
       frames arrive
     - 32
     - 192
     - 1 at each of 6 starts, and at about one start in four from 2,200 to
       2,440 cycles after the reset release
   * - the same, on full rings
     - 32
     - 160
     - 1 at 2 of 16 phases
   * - the same
     - 32
     - 172
     - up to 3 at 3 of 16 phases
   * - 32 queues that turn a line within one frame interval (run ``slots``)
     - 16
     - 57
     - 25 in the testbench's run

The last case fails because the prefetch slots cannot fetch 32 lines within
one frame interval. At 16 slots and 64 cycles, slow queues of demand 1
fetch their next lines about 256 cycles before they use them. Those lines
hold the slots when the slow queues of demand 0 run dry, and the first-line
fetch of such a queue waits 57 to 63 cycles for a slot, beyond its slack.
At 32 slots, the reset window is 52 to 64 cycles longer than the round
trip, so the busy queue's demand keeps five or six of its lines staged. A
slow queue of demand 1 that qualifies when the slots are full then waits
for a free slot beyond its slack of about 80 cycles, and its next frame
finds no descriptor. At the supported 192 cycles the same happens when the
host fills its rings one after another: a slow queue of demand 1 waits
about 58 cycles for a slot, past its slack, while the busy queue is short
and takes each slot that frees. With ``DEMAND_WINDOW`` at the round trip
plus 16, the cases at 160 and 192 cycles lose no frame, and the busy queue
loses none at the supported round trip at 16, 32 and 48 slots. These cases
are listed misses.
