Doorbell fence
==============

This run lays out the RTL of f5ded4e, which mends two design faults found at
the ports: a doorbell taken before a disable, or while its queue was
disabled, moved the tail of the ring enabled after it, and a busy queue
beside 16 queues whose line turns fall together lost frames at the
supported round trip. The flow is that of *Fixed outline* (2023a8a), with
no change.

The RTL adds a 9-bit doorbell fence to each ring pointer word, with a flag
and a phase bit for each queue (512 flops), a per-slot flag for fetches of
empty queues, a short flag for each queue (four or more descriptors below
its demand) and a register of short queues in the scheduler. The bench
runs ``doorbells`` and ``single`` carry the two cases. On the RTL of
4669eaa ``doorbells`` read ``TAIL`` 37 on every new ring (72 errors) and
``single`` lost 373 of 5,000 measured frames of the busy queue; on f5ded4e
both pass, and the other runs give the same output as before (``slots``
loses 29 frames against 30).

``make views NUM_CORES=12`` on f5ded4e from an empty build folder, on a new
machine, then ``make -k own-checks own-checks-fails`` and the whole
sign-off run.

.. image:: doorbell_fence.png
   :width: 100%

The picture is the final database (``final.odb``), in the units' colours of
the earlier records, with the descriptor control in red.

Stages
------

Synthesis gives 142,333 standard cells. The floorplan stage reports
``utilization 54.8% (cells at scan size and macros)`` on the fixed core of
476.28 x 119.07 um (52.9% in *Fixed outline*). Stage times at twelve
threads: synthesis 6.6 min, global placement 11.9, clock tree 6.3, global
route 55.2, detailed route 66.5, ECO 9.7, final 5.7.

.. code-block:: text

   place: 153475 standard cells, SLVT 7.2%
   place: utilization 56.2% (cells, taps and macros over the core)
   place: core_clk worst setup slack -213.4 ps at the slow corner
   place: setup TNS -3616.9 ps at the slow corner, 41 core_clk endpoints failing
   cts: utilization 57.7% (cells, taps and macros over the core)
   cts: core_clk worst setup slack 6.3 ps at the slow corner
   cts: worst hold slack 6.5 ps at the fast corner
   grt_before_repair: core_clk worst setup slack -135.8 ps at the slow corner
   grt_first_round: core_clk worst setup slack -139.5 ps at the slow corner
   grt: core_clk worst setup slack 8.8 ps at the slow corner
   grt: worst hold slack 10.0 ps at the fast corner
   route: core_clk worst setup slack -58.0 ps at the slow corner
   route: setup TNS -839.9 ps at the slow corner, 45 core_clk endpoints failing
   eco: Vt round chose 97 swaps in place
   eco_swaps: 97 cells swapped in place, 155445 routed nets kept their wires
   eco: core_clk worst setup slack -33.3 ps at the slow corner
   eco: setup TNS -390.2 ps at the slow corner, 16 core_clk endpoints failing
   eco: worst hold slack 5.1 ps at the fast corner
   eco: 0 pins over the slew limit at the slow corner after extraction
   final: 162520 standard cells, SLVT 7.3%
   final: utilization 58.1% (cells, taps and macros over the core)

Global route ends with no overflow after 6 of 30 extra iterations of the
first route, and the incremental routes raise no congestion warning. The
detailed route is clean after nine iterations (66,303 violations after the
first, then 21,267, 19,153, 980, 85, 27, 26, 26, 0), 1,731,492 um of wire
and 2,039,578 vias, and ``check_antennas`` finds no violation.

Timing
------

After the ECO one group fails, the 16 fill-request flops of the slots:

.. code-block:: text

    worst ps endpoints  start -> end
      -33.3        16  u_desc_cache.response_tag[*]/QN -> u_desc_cache.slot_fill_request[*]/D

The path decodes the registered response tag, selects the slot's queue,
reads that queue's empty flag through the 256:1 select of the per-queue
state, and decides the fill request: 1,510 ps of arrival against 1,490 ps
of required time. It was the worst group at placement too (-213.4 ps). The
per-queue logic that the RTL adds spreads the descriptor control (red in
the picture) over more of the core, so the select's wires are longer. The
same group stood at -85.1 ps as routed in *One stack in 3, routed*, and
the later flows closed it. Here the repair rounds and the 97 Vt swaps leave
it 33.3 ps short.

