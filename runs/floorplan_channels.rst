Floorplan channels
==================

These runs size the channels between the macros by the area of the units
that sit in them, and judge each placement by one global route without
extra iterations (``make route-probe``: no repair, nets of over 1,000 pins
left out). All use the RTL of commit 5367451 and its synthesis (16,314 um2
of cells, 11,689 um2 of macros), the 476.3 x 119.1 um core and the macro
row of ``flow/settings.tcl``; only the channel weights, the placement
density and the placer's view of the routing capacity change.

.. image:: floorplan_channels.png
   :width: 100%

The picture is variant EF, which the flow now uses. Cells are shaded by unit as
``scripts/unit_labels.py`` labels them: descriptor control red, lanes
orange and yellow, write-back blue, classifier dark green, configuration
light green, scheduler and ring manager purple, doorbell yellow; darker
shading is lower density. Macros are grey, M7 straps white.

Unit areas
----------

``scripts/unit_area.py`` labels each register by its unit and every other
cell by its nearest register, and gives each unit's area and the 10th, 50th
and 90th percentiles of its cells' x positions. On the placed database of
variant D at 0.60:

.. code-block:: text

   unit                      cells   area um2  share    x 10%    x 50%    x 90%
   descriptor control        87487      11040  60.4%    151.4    241.6    320.5
   writeback                 12786       1806   9.9%    345.7    369.7    456.1
   config                     8461       1186   6.5%     42.7     82.2    354.8
   classifier                 7405        843   4.6%     66.7     85.4    257.3
   descriptor lane 2          2617        608   3.3%    382.1    395.6    403.5
   descriptor lane 3          2466        592   3.2%    405.1    416.7    433.9
   descriptor lane 1          2244        579   3.2%     74.2     88.3    107.6
   descriptor lane 0          2291        575   3.1%    119.2    140.7    154.4
   scheduler                  1831        291   1.6%    279.4    323.1    337.3
   ring manager               1740        274   1.5%     37.4    222.7    287.0

The descriptor cache's control (the per-queue registers of 256 queues and
their read multiplexers) is 60% of the cell area; each lane is about 3%.
The first floorplan gave the lanes and the control equal weights, so the
control spread over five channels and its own nets crossed every macro
column on the horizontal layers (114,916 overflows, run 4 of
*Placement timing*).

Variants
--------

.. list-table:: Channel weights (share of the free width), density, placed setup slack and probe overflow
   :header-rows: 1

   * - variant
     - weights: pcie, ring, classifier, pool, lanes 0-1, control, lanes 2-3, write-back
     - density
     - placed WNS (ps)
     - overflow M2 / M4 / M6
     - total
   * - run 4 of *Placement timing*
     - 0.6, 1.5, 1.5, 0.5, 2.0, 2.0, 2.0, 1.5
     - 0.60
     - -127.6
     -
     - 114,916
   * - D
     - 0.2, 0.3, 0.8, 0.2, 0.6, 5.95, 0.6, 0.9
     - 0.60
     - -65.4
     - 7,269 / 6,380 / 3,238
     - 16,890
   * - E: control west of descriptor 0
     - as D, lanes 1-2 at the minimum
     - 0.60
     - -25.3
     - 9,114 / 6,571 / 3,495
     - 19,182
   * - F: D, placer sees the router's layer adjustments
     - as D
     - 0.60
     - -73.6
     - 1,620 / 6,448 / 1,699
     - 9,767
   * - EF: E, placer sees the router's layer adjustments
     - as E
     - 0.60
     - -87.3
     - 419 / 541 / 516
     - 1,531

Variant D gives the control one channel of 196.7 um (x 177.7 to 374.4) and
each lane pair a channel of 19.8 um. Its overflow sits in the control's
channel (x 150 to 300 um, y 50 to 100 um), on the horizontal layers only;
the vertical layers carry 3 to 39% of their capacity. The probe map
(``scripts/congestion_map.py``, overflow summed over 50 um bins):

.. code-block:: text

   y\x         0      50     100     150     200     250     300
    100        0       0       0       0      31       9       0
     50       58     133       2    2086    5955    5631       3
      0        0       0       0     288    1204    1490       0

Variant E moves the control's channel west of descriptor 0, next to the
classifier and ring manager. The lanes then sit beside their macros and
placed slack improves by 40 ps, but the control's own congestion is the
same and the total overflow is higher.

Variant F sets the router's layer adjustments (M2 0.35, M3 0.25, M4 to M7
0.15) before global placement, so that the routability mode inflates cells
against the capacity that the router will have. Overflow falls to 9,767,
most of it on M4, for 15% more wire (1,742,244 um against 1,518,932) and
8 ps of placed slack.

In D and F the control spills into the channel of lanes 0 and 1, and the
placer pushes lane 1's logic west of descriptor 0 (its cells' median at
x 88 um in D and 57 um in F, against the macro at 161 to 178 um), so lane
1's nets cross two macro columns.

Variant EF combines both changes, and the flow uses it from the commit
that adds this paragraph on. The control's channel runs from x 120.3 to
317.1 um, and every lane's cells lie beside its macro (medians at x 342, 369,
396 and 434 um). The probe overflow falls to 1,531, spread thinly (1,200
gcells, at most 3 tracks over in one gcell), for 1,620,252 um of wire:

.. code-block:: text

   unit                      cells   area um2  share    x 10%    x 50%    x 90%
   descriptor control        88122      11124  60.4%    108.4    202.1    294.7
   writeback                 12872       1815   9.9%    321.1    427.3    454.5
   descriptor lane 0          2668        610   3.3%    314.1    342.1    353.2
   descriptor lane 1          2528        599   3.3%    350.5    369.2    395.1
   descriptor lane 2          2236        570   3.1%    380.9    395.7    402.7
   descriptor lane 3          2727        618   3.4%    406.1    433.8    443.3

   y\x         0      50     100     150     200     250     300
    100        0       0       0      59      58       1       0
     50        6       0       2     396     530      17       3
      0        0       0      46     143     268       2       0

Its placed setup slack, -87.3 ps (TNS -2.42 ns, 105 endpoints), is left to
the repair after the clock tree.

Earlier runs of the same netlist, whose databases were not kept, gave
these probe figures (same probe, same RTL):

.. code-block:: text

   A   weights 0.2, 0.3, 0.8, 0.2, 1.0, 5.2, 1.0, 0.9, density 0.60   WNS -8.7 ps    overflow 32,108 (11,151 / 15,874 / 5,078)
   B   A with control 5.6, lanes 2-3 0.7, write-back 0.7, density 0.52   WNS -59.6 ps   overflow 24,219 (6,566 / 14,303 / 3,350)
   D   at density 0.55                                                  WNS -65.4 ps   overflow 15,027 (6,071 / 5,951 / 2,995)
   C   A with the layer adjustments set before placement and the placer's
       router-based routability mode (-routability_use_grt): global
       placement stopped on signal 8 after 26.5 minutes

A lower density moves little: the control's channel is already at its
share of the area, and its congestion is local.

Variant G tried placement regions on variant D: the control and the
scheduler held to the control's channel, and each lane pair to the columns
of its two macros, over the core's full height, with the cells labelled as
above (``dbRegion`` of type inclusive, one group each). The global placer
gives each region its own bin grid and keeps every other cell out of the
regions, so the write-back, configuration and ring manager logic lost the
space beside the control: after global placement the worst setup slack was
-285.6 ps and the TNS -42.65 ns, against -92.3 ps and -3.62 ns for D at the
same point. Detailed placement, which runs on one thread, had not ended
after 42 minutes and was stopped. Regions are therefore not in the flow.
