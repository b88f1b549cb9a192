Macro clock route
=================

The RTL of b1097a4 laid out by ``make gds`` from an empty build folder with
the flow of 2d2f10f, at twelve threads, in a fresh clone of cf80c1a. Every
stage up to the ECO gives the figures of *Clean checkout route* again, to
the tenth of a picosecond. The routed ECO and the post-route ECO of
2d2f10f then take setup at SS from -27.9 ps on 9 endpoints to +1.8 ps with
none failing, and leave no pin over the slew limit at SS or FF and no clock
pin over the 60 ps limit at TT. The same stages, run first on the build
folder of *Clean checkout route* from its ECO stage on, gave the same
figures.

.. image:: macro_clock_route.png
   :width: 100%

The picture is the final database, drawn by ``scripts/layout_picture.py``.

Stages
------

The clone's stage times, on a machine shared with CI and bench runs:

.. code-block:: text

   synth cells: cell area             17734.3 um2
   stage synth: done in 8.1 min
   stage global_place: done in 18.4 min
   stage cts: done in 6.4 min
   grt_before_repair: core_clk worst setup slack -101.5 ps at the slow corner
   grt: core_clk worst setup slack -25.0 ps at the slow corner
   stage global_route: done in 68.3 min
   stage detail_route: done in 82.0 min
   eco: core_clk worst setup slack -27.9 ps at the slow corner
   stage eco: done in 8.9 min
   stage eco_route: done in 59.8 min
   stage eco_post: done in 11.4 min
   final: core_clk worst setup slack 1.8 ps at the slow corner
   final: setup TNS 0.0 ps at the slow corner, 0 core_clk endpoints failing
   final: worst hold slack 0.9 ps at the fast corner
   final: worst hold slack 22.9 ps at the slow corner
   stage final: done in 5.8 min

Cause
-----

Every endpoint that missed setup after the ECO stage was launched by the
read data of the ring pointer macro. The macro's clock pin hangs on a leaf
buffer of its own beside the flops' leaf buffers, so it is clocked at the
end of the tree, 379.1 ps after the clock port, while the lines-ahead flops
that capture the path are clocked at 304 ps. The macro's address inputs had
33.1 ps to spare. A Vt swap cannot shorten the path, whose cells are SLVT
already and whose two long nets take 87.1 and 58.5 ps of wire delay.

.. code-block:: text

   eco_route: clock of u_ring_manager.u_ring_pointers.u_macro moved: read data setup -27.9 ps, input setup 33.1 ps, read data hold 140.897125 ps, 37.0 ps earlier from clknet_5_2_0_core_clk_regs

The slew misses of *Clean checkout route* came from nets that round 2 of
the routed ECO routed again whole as neighbours of two shorts that round 1
left at the output pin of the slew buffer of ``net25171``. That buffer left
the same two shorts in every round 1 so far. The clock pin over the limit
at TT hangs on ``clknet_split_152``, a leaf net of 7 pins that the tree
stage split off, driven by a BUFx8.

Fix
---

The routed ECO now does three things more in its first round:

- It hangs a macro's clock buffer on the input net of the buffer that
  drives it, where the worse of the read data and the input slack gets
  better and read data hold stays met. The ring pointer macro is clocked
  37.0 ps earlier.
- It gives each clock pin over 60 ps at TT, which a session of the typical
  corner lists before the stage, a leaf driver one size up. An SLVT BUFx8
  is only about a tenth faster at the leaf's load (46.5 against 51.3 ps of
  output transition at 46 fF), and a BUFx12f about a third.
- When it leaves router violations beside its new cells, it bars their
  sites and starts again on the ECO's database, up to three times, before
  a later round routes neighbour nets again.

.. code-block:: text

   eco_route: clock leaf driver clkbuf_split_152 from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L for u_desc_cache.demand_count[1248]$_SDFF_PP0_/CLK (64.3 ps at TT)
   eco_route: 8 buffers inserted or upsized, 1 macro clocks moved, 18 nets touched (2.7 min)
   eco_route: repair pass 3 leaves 533 violations on the die, 2 on the touched nets and new buffers (25.2 min)
   eco_route: left on the touched nets: Short on M2 at (168.7270, 94.1760) - (168.7640, 94.1940) um, sources net:net35999 net:eco_slew_net_38420
   eco_route: left on the touched nets: Short on M3 at (168.7320, 94.1230) - (168.7500, 94.1990) um, sources net:_137680_ net:eco_slew_net_38420
   eco_route: site (168480, 93960) of eco_slew_buffer_38421 barred for round 1 afresh
   eco_route: eco_slew_buffer_38421 to (168.43, 93.96) um, 3.02 um from its target, 3 free M2 tracks a pin, 0 nets to reroute
   eco_route: repair pass 3 leaves 531 violations on the die, 0 on the touched nets and new buffers (25.2 min)
   eco_route: worst setup at the slow corner: -27.9 -> 1.8 ps
   stage eco_route: done in 60.7 min

The 531 violations that the router's checker reports on the die are the
Metal Spacing ones of the route before the ECO; signoff's DRC judges the
GDS.

A new stage, ``eco_post``, runs the ECO's Vt rounds again on the routed
ECO's result and swaps the leaf driver of any clock pin still over 60 ps at
TT to SLVT. It then extracts the result and stops the flow when a setup,
hold or slew miss, or a clock pin over the limit at TT, lies on a net that
the routed ECO changed or on the clock of a path through one. Here it
found nothing to swap and no miss:

.. code-block:: text

   clock_slew: worst 40.6 ps, 0 of 20926 clock pins over 60 ps
   eco_post: no setup miss to repair
   eco_post: 18 nets changed by the routed ECO
   eco_post: 0 misses on changed nets, 0 elsewhere
   stage eco_post: done in 14.3 min

``make check-eco-post-fails`` judges the routed database, with its setup
misses, as the post-route result with every net listed as changed, and a
listing of two clock pins with one on a listed net. Both judgements fail as
they must (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - *Clean checkout route*
     - this run
   * - setup at SS after the ECO stage (ps)
     - -27.9 (9 endpoints)
     - -27.9 (9 endpoints)
   * - routed ECO
     - 7 buffers, clean in round 4 of 4
     - 7 buffers, 1 macro clock moved, 1 leaf driver upsized, clean in round 1 started again once
   * - setup at SS after the routed ECO (ps)
     - -28.3 (21 endpoints)
     - +1.8 (none)
   * - hold at FF after the routed ECO (ps)
     - +1.3
     - +0.9
   * - pins over the slew limit at SS and FF
     - 5 and 0
     - 0 and 0
   * - worst clock slew at TT (ps)
     - 64.3
     - 40.6

Sign-off
--------

The whole sign-off run with ``--record`` did not run on this layout. Its
timing checks ran alone (``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics -j
10``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1614 s
   PASS  parasitics   3 of 3 items passed, 1619 s
   PASS  slack        36 of 36 items passed, 1620 s
   PASS  corners      11 of 11 items passed, 1620 s

The worst slew at SS is 305.8 ps at ``place20876/A``, against 320 ps. The
own checks and their failing cases, and the floorplan check, ran on the
final database and pass. DRC, LVS, IR drop, power, the netlist checks,
gatesim and the record were not run on this layout.
