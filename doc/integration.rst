Doris-IDO integration notes
===========================

Doris-IDO is delivered as one flat hard block, placed once per x16 Gen4 root port of the I/O
die. It runs ``clk`` at 800 MHz and ``pclk`` at 100 MHz on ASAP7, in a die of 237.384 x
170.910 um. The ports and registers are given in the Doris-IDO interface manual, and the
stages, floorplan and budgets in the Doris-IDO plan. Figures come from the signed-off build
(``make signoff`` at commit b0bc50c, recorded at commit fe4f819) unless a row names another
source. The hand-off views and their check were run on that build's final database.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final database and its
extracted parasitics, and ``make handoff-check`` checks them. ``make signoff`` runs both after
the sign-off command.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``doris_ido.gds``
     - the routed layout, standard cells kept as instances. The SRAM macros are empty cells
       that the integration fills from its memory release.
   * - ``doris_ido.lef``
     - abstract: outline, signal pins on M4 to M7, supply pins on M9, every metal layer
       obstructed over the block
   * - ``doris_ido_ss.lib``, ``doris_ido_tt.lib``, ``doris_ido_ff.lib``
     - timing model at SS, TT and FF, each written in an OpenROAD session that holds that
       corner alone
   * - ``doris_ido.v``
     - the final netlist with scan, fill and tap cells included
   * - ``doris_ido.spef``
     - the extracted parasitics of the final database, for every corner
   * - ``doris_ido_func.sdc``, ``doris_ido_shift.sdc``
     - the functional and shift constraints with every value resolved
   * - ``doris_ido_insertion.txt``
     - the clock insertion delay to the port registers at each corner
   * - ``memory_list.py``, ``macros.json``
     - the memory-list script and the macro list that it wrote for this build

The constraints are written by ``scripts/handoff_sdc.tcl`` from ``constraints/func.sdc`` and
``constraints/shift.sdc``, in one session that holds SS, TT and FF. The project's constraints
count each port budget from the mean clock arrival at the block's registers, found at run
time. The hand-off files name instead the register clock pin nearest that mean at all three
corners, in ``-reference_pin``, and give its arrival at each corner in a comment. Every
exception keeps the comment that gives its reason. The files read in a plain OpenSTA session
with the netlist and parasitics, and need no project script.

The kit's extraction rules have one corner, so the one SPEF serves SS, TT and FF. The
sign-off command extracts the same database again for each corner, and its files hold the
same values as ``doris_ido.spef``.

The models are OpenSTA's extracted timing models. They hold nominal delays without the
constraints' on-chip-variation derates and clock uncertainty, which the integrating level
applies to the block as to its own cells. Setup and hold are scalars taken at ideal input and
clock transitions, and clock-to-output is a table of the load on the pin. ``VDD`` and ``VSS``
appear as input pins without arcs.

``make handoff-check`` runs the 256x256 check on the netlist and GDS, then checks the views
against each other and against the block's own timing in plain OpenSTA sessions that use no
project script. It fails on a missing view, a session that does not finish and any item out
of its tolerance.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - LEF
     - the die's size; a pin for every port of the netlist on its planned edge and layer; the
       supply pins on M9 alone
   * - GDS
     - a label or pin shape on each port's LEF pin shape and layer; the supply labels on M9
   * - SDC
     - the same commands as the project's constraints, with each reference pin counted as the
       mean arrival; the reference pin's arrival within 0.15 ps of its comment and of the mean
   * - SPEF
     - no loaded net without parasitics
   * - timing
     - the netlist, SPEF and functional constraints give sign-off's setup and hold slack at
       SS, TT and FF within 1 ps; the shift constraints' slack is shown beside sign-off's
       (see Scan and test)
   * - Liberty
     - read by the timer, a pin for every port; setup and hold within 1 ps and clock-to-output
       within 16 ps of the block's own timing at nominal delays at the corner, the model
       being timed in a top level with propagated clocks and the constraints' 10 fF load

The models match the block's setup and hold at every input to 0.01 ps, but their
clock-to-output is early at every output. The model lumps the wire from each output's driver
to its pin into the driver's load, and where that wire is long its own delay is more than
lumping adds. The model is early by up to 11.3 ps at SS, 13.5 ps at TT and 15.3 ps at FF
(``axi_wdata[215]`` and ``axi_wdata[216]``), and by more than 5 ps at 83, 117 and 173 of the
1,494 output arcs. The integrating level adds 16 ps to the block's clock-to-output in its
setup checks.

The models hold one delay an arc, the late one. The block's earliest clock-to-output is up to
245.9 ps earlier at SS, 182.8 ps at TT and 151.5 ps at FF (``axi_awvalid`` and
``axi_wvalid``), so a hold check at the block's outputs takes the output hold budget below,
not the model. ``rst_n`` and ``presetn`` have arcs to both clocks in the models, while the
block times them from the pin against one ``clk`` period, which the models do not carry.

