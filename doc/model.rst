Ordering models
===============

The ordering protocol of Doris-IDO is checked in two Murphi models before
the tracker and slot map are written. ``model/messages.m`` covers the
messages between the PCIe controller, the block and the fabric.
``model/pipeline.m`` covers the allocation, issue, retirement and cancel
pipelines cycle by cycle, with their tables. Both are checked
exhaustively by rumur (Debian package ``rumur``), whose generated C is
compiled with ``-O2 -mcx16`` and run on two threads. ``make model`` runs
both and fails on any error, uncovered case, or a run past 300 s.
``make model-faults`` runs the fault variants listed below and fails
unless each one ends on its expected error. Output goes to
``build/model/``, one log per run.

Both models also check liveness in rumur's sense: from every reachable
state, a state with every write answered is reachable. Because the
environment may always stop sending and the fabric may always answer, this
is the deadlock check (every allocated write issues and retires if the
fabric answers).

Message model
-------------

The controller sends a TLP only when it holds one header credit and the
TLP's data credits. TLPs travel in order to the block, which either
consumes them (unsupported, malformed or poisoned) or allocates an entry.
The block queues credit returns. As a simplification, the model sends at
most one header credit and one write's data credits per message. Issued
writes leave as one AW and one W beat per data-credit unit, on two channels
that the fabric takes at its own pace, so W may lead or follow its AW. The
fabric attaches beats to AWs in order, makes complete writes visible in AW
order per AXI ID and in any order across IDs, and answers each with one B.

The block is reduced to its ordering contract. The slot of a stream that
has no write in the block is a free choice, which covers every hash and
alias outcome. A write may issue once no older write of its slot is
unissued, and, if it is strict (IDO clear) or has an older write of its
requester with the other PASID-valid value in another slot, once no such
older write is unretired.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - size
   * - tracker entries (header credits)
     - 3
   * - data-credit units per entry
     - 2, standing for 16 (a write takes 1 or 2)
   * - AXI IDs
     - 2
   * - streams
     - 3: requester 0 without PASID, requester 0 with PASID, requester 1

A message that its receiver does not expect is an error: a TLP without
credit by the block's own count, a credited write with no free entry, a B
that matches no issued write or retires another write than the one
answered, a B before its write is visible, a W beat attached to another
write or with a wrong ``wlast``, an AW with no room, and a credit return
beyond the advertised count. Invariants check that header and data credits are conserved across the
controller, the link, the return queue, the wires and the entries.
At every visibility the fabric checks that no older unanswered write is of
the same stream, that an IDO-clear write has no older write pending, and
that no older write of the same requester with the other PASID-valid value
is pending.

Pipeline model
--------------

One rule firing is one clock edge. Each edge takes the port inputs of that
cycle: a header with or without its last beat, a last beat that is good or
malformed, an issue stall (``axi_wready`` low), and whether the B capture
register takes the next response. The fabric is a separate rule that makes
the head write of any AXI ID visible and queues its B.

.. list-table:: Pipeline timing as modelled (the header is on ``rx_hdr`` in cycle 0, and edge n ends cycle n - 1)
   :header-rows: 1

   * - edge
     - step
   * - 1
     - ingress register, entry taken from the free entries
   * - 2
     - hash, tag row read, slot busy and alias flags sampled
   * - 3
     - compare with the claim one cycle ahead bypassed in, slot chosen, entry allocated (dependency row, age row, slot), tag claim written, alias flag set
   * - e + 3
     - last beat written, or the TLP cancelled, for a last beat on ``rx_eop`` in cycle e
   * - p + 1
     - the oldest ready entry, picked in cycle p, issues and its column clears in same-slot rows
   * - b + 1
     - B of cycle b captured
   * - b + 2
     - the oldest issued entry of ``bid`` retires and its column clears in every row

The tables are the entry state (free, taken, allocated, issued), slot,
stream, IDO and written flag of each entry, the dependency and age
matrices, two ways of tags per set, one alias flag per slot, and slot busy
derived from the entries. The stages from the pick to the AXI ports are
one in-order queue whose delay the fabric chooses.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - size
   * - tracker entries
     - 3
   * - sets, ways
     - 2, 2
   * - streams
     - 3 as in the message model, with alias ways 0, 1 and 0
   * - hash maps
     - 2: all streams in set 0, or the third stream in set 1

The invariants check ownership (a taken entry belongs to exactly one header
in flight, a last beat is written only to the entry that owns it, no key is
in both ways of a set, a tagged stream has its writes in its tag's slot, a
slot serves one stream unless its alias flag is set, and the writes of one
stream share one slot) and the tables (the age matrix follows arrival, and
the dependency matrix equals the ordering rule at every edge). Order is
checked at the fabric as in the message model. Cover properties confirm
that three streams are in flight together, a write joins a slot as alias,
a header hits the claim one cycle ahead, a write waits on an issued write
of another slot, a mixed-PASID IDO write waits, a same-slot successor is
ready before its predecessor is answered, a malformed TLP cancels an
allocated entry, and the second set is used.