A trial in a separate work tree, not committed, looked the slot's queue
and line position up from the port's tag and registered them with it, so
that the response cycle starts at the queue. The bench gave the same output
as f5ded4e on every run. It also compared the shared subtraction of held
descriptors from demand for the prefetch and short flags, set the fence
flags from the registered enable a cycle later, and gathered the short
queues by function before the wide OR. Its placement had no path of this
group among the failing ones (-79.1 ps worst, on the reclaim sweep). Its
clock tree stage first stopped on ``STA-0511`` in ``report_stage_timing``
after ``pin 'host_fetch_rsp_tag[4]' not found``: the failing-group report
looked a path's start up as a pin, and the start was now an input port.
With ``flow/reports.tcl`` taking a port where there is no pin, the stage
ended at -6.6 ps on 2 endpoints (``host_fetch_rsp_tag[*] ->
u_desc_cache.response_before[*]/D``, the fill's decrement after the slot
select), against +6.3 ps for f5ded4e. The trial went no further.

Utilization
-----------

The floorplan check fails on the final database:

.. code-block:: text

   check_floorplan: FAIL: utilization 58.1%, target 52% within 6 points

The fixed outline holds 4.5 points more standard-cell area than in *Fixed
outline* (56.0% final there).

Own checks
----------

``make -k own-checks own-checks-fails`` on the final database:

.. code-block:: text

   scan-shift: PASS, 64 bits through each of 16 chains, 21159 flops (98 s)
   reset-x: PASS, all 6 control outputs known after both resets
   clock-tree: PASS, both clocks reach every sink through a built tree
   slvt-share: PASS, SLVT is 7.7% of 154466 logic cells (11867), limit 25%
   grid-share: PASS, M6 7.0%, M7 24.1% of the track length taken by the grid
   gds-layers: PASS, no shape above M7 and no unknown layer

Each failing case failed for its expected reason. The clock tree report
gives core_clk 286.1 to 434.9 ps at the registers (148.8 ps spread) and
303.2 to 368.0 ps at the macros, and pcie_clk 60.3 to 76.0 ps.

Sign-off
--------

``signoff run signoff/kingklip_rxq.toml -D flow_build=build/flow -j 10
--record`` on the final database, from the work tree at 8081181, 102
minutes:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 3032 s
           fail pending/slew/*: nothing fails under the pending row kingklip_rxq:electrical:slew/*: remove the row
   FAIL  slack        35 of 36 items passed, 3039 s
           fail setup/func/SS: -0.033295 ns (at least 0), u_desc_cache.response_tag[4]$_DFF_P_/QN to u_desc_cache.slot_fill_request[1]$_SDFFE_PP0P_/D; 16 of 43405 endpoints miss, by 0.3902 ns in all
   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/die_area_um2/max: nothing fails under the pending row kingklip_rxq:goals:die_area_um2/max: remove the row
   figures: ... synth_cells=1.4233e+05 die_area_um2=59301 core_area_um2=56711 cell_area_um2=21040 wire_length_um=1.7315e+06 power_mw=88.125 period_ns=1.176 setup_slack_ns=-0.033295 hold_slack_ns=0.005127 ...
   SIGNOFF FAIL kingklip_rxq (not signed off): 21 passed; failed: slack, electrical, goals; open: bench, coverage, mutants, gatesim

The slew and outline rows leave ``signoff/pending``, since nothing fails
under them: the worst slew is 317.8 ps at SS against 320 ps, and the die is
the 59,301 um2 of RTL freeze. The setup miss gets a row. drc passed on the
128 of 637 windows that its deck ran on, and lvs found no open or short.
IR is 2.63% on VDD (18.4 mV) and 1.40% on VSS. Power at the workload is an
estimated 88.1 mW (macros 46.6, clock 10.4, leakage 1.8 mW). Hold is
+5.1 ps at FF and +17.7 ps at SS. bench, gatesim, coverage and mutants
stand open on the ``slots`` rows, with 29 discards on the RTL and on both
netlists. The run was not repeated with the changed rows.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - *Fixed outline* (73731e6)
     - this run (f5ded4e)
   * - standard cells, final
     - 152,788 (global route)
     - 162,520
   * - utilization, final
     - 56.0%
     - 58.1%
   * - setup at SS, global route
     - +36.0 ps
     - +8.8 ps
   * - setup at SS, routed
     - -13.6 ps (16 endpoints)
     - -58.0 ps (45 endpoints)
   * - setup at SS, after the ECO
     - +0.3 ps (6 swaps)
     - -33.3 ps (97 swaps, 16 endpoints)
   * - hold at FF, after the ECO
     - +2.0 ps
     - +5.1 ps
   * - detailed route violations after the first iteration
     - 70,725
     - 66,303
   * - core_clk spread at the registers
     - 122.1 ps
     - 148.8 ps

Not checked: the phase sweeps of the Verification document were not run
again on f5ded4e, and signoff's DRC deck judged only its own sample of 128
windows.
