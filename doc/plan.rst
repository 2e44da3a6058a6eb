Doris-IDO plan
==============

Doris-IDO is the inbound ID-based-ordering posted-write block of one x16 Gen4 PCIe root port.
It takes posted memory-write TLPs from the PCIe controller, keeps the writes of each stream
(requester ID and PASID) in arrival order, lets writes of different streams pass each other,
and writes them to the I/O fabric over AXI4 at 64 bytes a cycle in each direction. It is one
flat level on ASAP7 at 800 MHz, with 14 SRAM macros. Its ports and registers are given in the
Doris-IDO interface manual. This document is the specification of its function, pipelines,
clocks, resets, floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - macros
   * - ``rx_ingress``
     - port registers at the west edge, framing, classification, credit count and return
     -
   * - ``hdr_decode``
     - header fields, stream key and hash
     -
   * - ``slot_map``
     - tag lookup and claim in two ways of 32 sets, alias flags
     - 2 x fakeregfile_32x46
   * - ``tracker``
     - entry state, dependency and age matrices, oldest-ready pick, response match, cancel
     - 2 x fakeregfile_128x64 (header RAM)
   * - ``payload_buffer``
     - two steered banks, location table, write and read ports
     - 8 x fakeram_256x128
   * - ``issue``
     - header and payload read sequencing, strobes
     -
   * - ``egress_aligner``
     - DW rotation of the payload to AXI byte lanes
     -
   * - ``axi_egress``
     - AW and W skid registers at the east edge, B capture
     -
   * - ``stream_state``
     - allocation and retirement rows per slot
     - 2 x fakeregfile_64x64
   * - ``apb_bridge``, ``apb_regs``
     - APB4 completer in ``pclk``, handshake to ``clk``, registers
     -

SRAMs, clock gates and synchronizers are instantiated through wrappers (``sram_256x128``,
``regfile_32x46``, ``regfile_64x64``, ``regfile_128x64``, ``clock_gate``, ``sync_cell``,
``reset_sync``). The kit's fakeregfile models have other ports than their LEF views, so the
project has its own model of each macro, with the LEF's pin names.

The memory release removes the 256x256 macro. The macro list is built at run time from the
installed kit by a committed script that leaves out every 256x256 macro, and a check fails on
any 256x256 instance in any netlist or database.

Write path
----------

A TLP's header and first beat arrive together. On ``rx_sop`` the ingress takes the lowest free
tracker entry, so payload beats can be written at once to the entry's four buffer homes. The
header goes down a two-stage allocation pipeline: the key is hashed and the tag row read, then
the tags are compared (with the claim of the header one cycle ahead bypassed in), the slot is
chosen and the entry allocated with its dependency and age rows, and its header RAM row is
written. An entry is ready once allocated, with its last beat written and no dependency left.
Each cycle the issue stage picks the oldest ready entry, reads its header RAM row and its
payload beats, aligns the data and drives AW and W from registers at the east edge.

Pipeline stages
~~~~~~~~~~~~~~~

The stage tables count rising edges of ``clk``; E0 is the edge that loads a beat into the
ingress registers.

.. list-table:: Allocation and issue of a 1-beat write to an idle block
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - ingress registers take the header, the PASID prefix and the beat
   * - E1
     - decode, classification and credit check; the lowest free entry is reserved and the tag
       rows are read; slot and requester compares over all entries are registered; the beat is
       in the buffer's write register
   * - E2
     - tags compared with the claim ahead, slot chosen and claimed; age and header rows written,
       the dependency rows of both ways staged; the beat is written to the SRAM and the location
       table updated
   * - E3
     - oldest-ready pick registered, the new entry taking its blocked bits from the stage; the
       staged rows of the chosen way written into the matrix; the allocation row of the stream
       state written
   * - E4
     - sequencer register: home and bank from the location table
   * - E5
     - SRAM and header RAM read
   * - E6
     - read register after the bank select; header fields captured
   * - E7
     - aligner register: rotation, strobes, ``wlast``
   * - E8
     - AW and W output registers; ``axi_awvalid`` and ``axi_wvalid`` are high from here

The fabric first samples both valids high at E9, so the idle issue latency, counted from the
edge that accepts the last beat to the edge at which both valids are high, is 9 cycles against
the specification's 12. For a longer write the pick waits for the last beat, which is written
two edges after it is accepted, so the count is the same from the last beat. No stage may be
added on this path. AW and W are driven independently, so a write's AW request may come before
or after its first W beat, as AXI4 allows.

