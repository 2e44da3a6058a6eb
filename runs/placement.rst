Placement timing and the allocation row broadcast
=================================================

Runs first-place and place-2 (RTL 55daef1 and its first edits) and trial-a1a2f06 (RTL
a1a2f06), ``make place`` and the clock-tree stage, at the slow corner with 5% derates and the
specification's uncertainty.

Cause
-----

On 55daef1 every failing endpoint (4,573) was a row register of the tracker's matrices
(``g_row[*].order_r``, ``g_row[*].same_r``) or ``slot_idle``. The worst path had 28 logic
levels, 13 of them placement buffers::

    placed: setup ss WNS -237.8 ps TNS -622091.9 ps, hold ss 7.0 ps, hold ff -12.9 ps
    -237.8  28  u_hdr_decode/alloc_set[0] -> u_tracker/g_row[16].order_r[3]/D

It ran from the set index through the slot compare of all 48 entries, the busy reduction, the
slot map's choice of hit, claim or alias, and back into the 48 rows. The allocation stage
compared slots twice in one cycle, before and after the choice.

Fix
---

RTL a1a2f06 registers the slot and requester compares one stage ahead, with the entry
allocated on that edge bypassed in, so the allocation stage only selects and masks::

    placed: setup ss WNS -87.6 ps TNS -85389.1 ps, hold ss 7.5 ps, hold ff -14.7 ps
    -87.6  28  u_hdr_decode/alloc_set[1] -> u_tracker/g_row[40].order_r[2]/D

.. list-table::
   :header-rows: 1

   * - figure
     - 55daef1 (place-2)
     - a1a2f06
   * - WNS, ps
     - -237.8
     - -87.6
   * - TNS, ns
     - -622.1
     - -85.4
   * - logic cells
     - 46,483
     - 46,920
   * - utilization
     - 55.8%
     - 55.8%

What is left is the same cycle's broadcast: the chosen way (``alloc_slot[5]``) arrives late
and selects the row written into 2,304 row flip-flops behind 48 clock gates, about a third of
the path in buffers. After the clock tree and repair the stage summary gives -182.5 ps, while
the worst listed paths of ``core_clk`` are these row paths at about -100 ps; the path behind the
summary figure was not yet read. The planned RTL change takes the late
select out of the broadcast by writing the rows one edge later from a staging register, with
the pick reading the staging register for an entry still there; the pick loop has over 400 ps
of slack for that.

Second fix
----------

RTL 4144bc5 stages both candidate rows at E2 and writes the chosen way's rows into the matrix
at E3, so the way choice loads one flip-flop. An entry whose rows are still staged takes its
blocked bits from the stage, which keeps it pickable at E3. The placement of run trial2 was made
on this RTL before two comments changed::

    placed: setup ss WNS -25.6 ps TNS -307.5 ps, hold ss 6.9 ps, hold ff -13.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - a1a2f06
     - 4144bc5
   * - WNS, ps
     - -87.6
     - -25.6
   * - TNS, ns
     - -85.4
     - -0.31
   * - row registers, worst slack
     - -87.6 ps
     - +479.6 ps
   * - logic cells
     - 46,920
     - 49,017

The row paths now have +480 ps. The 27 failing endpoints are the enables of the tracker's
registered compares, from the ingress header through decode and the credit check to the
reservation (-25.6 ps), and the payload buffer's home register (-12.4 ps). This path family
moves by about 50 ps between placements and stands within the plan's 5% of the period, so it
was left to repair after the clock tree. Loading the compare registers every cycle, or behind
one clock gate, would take 144 enable loads off it if it needs more.

The placement picture (``placed_a1a2f06.png``) shows the payload row on the north edge, the
tracker in the centre of the south half and the aligner and skid registers in the east strip.
The density and congestion maps of the east strip (finding R9) were not yet saved.
