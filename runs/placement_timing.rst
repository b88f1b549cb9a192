Placement timing
================

Three placements judged the RTL changes that bring placed setup slack on
``core_clk`` within the goal of about -59 ps. Each ran synthesis and the
flow through detailed placement in a build folder of its own, at four
threads. The last one is the RTL of commit 5367451 on the flow of commit
64aa792 (timing-driven global placement, ``scan_en`` buffer tree). A fourth
run took the same RTL through the routability-driven placement of commit
2646d79 and the clock tree (flow of 679e2ae, six threads).

.. image:: placement_timing.png
   :width: 100%

The picture is the third placement. Cells are shaded by unit: descriptor
cache control red, lanes orange, write-back blue, classifier green, ring
manager purple, doorbell yellow.

.. list-table:: Placed setup at the slow corner, ideal clocks
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - logic cells
   * - before (RTL shortly before 3eb9441)
     - -215.5
     - -27.8
     - 1,257
     - 113,963
   * - 1
     - -124.5
     - -3.39
     - 81
     - 116,987
   * - 2
     - -36.9
     - -1.21
     - 62
     - 118,023
   * - 3 (RTL of 5367451)
     - -49.9
     - -1.16
     - 78
     - 119,342
   * - 4, routability-driven placement
     - -127.6
     - -6.36
     - 99
     - 119,342

Run 1 took out the worst group, the queue number decoded into the ring
configuration macro's address, by forming the configuration word's address
and enable check a cycle early, and gave each queue its own update from a
registered one-hot decode of the queue number. Run 2 registered the issue
lookup's queue, counted write-back credits from the output registers and
duplicated ``line_open``. It also counted lines ahead a cycle late, which
changed the bench's behaviour, so run 3 forms both values of that counter
ahead of the late pointer write instead. Run 3 gives bench logs identical to
the previous RTL in all 12 runs against a fixed copy of the testbench.

.. code-block:: text

   place: 139907 standard cells, SLVT 7.2%
   place: utilization 53.0% (cells, taps and macros over the core)
   place: core_clk worst setup slack -49.9 ps at the slow corner
   place: pcie_clk worst setup slack 804.0 ps at the slow corner
   place: setup TNS -1162.8 ps at the slow corner, 78 core_clk endpoints failing
   place: worst hold slack -15.9 ps at the fast corner

   78 core_clk endpoints fail setup at the slow corner, in 10 groups
    worst ps endpoints  start -> end
      -49.9         4  u_desc_cache.reclaim_queue[*]/QN -> u_desc_cache.reclaim_slot[*]/D
      -31.8        25  u_config.probe_index[*]/QN -> u_desc_cache.queue_draining[*]/D
      -24.6         8  u_desc_cache.reclaim_queue[*]/QN -> u_desc_cache.reclaim_queue[*]/D
      -21.9        14  u_desc_cache.reclaim_queue[*]/QN -> u_desc_cache.slot_newest[*]/D

The reclaim group checks the reclaim rule again at the moment of reclaim,
and ``probe_index`` runs a long wire from the configuration unit. Both are
left to timing repair.

Routability-driven placement (run 4) spreads the per-queue state of the
descriptor cache for the router and costs 78 ps of placed slack. Repair
after the clock tree closes it:

.. code-block:: text

   cts_before_repair: worst hold slack -60.4 ps at the slow corner
   [INFO RSZ-0046] Found 1632 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4074 hold buffers.
   cts: 149298 standard cells, SLVT 7.0%
   cts: utilization 55.0% (cells, taps and macros over the core)
   cts: core_clk worst setup slack 8.1 ps at the slow corner
   cts: pcie_clk worst setup slack 804.6 ps at the slow corner
   cts: worst hold slack 5.9 ps at the fast corner

Early sign-off on the placed database of run 4 (``signoff run --early``)
passes lock, placement (taps), exceptions, constrained and sdc:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 35 s
   PASS  exceptions   3 of 3 items passed, 226 s
   PASS  constrained  19 of 19 items passed, 228 s
   PASS  sdc          23 of 23 items passed, 230 s
   figures: timed_endpoints=81798 exceptions=6 excepted_endpoints=68 max_delays_ns=1.176

The own checks ran on the clock-tree database of run 4 (placement
parasitics, slow corner):

.. code-block:: text

   clock     sinks      count       min       max      skew
   core_clk  register   19436     163.0     253.1      90.1
   core_clk  macro         11     214.3     253.1      38.8
   pcie_clk  register      80      54.2      71.9      17.7
   slvt-share: PASS, SLVT is 7.5% of 140694 logic cells (10503), limit 25%
   grid-share: PASS, M6 29.5%, M7 24.1% of the track length taken by the grid

The grid-share check counts the via landings on M6 as well, so it reads
higher than the 18.3% and 19.1% of the power grid stage. The scan shift
check could not compile that database's netlist: the ``scan_en`` buffers and
their nets had been given one name each, and OpenROAD's numbering made some
buffer and net names equal, which Verilog does not allow. The tree's
buffers and nets now have names of their own. With that fix, a detailed
placement of the same netlist shifts 64 bits through each of the 16 chains
(19,516 flops):

.. code-block:: text

   scan-shift: PASS, 64 bits through each of 16 chains, 19516 flops (153 s)

These slacks use placement parasitics. Routed figures are not available
yet, since global route of run 4 still overflows (see
`first_route_attempt.rst`).