.. list-table:: Retirement
   :header-rows: 1

   * - edge
     - step
   * - B0
     - write response registered at the east edge
   * - B1
     - slot matched to its oldest issued entry, entry and homes freed, credits queued
   * - B2
     - credit output registers loaded; the credit is on the port 3 cycles after the response
   * - B4
     - retirement row written; SLOT_IDLE rises one cycle after the slot's last entry is freed

A first error response borrows the header RAM read port in the cycle after B1 to read the
write's address, which holds the issue pipeline for one cycle.

.. list-table:: Consumed TLPs and cancel
   :header-rows: 1

   * - edge
     - step
   * - X
     - outcome decided on the ``rx_eop`` beat
   * - X+1
     - outcome registered, counters and status updated
   * - X+2
     - a cancelled entry is freed; credits queued and the credit output register loaded

A cancelled entry is freed before the next header can be allocated, which is at least E2 of a
header that arrives in the cycle after ``rx_eop``. A cancelled write keeps its sequence number
and its allocation row.

Credits after reset
~~~~~~~~~~~~~~~~~~~

The internal core reset is released two edges after ``rst_n`` rises. Sixteen cycles later the
credit outputs go high, after the 18th rising edge, and the controller first samples them at the
19th. The initial return takes ``TRACKER_ENTRIES`` cycles of one header and 16 data credits,
after which STATUS[8] is set. The credit outputs, like the AXI valids, are forced low by the
internal reset.

APB access
~~~~~~~~~~

The request toggle is set at the end of the setup phase. With ``clk`` at 1.25 ns and ``pclk``
at 10 ns, ``apb_pready`` is high in the 4th access cycle (3 wait states). In the first pclk
cycles after ``presetn`` rises an access can take up to 6 access cycles. While the core is in
reset an access ends in its first access cycle with ``apb_pslverr``.

Payload buffer
--------------

The buffer holds 32 KB in two banks. Each bank is 256 rows of 512 bits, built from four
fakeram_256x128 macros side by side, one for each 128-bit slice. The buffer is used as one
memory of 256 homes of 64 bytes; entry ``e`` owns homes ``4e`` to ``4e+3``. Each home has a row in
both banks, and a 256-bit location table records which bank holds its current beat. A
fakeram_256x128 has one port, so a read takes the bank that the table names and a write in the
same cycle goes to the other bank, or to bank 0 when there is no read. No beat ever waits.

When ``axi_wready`` is low the read pipeline stops as a whole, by one registered stall that
drives the clock-gate enables of its stages. The read held in the SRAM is repeated on its bank
each cycle so that the macro's output stays valid, and writes keep going to the other bank.

Ordering
--------

The stream key, hash, slots, alias rule and ordering rule are those of the interface manual.
The dependency matrix has a row and a column for each entry. At allocation, row ``i`` gets the
older allocated entries that it must wait for, less the column cleared in the same cycle. Bits
for entries of the same slot clear when that entry issues; bits for entries of other slots
(strict rows, and the mixed-PASID case of one requester) clear when that entry retires. An
entry is ready when its row is zero. The rows of a new entry are staged for one cycle, so that
the late choice of the way selects a register and not the matrix's row flip-flops, and while they
are staged the entry's blocked bits come from the stage. The age matrix gives the oldest ready
entry. Column clear, row reduction and the pick close in one cycle at up to 48 entries, so
that a same-slot write can issue in the cycle after its predecessor.

Tracker size
------------

``TRACKER_ENTRIES`` is set against the planned 48,000 logic cells at synthesis. The block has
45 entries: synthesis gave 48,305 logic cells at 45, 47,525 at 46, 49,950 at 47 and 50,995 at
48 (run records, sizing). The counts do not rise evenly with the entry count (46 entries gave
fewer cells than 45), and 45 is the nearest to the plan's figure.

Line rate
---------

A 64-byte write holds its credits from its arrival until they are seen again by the
controller: 9 cycles to the AXI output, the fabric's latency after WLAST, 3 cycles to capture
the response, retire and register the credit, and 1 cycle for the controller to use it, so 14
cycles beside the fabric's. The fabric's latency for the rate figure scales with the entry
count, 30 x ``TRACKER_ENTRIES`` / 48 and 160 x ``TRACKER_ENTRIES`` / 48 cycles rounded down,
which is 28 and 150 cycles at 45 entries. 64-byte writes, one a cycle, then hold 28 + 14 = 42
credits against 45. For 256-byte writes, one every 4 cycles, a write holds its credits for
about 3 + 9 + 3 + 150 + 3 + 1 = 169 cycles, which is 43 writes in flight against 45. The 14
cycles beside the fabric do not scale, so at 32 entries 64-byte writes reach only 94% with a
20-cycle fabric; the rule holds from 45 entries up. Both figures are
defined on 64-byte-aligned writes with the IDO attribute set.
A write at a DW offset leaves as one more W beat than it arrived with, so offset traffic runs at
50% (64-byte) and 80% (256-byte) of line rate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
   * - ``core_clk``
     - ``clk``
     - 1.25 ns
     - ``func``
   * - ``apb_clk``
     - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
     - ``func``
   * - both
     - ``clk``, ``pclk``
     - 10 ns
     - ``shift``

