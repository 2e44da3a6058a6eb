Closure at the cause
====================

The flow signed off at b0bc50c reached its result through a chain of repairs after detailed
routing: an ECO that resized, buffered and rerouted 1,692 nets (2 hours 52 minutes in the
rebuild of f4fa652, 41.2 GB peak), a threshold-voltage swap and two rounds of a last sizing
ECO. A rebuild from an empty checkout took about 7 hours 15 minutes, and the result sat at
its limits (setup +2.9 ps at SS, slew 319.8 ps against 320 ps, hold +3.5 ps at FF). This
record covers the causes found in run f3's databases and the rebuilds that followed.

Estimate against extraction
---------------------------

The 60 worst setup paths at SS of run f3's extracted, filled database were timed again on a
global route of f3's global-route database with the platform's wire values (the stage's own
routes are not kept, so the route was run again with the stage's layer adjustments). The
comparison used an earlier form of ``flow/correlate.tcl`` and ``scripts/correlate.py`` with
the same paths and fields::

    path  extracted  estimate  start -> end (ps)
       1     -168.1     -49.1  u_tracker/valid_q[14] -> u_tracker/retire_credits[3]
       2     -155.2     -18.2  u_tracker/valid_q[14] -> u_tracker/pick_q[40]
       4     -152.0     +38.1  u_tracker/valid_q[40] -> u_tracker/pick_q[5]

.. list-table::
   :header-rows: 1

   * - on the 60 worst paths and their nets
     - run f3, platform values
     - attempt 2, scaled values
   * - slack gap, extracted less estimate, mean
     - -142.2 ps
     - -58.4 ps
   * - slack gap, worst
     - -223.1 ps
     - -152.1 ps
   * - wire capacitance, extracted over estimate
     - 1.24
     - 1.06
   * - wire delay, extracted over estimate
     - 1.39
     - 1.28
   * - cell delay, extracted over estimate
     - 1.09
     - 1.01

Every path gap has the same sign, so the estimate is short of the routed wires everywhere in
the tracker rather than on a few detoured nets. The capacitance term is the larger one: the
platform's values came from other designs, and the tracker's dense matrix wiring couples more.
The resistance follows from the two ratios (1.39 / 1.24 = 1.12). The flow now scales every
signal layer's estimated capacitance by 1.24 and its resistance by 1.12
(``scale_wire_estimate`` in ``flow/backend.tcl``), on the placement estimate from the tree
stage on and on the global-route estimate.

The attempt 2 column comes from runs by hand of the committed ``flow/correlate.tcl``
(both modes) and ``scripts/correlate.py`` on attempt 2's filled database and its global-route
database, routed again in the session as above::

    path  extracted  estimate     gap  start -> end (ps)
       1      -43.3      43.7   -87.0  u_tracker/last_way_q -> u_tracker/pick_q[26]
       2      -28.0      52.3   -80.3  u_tracker/valid_q[27] -> u_tracker/pick_valid
    paths 60, slack gap (extracted less estimate) mean -58.4 ps, worst -152.1 ps
    wire capacitance on their nets: extracted 2543 fF, estimate 2407 fF, ratio 1.06
    wire delay: ratio 1.28; cell delay: ratio 1.01

The capacitance now agrees within 6%, but the wire delay is still 28% short, so the
resistance of the routed wires is about 1.2 times the scaled estimate (1.28 / 1.06), which
puts its scale near 1.35 rather than 1.12. The gap of the first path, 87 ps, is far from the
20 ps aimed at. The session's fresh global route is lighter than the stage's own incremental
one, so part of the gap may lie there; that was not separated.

The clock nets keep the platform's values. Scaled as well (attempt 1's trial), a leaf
buffer's input read 235 ps of slew at global route against 112 ps unscaled and under 130 ps
extracted, and hold repair chased the false skew. OpenSTA's ``read_spef`` drops every
parasitic that its file does not hold, so the global-route estimate is taken twice and the
clock nets' parasitics on the platform's values are merged into the scaled file by net
(``scripts/spef_merge.py``) before it is read.

Hold buffers
------------

The tree stage of run f3 inserted 7,196 hold buffers and global route 529 more. By the pin
that each buffer drives, in f3's tree database:

.. list-table::
   :header-rows: 1

   * - hold buffers at the tree stage, by load
     - run f3
     - trial x1
   * - scan chain input (SI)
     - 5,438
     - 2,660
   * - BUFx2 of the repair
     - 1,280
     - 738
   * - register D input
     - 59
     - 27
   * - another hold buffer
     - 29
     - 0
   * - SRAM pin
     - 0
     - 0

