Trial synthesis
===============

The first synthesis of the whole RTL ran through ORFS on the seven-metal
platform at the slow corner, with LVT and SLVT cells, plain-gate adders and
``FETCH_SLOTS`` = 32, on the RTL of commit 1a7cf7d as it stood in the work
tree before that commit (the units' last edits landed in the commit itself).
``flow/cell_count.tcl`` counted the netlist.

.. code-block:: text

   synth cells: standard cells          131709
   synth cells: logic (no buffers, ties) 122048
   synth cells: buffers                 9659
   synth cells: inverters               11394
   synth cells: registers               24414
   synth cells: clock gates             128
   synth cells: SLVT share            13.1%
   synth cells: cell area             17651.3 um2
   synth cells: macro area            11689.1 um2

The plan expected 62,500 cells at 32 slots. The count is about twice that.
Each slot costs about 760 cells (the line buffers and the fill muxes), and
about 85,000 cells do not depend on the slot count. Most of those are the
per-queue state and its rules in flops, about 230 cells a queue, where the
plan allowed 17,000 cells for the whole descriptor cache control.

Decision
--------

The specification sets ``FETCH_SLOTS`` inside 16 to 48 to come nearest 50,000
logic cells. Every slot count in that range lies above 50,000, so the count
moves to 16, the nearest. The rest of the design is measured as it is, not
cut. A separate mapping of the committed RTL with Yosys and ABC (not the
project flow) gave 109,752 cells at 32 slots and 97,545 at 16.

With 16 slots, 12 can prefetch, so the slot hold budget is
``8 * (16 - 4) = 96`` cycles and the supported host round trip is 80 cycles
(see the plan, Throughput against the fetch round trip). The workloads of the
testbench run at 72 cycles.

Not checked in this run: timing, placement, and the size of the netlist at
16 slots, which later runs record.