``core_clk`` clocks everything but the APB completer. Clock gates (ICG cells behind
``clock_gate``) gate the wide registers: ingress data, buffer write data, read data, aligner,
skid registers and matrix rows. Their test enable is ``scan_enable``. The SRAM clock pins are
on the register tree, not on a tree of their own, so that their insertion delay matches the
flip-flops that they talk to.

Crossings
~~~~~~~~~

APB accesses cross by a toggle request synchronized into ``clk`` and a toggle acknowledge
synchronized back, with address and data held stable between them. The held data is sampled
only after the synchronized toggle, so those paths are bounded by ``set_max_delay`` of one
``clk`` period and not timed for hold.

Resets
------

Each domain has a ``reset_sync`` that asserts its internal reset at once and releases it on the
second edge of its clock; ``scan_mode`` bypasses it. ASAP7 scan flip-flops have no
asynchronous reset, so all other logic is reset synchronously. The minimum length of each reset
is 8 ``clk`` and 4 ``pclk`` cycles: two edges to release the synchronizer of its own domain,
two edges of the other domain's handshake synchronizer so that its toggle is back to idle, and
one cycle of margin on each.

Scan
----

All flip-flops but the synchronizers' first stages and the reset synchronizers are scan
flip-flops. The core domain forms 15 balanced chains and the APB domain one, so no chain mixes
clocks and no lock-up latch is needed. Chains are stitched by location after placement.

Floorplan
---------

The outline, pins, macro placement and power grid are set by scripts under ``flow/`` that find
objects by query.

The outline was fixed at the RTL freeze, commit 50ce51c, from that commit's synthesized area
(7,702.5 um2 of standard cells and 12,470.1 um2 of macros) at 52% utilization and 1.4:1 wide
to tall, rounded up to whole sites and rows. ``flow/outline.tcl`` holds it.

.. list-table::
   :header-rows: 1

   * - 
     - width um
     - height um
     - area um2
   * - core
     - 233.064
     - 166.590
     - 38,826
   * - die (2.16 um margin)
     - 237.384
     - 170.910
     - 40,571

The block is implemented as one flat level, so the sign-off's flat timing is its only timing.
No unit was hardened as a partition: the tracker, the payload buffer and the aligner exchange
wide buses every cycle, and a partition boundary would add port budgets to the issue loop and
the 512-bit read path without a reuse to pay for them. The eight payload macros stand in one row along the north edge, flush with
it, as four 128-bit slices. In each slice the bank-0 macro is mirrored (MY) and the bank-1
macro is not, so their pins face a channel of about 10 um that holds the slice's read mux,
read register and write-data buffers. The row starts about 10 um from the west edge, which
leaves a strip of about 39 um at the east for the aligner, the W skid registers and the AW
logic. The small macros stand on the south edge beside their logic: tags and allocation state
at the south-west, header RAMs and retirement state at the south-east. The tracker matrices
take the centre of the south half.

Pins: ``rx_data`` on the upper west edge; ``rx_hdr``, ``rx`` control and the credit returns on
the lower west edge; ``axi_w*`` on the upper east edge; ``axi_aw*`` and ``axi_b*`` on the lower
east edge; clocks, resets, ``apb_*`` and ``scan_*`` on the south edge. West and east pins use M4
and M6, south pins M5 and M7. Signals route on M2 to M7; M8 and M9 carry power only, and the
supply pins are on M9.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - plan
   * - ``rx_*`` inputs
     - 1.25 - 0.81 = 0.44 ns, less 38 ps uncertainty and setup
     - ports straight into flip-flops near the west edge
   * - ``rx_ph_credit``, ``rx_pd_credit``
     - 0.44 ns after the clock
     - driven from flip-flops at the west edge
   * - ``axi_*``
     - 1.25 - 0.56 = 0.69 ns
     - outputs from the skid registers; ready inputs only load them
   * - ``apb_*``
     - 5 ns of 10 ns
     - APB completer near the south pins
   * - ``scan_*`` in ``shift``
     - 5 ns of 10 ns
     -
   * - issue loop
     - one cycle, 1.25 ns less 38 ps
     - matrices as one compact block with the pick beside it
   * - SRAM read
     - clock to output of the typical view, derated 10%
     - read register in the slice channel
   * - idle issue latency
     - 12 cycles
     - 9 on a 1-beat write
