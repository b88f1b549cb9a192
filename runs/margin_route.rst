Margin, twenty iterations and the Vt ECO
========================================

This run rebuilds the current RTL (73731e6) from a clean build folder, on a
new machine, through GDS and the views, with three changes to the stages
after the clock tree, each from the record of *One stack in 3, routed*:

- f1b0c0c: the global route stage repairs setup to a margin of 40 ps
  (from 5) and slew to 70% of the limit (from 80%), since the routed
  database there lost 80 to 97 ps against this stage's estimate on the
  paths that cross the descriptor control's channel, and kept 71 slew
  misses. The detailed route runs up to twenty iterations (from five),
  since the router was still clearing violations when the limit stopped it.
- eca555e, 78c820d, 426ac54, 3cd9764: the ECO swaps Vt alone, which keeps
  every routed wire, in the resizer's choice and then on the launch
  register of any endpoint that still fails; the resize and reroute round,
  whose detailed route never finished, is removed.

``make cts NUM_CORES=12``, then ``make detail-route NUM_CORES=12`` on
f1b0c0c, and ``make views NUM_CORES=12`` from the ECO on (eca555e,
78c820d and 426ac54; the first two are described below), then ``make gds
NUM_CORES=12`` and ``make views NUM_CORES=2`` on 3cd9764. Floorplan, placement and the
clock tree are those of *Stack stagger* and *One stack in 3, routed*: one
rail via stack in 3.

.. image:: margin_route.png
   :width: 100%

The picture is the final database (``final.odb``), in the units'
colours of the earlier records, with the descriptor control in red.

Stage times
-----------

Synthesis 5.2 min, floorplan to detailed placement 15.1 min (global
placement 11.1), clock tree 4.3, global route 77.9, detailed route 66.9
(57.7 of it in the router, peak 25.9 GB), ECO 8.1, fill 1.0, final 5.0,
GDS 0.4, all at twelve threads.

Global route
------------

The first route left 64 overflowed gcells (M2 33, M4 14, M6 17; 51 in the
earlier run), and the congestion report at the end of the stage 94, all at
x = 150 to 250 um (``scripts/congestion_map.py``). From the stage's
reports:

.. code-block:: text

   grt_before_repair: core_clk worst setup slack -131.4 ps at the slow corner
   grt_before_repair: setup TNS -4676.6 ps at the slow corner, 97 core_clk endpoints failing
   grt_first_round: core_clk worst setup slack -33.6 ps at the slow corner
   grt_first_round: worst hold slack -50.8 ps at the fast corner
   grt: 154389 standard cells, SLVT 7.4%
   grt: utilization 55.5% (cells, taps and macros over the core)
   grt: core_clk worst setup slack 23.0 ps at the slow corner
   grt: setup TNS 0.0 ps at the slow corner, 0 core_clk endpoints failing
   grt: worst hold slack 8.0 ps at the fast corner

The two rounds inserted 1,747 and 375 buffers for slew and capacitance and
377 and 1,139 hold buffers. The route went to detailed routing with its
overflow: the specification's "no overflow before detailed route" is still
not met.

Detailed route
--------------

Violations after each iteration, from the router's log:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations
     - 96,718
     - 30,258
     - 29,347
     - 2,334
     - 388
     - 94
     - 20
     - 19
     - 19
     - 0

The router ended clean after its tenth iteration (the "stubborn tiles"
pass), in 57.7 minutes. ``check_antennas`` found no net or pin violation.
Total wire length 1,713,629 um, 2,055,416 vias.

Routed and extracted, from the ECO stage's first report:

.. code-block:: text

   route: core_clk worst setup slack -67.4 ps at the slow corner
   route: setup TNS -1142.3 ps at the slow corner, 44 core_clk endpoints failing
   route: worst hold slack 3.6 ps at the fast corner
    worst ps endpoints  start -> end
      -67.4         1  u_classifier.stage4_queue_low[*]/QN -> u_desc_cache.u_lane2.u_descriptors.u_macro/ce_in
      -53.0         5  u_desc_cache.issue_queue[*]/QN -> u_desc_cache.issue_ahead[*]/D
      -51.9         1  u_desc_cache.issue_queue[*]/QN -> u_desc_cache.issue_first/D
      -49.9         1  u_classifier.stage4_queue_low[*]/QN -> u_desc_cache.u_lane3.u_descriptors.u_macro/ce_in
      -41.3        15  u_desc_cache.engine_filled/QN -> u_desc_cache.slot_fill_request[*]/D

Setup lost 90 ps from global route to the routed database again, on the
same channel-crossing paths; the 40 ps margin left it at -67.4 ps in
place of -101.9.

ECO
---

