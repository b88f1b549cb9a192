Slot share
==========

Two layouts of the same flow (that of *Fixed outline*, 2023a8a, with the
failing-group report of c74bfb4) on two RTL commits. The RTL mends three
faults found at the ports of f5ded4e and the two misses of its layout:

- The doorbell fence was 64 low whenever the doorbells held in the FIFO
  straddled a multiple of 64, because ``9'(write_pointer_core -
  taken_sequence[5:0])`` widened its operands before the subtraction. The
  held count is now a 6-bit difference widened afterwards (run
  ``doorbells``, seven laps).
- At 48 slots a busy queue that was short went first for every slot that
  freed, and the fetch output went idle while it was held back. A queue
  whose fetch is on offer, or was just taken, now drops out of the wanted
  and short sets, and a short queue goes first only while it has fewer
  than ``(S - 4) / 2 + 4`` lines ahead (run ``single``, ``make
  bench-slots48``).
- Setup at SS (-33.3 ps after the ECO of *Doorbell fence*, response tag to
  fill request) and the floorplan check (58.1%). The slot's queue and place
  in line are now registered from ``host_fetch_rsp_tag``, with the fill's
  decrement applied per slot before the select, and the prefetch and short
  flags share one subtraction. 3ac1294 keeps each queue's lines-ahead count
  at 5 bits, since it never exceeds the 16 slots.

The first layout (2d94cd2) was stopped in global route once its clock tree
stage read 58.0% utilization, which the repair rounds of global route
would have taken past the check's 58.0%. The second (3ac1294) ran to the
views and the whole sign-off, which ended ``SIGNOFF OPEN`` with every failing
item on a pending row.

.. image:: slot_share.png
   :width: 100%

Stages
------

``make views NUM_CORES=12`` on 2d94cd2 from an empty build folder, stopped
during global route. On 3ac1294, ``make cts NUM_CORES=4`` and then ``make
views NUM_CORES=12`` in the same build folder, so synthesis, placement and
the clock tree ran at four threads.

.. code-block:: text

   2d94cd2
   synth cells: standard cells          141200
   place: utilization 56.3% (cells, taps and macros over the core)
   place: core_clk worst setup slack -39.4 ps at the slow corner
   cts: utilization 58.0% (cells, taps and macros over the core)
   cts: core_clk worst setup slack 10.3 ps at the slow corner
   grt_before_repair: core_clk worst setup slack -125.3 ps at the slow corner

   3ac1294
   synth cells: standard cells          141400
   place: utilization 55.8% (cells, taps and macros over the core)
   place: core_clk worst setup slack -59.5 ps at the slow corner
   cts: utilization 57.4% (cells, taps and macros over the core)
   cts: core_clk worst setup slack 8.1 ps at the slow corner
   cts: worst hold slack 3.1 ps at the fast corner
   grt_before_repair: core_clk worst setup slack -208.4 ps at the slow corner
   grt_first_round: core_clk worst setup slack -45.6 ps at the slow corner
   grt: utilization 58.0% (cells, taps and macros over the core)
   grt: core_clk worst setup slack 2.1 ps at the slow corner
   grt: worst hold slack 9.2 ps at the fast corner

Stage times for 3ac1294: synthesis 6.0 min, global placement 14.2 and
clock tree 7.5 at four threads, then global route 50.9, detailed route
61.8, ECO 8.8, fill 1.0, final 5.7 and GDS 0.5 at twelve, beside a CI run.

Routing
-------

Global route ends with no overflow after 2 of 30 extra iterations of the
first route, and the incremental routes raise no congestion warning. The
repair rounds took setup from -208.4 ps (413 endpoints, led by
``issue_queue`` to ``issue_ahead``, the 256:1 read of the lines-ahead
counts) to +2.1 ps, and added 0.6 point of utilization. The detailed route
is clean after ten iterations (84,515 violations after the first, then
22,768, 20,805, 1,393, 175, 38, 9, 6, 6, 0), with 1,596,845 um of wire and
2,026,582 vias, and ``check_antennas`` finds no violation.

Timing
------

