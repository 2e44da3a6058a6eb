Doris-IDO design review
=======================

The plan was reviewed twice by reading it against the statement of work, working concrete
cases through it. Each finding below gives the failing case, its severity, the fix now in the
plan or the reason for none, and the test or run that covers it. Test names are runs of the
top-level testbench (``+test=NAME``); the pipeline and messages models are the Murphi models
run by ``make model``, whose faulty variants (``make model-faults``) show the failing cases of
R1 to R4.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A new stream's two back-to-back writes in one set: the second reads the tag row before
       the first's claim is written, misses and claims the other way, so the two leave on two
       AXI IDs and may be reordered.
     - high
     - The compare stage also checks the key and way of the claim one cycle ahead. An assertion
       checks that no key is in both ways.
     - pipeline model; ``+test=ordering``
   * - R2
     - Stream C aliases into A's slot while B holds the other way. B retires, C's next write
       claims the free way and can pass C's first write.
     - high
     - A per-slot alias flag; while either slot of a set is flagged, every miss in the set
       joins as an alias and none claims.
     - pipeline model; ``+test=ordering``
   * - R3
     - P (slot 3) then Q (slot 9, IDO clear): P issues and clears its column, Q issues next
       cycle on another AXI ID, and the fabric may make Q visible first.
     - high
     - Rows of IDO-clear writes keep other-slot bits until retirement.
     - messages model; ``+test=ordering``
   * - R4
     - One requester's write without PASID, then with PASID 5, both IDO: different keys, so the
       second may pass the first, which PCIe forbids.
     - high
     - A write depends, until retirement, on older writes of its requester ID with the other
       PASID-valid value.
     - pipeline model; ``+test=ordering``
   * - R5
     - A 256-byte write streams and wready drops: the beat read from the SRAM in that cycle is
       on rd_out only for one cycle, and the macro's output is undefined without ce_in.
     - high
     - The read pipeline stops as a whole through its clock-gate enables, and the held read is
       repeated each cycle; writes use the other bank.
     - ``+test=stalls``
   * - R6
     - A core reset in mid-traffic: the block re-advertises all credits while the controller
       still holds some, and the fabric still expects beats of a cut burst.
     - medium
     - ``rst_n`` is also the reset of the controller's credit state and of the fabric port.
     - ``+test=resets``
   * - R7
     - Four allocation stages put the idle issue of a 1-beat write at 10 or 11 cycles.
     - medium
     - Two allocation stages; 9 register stages on the path, none may be added.
     - ``+test=workload`` (idle_issue_cycles)
   * - R8
     - Writes at a DW offset leave with one more W beat, so line rate is out of reach for them.
     - medium
     - The rate figures are defined on 64-byte-aligned writes; offset rates are stated.
     - ``+test=offset``
   * - R9
     - The east strip is too small for the aligner and the W skid.
     - medium
     - The payload row starts about 10 um from the west edge, leaving about 39 um at the east.
     - placement run r1 and its picture in runs/; the east strip's density and congestion
       maps are not yet saved
   * - R10
     - Retirement data had no storage and no cell budget.
     - medium
     - A 12-bit sequence number per entry in flip-flops; on an error response the address is read
       from the header RAM in a cycle taken from issue.
     - ``+test=errors``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Back-to-back same-stream writes with IDO clear: the second kept the first's bit until
       retirement, so the stream ran at one write per fabric round trip.
     - high
     - Same-slot bits clear at issue in every row; only other-slot bits wait for retirement.
     - pipeline model; ``+test=ordering``
   * - S2
     - The controller leaves reset a few cycles after the block and misses initial credit
       pulses, which nothing returns.
     - high
     - Initial credits start 16 cycles after the core reset is released, and the controller
       must be counting by then.
     - ``+test=resets``
   * - S3
     - A TLP found malformed at ``rx_eop`` already holds an entry that no response will free,
       so its slot and every later strict write hang.
     - high
     - A cancel from the ingress frees the entry, its homes and its column before the next
       allocation; its credits are returned then.
     - pipeline model; ``+test=errors``
   * - S4
     - Slot idle from equal sequence numbers is wrong after a 12-bit wrap and after a reset in
       mid-traffic.
     - medium
     - SLOT_IDLE comes from the tracker's flip-flops, which reset clears.
     - ``+test=registers``