On eca555e the Vt round stopped with signal 11 in the global router's
callback on the first swap (``GlobalRouter::addDirtyNet`` under
``dbInst::swapMaster``): a routed database read without a global route
in memory. 78c820d wrapped the round in ``global_route -start_incremental``
and ``-end_incremental``; it swapped 86 cells from LVT to SLVT in place and
its own report read +2.2 ps. Sign-off's LVS on that database then found
266 of 147,485 nets open, and a script over the two databases showed that
exactly 266 nets had a wire in ``11_route.odb`` and none in ``12_eco.odb``:
the incremental global route had destroyed the detailed wires of every net
on a swapped cell, and the +2.2 ps was read with those nets unextracted.
That sign-off run was stopped.

426ac54 splits the stage in three: ``flow/eco.tcl`` chooses the swaps in a
session whose database is never written, ``flow/eco_swaps.py`` applies
them to a fresh copy of ``11_route.odb`` in an odb database of its own
(no tool's callback attached) and fails if any routed net loses its wire,
and ``flow/eco_extract.tcl`` extracts the result. The two libraries' LEF
macros differ only in their Vt layers (read here with a script over both
LEF files), so a swap keeps every pin. From the stage's log:

.. code-block:: text

   eco: routed worst setup slack -67.4 ps, worst hold slack 3.6 ps
   eco: Vt round chose 86 swaps in place
   eco_swaps: 86 cells swapped in place, 147071 routed nets kept their wires
   eco: core_clk worst setup slack -0.7 ps at the slow corner
   eco: pcie_clk worst setup slack 800.9 ps at the slow corner
   eco: setup TNS -0.7 ps at the slow corner, 1 core_clk endpoints failing
   eco: worst hold slack 3.6 ps at the fast corner
   eco: worst hold slack 25.1 ps at the slow corner
    worst ps endpoints  start -> end
       -0.7         1  u_desc_cache.engine_filled/QN -> u_desc_cache.slot_fill_request[*]/D

The resizer had estimated the same -0.699 ps and reported that it could
not repair the last endpoint with Vt swaps alone. The final stage read the
same figures from its own extraction. 04c6c11 adds a check that the swap
step refuses a master that is not the same cell in another Vt, and
``make check-eco-swaps-fails`` shows it refusing a resized inverter on this
routed database.

Launch register
---------------

The resizer's Vt move leaves registers alone, and the endpoint it could
not repair is launched by an LVT scan flop. 3cd9764 adds a step to the
ECO's first session: for each endpoint that still fails, the register that
launches its worst path goes to SLVT if setup improves and hold stays met
at both corners, and goes back otherwise. A trial on the 426ac54 database
read +0.5 ps, with hold unchanged, and that flop's own hold paths kept
28.6 ps at the fast corner. The stage (``make gds NUM_CORES=12`` on
3cd9764) then logged:

.. code-block:: text

   eco: launch register u_desc_cache.engine_filled$_SDFFE_PP0N_ to SDFHx1_ASAP7_75t_SL: setup -0.7 -> 0.5 ps, hold 3.6 -> 3.6 ps
   eco: Vt round chose 87 swaps in place
   eco_swaps: 87 cells swapped in place, 147071 routed nets kept their wires
   eco: core_clk worst setup slack 0.5 ps at the slow corner
   eco: setup TNS 0.0 ps at the slow corner, 0 core_clk endpoints failing
   eco: worst hold slack 3.6 ps at the fast corner
   eco: worst hold slack 25.1 ps at the slow corner

The final stage read the same figures from its own extraction. The margin
of 0.5 ps is the design's whole setup margin at SS.

What it decided
---------------

- The route is clean at the router: twenty iterations are enough, and the
  last ones take minutes.
- The global route margin of 40 ps and the Vt-only ECO take setup to
  -0.7 ps on one endpoint by the flow's own timing, with no wire moved, and
  one launch register in SLVT to +0.5 ps.
- A cell change on a routed database must not pass through the global
  router: its incremental route drops the detailed wires of the nets it
  marks dirty.
- The loss of about 90 ps from global route to the routed database on the
  channel-crossing paths stays; the margin covers it only in part.
- DRC (on the deck's windows), LVS, routing rules, IR and slack now pass;
  what stands between this database and sign-off is 20 slew misses, the
  outline goal and the ``slots`` run with what it blocks.

Sign-off
--------

Sign-off ran on the final database as ``--only`` runs side by side, each
with its own ``--out`` (``signoff run signoff/kingklip_rxq.toml -D
flow_build=build/flow -j N --only GROUPS``): timing (``-j 4``), decks
(``-j 4``), layout and goals (``-j 3``), gatesim, logic and lock (``-j 2``),
all on 426ac54, and lock, design, bench, coverage and mutants on f1b0c0c
(the same RTL and bench). Together they cover every check of the
configuration; they are no sign-off, and ``runs/signoff.csv`` was not
rewritten by them. A first set on the database of 78c820d was stopped once
its LVS showed the 266 opens (above); its function and logic results
matched the ones below. From their logs (pending reasons left out):

.. code-block:: text

   PASS  lock, size, design, structure, equiv, rtl, crossings
   PASS  grid, placement, power, macros, parasitics, corners
   N/A   antenna      the kit has no antenna rules
   OPEN  bench        15 of 16 items passed (slots: 30 discards)
   OPEN  coverage     1 of 2 items passed (stops on slots)
   OPEN  mutants      0 of 1 items passed (stops on slots)
   OPEN  gatesim      22 of 24 items passed (slots on both netlists, 30 discards)
   FAIL  lvs          7 of 8 items passed: nothing fails under the pending row lvs:shorts
   FAIL  drc          3 of 5 items passed: nothing fails under the rows rule/M2.S.6 and rule/M3.S.6
                      note: the deck ran on 128 of the die's 637 windows
   FAIL  ir           2 of 3 items passed: nothing fails under the row ir:run
   FAIL  routing      7 of 8 items passed: nothing fails under the row rules/Metal_Spacing/M4
   OPEN  electrical   7 of 13 items passed: slew, 20 pins over at SS, 6 at TT, 5 at FF,
                      worst scan_en_buffer_2_1525612/A 0.4443 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed: setup/func/SS -0.000699 ns,
                      u_desc_cache.engine_filled to slot_fill_request[3], 1 of 41784 endpoints
   FAIL  goals        die_area_um2 60358 (at most 59302); the bench figures are not in that run
   figures: die_area_um2=60358 core_area_um2=57744 cell_area_um2=20138 wire_length_um=1.7136e+06 power_mw=86.337
   figures: bench_frame_interval_cycles=2 bench_command_latency_cycles=8   (the bench run on f1b0c0c)

LVS, DRC, IR and routing fail only on their old pending rows, which are
removed. IR is 2.63% (18.4 mV; ``ir_drop_pct`` and ``ir_drop_mv`` in the
layout run's ``report.json``) with the static analysis over the M7 pin
shapes; power 86.3 mW at the workload (macros 46.7, internal 51.4,
switching 15.2, leakage 1.8 mW). Eight of the 20 slew misses at SS are the
inputs of the scan enable tree's second level (0.32 to 0.44 ns); the other
12 are at most 15 ps over.

The outline goal fails: the die is 484.92 x 124.47 um (core 480.60 x
120.15 um), 60,358 um2 against the 59,301 um2 recorded at RTL freeze
(5367451). The floorplan sizes the core from the synthesized cell area at
52%, so the RTL changes made since the freeze, each with its reason (the
demand hold and the pipelined reclaim check), grew it by 1.8%. The goal
stands in ``signoff/pending``.

The timing run took 52 minutes; its last checks, in the order they
reported:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3146 s
   PASS  clocks       16 of 16 items passed, 3146 s
   PASS  constrained  19 of 19 items passed, 3146 s
   PASS  sdc          23 of 23 items passed, 3147 s

A whole run (``signoff run signoff/kingklip_rxq.toml -D
flow_build=build/flow -j 10 --record``) was started on this database at
the same time as the last groups; whether it finished is said in the README
and in the next record.

The same groups ran again on the database of 3cd9764 (one more register
in SLVT), with ``-j 4``, 3, 3 and 3. Of what had reported when this was
written:

.. code-block:: text

   PASS  lock, size, structure, equiv, crossings, rtl
   PASS  placement, grid, power, ir (2 of 2), macros, parasitics, corners
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  gatesim      22 of 24 items passed (slots on both netlists)
   OPEN  electrical   7 of 13 items passed: slew, 20 pins over at SS, worst
                      scan_en_buffer_2_1525612/A 0.4443 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed: nothing fails under the pending
                      row setup/func/SS: remove the row

Slack now passes on every item, in both modes at every corner, and its
pending row is removed. The layout run then gave ``PASS  routing  7 of 7
items passed`` and ``FAIL  goals  1 of 4 items passed``: ``die_area_um2/max``
at 60358 (at most 59302), under a pending row written as
``goals:die_area_um2``, which did not match the item and is corrected to
``goals:die_area_um2/max``; the two bench goals had no figure in that run.
IR 2.63% (18.4 mV) and power 86.3 mW, as on the 426ac54 database. Timing's
clocks, sdc, constrained and exceptions had not reported on this database
when this record was written.

The own checks (``make -k own-checks own-checks-fails``) on the final
database all pass, and each failing case fails for its reason: scan shift
(64 bits through each of 16 chains, 20,353 flops), reset-x, clock tree
(core_clk 287.7 to 457.3 ps at the registers, macros 292.8 to 372.3 ps,
pcie_clk 60.2 to 75.7 ps at SS), SLVT 7.8% of 146,129 logic cells (11,456 with the launch register), grid
M6 7.1% and M7 24.1% of the track length, no shape above M7. The
floorplan check passes on ``final.odb`` (chains of 1,351 and 1,352 flops,
80 on pcie_clk).

Whole sign-off run
------------------

A whole run then ran on the same final database (flow of 3cd9764, build
folder kept from the session before, nothing rebuilt): ``signoff run
signoff/kingklip_rxq.toml -D flow_build=build/flow -j 11 --record --out
build/signoff/whole12``, from the work tree at 7b3fa81. It took 85.9
minutes, every check ran in both modes at SS, TT and FF, and it rewrote
``runs/signoff.csv``. Its lines, with each pending reason and the notes
cut short:

.. code-block:: text

   signoff 1.6d: kingklip_rxq (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 74 s
   OPEN  coverage     1 of 2 items passed, 82 s
           error run: run test=slots of kingklip_rxq_tb does not pass: BENCH FAIL 8586.564 ns, cycle 7301, traffic shift between two sets of 32 queues: 30 discards ... [open: ...]
   OPEN  bench        15 of 16 items passed, 100 s
           fail run/test=slots: BENCH FAIL 8586.564 ns, cycle 7301, ... [open: ...]
   PASS  design       14 of 14 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 202 s
   OPEN  mutants      0 of 1 items passed, 282 s
           error run: with no mutant on, run test=slots of kingklip_rxq_tb does not pass on the RTL as Yosys reads it ... [open: ...]
   OPEN  gatesim      22 of 24 items passed, 367 s
           fail synth/test=slots: fails from seed1, seed2, seed3, ones ... [open: ...]
           fail final/test=slots: fails from seed1, seed2, seed3, ones ... [open: ...]
   PASS  drc          3 of 3 items passed, 934 s
   PASS  rtl          6 of 6 items passed, 1137 s
   PASS  grid         7 of 7 items passed, 1488 s
   PASS  lvs          7 of 7 items passed, 1566 s
   PASS  placement    4 of 4 items passed, 1632 s
   PASS  crossings    6 of 6 items passed, 1674 s
   OPEN  electrical   7 of 13 items passed, 2148 s
           fail slew/func/SS: 20 pins over; worst scan_en_buffer_2_1525612/A 0.4443 ns (at most 0.32), scan_en_buffer_2_1425611/A 0.4237 ns (at most 0.32) [open: ...]
           fail slew/func/TT: 6 pins over; worst scan_en_buffer_2_1525612/A 0.4332 ns ... [open: ...]
           fail slew/func/FF: 5 pins over; worst scan_en_buffer_2_1525612/A 0.4337 ns ... [open: ...]
           (the same three in mode shift)
   PASS  parasitics   3 of 3 items passed, 2153 s
   PASS  slack        36 of 36 items passed, 2156 s
   PASS  corners      11 of 11 items passed, 2156 s
   PASS  power        4 of 4 items passed, 3343 s
   PASS  exceptions   3 of 3 items passed, 4191 s
   PASS  constrained  19 of 19 items passed, 4192 s
   PASS  clocks       16 of 16 items passed, 4192 s
   PASS  sdc          23 of 23 items passed, 4201 s
   PASS  macros       19 of 19 items passed, 4440 s
   PASS  ir           2 of 2 items passed, 4576 s
   PASS  routing      7 of 7 items passed, 5126 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2/max: 60358 (at most 59302) [open: ...]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_interval_cycles=2 bench_command_latency_cycles=8 synth_cells=1.3234e+05 die_area_um2=60358 core_area_um2=57744 cell_area_um2=20138 wire_length_um=1.7136e+06 power_mw=86.337 period_ns=1.176 setup_slack_ns=0.000492 hold_slack_ns=0.003635 timed_endpoints=85146 exceptions=6 excepted_endpoints=68 max_delays_ns=1.176
   SIGNOFF OPEN kingklip_rxq (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check ran, and every item that fails is open on its row of
``signoff/pending``: the ``slots`` run (bench, both gate-level netlists,
and coverage and mutants, which stop on it), the 20 slew pins, and the
outline goal, whose corrected key now matches its item. Nothing failed
outside a pending row and no row stood without a failing item. The
picture at the top of this record is this database.
