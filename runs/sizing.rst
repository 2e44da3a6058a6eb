Sizing of the tracker
=====================

The plan sets ``TRACKER_ENTRIES`` against the planned 48,000 logic cells at the first
synthesis. The counts below are ORFS synthesis at the slow corner, with buffers and tie cells
left out (``make synth``, report ``synth_units.txt``).

.. list-table::
   :header-rows: 1

   * - RTL
     - entries
     - logic cells
     - of which tracker
     - flip-flops
   * - 55daef1, first complete RTL
     - 48
     - 49,298
     - 26,877
     - 13,733
   * - a1a2f06, compares a stage ahead
     - 48
     - 46,920
     - 24,640
     - 13,939
   * - 4144bc5, rows staged one edge
     - 48
     - 49,017
     - 26,763
     - 14,079
   * - 904cf1a, aligner lane index fixed
     - 48
     - 50,995
     -
     - 14,079
   * - a1a2f06 with the default changed to 49, in a scratch copy
     - 49
     - 51,231
     -
     - 14,235

At 48 entries the count is 1,080 cells under the plan's figure, and at 49 it is 3,231 over,
so the tracker keeps the planned 48 entries. The step of 4,300 cells for one entry is far more
than the matrices' growth of about 300 flip-flops; its cause was not studied, since 48 is the
nearer value either way. The 49-entry netlist was not placed or simulated.

After the staging register of 4144bc5 the count at 48 entries is 49,017, 1,017 over the plan's
figure. A 47-entry build was not synthesized, so it is not known whether it would come nearer;
the 49-entry step suggests that one entry can move the count by more than the quadratic growth.

The aligner fix of 904cf1a restored the upper half of the rotation that synthesis had tied to
0, and the count at 48 entries rose to 50,995, 2,995 over the plan's figure. Commit 8f44fb2
was then synthesized at 45, 46 and 47 entries, each in a scratch copy with only the default
changed:

.. list-table::
   :header-rows: 1

   * - entries
     - logic cells
     - of which tracker
     - flip-flops
   * - 45
     - 48,305
     - 24,129
     - 13,212
   * - 46
     - 47,525
     - 23,341
     - 13,496
   * - 47
     - 49,950
     - 25,867
     - 13,785
   * - 48
     - 50,995
     -
     - 14,079

45 entries come nearest the plan's 48,000 (305 over; 46 is 475 under), so the default is now
45. The counts are not monotonic: 46 entries gave fewer cells than 45, from the mapping of the
tracker's logic rather than its flip-flops, which rise by about 280 an entry. Only the 45-entry
netlist was placed (run r3).

Placement at 45 entries
-----------------------

Run t45 placed the 45-entry netlist with the same flow as r1 (density 0.45)::

    placed: setup ss WNS -115.6 ps TNS -484.9 ps, hold ss 8.5 ps, hold ff -13.9 ps
    -115.6  20  u_tracker/valid_q[35] -> u_tracker/pick_valid/D
     -61.0  20  u_tracker/valid_q[35] -> u_tracker/pick_q[27]/D

The worst paths are now the issue loop's oldest-ready pick, which had +3.9 ps after r1's clock
tree at 48 entries and is longer here because the tracker is spread over the south half. Two
changes are planned and not yet made: ``pick_valid`` taken from the OR of the ready vector,
which equals the OR of the picked vector and skips the age reduction, and a region that keeps
the tracker's matrices and pick together at a higher density than the rest of the block.