No hold buffer drives an SRAM pin directly. With every hold buffer taken out of f3's tree
database and the paths timed on placement parasitics, the endpoints with negative hold slack
at FF were 2,644 scan inputs, 725 register D inputs, 336 SRAM data inputs (246 ``wd_in``, 90
``wdata_in``) and 18 SRAM address inputs. Most scan inputs missed by under 10 ps (1,496 by 0
to 10 ps, 797 by 10 to 20 ps, 350 by more), and hold repair adds its 10 ps margin on top,
which doubles the count it sees. The margin is room for the parent's own hold at the ports;
the parent never reaches a scan link, and the constraints' 10 ps hold uncertainty still
applies to it. Hold repair now runs twice (``repair_hold`` in ``flow/backend.tcl``): with the
margin and the scan inputs excluded, then on the scan inputs alone with none.

The SRAM clock pins arrived 3 to 29 ps after the register mean at FF. Each SRAM is now fed
two levels higher in the tree (``sram_clock_lead``), so the macros arrive ahead of the
registers and their 50 ps input hold is met by the skew. The payload macros, whose feed
reaches the top of the tree after two levels, arrive between 24 ps ahead and 5 ps behind the
mean at FF in trial x1; the small macros between 30 and 38 ps ahead.

Trial x1 (attempt 1's scripts on f3's placement, the tree without the scaled estimate)
inserted 1,398 hold buffers with the margin and 2,675 on the scan inputs, 4,073 in all at
the tree stage against 7,196. Attempt 2's tree stage (and trial x2, whose reports are
byte-identical to it) inserted 1,291 and 2,532, 3,823 in all, and its global route 115 more.
Counted by name in the global-route databases, run f3 holds 6,659 hold buffers of 75,659
instances and attempt 2 holds 3,820 of 72,737.

At global route, attempt 2's second pass, on the scan inputs, found 536 endpoints (worst
-44.3 ps) and stopped with RSZ-0066 (unable to repair all hold violations) at
``u_tracker/g_row[4].slot_r[3]/SI``, -9.4 ps, after about 320 buffers, of which its final line
keeps none. The stage ended at -12.6 ps hold at SS and -9.8 ps at FF, on register paths in the
tracker, which the post-route ECO repairs.

The tracker's issue loop
------------------------

``runs/issue_loop_f3.png`` draws the cells of run f3's 60 worst paths (red) over the
tracker's cells (blue) and the macros (grey), from f3's placed DEF
(``scripts/cell_map.py``). The paths' cells are spread over the whole tracker, about 210 by
80 um, since the pick and the retirement credits select among every entry of the age matrix.
A region constraint would only restate the tracker's own outline, and the matrix is placed at
a density of 0.45 because a denser one left overflow in runs r1 and f4. No region or density
change was made; the repair before routing now sees the long wires through the scaled
estimate and buffers or sizes them there.

Attempts
--------

Attempt 1 (commit f92597a) was stopped at its tree stage, 15 minutes in, on trial x1's
global route: with the clock nets on the scaled values the stage ended at -40.8 ps setup,
-72.4 ps hold at FF and 235 ps of slew at a leaf buffer's input.

Attempt 2 (commit 1d5be1d) ran ``make -j 2 signoff`` in an empty clone with a new build folder,
at ``make``'s thread counts (8, and 14 for detailed routing). Its stages through global route
gave reports byte-identical to trial x2. It stopped in the post-route ECO after 2 hours 13
minutes::

    global_route: setup ss WNS -8.9 ps TNS -46.8 ps, hold ss -12.6 ps, hold ff -9.8 ps
    detailed route: 51442, 16508, 14567, 1175, 176, 28, 25, 25, 0 violations; 5,382 s, peak 33.9 GB
    final_eco_before: setup ss WNS -43.3 ps TNS -141.7 ps, hold ss -12.7 ps, hold ff -12.5 ps
    final_eco_sizing_1: setup ss WNS 0.7 ps TNS 0.0 ps
    final eco: slew round 1, 48 pins over, 7 drivers resized
    final eco: slew round 2, 22 pins over, 0 drivers resized
    final_eco_repaired: setup ss WNS 10.1 ps TNS 0.0 ps, hold ss 0.7 ps, hold ff 0.0 ps
    Error: final_eco.tcl, 128 invalid command name "NULL"

The buffer-move step looked up each slew driver by its STA name in the database, which
fails for a name with escaped brackets; it had never met one in the b0bc50c flow. The step
now takes the instance from STA directly.

