Placement at 16 slots
=====================

This run is the flow of commit 9a2fc48 with ``FETCH_SLOTS`` = 16, from an empty
build folder, as CI runs it (``make ci`` in a fresh clone). It used the
demand-limited prefetch RTL and the first round of RTL timing restructuring.

.. image:: placement_16_slots.png
   :width: 100%

Cells are shaded by unit as in the first placement: descriptor cache control
red, lanes orange, write-back blue, classifier green, ring manager purple,
doorbell yellow.

.. code-block:: text

   synth cells: standard cells          125711
   synth cells: logic (no buffers, ties) 115382
   synth cells: registers               19145
   synth cells: clock gates             64
   synth cells: SLVT share            14.5%
   synth cells: cell area             15983.8 um2
   core 473.040 x 118.260 um, aspect 4.000, utilization 52.0% (cells at scan size and macros)
   grid share of M6 tracks: 13.7%
   grid share of M7 tracks: 19.1%
   place: 135095 standard cells, SLVT 7.8%
   place: utilization 53.0% (cells, taps and macros over the core)
   place: core_clk worst setup slack -254.8 ps at the slow corner
   place: pcie_clk worst setup slack 792.6 ps at the slow corner
   place: setup TNS -332524.1 ps at the slow corner
   place: worst hold slack -10.1 ps at the fast corner, before the clock tree
   core_clk chains 1271 to 1271 flops, spread 0.00%

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first placement (32 slots)
     - this run (16 slots)
   * - logic cells at synthesis
     - 120,373
     - 115,382
   * - core (um)
     - 489.2 x 122.3
     - 473.0 x 118.3
   * - core_clk WNS (ps)
     - -465.6
     - -254.8
   * - core_clk TNS (ns)
     - -1,871.0
     - -332.5
   * - failing endpoints
     - 10,068
     - 3,809

.. code-block:: text

   3809 core_clk endpoints fail setup at the slow corner, in 38 groups
    worst ps endpoints  start -> end
      -254.8         8  u_classifier.stage4_queue[*]/QN -> u_ring_manager.u_ring_config.u_macro/addr_in[*]
      -222.9       176  u_ring_manager.u_ring_config.u_macro/rd_out[*] -> u_writeback.window_address[*]/D
      -195.5       512  u_classifier.stage4_queue[*]/QN -> u_desc_cache.read_position[*]/D
      -183.4       768  u_classifier.stage4_queue[*]/QN -> u_desc_cache.cached_count[*]/D
      -160.9       576  u_classifier.stage4_queue[*]/QN -> u_writeback.function_entries[*]/D

The RTL restructuring and the smaller slot table halved the worst slack, but
the same groups lead: the edge-4 queue register into the edge-5 state cycle
and its consequences, and the ring base read for the write-back address.
The lanes still gather around descriptor macros 2 and 3 (orange), away from
macros 0 and 1, and the descriptor cache control spreads over the west half.
The fixes listed in the first placement's record still apply.

Not run or not yet trusted here: the clock tree and everything after it.
The scan stitch marks a synchronizer's first stage by the flop that drives
its D pin directly, so a first stage behind a placement buffer is not
recognised, and chain 15 ends on ``u_doorbell.u_read_pointer_sync`` stage 0.
That must be checked against the crossings check before routing.
