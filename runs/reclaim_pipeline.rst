Reclaim pipeline, placed
========================

Two placements of the descriptor cache with the reclaim check pipelined,
each run with ``make place NUM_CORES=12`` from synthesis on the flow of
9e25401, through detailed placement. The first (the RTL of 4aa7c57, not
kept as a database) reads the candidate queue's state and compares it in one
cycle, a cycle ahead of the check; the second (the RTL of 73731e6) gives the read
and the compare a cycle each. Both also register the fill engine's queue with
its slot. No clock tree or route ran on either here; the second goes on to
the clock tree and route in the run that follows.

.. image:: reclaim_pipeline.png
   :width: 100%

The picture is the second placement.

From ``logs/detail_place.log``, ``reports/synth_cells.txt`` and
``reports/place_setup_groups.txt`` of the second:

.. code-block:: text

   synth cells: standard cells          132343
   synth cells: logic (no buffers, ties) 121774
   synth cells: cell area             16816.8 um2
   place: 142330 standard cells, SLVT 7.5%
   place: utilization 53.0% (cells, taps and macros over the core)
   place: core_clk worst setup slack -28.8 ps at the slow corner
   place: pcie_clk worst setup slack 802.4 ps at the slow corner
   place: setup TNS -217.1 ps at the slow corner, 17 core_clk endpoints failing
   place: worst hold slack -11.6 ps at the fast corner
    worst ps endpoints  start -> end
      -28.8        12  u_ring_manager.u_ring_pointers.u_macro/rd_out[*] -> u_desc_cache.lines_ahead[*]/D
      -22.4         3  u_classifier.stage3_payload[*]/QN -> u_config.data4[*]/D
       -9.7         1  u_desc_cache.sweep_queue[*]/QN -> u_desc_cache.spare_rise/D
       -5.8         1  u_classifier.stage3_payload[*]/QN -> u_desc_cache.lookup_draining/D

The first placement's figures (same reports):

.. code-block:: text

   synth cells: logic (no buffers, ties) 122232
   place: 142896 standard cells, SLVT 7.3%
   place: core_clk worst setup slack -126.3 ps at the slow corner
   place: setup TNS -192.6 ps at the slow corner, 9 core_clk endpoints failing
   place: worst hold slack -12.3 ps at the fast corner
    worst ps endpoints  start -> end
     -126.3         1  u_desc_cache.sweep_queue[*]/QN -> u_desc_cache.reclaim_spare/D
      -20.2         5  u_classifier.stage4_queue_low[*]/QN -> u_desc_cache.fill_start[*]/D
      -19.1         2  u_ring_manager.u_ring_pointers.u_macro/rd_out[*] -> u_desc_cache.lines_ahead[*]/D
       -0.6         1  u_scheduler.turn[*]/QN -> u_desc_cache.issue_queue[*]/D

On its worst path the 256:1 read of the queue state ends at 920 ps, with the
fan-out of ``sweep_queue`` taking the first 294 ps, and the spare compare
takes the remaining 324 ps.

What it decided
---------------

- Pipelining the reclaim check takes placed setup from -362.3 ps
  ([demand hold, placed](demand_hold_placement.rst)) to -126.3 ps with one
  stage and to -28.8 ps with two, within the aim of about -59 ps. The RTL
  with the read and the compare in separate cycles goes on to the clock
  tree.
- The fill engine's retry group (-122.9 ps before) no longer appears: the
  queue of the retried slot now comes from a register.
- Bench on both RTLs (``signoff run ... --only lock,design,bench``): lock
  and design pass, bench 15 of 16 as before, with ``slots`` failing on 30
  discards; frame interval 2, command latency 8. The runs ``workload``,
  ``queues`` and ``single`` also passed under 16 Verilator seeds, which
  do not change the bench's traffic, so this is no phase sweep; the phase
  sweep of the Verification document was not repeated on this RTL.
- The scan_en tree builds as before (levels 4 and 5 in pairs, two BUFx12f
  repeaters).
