First route attempt
===================

This run took the RTL of commit 22e2bbf through the first version of the
clock tree and routing stages (commit db9c318). It was stopped in global
route, which had not removed its overflow after 30 minutes of extra
iterations.

.. image:: first_route_attempt.png
   :width: 100%

The picture is the database after the clock tree. Cells are shaded by unit:
descriptor cache control red, lanes orange, write-back blue, classifier
green, ring manager purple, doorbell yellow.

Clock tree
----------

The macros' clock pins were taken off the clock nets before the tree was
built and hung on the nearest flop's leaf net afterwards, and each scan chain
was reordered by leaf net, which cut the chains' crossings between leaves to
61 to 232 for each 1,274 flops. Repair at both corners then closed setup and
hold on ideal-route parasitics.

.. code-block:: text

   cts_before_repair: core_clk worst setup slack -276.2 ps at the slow corner
   cts_before_repair: worst hold slack -59.8 ps at the fast corner
   [INFO RSZ-0046] Found 1969 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5455 hold buffers.
   cts: 142858 standard cells, SLVT 9.6%
   cts: utilization 54.9% (cells, taps and macros over the core)
   cts: core_clk worst setup slack 1.1 ps at the slow corner
   cts: worst hold slack 5.6 ps at the fast corner

A trial of the same stage on an earlier placement, with the chains in their
placement order and a 20 ps hold margin, found 14,118 hold endpoints (mostly
scan inputs between leaves) and inserted 15,034 hold buffers without closing
hold (-27.7 ps left).

Global route
------------

A global route of the same database with no extra iterations gives the
overflow below. It is all on the horizontal layers.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              845353        465636           55.08%            13 /  0 / 62933
   M3             1479056        613136           41.45%             1 /  0 / 24
   M4             1238097        679738           54.90%            13 /  0 / 78435
   M5             1305045        255260           19.56%             1 /  4 / 121
   M6              901007        450019           49.95%             7 /  0 / 12874
   M7              875471         18138            2.07%             1 /  0 /  4
   Total          6644029       2481927           37.36%            36 /  4 / 154391

Overflow by region (um, summed over the congestion report's gcells) shows
that it sits in the channels from tag 1 to descriptor 1 and between
descriptors 2 and 3, where the descriptor cache's per-queue state spreads
between macros:

.. code-block:: text

   y\x      0     50    100    150    200    250    300    350    400    450
     80      0      0   1405   6671   5669   1556   2956      0      0      0
     40      0   1763   4629  15956   8588   8685   4257     15     36      0
      0      0     97    217    547     25   1690      7      0      0      0

The macros stand 84 um tall in a 118 um core and block M1 to M4, so
east-west wires that cross them run on M6 or in the 34 um band above the
row. The vertical layers are lightly used.

The next run places for routability as well as timing, and global route
keeps fewer tracks in reserve (35% of M2, 25% of M3 and 15% of M4 to M7,
against 45%, 30% and 25%).

The scan enable also drove all 19,258 scan enables through one buffer,
because repair skips a net that case analysis holds. Detailed placement now
builds a three-level buffer tree on it.

Later probes
------------

The same global route with no extra iterations was repeated on the placed
databases of the RTL of 5367451 (flow of 679e2ae, routability-driven
placement, lighter layer adjustments, nets of over 1,000 pins left out):

.. list-table::
   :header-rows: 1

   * - placement
     - M2
     - M4
     - M6
     - total overflow
     - placed WNS (ps)
   * - density 0.60 (run 4 of placement timing)
     - 40,249
     - 63,916
     - 10,730
     - 114,916
     - -127.6
   * - density 0.56, a trial
     - 38,822
     - 67,540
     - 9,845
     - 116,333
     - -175.8

Spreading the cells further does not help, so the target density stays at
0.60. The full global route of run 4 with 50 extra iterations had done only
3 of them after 20 minutes and was stopped, as was the same route of this
run. OpenROAD's other global router (``-use_cugr``) crashed while saving
its guides (signal 11 in ``GlobalRouter::saveGuides``).

The nets named in the congestion report are mostly the outputs of timing
repair buffers with 40 to 72 loads each, driving the unnamed gates of the
descriptor cache's per-queue selection, and one net of 295 loads that
reaches all four lanes. The per-queue state of 256 queues is held in flops
and read through wide multiplexers selected by the queue number, and their
select and data wires are what crowd the channels. Moving that state into
macros, or splitting the multiplexers by lane, is the change that the next
RTL round should judge at global route.

Not checked: detailed routing, extraction and everything after, since no
run got past global route.
