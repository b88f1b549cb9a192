Integration
===========

The NIC carries one ``kingklip_rxq`` for each 200GbE port. Each block sits in a
4:1 strip between its port's receive parser, to the south, and the host DMA
engine, to the north. Doorbells from the PCIe core enter at the west edge, and
the scan ports at the east edge.

Clocks
------

Connect ``core_clk`` to the clock of the receive pipeline, 850 MHz, at the
middle of the south edge. The parser and the DMA engine must run on the same
clock, because every ``meta_*``, ``rsp_*`` and ``host_*`` port is timed on it
with no synchronizer. Connect ``pcie_clk`` to the clock of the PCIe core's
doorbell interface, 500 MHz. The two clocks are asynchronous, and the block
crosses between them only in its doorbell FIFO.

``pcie_clk`` may stop. While it is stopped, doorbells are not taken and the
rest of the block runs on.

Resets
------

Drive ``core_rst_n`` from the reset that the parser and the DMA engine share.
``core_rst_n`` must stay low across at least three rising edges of
``core_clk`` with the clock running. A shorter pulse may be ignored. The DMA
engine must leave reset with the block. Credit pulses and acknowledgements are
counted when sampled at the third rising edge after ``core_rst_n`` rises or
later, so the DMA engine must not grant earlier. ``pcie_rst_n`` belongs to the
PCIe core and must stay low for at least four ``pcie_clk`` cycles with the
clock running. Both pins are asynchronous and pass through two-flop
synchronizers inside.

After ``core_rst_n`` rises, the block clears its tables for 256 cycles.
``meta_ready`` stays low until then. Configure the filter, the queues and the
functions with configuration words before you send frames to them, since
every queue starts disabled.

Credits and streams
-------------------

The block starts every credit link with zero credits. The DMA engine grants
fetch request, command and write-back credits by one-cycle pulses, after its
reset and whenever it frees a buffer, and never grants more than 127 unused
credits on one link. Fetch responses need no credit and may return in any
order, each with the tag of its request. Acknowledge every deliver command
exactly once with its ``wb_tag``, after its data write has completed, and
never acknowledge a discard command.

The parser must hold ``meta_valid`` and ``meta_data`` until ``meta_ready`` is
high at a clock edge. The block takes at most one word every two cycles. A
stopped response stream (``rsp_ready`` low) stops the metadata stream once the
block's eight response slots are taken, so the consumer of ``rsp_*`` must
drain it.

``rsp_ready`` feeds the enable of the response output registers directly, so
drive it from a register on your side. Every other input of the block is
captured in a register at the pin.

Edges and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - input and output budget
   * - south
     - ``meta_*``, ``rsp_*``, ``core_clk``, ``core_rst_n``
     - ``core_clk``
     - 530 ps
   * - north
     - ``host_*``
     - ``core_clk``
     - 470 ps
   * - west
     - ``db_*``, ``pcie_clk``, ``pcie_rst_n``
     - ``pcie_clk``
     - 1,000 ps
   * - east
     - ``scan_*``
     - scan shift only
     - 2,000 ps at 100 MHz

Budgets count from the mean clock arrival at the block's port registers.

Power
-----

The block's power pins are its M7 straps, because the chip grid lands on M7.
Connect the chip grid to every M7 strap of ``VDD`` and ``VSS``. The block has
no M8 or M9 shapes.

Scan
----

Hold ``scan_en`` low in functional mode. In shift mode both clocks run at
100 MHz. Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``pcie_clk``.
The kit's scan flop has only an inverted output, so each chain of odd length
ends in an inverter, and ``scan_out`` equals ``scan_in`` delayed by the
chain's flop count.
