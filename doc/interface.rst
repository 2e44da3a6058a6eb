Doris-IDO interface
===================

Doris-IDO takes posted memory-write TLPs from the PCIe controller of one root port, keeps
the writes of each stream in order, lets writes of different streams pass each other, and
writes them to the I/O fabric over AXI4. This manual gives what is seen at the ports and in
the registers. The internal stages, budgets and floorplan are in the Doris-IDO plan.

The block has one parameter, ``TRACKER_ENTRIES`` (45; legal values 32 to 64). It sets the
number of writes in flight and the credits that the block advertises. Software reads it from
the CONFIG register.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - core clock, 800 MHz; every port but the APB port is sampled on its rising edge
   * - ``rst_n``
     - core reset, active low, asserted asynchronously, released on ``clk``
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - APB reset, active low, asserted asynchronously, released on ``pclk``

Ingress port
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rx_valid``
     - in
     - 1
     - a beat is on ``rx_data``
   * - ``rx_sop``
     - in
     - 1
     - first beat of a TLP; ``rx_hdr`` and the PASID prefix are valid
   * - ``rx_eop``
     - in
     - 1
     - last beat of a TLP
   * - ``rx_data``
     - in
     - 512
     - payload; the first payload DW is on bits 31:0 of the first beat, and payload byte n of
       the beat on bits 8n+7:8n
   * - ``rx_hdr``
     - in
     - 128
     - TLP header of 3 or 4 DW
   * - ``rx_pasid_valid``, ``rx_pasid``
     - in
     - 1, 20
     - PASID TLP prefix
   * - ``rx_ph_credit``
     - out
     - 1
     - one posted-header credit returned
   * - ``rx_pd_credit``
     - out
     - 5
     - posted-data credits returned, 0 to 16, in units of 16 bytes

Every input is registered at the port. The block accepts a beat in every cycle in which
``rx_valid`` is high; there is no back-pressure. Beats of one TLP may have idle cycles
between them, and the next TLP may start in the cycle after ``rx_eop``. A beat with ``rx_sop``
inside an open TLP counts as a payload beat of that TLP, which is then judged by its beat
count, and a beat without ``rx_sop`` outside a TLP is dropped. The maximum payload
is 256 bytes, so a legal TLP has at most four beats.

Header fields
~~~~~~~~~~~~~

``rx_hdr[31:0]`` holds DW0 with PCIe byte 0 in bits 31:24, and DW1 to DW3 follow in
``rx_hdr[63:32]``, ``rx_hdr[95:64]`` and ``rx_hdr[127:96]``.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - Fmt
     - ``rx_hdr[31:29]``
   * - Type
     - ``rx_hdr[28:24]``
   * - TC
     - ``rx_hdr[22:20]``
   * - Attr[2] (IDO)
     - ``rx_hdr[18]``
   * - EP (poisoned)
     - ``rx_hdr[14]``
   * - Length in DW (0 means 1024)
     - ``rx_hdr[9:0]``
   * - Requester ID
     - ``rx_hdr[63:48]``
   * - Last DW BE, First DW BE
     - ``rx_hdr[39:36]``, ``rx_hdr[35:32]``
   * - address[31:2], 3 DW header (Fmt 010)
     - ``rx_hdr[95:66]``, with address[63:32] = 0
   * - address[63:32], address[31:2], 4 DW header (Fmt 011)
     - ``rx_hdr[95:64]``, ``rx_hdr[127:98]``

A memory write has Fmt 010 or 011 and Type 00000. TD, TH, AT, Tag and Attr[1:0] are not
used; the controller removes any ECRC before the block.

Outcome of a TLP
~~~~~~~~~~~~~~~~

Each TLP has exactly one outcome, taken in the order of this table. A TLP without data (Fmt 000
or 001) holds no data credit, and every other TLP holds ceil(Length / 4), with a Length of 0
counted as 1024 DW. A TLP that finds too few credits of either kind takes none of them,
so the block's count is unchanged by it.

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
     - action
   * - no credit
     - when ``rx_sop`` arrives the controller holds, by the block's count, no header credit or
       fewer data credits than the TLP needs
     - consumed; ERR_STATUS.no_credit and CNT_NO_CREDIT; no credit returned
   * - unsupported
     - not a memory write
     - consumed; ERR_STATUS.unsupported and CNT_UNSUPPORTED; its credits returned
   * - malformed
     - Length 0 or over 64 DW; the write crosses a 4 KB boundary; Length 1 with a non-zero
       Last DW BE; Length over 1 with a zero First or Last DW BE; or the number of beats up to
       ``rx_eop`` differs from ceil(Length / 16)
     - consumed; ERR_STATUS.malformed and CNT_MALFORMED; its credits returned
   * - poisoned
     - EP set
     - consumed; ERR_STATUS.poisoned and CNT_POISONED; its credits returned
   * - forwarded
     - all others
     - one AXI write; credits returned when its write response arrives

