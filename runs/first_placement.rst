First placement
===============

The whole flow ran through detailed placement for the first time on the RTL
of the trial synthesis, with ``FETCH_SLOTS`` = 32: ORFS synthesis, then the
project's floorplan, taps, power grid, scan swap, global placement, scan
stitch and detailed placement (``make place``). Timing is the slow corner with
ideal clocks, scan flops, clock gates, 5% OCV and the specification's
uncertainty.

.. image:: first_placement.png
   :width: 100%

The picture comes from ``scripts/layout_picture.py``. Cells are shaded by
unit: descriptor cache control red, lanes orange, write-back blue,
classifier green, ring manager purple, doorbell yellow. Macros are dark grey
and the M7 straps are the thin white lines.

.. code-block:: text

   core 489.240 x 122.310 um, aspect 4.000, utilization 51.8% (cells at scan size and macros)
   grid share of M6 tracks: 13.9%
   grid share of M7 tracks: 19.0%
   place: 144545 standard cells, SLVT 8.7%
   place: utilization 53.4% (cells, taps and macros over the core)
   place: core_clk worst setup slack -465.6 ps at the slow corner
   place: pcie_clk worst setup slack 800.5 ps at the slow corner
   place: setup TNS -1870997.8 ps at the slow corner
   place: worst hold slack -9.6 ps at the fast corner, before the clock tree

   chain  clock     length
   0-14   core_clk    1624   (spread 0.00%)
   15     pcie_clk      80

The outline, the macro row, the pin sides and the chains meet the plan.
Setup misses by 466 ps, against a goal of about -59 ps at this stage. The
worst groups of failing endpoints show the cause.

.. code-block:: text

   10068 core_clk endpoints fail setup at the slow corner, in 65 groups
    worst ps endpoints  start -> end
      -465.6         8  u_classifier.stage4_queue[*]/QN -> u_ring_manager.u_ring_config.u_macro/addr_in[*]
      -421.6       512  u_classifier.stage4_queue[*]/QN -> u_desc_cache.read_position[*]/D
      -421.3       768  u_classifier.stage4_queue[*]/QN -> u_desc_cache.cached_count[*]/D
      -391.4         9  u_classifier.stage4_queue[*]/QN -> u_writeback.allocate_pointer[*]/D
      -373.3       256  u_ingress.edge_even/QN -> u_ring_manager.pending[*]/D
      -344.0      1534  u_ingress.edge_even/QN -> u_desc_cache.lines_ahead[*]/D
      -342.8       176  u_ring_manager.u_ring_config.u_macro/rd_out[*] -> u_writeback.window_address[*]/D

Diagnosis
---------

- The queue number registered at edge 4 fans out to the whole per-queue
  state in the edge-5 cycle: the 256:1 read, the decode of the update, and
  from there the discard decision into the write-back allocation and the
  ring configuration address. The state spreads across most of the strip
  (red in the picture), so wire delay adds to the logic depth.
- The even-cycle phase flop ``u_ingress.edge_even`` gates updates across the
  per-queue and slot tables and needs replicas near its loads.
- The write-back reads the ring base from the ring configuration macro at the
  west end and adds the line index in the same cycle, about 400 um away
  from the release window at the east end.
- The four lanes are placed together east of the middle, not beside their
  descriptor macros, because nothing in the floorplan holds them there.

Fixes for the next run: register the queue number in copies by region and
split the edge-5 update so that only the 256:1 read and a small update sit
in the state cycle; replicate the phase flop; register the ring
configuration read before the address add; and give each lane pair a region
between its macros.

Not run here: the clock tree, repair, routing and every later check. The
netlist was the 32-slot one; ``FETCH_SLOTS`` is now 16.