.. list-table::
   :header-rows: 1

   * - extracted, before any post-route repair
     - run f3 (rebuild of f4fa652)
     - attempt 2
   * - setup WNS at SS
     - -168.1 ps
     - -43.3 ps
   * - setup TNS at SS
     - -20,564 ps
     - -141.7 ps
   * - pins over the slew limit at SS
     - 270
     - 48
   * - hold buffers in the database
     - 6,659 at global route
     - 3,820 at global route
   * - detailed route
     - 6,938 s, 8 iterations, 34.4 GB
     - 5,382 s, 9 iterations, 33.9 GB

Two faults of the single post-route ECO showed here. Sizing left 22 pins over the slew
limit, on drivers at the largest cell of their family and on register outputs (the worst
372.3 ps at ``u_tracker/_28309_/B3``, on an age-matrix bit), which the b0bc50c flow's first
ECO had buffered. The ECO now buffers such a net halfway between its driver and its loads.
The first form of that step, run once by hand on attempt 2's filled database (below),
buffered two drivers twice, because a driver's own net had been renamed by the buffer on its
loads; the form committed since takes each driver once and has not been run.

Trial of the fixed ECO on attempt 2's database
----------------------------------------------

The post-route ECO with the lookup fixed and the first form of the slew buffers was run by
hand on attempt 2's filled database and parasitics, in the same build folder under its own
name (``ECO_IN=filled ECO_OUT=trial``, 14 threads)::

    trial eco: slew round 1, 48 pins over, 7 drivers resized
    trial eco: slew round 2, 22 pins over, 0 drivers resized
    trial eco: 6 slew buffers inserted
    trial_eco_repaired: setup ss WNS 10.1 ps TNS 0.0 ps, hold ss 0.7 ps, hold ff 0.0 ps
    trial eco: largest move of a routed cell 1.30 um (u_tracker/_32382_)
    trial eco: 210 cells new, resized to another footprint or moved, 440 nets routed again

Its detailed route (``flow/final_eco_route.tcl``) stopped in its third iteration, after 26
minutes at 36.3 GB, with 5,488 and then 1,642 violations::

    [ERROR DRT-1231] Pin u_axi_egress/g_w_slice\[1\].out_r\[43\]$_DFF_P_/D does not have access point

That register was neither resized nor moved by the ECO, so a new or moved neighbour took its
pin's access; which one was not traced. The trial gives no extracted result, and the slew
buffers, the hold repair's buffers and the setup margin of this ECO are untried after routing.

Next
----

Two attempts have missed: attempt 1 stopped before routing, attempt 2 in its post-route ECO.
The next attempt starts from the flow of 1d5be1d with the fixes of 860e472 and still has to
answer:

- the wire resistance scale (the correlation above puts it near 1.35, not 1.12), and how much
  of the remaining gap is the session's fresh global route;
- why hold repair's scan-input pass at global route ends with RSZ-0066 and keeps none of its
  buffers, leaving about 500 scan-input misses to the post-route ECO. Its last endpoint,
  ``u_tracker/g_row[4].slot_r[3]/SI``, fed from ``g_row[7].slot_r[4]``, has 1,073.7 ps of
  setup slack, so setup does not stop the repair; timed on trial x2's global-route database
  with placement parasitics, its capture clock arrives 45.5 ps after its launch clock at FF
  (row 4's gated tree ends in a 36.9 ps buffer stage against row 7's 21.3 ps), so a scan link
  between two tracker rows needs that much delay;