Clock insertion delay
---------------------

The insertion delay from the clock pins to the port registers, midway between early and late
arrival, was measured on the final database by ``scripts/handoff_sdc.tcl``. The clock pins
are driven by the constraints' BUFx2_ASAP7_75t_R, which adds about 10 ps at SS against an
ideal edge.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - SS mean (min to max) ps
     - TT mean (min to max) ps
     - FF mean (min to max) ps
   * - ``clk``
     - ``rx_*`` (671)
     - 407.1 (399.2 to 417.5)
     - 310.5 (297.9 to 320.3)
     - 255.2 (240.2 to 265.9)
   * - ``clk``
     - ``axi_*`` (703)
     - 411.8 (400.9 to 419.0)
     - 308.5 (297.3 to 314.8)
     - 249.9 (238.6 to 255.5)
   * - ``pclk``
     - ``apb_*`` (85)
     - 75.1 (73.6 to 76.6)
     - 54.7 (53.4 to 56.3)
     - 42.9 (41.7 to 44.6)

The mean over all 13,135 ``clk`` registers is 418.5 ps at SS, 313.7 ps at TT and 254.3 ps at
FF, and over the 91 ``pclk`` registers 75.1, 54.7 and 43.0 ps. The models' clock tree arcs
give the nominal range over every register from an ideal edge at the pin: ``clk`` 372.3 to
509.4 ps at SS, 279.4 to 377.4 ps at TT and 225.4 to 304.4 ps at FF, ``pclk`` 56.6 to 69.6,
42.4 to 50.2 and 34.3 to 40.0 ps.

Port budgets
------------

