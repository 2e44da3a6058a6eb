Doris-IDO integration notes
===========================

These notes are for the I/O-die integration of Doris-IDO, one instance per x16 Gen4 root port.
The ports and registers are given in the Doris-IDO interface manual and the stages and budgets
in the Doris-IDO plan.

Hand-off views
--------------

``make handoff`` writes the views of the routed block under ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed layout, standard cells kept as instances; the SRAM macros are empty cells
       that the integration fills from its memory release
   * - LEF
     - abstract of the block, supply pins on M9
   * - Liberty
     - one timing model for each corner (SS, TT, FF), each written in a session of its own
   * - netlist
     - the final Verilog netlist with scan
   * - SPEF
     - parasitics for each corner
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``

The memory list comes from ``scripts/memory_list.py``, which reads the installed kit at run time
and leaves out every 256x256 macro. ``scripts/check_no_256x256.py`` fails on any 256x256
instance in a netlist or database, and the flow runs it after each stage.

Requirements on the neighbours
------------------------------

The PCIe controller must use a returned credit no earlier than the cycle after it sees it, must
send a TLP only when it holds its credits, and must be counting credits no later than 16 cycles
after ``rst_n`` rises, because the initial credits are returned once, from then on. It must
remove any ECRC before the block.

The fabric must keep writes of one AXI ID in order at any address, and must return a write
response only once the write is visible to every later write of any ID. The block releases
IDO-clear writes and the mixed-PASID writes of one requester on the response of the write that
they follow, so an early response would let them pass. A write's AW request comes in the cycle
of its first W beat.

``rst_n`` must also reset the controller's posted-credit state and the fabric port (ARESETn),
since credits and a cut W burst cannot be recovered by one side alone. Each reset must be held
for at least 8 ``clk`` and 4 ``pclk`` cycles with both clocks running.

Floorplan and pins
------------------

The block is a rectangle, 1.4:1 wide to tall. Ingress pins are on the west edge, AXI pins on
the east edge, and clocks, resets, APB and scan on the south edge. West and east pins are on M4
and M6, south pins on M5 and M7. Signals use M2 to M7; M8 and M9 carry power only, and the
supply pins ``VDD`` and ``VSS`` are on M9.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the block
   * - ``rx_*`` inputs and credit outputs
     - 440 ps of the 1.25 ns period (810 ps outside)
   * - ``axi_*``
     - 690 ps (560 ps outside)
   * - ``apb_*``
     - 5 ns of 10 ns
   * - ``scan_*`` in shift mode
     - 5 ns of 10 ns

Port budgets count from the mean clock arrival at the block's registers. ``pclk`` is
asynchronous to ``clk``; the block synchronizes every crossing itself.

Test
----

``scan_mode`` and ``scan_enable`` are 0 in functional operation. In shift mode both clocks run
at 10 ns on their own ports, ``scan_mode`` and ``scan_enable`` are 1 and the resets are held
inactive. There are 16 chains: ``scan_in[0]`` to ``scan_in[14]`` in ``clk`` and ``scan_in[15]``
in ``pclk``. The scan flip-flops have an inverting output only, so each stage of a chain inverts
the shifted bit.