- the pin access lost in the ECO's reroute (DRT-1231);
- the clock-pin slew: attempt 2's global route reads 73.8 ps at SS and 65.1 ps at FF at a
  far-register leaf of a tracker row (run f3: 63.6 and 54.3 ps, which extracted to 55.2 ps at
  TT against sign-off's 60 ps); the tracker's row clocks span up to 150 um, as in run f3;
- the time: attempt 2 reached the extracted routed database in 2 hours 3 minutes (detailed
  route 1 hour 30 minutes at 33.9 GB), which leaves about 3 hours of the 5 for the ECO, its
  reroute, the sign-off run (about 31 minutes), the hand-off views and their check (about 20
  minutes) and the own scripts.

Attempt 3
---------

Attempt 3 (commits 2521a0e, e27ba13 and aaa53ca on the flow of 1d5be1d with 860e472's fixes)
answered the open questions above as follows:

- The wire estimate is scaled by 1.30 on capacitance and 1.35 on resistance (1.24 x 1.06;
  1.39 x 1.28 / 1.30, rounded down) on every signal layer; the clock nets keep the platform's
  values.
- Repair at global route keeps a 15% slew margin (10% before) and 10 ps of setup margin
  (none before), since the estimate still scatters path by path.
- Hold repair on the scan inputs: the inputs that one pass leaves are repaired again in
  groups of 50 and then of 10, worst first, each with the other scan inputs set aside, so
  that a group that fails loses only its own buffers (``repair_hold`` in
  ``flow/backend.tcl``). Tried by hand on attempt 2's tree database: a group of 10 mended
  10 of 1,355 scan inputs under a 5 ps margin in 11 s.
- Clock-pin slew: attempt 2's extracted filled database, timed again, read 71.6 ps at SS
  and 61.4 ps at FF at ``u_tracker/g_row[20].credits_r[1]/CLK`` (run f3's: 60.1 and 54.1 ps
  at its worst pin). That register sat 21.5 um from a leaf buffer that drove nine registers
  over 53 um. A register now counts as far from 20 um of its leaf (``clock_leaf_reach``, 30 um
  before).
- The post-route ECO's reroute counts its reach (0.2 um) from the changed cells, not from
  every pin of every changed net, leaves the wires of nets over 64 pins, and routes the
  neighbours' nets from their guides alone (their wires removed), the remedy for DRT-1231 in
  the sign-off command's notes on tool traps (``signoff help closing``, 'asap7, at 20,000
  cells and more'). Counted on the trial ECO's database (213 cells, 453 nets): 2,334 nets are
  routed again at 0.2 um, 4,440 at 0.5 um, 8,406 at 1 um, against 20,702 with the former
  count. The ECO's hold margin is 3 ps (0 before), and endpoints that its hold pass leaves are
  repaired in groups as above.

The ECO script of 2521a0e (before the 3 ps hold margin and the grouped hold pass), run by hand
on attempt 2's filled database at 4 threads, inserted 4 slew buffers (one per driver) and
ended at +10.8 ps setup, +0.7 ps hold at SS and 0.0 ps at FF before routing; its reroute with
the route script of e27ba13 (2,334 nets, 1,875 of them neighbours without their wires),
started by hand at 6 threads beside attempt 3's own run, was stopped at its second iteration
when attempt 3's detailed route began, since both would not fit in memory. It gave no routed
result.

Attempt 3 ran ``make -j 2 signoff`` in an empty clone at 2521a0e with a new build folder; the
post-route scripts of e27ba13 and aaa53ca were committed before its detailed route ended and
before any stage that reads them. Its stages up to the placed database gave the same figures
as attempt 2 and run f3 (placed +61.2 ps)::

    stage times: synth 130 s, floorplan 16, scan 2, pdn 17, global place 328, chains 2,
                 resized 50, placed 27, tree 477, global route 1,471
    cts: 444 registers moved to a nearer leaf, 366 leaf buffers added for the rest
    cts: setup ss WNS 1.5 ps TNS 0.0 ps, hold ss 0.7 ps, hold ff -1.1 ps
    global_route_initial: setup ss WNS -224.8 ps TNS -26040.2 ps, hold ss -46.1 ps, hold ff -54.9 ps
    repair_design: 563 slew violations, 898 buffers in 537 nets, 124 cells resized
    repair_hold: 0 scan inputs under the margin after one pass
    global_route: setup ss WNS 8.3 ps TNS 0.0 ps, hold ss 1.0 ps, hold ff -1.3 ps
    global_route: 66375 cells, LVT 40.5%, RVT 43.1%, SLVT 16.4% (limit 35%)
    global route overflow: 0 on every layer

The scan-input pass at global route found 511 endpoints and mended them all (526 buffers),
so the grouped passes had nothing left. The clock-pin slew at global route is 58.3 ps at SS
and 47.9 ps at FF, at a payload-buffer register; the tracker row's far leaf of attempt 2
(73.8 and 65.1 ps there) is no longer the worst. The shorter reach cost skew: 105.7 ps at SS
and 84.9 ps at FF over all registers (attempt 2: 89.9 and 64.5 ps); the port registers stay
within 28.6 ps of the mean at SS (limit 30 ps).

.. list-table::
   :header-rows: 1

   * - hold buffers by load, counted by name
     - attempt 3, tree stage
     - attempt 3, global route
   * - scan chain input (SI)
     - 2,500
     - 2,956
   * - BUFx2 of the repair
     - 725
     - 725
   * - register D input
     - 8
     - 35
   * - another hold buffer
     - 1
     - 71
   * - SRAM pin
     - 0
     - 0
   * - all hold buffers, of all instances
     - 3,234 of 71,735
     - 3,791 of 73,361

Detailed route converged more slowly than attempt 2's: 52,739, 16,760, 14,908, 1,891, 433,
171, 96, 67 and 66 violations after its first nine iterations, the last two taking about 20
minutes each with one thread busy on a few tiles, at a peak of 34.4 GB. It was stopped by
hand in its tenth iteration, 2 hours 38 minutes after it began and 3 hours 20 minutes into
the run, as not converging. Attempt 2's stages after detailed routing took over 1 hour 30
minutes at the least (the ECO 10 minutes before its fault, the sign-off run about 31, the
hand-off views and their check about 20, the trial reroute 26 minutes before it stopped), so
the run could no longer end within 5 hours: a miss on time.

The iteration-5 report puts 137 of its 171 violations (metal spacing, end-of-line keep-out
and shorts on M2 to M5) in one window of the tracker's south half, x 90 to 125 um and y 10 to
35 um. Counted in the global-route databases, that window holds 54 of attempt 3's 366
far-register leaf buffers (BUFx12) against 9 of attempt 2's 185, and 2,760 cells against
2,679. The 20 um reach put about 45 more of the largest clock buffers, with their clock
wires, into the tracker's densest part; that this is the cause of the slow convergence is
likely but was not tried.

Attempt 3 never reached an extracted database, so it has no correlation table of its own
and no extracted or signed-off figures. Against the b0bc50c flow (run f3) and attempt 2, at
the stages that it reached:

.. list-table::
   :header-rows: 1

   * - figure
     - run f3 (b0bc50c flow)
     - attempt 2
     - attempt 3
   * - setup WNS at SS after global-route repair (its own estimate)
     - +1.3 ps
     - -8.9 ps
     - +8.3 ps
   * - hold at global route, SS and FF
     - +10.0 ps at FF
     - -12.6 and -9.8 ps
     - +1.0 and -1.3 ps
   * - hold buffers at global route, by name
     - 6,659
     - 3,820
     - 3,791
   * - clock-pin slew at global route, SS
     - 63.6 ps
     - 73.8 ps
     - 58.3 ps
   * - global route stage
     - 874 s (rebuild of f4fa652)
     - 1,035 s
     - 1,471 s
   * - detailed route
     - 6,938 s, 8 iterations, 34.4 GB
     - 5,382 s, 9 iterations, 33.9 GB
     - stopped after about 9,500 s, 66 violations, 34.4 GB

Outcome
-------

Three attempts, each on a cause measured in the one before, have missed: attempt 1 (stopped at its
tree stage: on scaled clock wires, trial x1's global route read 235 ps of slew at a leaf
buffer's input and -72.4 ps of hold), attempt 2
(its post-route ECO stopped on a fault, after 2 hours 13 minutes, with 48 slew pins and
-43.3 ps extracted) and attempt 3 (its detailed route stopped at 66 violations after 2 hours 38 minutes, short
of the 5 hours).
``make signoff`` therefore keeps the b0bc50c flow, whose rebuild from an empty build folder
takes about 7 hours 15 minutes with a peak of 41.2 GB in its first ECO's reroute, and whose
result sits at its limits (setup +2.9 ps at SS, slew 319.8 ps against 320 ps, hold +3.5 ps at
FF). Those limits are listed in ``signoff/pending`` under project keys and in the README.
The flows of the three attempts stay in the history (f92597a, 1d5be1d and 860e472, 2521a0e
to aaa53ca).

What the attempts leave measured for a later flow: the scaled estimate put the
global-route WNS 34 ps above the extracted one (attempt 2, C 1.24 and R 1.12: -8.9 against
-43.3 ps; run f3 on the platform's values: +1.3 against -168.1 ps), the scan inputs need no hold margin and cut the hold buffers from 6,659 to about
3,800, grouped hold passes mend endpoints group by group (tried by hand, not yet on an endpoint that
stops a whole pass), the post-route ECO's
sizing meets setup with 10 ps of margin on extracted wires (attempt 2 trial, +10.1 and
+10.8 ps), and the reroute of an ECO counts about 2,300 nets rather than 20,700 (counted, not routed). Detailed
routing, 1 hour 30 minutes to over 2 hours 38 minutes at 14 threads and 34 GB, is the stage
that decides whether any of this fits in 5 hours, and clock buffers added in the tracker
slowed it.