Each budget is split between the block and its neighbour at the port. The ingress inputs go
straight into flip-flops at the west edge and the credits leave from flip-flops there, so the
block keeps 440 ps of the 1.25 ns period and the PCIe controller has 810 ps. The AXI outputs
leave from the skid registers at the east edge and the ready inputs only load them, so the
block keeps 690 ps and the fabric 560 ps. The APB port and the scan chains take half of their
10 ns period on each side.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, max
     - outside, min
   * - ``rx_*`` inputs, ``rx_ph_credit``, ``rx_pd_credit``
     - ``clk``
     - 810 ps
     - 0
   * - ``axi_*``
     - ``clk``
     - 560 ps
     - 0
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 0
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` (functional mode)
     - ``clk``
     - 625 ps
     - 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 5 ns
     - 0
   * - every port but the clocks and resets (shift mode)
     - own clock at 10 ns
     - 5 ns
     - 0

The delays outside count from the clock's mean arrival at the block's registers, so the
port delay from the edge at the clock pin is the budget plus the insertion delay above
(``u_tracker/g_row[16].requester_r[7]$_DFF_P_/CLK`` at 418.5 ps at SS stands for ``clk``).
The budgets assume a BUFx2_ASAP7_75t_R driving every input and a load of 10 fF on every
output, with 38 ps of setup and 10 ps of hold uncertainty and derates of 0.95 early and 1.05
late (0.90 and 1.10 on the SRAM macros). The minimum delay of 0 is the hold budget on both
sides: an input must not change before the mean arrival, and an output changes no earlier.

``rst_n`` and ``presetn`` carry no budget. They are asserted asynchronously and released
through a synchronizer in each clock domain, and inside the block their paths from the pin are
held to one ``clk`` period without a hold check. ``pclk`` is asynchronous to ``clk``, and the
block synchronizes every crossing itself.

Power
-----

The block takes 95.28 mW at TT in functional mode. The activity comes from the testbench's
sustained workload run (``test=workload``, 16,695 ns long with ``clk`` at 1.25 ns), simulated
without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - group
     - mW
   * - SRAM macros
     - 71.07
   * - clock tree
     - 8.15
   * - sequential cells
     - 8.22
   * - combinational cells
     - 7.85
   * - total, of which leakage 1.99
     - 95.28

Static IR drop
--------------

At that power the static drop inside the block, with ideal supplies at the 11 pin shapes of
each rail, is 2.54% of VDD (17.8 mV at ``u_slot_map/u_tags_way0/u_macro``) and 2.22% on VSS
(15.6 mV), against 3% for each rail. The parent's grid drop adds to these, so it may lose at
most 0.46% (3.2 mV) on VDD and 0.78% (5.4 mV) on VSS up to the block's pins.

Pins and supplies
-----------------

The ingress pins are on the west edge, the AXI pins on the east edge, and the clocks, resets,
APB and scan pins on the south edge. West and east pins are on M4 and M6, south pins on M5 and
M7.

.. list-table::
   :header-rows: 1

   * - supply pin
     - layer
     - shapes
     - width um
     - first at x um
     - pitch um
     - span in y um
   * - ``VSS``
     - M9, vertical
     - 11
     - 1.6
     - 5.36
     - 21.6
     - 2.151 to 168.759
   * - ``VDD``
     - M9, vertical
     - 11
     - 1.6
     - 7.96
     - 21.6
     - 2.151 to 168.759

Each ``VDD`` strap stands 1.0 um to the east of a ``VSS`` strap. M9 is the kit's top routing
layer, so the parent's M9 straps over the block take these positions and widths, as set in
``flow/pdn.tcl``. Under them the block's own grid has M8 straps of the same width and pitch,
M7 straps of 0.544 um at 10.8 um, M6 and M5 straps at 5.4 um and rails on M1 and M2.

Routing over the block
----------------------

Signals route on M2 to M7 and M8 and M9 carry the block's power, so the abstract obstructs M1
to M9 over the whole block (to 170.159 um in y, which holds every shape). The parent routes
no signal over the block.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops a chain
     - ``scan_out`` against ``scan_in``
   * - 0 to 5
     - ``clk``
     - 875
     - inverted
   * - 6 to 14
     - ``clk``
     - 874
     - true
   * - 15
     - ``pclk``
     - 86
     - true

The chains hold 13,202 scan flip-flops. The first stages of the synchronizers and the reset
synchronizers are not scanned. Each chain starts and ends in a buffer at its port. The scan
flip-flops have an inverting output only, so every stage inverts the shifted bit and a chain
of odd length delivers the complement.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_enable``
     - ``rst_n``, ``presetn``
     - clocks
   * - functional
     - 0
     - 0
     - as used
     - ``clk`` 1.25 ns, ``pclk`` 10 ns
   * - shift
     - 1
     - 1
     - 1
     - both 10 ns on their own pins

In shift mode ``scan_mode`` takes the resets straight from their pins, and ``scan_enable``
selects the chain input of every scan flip-flop and opens every clock gate. Capture has no
constraints of its own.

OpenSTA with the kit's clock-gate views passes no clock through a gate while its test enable
is held, so a plain session of the shift constraints times only the registers that no clock
gate drives: 2,964 of the 13,135 ``clk`` registers. The shift constraints therefore count
their budgets from 416.0 ps at SS, the mean of those registers, where sign-off counts from
418.5 ps, and a plain session gives +4,501.2 ps of setup at SS and +9.56 ps of hold at FF where
sign-off gives +4,497.0 and +3.51 ps. Timing the shift mode in full needs clock-gate views
whose gated-clock arc holds in test.

Resets and credits
------------------

The PCIe controller must use a returned credit no earlier than the cycle after it sees it,
must send a TLP only when it holds its credits, and must be counting credits no later than 16
cycles after ``rst_n`` rises, because the initial credits are returned once, from then on. It
must remove any ECRC before the block.

The fabric must keep writes of one AXI ID in order at any address, and must return a write
response only once the write is visible to every later write of any ID. The block releases
IDO-clear writes and the mixed-PASID writes of one requester on the response of the write that
they follow, so an early response would let them pass. AW and W are driven independently, so a
write's AW request may come before or after its first W beat, as AXI4 allows.

``rst_n`` must also reset the controller's posted-credit state and the fabric port (ARESETn),
since credits and a cut W burst cannot be recovered by one side alone. Each reset must be held
for at least 8 ``clk`` and 4 ``pclk`` cycles with both clocks running.

Estimates
---------

The SRAM macros have a typical view only, which stands at SS and FF with its delays derated by
10% either way and its setup checks by 10%. Every timing figure of a path to or from a macro,
and the hold repair at the macros' pins, rests on that view. Their power, 71.07 of the 95.28
mW, is what the typical view states, so the power and the IR drop are estimates as well.

Memory list
-----------

``scripts/memory_list.py`` builds the macro list from the installed kit at run time. It reads
every block macro of the kit's LEF files and finds its shape from its address and data pins,
and its Liberty and GDS views beside it. It leaves out every 256x256 macro, checks that each
macro in ``design.json`` is in the kit with a Liberty view, and writes ``macros.mk`` for the
flow and ``macros.json`` with the kit's path, the macros left out, every usable macro with its
views, and the design's macros. For this build it left out ``fakeram7_256x256``, and the
design uses fakeram_256x128, fakeregfile_32x46, fakeregfile_64x64 and fakeregfile_128x64.
The kit has no GDS for them. ``scripts/check_no_256x256.py`` fails on any 256x256 macro, or any
macro that the list left out, in a netlist, DEF, GDS or database. The flow runs it after each
stage, and ``make handoff-check`` on the delivered netlist and GDS.