Beats past the count that the header gives are never written to the buffer. A TLP whose first
beat already shows a wrong beat count (``rx_eop`` on the first beat of a longer TLP, or no
``rx_eop`` on the first beat of a 1-beat TLP) takes no entry, sequence number, tag or alias. A
longer TLP whose count is found wrong at a later ``rx_eop`` holds an entry and is cancelled. It
keeps its sequence number, allocation row, tag claim and alias count. Its entry, its buffer
homes and every dependency on it are freed before any later header is allocated, and its
credits are returned after that. A cancelled write never reaches AXI.

Credits
~~~~~~~

The block advertises ``TRACKER_ENTRIES`` posted-header credits and 16 x ``TRACKER_ENTRIES``
posted-data credits. After ``rst_n`` is released, the block waits 16 cycles and then returns
the initial credits over ``TRACKER_ENTRIES`` cycles, one header credit and 16 data credits in
each. The first initial credit is driven in the cycle that follows the 18th rising edge of
``clk`` after ``rst_n`` rises (two edges of reset synchronization and 16 of delay). The
controller's credit state must leave reset no later than 16 cycles after ``rst_n`` rises.
The ``rx_*`` inputs are ignored until the internal reset is released, two edges after
``rst_n`` rises. Credits of retired writes and consumed TLPs share the outputs, at most one
header credit and 16 data credits in a cycle, in the order in which they became due. Data
credits due for several TLPs are pooled, so one cycle can carry credits of more than one TLP.
No credit is returned while ``rst_n`` is low.