Results
-------

.. list-table:: Runs of ``make model`` (two threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 1,774,199
     - 6,475,583
     - 46 s
     - pass, every cover hit
   * - pipeline
     - 862,336
     - 5,537,220
     - 156 s
     - pass, every cover hit

About half of the pipeline run is the liveness check, which rumur runs
after the search.

Decisions
---------

The models fixed the following points, which the specification states.

* Slot busy and the alias flags may be sampled with the tag read, one
  cycle before the compare, only if the compare adds the slot of the
  header one cycle ahead whatever it did (hit, claim or alias) and the
  alias flag that it set. Adding the claim alone splits a stream (case
  AHEAD_ANY below). Taking both from the flip-flops in the compare cycle
  needs no bypass.
* A row written at allocation leaves out every column cleared at the same
  edge: the picked entry's column in same-slot bits, and the retiring
  entry's column in the dependency row and in the age row. Without the
  retirement mask the age matrix can hold two entries each older than the
  other (case RETIRE_MASK). Without the issue mask the successor only
  waits for the retirement, which costs latency but no order (a run with
  that change and the table assertions off passes at 1,135,226 states).
* The oldest issued entry of a slot and the oldest ready entry are each
  taken as the one entry with no older candidate, so a corrupt age matrix
  shows as no match rather than as an arbitrary choice.
* A cancel takes effect at the edge where the last beat would be written,
  three edges after ``rx_eop``. The next header allocates four or more
  edges after that ``rx_eop``, so a cancel never meets a later allocation,
  which the model asserts, and needs no mask.
* The block gives a TLP whose first beat shows a wrong beat count no
  entry, tag or alias, so no header is cancelled in its own compare cycle.
  The pipeline model still lets such a header claim and alias, which
  covers more cases than the block has.
* An alias flag clears at the edge after a cycle in which its slot had no
  allocated entry, unless an alias joins at that edge.
* The model starts with every tag invalid. The tag RAM has no reset, so
  the valid bits are kept in flip-flops cleared by reset, or the RAM is
  cleared before the first credit is returned.
* Ordering at the fabric rests on two properties of the fabric, which the
  integration notes state: writes of one AXI ID become visible in AW order
  at any address, and a B is returned only once its write is visible to
  every later write.
* The entry taken at ``rx_sop`` does not touch ordering. The models take any
  free entry, so the lowest free entry is one case.

Fault variants and counterexamples
----------------------------------

Each variant turns one design switch (a Murphi constant, true in the
design) off. For the pipeline the table invariants are turned off too, so
that the trace ends on the order check at the fabric, which a testbench
sees.

.. list-table:: Runs of ``make model-faults`` (one thread, so that each trace is a shortest one)
   :header-rows: 1

   * - model, switch off
     - fault
     - error
     - states
     - time
   * - pipeline, TAG_BYPASS
     - no claim bypass in the tag compare (R1)
     - same-stream writes visible out of allocation order
     - 135,802
     - 5 s
   * - pipeline, ALIAS_FLAGS
     - no alias flags (R2)
     - same-stream writes visible out of allocation order
     - 567,508
     - 46 s
   * - pipeline, RETIRE_CLEAR
     - strict and mixed-PASID bits clear at issue (R3)
     - IDO-clear write visible before an older write
     - 114,890
     - 5 s
   * - pipeline, MIXED_PASID
     - no mixed-PASID bits (R4)
     - write visible before an older write of its requester with the other PASID state
     - 113,258
     - 5 s
   * - pipeline, AHEAD_ANY
     - slot busy adds only a claim one cycle ahead
     - same-stream writes visible out of allocation order
     - 539,177
     - 32 s
   * - pipeline, RETIRE_MASK
     - age and dependency rows keep the retiring column
     - response matches no issued write
     - 2,537,119
     - 170 s
   * - messages, RETIRE_CLEAR
     - as R3 on the contract
     - IDO-clear write visible before an older write
     - 305,927
     - 7 s
   * - messages, MIXED_PASID
     - as R4 on the contract
     - write visible before an older write of its requester with the other PASID state
     - 58,090
     - 1 s

Each counterexample below is a testbench case. Cycles are numbered from the
first header on ``rx_hdr`` (cycle 0), and every write is a 1-beat write
with its header and last beat in one cycle unless stated. A, B and C are
streams whose keys hash to one set, with an idle block at cycle 0. The
fabric model holds back the first write's visibility and B as stated. The
check in every case is that writes of one stream leave on one ``awid`` and
that a write waits for the B of each older write that it may not pass.

TAG_BYPASS (R1)
  1. Cycle 0: A1 of stream A, which has no tag.
  2. Cycle 1: A2 of stream A.
  3. A1 claims way 0 at edge 3. A2's tag row was read before that write,
     so without the bypass A2 misses and claims way 1 at edge 4.
  4. A1 issues at edge 4, A2 at edge 5, on two AXI IDs.
  5. The fabric makes A2 visible before A1. With the bypass, A2 takes
     A1's ``awid``.

ALIAS_FLAGS (R2)
  1. Stream C's alias way (hash bit 5) is way 0.
  2. Cycle 0: A1 of stream A. It claims way 0 at edge 3.
  3. Cycle 1: header of B1 (stream B), more than one beat.
  4. Cycle 2: last beat of B1, with a beat count that makes it malformed.
     B1 claims way 1 at edge 4 and is cancelled at edge 5.
  5. Cycle 3: header of C1 (stream C, IDO clear), more than one beat.
  6. Cycle 4: last beat of C1. C1 saw both ways busy, so it joins A's slot
     as alias at edge 6.
  7. Cycle 5: C2 of stream C, IDO set. Way 1 is free, so without the flag
     C2 claims it at edge 8.
  8. C1 issues at edge 8 and C2 at edge 9. The fabric makes C2 visible
     before C1. With the flag, C2 joins C1's slot.
  The same case with B1's last write retiring instead of being cancelled
  is the review's case and is a second test.

RETIRE_CLEAR (R3)
  1. Cycle 0: P of stream A.
  2. Cycle 1: Q of another stream, IDO clear.
  3. P allocates at edge 3 in way 0 and issues at edge 4, the edge at
     which Q allocates in way 1. With its bits cleared at issue, Q's row
     leaves P out.
  4. Q issues at edge 5. The fabric holds P and makes Q visible first.
     With the fix, Q's AW follows P's B.

MIXED_PASID (R4)
  1. Cycle 0: W1 of requester r without PASID.
  2. Cycle 1: W2 of requester r with a PASID, IDO set.
  3. W1 and W2 take ways 0 and 1 and issue at edges 4 and 5.
  4. The fabric holds W1 and makes W2 visible first. With the fix, W2's AW
     follows W1's B.

AHEAD_ANY (slot busy bypass)
  1. Cycle 0: X of stream A, 1 beat but malformed (for example Length 32
     with ``rx_eop`` on the first beat). X claims way 0 for A at edge 3 and
     is dropped.
  2. Cycle 1: A1 of stream A, IDO clear. It hits the claim one cycle ahead
     and allocates in way 0's slot at edge 4, without a claim.
  3. Cycle 2: Y of stream B, malformed as X. Its slot busy was sampled in
     cycle 3, before A1 allocated, and A1's hit is not bypassed, so Y
     claims way 0 at edge 5 and overwrites A's tag while A1 uses the slot.
  4. Cycle 3: A2 of stream A, IDO set. It misses, finds way 0 busy and
     claims way 1 at edge 6.
  5. A1 issues at edge 5, A2 at edge 7. The fabric makes A2 visible first.
     With the full bypass, Y aliases and A2 takes A1's ``awid``.
  X and Y, which the block never lets claim, only shorten the case. A
  stream whose tag outlives its writes gives the same hit at Y's compare.

RETIRE_MASK (retirement clear masks the new row)
  1. Cycle 0: A1 of stream A. It issues at edge 4, and the fabric answers
     at once, so that its B is captured at edge 5.
  2. Cycle 3: header of A2 (stream A), with its last beat in cycle 5. A2
     allocates at edge 6, the edge at which A1 retires.
  3. Cycle 6: A3 of stream A. It takes A1's freed entry.
  4. A2 issues at edge 9 and A3 at edge 10, and the fabric answers A2.
  5. A2's age row still marks A1's entry, now A3, as older, so neither A2
     nor A3 is the oldest issued entry of the slot. A2's B is counted as
     ``unexpected_response`` and A2 never retires. The check is that
     ``CNT_UNEXPECTED_RESPONSE`` stays 0 and every credit returns.

The message model's two variants give the same cases as R3 and R4, with
the order of AW and W acceptance free.

What the models leave out
-------------------------

Both models leave out reset, error responses (``bresp`` other than OKAY,
the sticky slot error and the issue cycle that the retirement row read
takes; the issue stall input covers its effect on order), ``CTRL.force_ido``,
the stream-state and header RAMs, and the payload buffer's homes, bank
steering and location table. The pipeline model has no credits: a header
may arrive whenever an entry is free, which allows every header timing of
the block, and the message model checks the credits. The message model
returns B in visibility order, and the size of a write is one or two units.
Nothing here checks the 12-cycle latency or throughput.