.. code-block:: text

   route: core_clk worst setup slack -45.6 ps at the slow corner
   route: setup TNS -369.2 ps at the slow corner, 22 core_clk endpoints failing
   route: worst hold slack -1.7 ps at the fast corner
   eco: 5 pins over the slew limit at the slow corner before the slew round
   eco: slew round swapped 3 drivers; 5 pins over the limit at the slow corner after it
   eco: Vt round chose 129 swaps in place
   eco_swaps: 129 cells swapped in place, 154985 routed nets kept their wires
   final: core_clk worst setup slack 1.8 ps at the slow corner
   final: worst hold slack -1.7 ps at the fast corner

As routed, 22 endpoints in 13 groups failed setup, the worst on the
lookups of the issue stage (``issue_queue`` to ``issue_first``, -45.6 ps)
and on the classifier's queue number into the fill and discard logic
(``stage4_queue_high`` to ``discard_returned``, -44.9 ps). The response
path that failed in *Doorbell fence* is not among them. The ECO's 129 Vt
swaps close setup at SS as estimated by the flow (+1.8 ps).

Two misses remain that the ECO stage cannot repair, since it only swaps
cells in place:

- Hold at the fast corner, -1.7 ps at the data input ``wd_in[39]`` of the
  lane 1 descriptor macro, whose library hold is 50 ps. The path from a
  slot's line buffer already carries two hold buffers.
- Slew at the slow corner on 5 pins after extraction, worst 434.6 ps on
  ``_159964_/B`` against the 320 ps limit, and 412.6 ps there at the fast
  corner. The slew round swapped three drivers to SLVT, which lowered the
  worst slews by 9 to 40 ps.

The slew pins sit on three nets, each a driver and one or two loads strung
along a row (``net19273``, BUFx5 to one load 141 um away; ``_130562_``,
OR3x1 to two loads over 65 um; ``net27596``, BUFx3 to two loads over 107
um). The repair rounds of global route judged them on estimated wires with a
30% slew margin and left them, so the routed wires read worse than the
estimate. Both misses need an ECO that inserts buffers and reroutes the
touched nets, which the flow does not have yet. They stand in
``signoff/pending``.

Utilization
-----------

.. code-block:: text

   check_floorplan: utilization 58.0% (cells, taps and macros over the core)
   check_floorplan: PASS

The cells, taps and macros cover 32,882.7 um2 of the 56,710 um2 core,
57.98%, 0.02 point inside the band. The 5-bit lines-ahead counts took
0.5 point off the placed utilization against 2d94cd2 (55.8% against
56.3%) and 0.6 point off the clock tree stage.

Own checks
----------

``make -k own-checks own-checks-fails`` on the final database:

.. code-block:: text

   scan-shift: PASS, 64 bits through each of 16 chains, 20916 flops (105 s)
   reset-x: PASS, all 6 control outputs known after both resets
   clock-tree: PASS, both clocks reach every sink through a built tree
   slvt-share: PASS, SLVT is 7.4% of 154000 logic cells (11402), limit 25%
   grid-share: PASS, M6 7.0%, M7 24.1% of the track length taken by the grid
   gds-layers: PASS, no shape above M7 and no unknown layer

Each failing case failed for its expected reason. The clock tree report
gives core_clk 282.8 to 410.1 ps at the registers (127.3 ps spread) and
301.9 to 372.9 ps at the macros, and pcie_clk 60.5 to 75.5 ps.

Sign-off
--------

``signoff run signoff/kingklip_rxq.toml -D flow_build=... -j 14 --record``
on the final database, from a clone of 648a097, 100 minutes. A first
attempt from a clone without the derived platform stopped with ``there is
no file build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef`` in eleven
checks; the run below had ``make platform`` done first.

.. code-block:: text

   OPEN  gatesim      22 of 24 items passed, 440 s
   PASS  drc          3 of 3 items passed, 846 s
   PASS  lvs          7 of 7 items passed, 1237 s
   OPEN  electrical   7 of 13 items passed, 2163 s
           fail slew/func/SS: 5 pins over; worst _159964_/B 0.4346 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 2170 s
           fail hold/func/FF: -0.001674 ns (at least 0), ... line_buffer[39] ... to
           u_desc_cache.u_lane1.u_descriptors.u_macro/wd_in[39]; 1 of 42902 endpoints miss
   PASS  ir           2 of 2 items passed, 5106 s
   PASS  routing      7 of 7 items passed, 5580 s
   SIGNOFF OPEN kingklip_rxq (not signed off): 21 passed; open: bench, coverage,
   mutants, gatesim, slack, electrical