AXI4 write port
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - value
   * - ``axi_awid``
     - 6
     - the stream slot {way, set}
   * - ``axi_awaddr``
     - 64
     - {address[63:2], 2'b00}
   * - ``axi_awlen``
     - 8
     - beats - 1, with beats = (address[5:2] + Length + 15) / 16
   * - ``axi_awsize``
     - 3
     - 6 (64 bytes)
   * - ``axi_awburst``
     - 2
     - 01, INCR
   * - ``axi_awcache``
     - 4
     - 0011
   * - ``axi_awprot``
     - 3
     - 010
   * - ``axi_awqos``
     - 4
     - {0, TC}
   * - ``axi_awuser``
     - 37
     - {PASID valid, PASID (0 when not valid), Requester ID}
   * - ``axi_wdata``
     - 512
     - the payload rotated to its byte lanes by address[5:2]
   * - ``axi_wstrb``
     - 64
     - the written bytes: First DW BE on the first DW, Last DW BE on the last, all ones
       between; for Length 1 the First DW BE alone
   * - ``axi_wlast``
     - 1
     - last beat of the burst
   * - ``axi_bid``, ``axi_bresp``
     - 6, 2
     - write response; any bresp other than 00 is an error response
   * - ``axi_bready``
     - 1
     - 1 except while ``rst_n`` is low and for two ``clk`` edges after it rises

``axi_awvalid`` and ``axi_wvalid`` stay high until their ready is seen, with their payload
unchanged. AW and W are driven independently, so a write's AW request may come before or after
its first W beat, as AXI4 allows. The W bursts follow the order of the AW requests. A
64-byte-aligned write leaves with as many W beats as it arrived with; a write at a DW offset
that spans one more 64-byte line leaves with one more beat.

Streams and slots
~~~~~~~~~~~~~~~~~

A stream is a requester ID with its PASID, or with none. Its 37-bit key is {PASID valid, PASID
(0 when not valid), Requester ID}. The key hashes to six bits::

    h = key[5:0] ^ key[11:6] ^ key[17:12] ^ key[23:18] ^ key[29:24] ^ key[35:30] ^ {5'b0, key[36]}

The set is h[4:0]. Each set has two ways, so there are 64 slots, and the slot {way, set} is the
AXI ID. A stream that has a tag in its set keeps its slot. A new stream claims a way whose slot
has no write in flight, way 0 first. When both ways of the set are busy, or while either slot
of the set carries an alias flag, a new stream joins the slot of way h[5] as an alias and
CNT_ALIAS counts it. The alias flag of a slot counts only while the slot has a write in flight,
so it lapses when the slot drains. An alias
only adds ordering.

Ordering
~~~~~~~~

A write W waits for an older write E that has not yet left in the following cases, and is
otherwise free to pass it.

.. list-table::
   :header-rows: 1

   * - case
     - W waits until E
   * - E in the same slot
     - has issued its AW (the fabric keeps one AXI ID in order)
   * - E in another slot, and W has its IDO attribute clear while CTRL.force_ido is 0
     - has received its write response
   * - E in another slot, with W's requester ID and the other PASID-valid value
     - has received its write response

Among writes that may go, the oldest issues first. A write can issue in the cycle after the
issue of the same-slot write ahead of it. The fabric must keep writes of one AXI ID in order at
any address.

Responses
~~~~~~~~~

A write response retires the oldest issued write of slot ``axi_bid`` that has no response yet.
It returns that write's header credit and data credits. A response that matches no issued write
is dropped and counted in CNT_UNEXPECTED_RESPONSE alone, whatever its bresp. An error response
also sets the slot's bit in SLOT_ERR and counts in CNT_ERROR_RESPONSE; if the slot's SLOT_ERR
bit was clear or is cleared in that cycle, the retirement row records the write's sequence
number and address.

Latency and rate
~~~~~~~~~~~~~~~~

A write that arrives at an idle block with idle AXI channels has ``axi_awvalid`` and its first
``axi_wvalid`` high at most 12 cycles after the edge that accepts its last beat. The block
takes one beat and issues one beat per cycle. 64-byte-aligned writes with the IDO attribute set
run at full rate while the fabric answers each write within 30 x ``TRACKER_ENTRIES`` / 48
cycles of its WLAST (64-byte writes) or 160 x ``TRACKER_ENTRIES`` / 48 cycles (256-byte
writes). Writes at a DW offset leave with one more W beat per 64-byte line crossed, so they run
at 50% (64-byte) and 80% (256-byte) of line rate. These rate figures hold from 45 entries
up.

APB4 port
---------

``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``, ``apb_pstrb``,
``apb_pprot``, ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` form an APB4 completer in the
``pclk`` domain. ``apb_pprot`` is not used, and ``apb_pstrb`` selects the bytes written in RW
and W1C registers. All registers live in the core domain. Each access crosses to ``clk`` as a
toggle request and back as a toggle acknowledge, so ``apb_pready`` rises in the 4th access
cycle with ``clk`` at 1.25 ns and ``pclk`` at 10 ns; an access whose setup phase starts within
4 ``pclk`` edges after ``presetn`` rises may end as late as the 6th access cycle. An access
whose setup phase ends within two ``pclk`` edges after ``rst_n`` rises may still end at once
with ``apb_pslverr`` high. An address with ``apb_paddr[1:0]`` not 0 is not in the table. An
access to an address not in the table ends with ``apb_pslverr`` high, reads 0 and changes
nothing. A write to a read-only register ends without an error and changes nothing, and
reserved bits read 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x49444F01
   * - 0x004
     - CONFIG
     - RO
     - [7:0] ``TRACKER_ENTRIES``; [15:8] data credits per entry, 16; [23:16] slots, 64
   * - 0x008
     - CTRL
     - RW
     - [0] force_ido: every write is treated as having its IDO attribute set; reset 0
   * - 0x00C
     - STATUS
     - RO
     - [6:0] entries allocated; [8] initial credits all returned
   * - 0x010
     - ERR_STATUS
     - W1C
     - [0] malformed, [1] unsupported, [2] poisoned, [3] no_credit,
       [4] unexpected_response, [5] error_response
   * - 0x014
     - CNT_MALFORMED
     - RO, a write clears
     - [15:0] count, saturating at 65535; any write clears it, whatever ``apb_pstrb``
   * - 0x018
     - CNT_UNSUPPORTED
     - as above
     -
   * - 0x01C
     - CNT_POISONED
     - as above
     -
   * - 0x020
     - CNT_NO_CREDIT
     - as above
     -
   * - 0x024
     - CNT_UNEXPECTED_RESPONSE
     - as above
     -
   * - 0x028
     - CNT_ERROR_RESPONSE
     - as above
     -
   * - 0x02C
     - CNT_ALIAS
     - as above
     - writes that joined a slot as an alias
   * - 0x030
     - SLOT_IDLE_LO
     - RO
     - bit n: slot n has no write in flight, slots 0 to 31
   * - 0x034
     - SLOT_IDLE_HI
     - RO
     - slots 32 to 63
   * - 0x038
     - SLOT_ERR_LO
     - W1C
     - bit n: slot n had an error response, slots 0 to 31
   * - 0x03C
     - SLOT_ERR_HI
     - W1C
     - slots 32 to 63
   * - 0x040
     - SLOT_SEL
     - RW
     - [5:0] the slot shown in the row registers
   * - 0x044, 0x048
     - ALLOC_ROW_LO, ALLOC_ROW_HI
     - RO
     - allocation row of the selected slot, bits 31:0 and 63:32
   * - 0x04C, 0x050
     - RETIRE_ROW_LO, RETIRE_ROW_HI
     - RO
     - retirement row of the selected slot, bits 31:0 and 63:32

A 12-bit sequence number counts the writes allocated in all slots and wraps at 4096. The first
write after a core reset has sequence number 0, and a write that is later cancelled as
malformed has used its number.

.. list-table:: Allocation row
   :header-rows: 1

   * - bits
     - field
   * - 48:37
     - sequence number of the slot's last allocated write
   * - 54:49
     - tracker entry of that write
   * - 15:0, 35:16, 36
     - requester ID, PASID and PASID valid of that write (its own, also for an alias)
   * - 63:55
     - 0

.. list-table:: Retirement row
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - sequence number of the slot's last retired write
   * - 13:12
     - its bresp
   * - 14
     - set when the slot's error fields first record an error, cleared only by a core reset
   * - 26:15
     - sequence number of the first write that received an error response
   * - 31:27
     - 0
   * - 63:32
     - that write's awaddr[37:6]

The error fields of a retirement row keep the first error until software clears the slot's
SLOT_ERR bit; the next error response after that records again. A row that has never been
written reads 0, and retirement-row bits 63:15 read 0 until the slot's first error, since the
block keeps their validity in flip-flops, which a core reset clears. After a core reset every
row therefore reads 0 until its slot is used again.
SLOT_IDLE comes from the tracker's flip-flops and is right at all times, so software that waits
for a slot to drain polls SLOT_IDLE, not the rows.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - buffer home
     - a payload write and a read
     - cannot meet: a home is written only while its write is allocated and not ready, and
       read only after it is ready
   * - buffer bank
     - a payload write and a read in one cycle
     - the write goes to the other bank; neither waits
   * - tag set
     - two new streams of one set on consecutive headers
     - the second sees the first's claim: a matching key hits its slot, and a way that the first
       overwrote misses for its old key
   * - slot
     - an allocation and the retirement of the slot's last write in one cycle
     - the slot counts as busy for a claim in that cycle; the new write's dependencies already
       lack the retiring write
   * - response ID
     - two issued writes of one slot
     - the response retires the older one
   * - ERR_STATUS bit
     - a clear and a new event in one cycle
     - the bit stays set
   * - counter
     - a clear and an event in one cycle
     - the counter reads 1
   * - SLOT_ERR bit
     - a clear and an error response in one cycle
     - the bit stays set, and the retirement row records the new error
   * - CTRL.force_ido
     - a write during traffic
     - applies to writes allocated after the write reaches the core domain; writes already
       allocated keep their dependencies
   * - any register
     - an APB access and a core reset
     - the access ends with ``apb_pslverr`` high; a write may or may not have taken effect
       before the reset, and the reset then clears it

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released synchronously. Each must be
held low for at least 8 ``clk`` cycles and 4 ``pclk`` cycles, with both clocks running; that
clears the reset synchronizers of both domains and the two synchronizers of the APB handshake.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - every write in flight, entry, tag, credit count and register is cleared. ``axi_awvalid``,
       ``axi_wvalid`` and ``axi_bready`` fall in the cycle in which ``rst_n`` falls, no credit is
       returned and ``rx_*`` is ignored. ``rst_n`` is also the reset of the controller's
       posted-credit state and of the fabric port (ARESETn), because neither side can recover
       the credits or a W burst cut in the middle on its own. An APB access during it ends at
       once with ``apb_pslverr`` high. After release the initial credits are returned as above.
   * - ``presetn`` alone
     - the APB port is idle and answers nothing; the core goes on. An access that was in progress
       is dropped. A write cut in its setup phase has no effect, and one cut in its access phase
       may or may not have taken effect. ``presetn`` alone changes no other register.
   * - both
     - as ``rst_n``, with the APB port idle until ``presetn`` is released

``scan_mode`` and ``scan_enable`` must be 0 in functional operation. ``scan_in`` and
``scan_out`` are 16 scan chains, 15 in ``clk`` and one in ``pclk``.