Setup passes at +1.8 ps at SS (``cached_count`` to ``any_pressed``), +227.3
ps at TT and +327.1 ps at FF. Both netlists pass ``workload`` from all four
starts. IR drop is 2.63% on VDD and 1.40% on VSS, and power 86.3 mW at the
workload. The setup, hold and power figures rest on the typical-only SRAM
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - *Doorbell fence* (f5ded4e)
     - this run (3ac1294)
   * - setup at SS
     - -33.3 ps (16 endpoints)
     - +1.8 ps
   * - hold at FF
     - +5.1 ps
     - -1.7 ps (1 endpoint)
   * - slew pins over at SS
     - 0
     - 5
   * - utilization, final
     - 58.1%
     - 57.98%
   * - standard cells, final
     - 162,520
     - 162,054
   * - power at the workload
     - 88.1 mW
     - 86.3 mW

Short-queue rule
----------------

The rule for short queues was chosen on the bench run ``single`` with
``+busy_phases=10`` (both busy-queue patterns at 10 traffic phases), built
at 16, 32 and 48 slots from copies of the RTL that differ only in that
rule. All keep the held-back queues out of the wanted and short sets. The
figures are the phases that lose frames out of 20.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - short when, besides being a line below demand
     - 16 slots
     - 32 slots
     - 48 slots
   * - nothing more (the rule of f5ded4e)
     - 0
     - 7
     - 7
   * - two lines below demand
     - 9
     - not run
     - 3
   * - a quarter of its demand below it
     - 9
     - 10
     - 0
   * - an eighth of its demand below it
     - 0
     - 9
     - 2
   * - ``SLOTS - 12`` below it
     - 0
     - 10
     - 0
   * - fewer than ``(S - 4) / 2`` lines ahead
     - 10
     - not run
     - 0
   * - fewer than ``(S - 4) * 3 / 4`` lines ahead
     - 0
     - not run
     - 7
   * - fewer than ``(S - 4) / 2 + 4`` lines ahead (2d94cd2)
     - 0
     - 11
     - 0
   * - no priority for short queues
     - 10
     - not run
     - 1
   * - only while more than 8 slots are free
     - 10
     - not run
     - 0

Only the bound on lines ahead and the ``SLOTS - 12`` margin pass at both
16 and 48 slots, and the margin lost 39 to 86 frames of the busy queue a
phase at 32 slots, against 0 to 13 for the bound. The sweep that followed
on 2d94cd2 found that no rule holds the busy queue at the supported round
trip: at 48 slots and 320 cycles it loses 110 to 241 frames a phase under
the bound, and 0 to 6 under the rule of f5ded4e with the held-back queues
left out, which in turn loses 1 to 4 frames at 7 of 10 phases at 288
cycles. At these round trips the busy queue's demand and the slow queues'
staged lines need about as many lines in flight as the 44 prefetch slots
hold. The Interface document's Rates section lists these cases.

Bench
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - ce84d29 (f5ded4e)
     - 2d94cd2 and 3ac1294
   * - ``doorbells``, seven laps past multiples of 64
     - fail, ``TAIL`` 37 in every lap
     - pass
   * - ``single`` at 16 slots
     - fail, 2 frames of light queues
     - pass
   * - busy queue beside light queues, 48 slots, 288 cycles, 20 phases
     - 1 to 4 frames lost at 8 phases
     - none lost
   * - ``slots`` (listed miss)
     - 29 discards
     - 26 discards
   * - the other nine runs
     - pass
     - pass

3ac1294 prints the same lines as 2d94cd2 in all twelve runs at 16 slots.
``make bench-slots48`` passes on both with ``slots`` as its listed miss
(8 discards at 48 slots).

Not done
--------

- The hold and slew misses above need a routed ECO with buffer insertion.
- Synthesis, placement and the clock tree of 3ac1294 ran at four threads,
  the rest at twelve, so a rebuild at twelve threads from an empty folder
  gives a slightly different database.
- The mutants and coverage of the Verification document were not rerun on
  this RTL, since signoff judges neither while ``slots`` fails.
