Layout of the mended RTL (run m1)
=================================

Commit c87d31d mends four defects of the RTL that run f3 signed off (50ce51c). The mends add
little logic: a reset term on the APB handshake's start, a launch enable on the request
fields, a 64-bit mask of the slot-error bits that a clear of the same cycle removes, three
flags sampled with the row read in place of a 6-bit select register, and a mux that gives a TLP
without data no data credit. They still change the netlist that placement starts from, so the
layout is built again from an empty build folder with the b0bc50c flow, unchanged, rather than
patched into run f3's database.

Run m1 began at 18:49 on 2026-12-26 from a checkout of c87d31d, with ``make -j 2`` of the final
database, GDS and parasitics, in an empty folder under ``/var/cache`` that ``build`` links to.
The commits after c87d31d change no stage input (design.json, the RTL, the constraints and the
flow are unchanged; they touch the sign-off configuration, the testbench, the reference model
and the documents), so a checkout of any of them finds m1's stages up to date.

Stages
------

Setup is at SS, hold at SS and FF, from each stage's report; run f3's figures are those of the
README and of runs/route.rst.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - m1 setup ps
     - m1 hold ps (SS, FF)
     - f3 setup ps
   * - synthesis (48,568 logic cells; f3 48,644)
     - 150
     -
     -
     -
   * - floorplan, scan, grid
     - 16, 2, 17
     -
     -
     -
   * - global placement, chains, repair, detailed placement
     - 389, 3, 57, 32
     - +36.9
     - +8.1, -13.9
     - +61.2
   * - clock tree and repair
     - 367
     - +1.4
     - +19.2, +3.3
     - +18.9
   * - global route and repair (no overflow)
     - 756
     - +0.7
     - +25.1, +6.6
     - +1.3
   * - detailed route (14 threads, 34.5 GB peak), fill, extraction
     - 6,502, 23, 59
     - -181.1
     - +7.4, -7.7
     - -168.1

The worst path after the tree runs from the header register through the header decoder's
length checks to the payload buffer's write clock gate (15 levels, +1.4 ps); after global
route the worst paths end at the slot-error bits and the tracker's pick registers, as on run
f3. Neither worst path, as each report gives it in full, passes through the mends' logic.

The detailed router converged in ten iterations (50,807, 15,698, 14,451, 1,634, 370, 100, 44,
22, 22 and 0 violations), where run f3's took eight (51,293 to 0) in 6,803 s. The extracted
routed database is 13 ps worse than run f3's, on the same kind of path (tracker valid bits to
the pick registers, 19 levels), and the first ECO's first sizing round left -75.0 ps (f3
-57.5 ps) before its second and third rounds, buffering, hold repair and reroute.

The first ECO stopped
---------------------

The first ECO's repair ran as on run f3. Its three sizing rounds took the extracted setup slack
to -5.3 ps, buffering and a last sizing round to +30.2 ps on its estimate, and hold repair
followed; 1,799 nets were routed again (run f3: 1,692). Seven minutes into the reroute the
router stopped::

    eco_sizing_3: setup ss WNS -5.3 ps TNS -8.1 ps, hold ss 7.4 ps, hold ff -7.7 ps
    eco_design: setup ss WNS 30.2 ps TNS 0.0 ps, hold ss 7.4 ps, hold ff -39.4 ps
    eco: 1799 nets routed again
    [ERROR DRT-1231] Pin u_tracker/g_row\[23\].same_r\[0\]$_DFF_P_/SE does not have access point

The register was neither resized nor moved, so a new or moved neighbour took its pin's access,
as in attempt 2's by-hand reroute (runs/closure.rst). The pin is on net15938, a 46-pin leaf of
the scan-enable tree. The stage had taken 1,467 s and peaked at 39.0 GB. From commit 7ecc934
the ECO catches the error, removes that net's wires and routes again, up to six times, the
remedy in the sign-off command's notes on tool traps (``signoff help closing``, 'asap7, at
20,000 cells and more'). A route that meets no such pin runs exactly as before. ``make``
began again at the ECO at 21:49, every earlier stage being up to date.

The ECO run again
-----------------

In the run again, the ECO removed net15938's wires after the same stop and routed again in
the same session. The second route passed the point of the first stop and ended its first two
iterations at 34,059 and 14,500 violations (run f3's ECO: 25,865 and 6,029), then stopped in
the third, 43 minutes in, on two more pins of tracker registers that the ECO had not touched::

    [ERROR DRT-1231] Pin u_tracker/g_row\[12\].requester_r\[2\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_tracker/g_row\[21\].pasid_valid_r$_DFF_P_/SE does not have access point

The loop of 7ecc934 took only the first of them. From commit c749beb the ECO removes the wires
of every pin that a stopped route names and tries up to ten times; m1 went on with the loop of
7ecc934. Its third route (from 22:56) ended two iterations at 40,180 and 20,591 violations and
stopped on the second pin. The fourth, from 23:44 and slowed for 19 minutes by a CI run beside
it, ended two at 46,253 and 26,681 and was at 60% of its third iteration (25,931 violations,
no stop) when m1 was stopped by hand at 00:33 on 2026-12-27, unfinished.

The ECO with a whole reroute
----------------------------

From commit 8593dde the ECO, after its repair and incremental global route, removes the wires
of every signal and clock net (68,424 nets) and routes the whole block again on the global
routes, the second remedy that the sign-off command's notes on tool traps give ('signoff help
closing', 'asap7, at 20,000 cells and more'). The repair is unchanged and gave the same summary
lines as before (``eco_sizing_1`` to ``eco_design``, +30.2 ps on its estimate, 102 hold
buffers, 1,799 nets on new, resized or moved cells). ``make -j 2 signoff`` began again at the ECO at 01:56 on
2026-12-27 in m1's build folder, every earlier stage being up to date.

The route met no pin without access point. It took 2 hours 19 minutes at 14 threads, 17
iterations (53,797, 17,700, 15,562, 1,924, 615, 331, 250, 166, 154, 136, 82, 42, 35, 27, 26,
26 and 0 violations), against 1 hour 48 minutes and ten for the detailed-route stage, and found
no antenna violation; the stage took 9,261 s, with a peak resident set of 41.8 GB. With every
wire new, the extracted database came out at -18.0 ps (run f3's ECO, which rerouted only its
changed nets: -80.9 ps)::

    eco extracted (swap_before): setup ss WNS -18.0 ps TNS -155.8 ps, hold ss 22.6 ps, hold ff 4.8 ps
    swap round 1: 16 failing endpoints, 77 cells swapped, setup ss WNS 9.5 ps
    swap round 2: 0 failing endpoints, 0 cells swapped, setup ss WNS 9.5 ps
    vt_swap: 5 drivers of slew misses swapped, 4 pins over now
    vt_swap: 82 cells moved to SL, 0 undone for hold at FF
    swapped, extracted (sized_eco_before): setup ss WNS 14.4 ps TNS 0.0 ps, hold ss 22.6 ps, hold ff 4.8 ps

The first round of the last sizing ECO then stopped after its sizing: the step that moves a
buffer driving a slew miss looked its driver up in the database by the timer's name, and
``findInst`` found no instance for a name with escaped brackets (``invalid command name
"NULL"``). On run f3 every such driver was a buffer without brackets. From commit
9bdcb37 the step converts the timer's instance with ``sta_to_db_inst``, as the tree stage does,
and ``make -j 2 signoff`` began again at that round at 04:50.

That round resized one buffer of the scan-enable tree (``place16190``, BUFx6f to BUFx8, moved
0.11 um) for a pin at 320.8 ps, left one pin over the limit on its estimate
(``u_tracker/place15620/A``, 321.2 ps, whose driver is not a buffer and was not moved) and
rerouted 2 nets. Its route, 4 minutes in, stopped on a pin of a register that the round had
not touched::

    [ERROR DRT-1231] Pin u_tracker/age_q\[178\]$_SDFFE_PP0P_/SE does not have access point

From commit 1fe80d1 the round's route treats such a pin as the ECO does: the named
net gets its saved guides and non-default rule back, loses its wires and is routed again, up to
ten times. ``make -j 2 signoff`` began again at that route at 05:15.

Routed again, the round met such a pin twice more, each on the scan enable of a tracker register
that it had not touched, and reopened each net::

    attempt 1: u_tracker/age_q\[178\]$_SDFFE_PP0P_/SE, net16252, 4 minutes in
    attempt 2: u_tracker/g_row\[10\].same_r\[25\]$_DFF_P_/SE, net16106, in the first iteration
    attempt 3: u_tracker/g_row\[22\].order_r\[15\]$_DFF_P_/SE, net16118, in the second iteration

The first iteration of each attempt ended with more violations than the last (attempt 3: 654,
attempt 4: 1,065), where run f3's round ended its first at 75. The report after attempt 4's
second iteration (819 violations, ``-drc_report_iter_step 1``) puts 526 of them on the tree's
clock-gate output nets (``clknet_0_u_tracker/g_row[N].row_clk`` and ``matrix_clk``), 353 of
those against the VDD or VSS rails on M1 and M2, and 315 on the reopened scan-enable nets and
the round's two changed nets (``net16189`` and ``net24563``, the resized buffer's). Those clock
nets' wires are the first ECO's, which its route had left without violation; run f3's came
from its detailed-route stage. Whether these clock nets were among the nets that the round
routes again or among those it keeps without their rule was not read out.

Read out afterwards from the round's placed database with the route script's own selection,
the nets that keep their guides (1,538) include 131 clock nets, 39 of them with the tree's
non-default rule: every clock-gate output net named in the report above is among them. The
changed scan-enable net has a pin at many tracker registers, and their clock nets lie within
the 1 um reach. Attempt 4's iterations ended at 1,065, 819, 817 and 647 violations, and it was
stopped by hand at 06:28. From commit 095b9f1 such a neighbour keeps its wire (its rule
dropped, as for every kept net), and a net reopened after a stop gets its rule back only after
the route. ``make -j 2 signoff`` began again at the round's route at 06:28.

With that change the route met the same three pins in the same order, and attempt 3's first
iteration ended at 268 violations (654 before). Attempt 4 met no such pin: its iterations ended
at 512, 276, 276, 257 and then 256 in each of the remaining 61, the later ones taking no
processor time, so the route ended at its iteration limit (65 iterations) after 18 minutes with 256
violations (129 shorts, 64 end-of-line keep-outs, 30 rechecks, 16 metal spacings and others,
on M2 to M5). Every one of the most frequent nets is rerouted: the changed ``net16189`` (94)
and ``net24563`` (63) and the reopened ``net16252`` (66) and ``net16106`` (33), against kept
wires of tracker nets. The router raises no error at its limit, so the stage saved that
database, the extraction ran and the second round began on it; ``make`` was stopped there at
07:18. From commit 031ac97 the round's route fails when its violation report is not empty
(its test, run by itself, fails on this report with 256 and passes on the first ECO's empty
one). The first
ECO's and the detailed-route stage's scripts have no such test yet; both of their routes on m1
ended at 0 violations.

So m1 then stood at the threshold-voltage swap, with no clean database of the last sizing ECO.

The last sizing ECO by threshold-voltage swaps
----------------------------------------------

The swapped database's four slew misses were small (321.2, 320.8, 320.1 and 320.1 ps against
the 320 ps limit at SS), and read out from it they fell into two nets::

    u_tracker/place15620/A (321.2 ps): net older[1646], 5 loads, driven by u_tracker/age_q[341] (SDFHx2, RVT)
    the other three: net16189, 52 loads (46 LVT scan flip-flops and clock gates), driven by place16190 (BUFx6f, SLVT)

An RVT scan flip-flop's SE pin is 3% smaller than an LVT one's (1.023 against 1.053 fF at SS),
and the driver of the first miss had an SLVT cell of its footprint. A trial on the swapped
database, with the extracted parasitics of every net, cleared all four misses with no
footprint changed: ``age_q[341]`` to SLVT took its miss to 252.6 ps, and the loads of
net16189 to RVT took the other three to 314.5 ps at most, with setup (+14.4 ps) and hold
(+4.8 ps) unchanged. Two loads whose slack would fall below the 10 ps margin (-24.9 and -15.2
ps) keep their cells. From commit 6b84355 the round tries these swaps first (``swap_slew_vt``
in ``flow/final_eco_procs.tcl``) and resizes a driver only for a miss that they leave. m1 was
stopped at 07:18 in the second round of the earlier flow; ``make -j 2 signoff`` began again at
the first round at 08:17.

The round swapped 52 cells, resized none and listed no net, so its route routed nothing. The
extracted database then read hold -11.1 ps at SS and -4.0 ps at FF (+22.6 and +4.8 before),
and 162 nets had no parasitics: a cell swapped to another cell of its footprint while the
incremental global route is open loses the wires of all its nets when that route ends. A trial
showed it on one flip-flop: swapped before ``global_route -start_incremental`` its nets kept
their wires, swapped after it its scan-enable, output and clock nets lost them. The round's
list names only the nets of moved or resized cells, so the 162 nets were left open, and the
second round's route, given those nets and two of its own, stopped on DRT-1231 at
``age_q[178]/SE`` as before. ``make`` was stopped at 08:45. From commit ffbb707 the swaps come
before the incremental route begins, and each round also routes again every net that lost its
wire in it (a trial with one flip-flop swapped inside the route listed its five nets, the
clock leaf among them). ``make -j 2 signoff`` began again at the first round at 08:54.

The round swapped the same 52 cells (``sized_eco``, 915 s), resized none and listed no net, and
the route routed nothing (31 s). Each of the 70,228 nets of the extracted database has the
total capacitance that it had in the swapped database's parasitics, and it read setup +14.4 ps,
hold +22.6 ps at SS and +4.8 ps at FF. The second round (318 s) found no slew miss and no setup
or hold miss on the extracted wires, and changed nothing::

    sized eco: 52 cells swapped to another threshold voltage for slew
    sized eco: 0 cells new, resized to another footprint or moved, 0 other nets without their wires, 0 nets routed again
    final_eco_before: setup ss WNS 14.4 ps TNS 0.0 ps, hold ss 22.6 ps, hold ff 4.8 ps
    final eco: 0 cells new, resized to another footprint or moved, 0 other nets without their wires, 0 nets routed again

So the final database's wires are the first ECO's whole reroute, unchanged since: no net was
routed after it.

Sign-off
--------

The GDS (13 s) and the final extraction followed, and the sign-off run of ``make signoff``
(``signoff run signoff/doris_ido.toml --record``, 8 threads) began at about 09:18 and ended at
09:39 with **SIGNOFF PASS** (28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record). Its figures, recorded in ``runs/signoff.csv``:

- setup at SS +14.4 ps (func), TT +142.3 ps, FF +187.7 ps; hold +22.6 ps at SS, +14.4 ps at TT,
  +4.8 ps at FF; shift mode setup +4.427 ns at SS;
- slew: 0 pins over, worst ``u_tracker/_37845_/B`` 318.9 ps at SS, 313.2 ps at TT, 319.8 ps
  at FF (limit 320 ps); capacitance worst 17.85 fF against 23.04;
- clocks: port-register skew 29.6 ps at SS on core_clk (at most 62.5), 1.8 ps on apb_clk;
  clock-pin slew 58.2 ps at TT (at most 60);
- routing: 0 violations, shorts or opens, nothing above M7; wire length 1.021 m, 1,039,466
  vias; LVS's own tracing: 0 shorts, 0 of 70,291 nets open;
- DRC: 258 rules, 0 violations on the 87 of 432 windows that the command samples, 63,594
  markers in 16 rules that stock blocks break too, not judged;
- static IR drop 2.54% on VDD and 2.22% on VSS (at most 3%); power 95.0 mW, 71.1 mW of it the
  macros' stated power;
- 69,031 placed cells, 10,516 um2 of cells, utilization 59.7%; 52,998 cells after synthesis,
  48,568 of them logic;
- function: coverage 100% of lines and 99.7% of branches; mutants 29 of 30 and 19 of 20
  caught, with the same two survivors as at 26df101; bench, gate simulation, equivalence and
  the RTL against the final netlist pass.

The rest of ``make signoff`` passed on the same database (``make signoff: every step passed``,
1 hour 4 minutes from the first round, 11.2 GB peak): the hand-off views and their check (42
passed, 0 failed; Liberty clock-to-output at most 13.4 ps early, at FF), the floorplan and scan
check (15 core chains of 874 to 875 flip-flops, one APB chain of 86), ``make final-checks``
(utilization 59.7%, SLVT 14.9% of 69,031 cells: 26,739 LVT, 32,000 RVT, 10,292 SLVT), the scan
shift simulation of the final netlist (16 chains, 3,629 cycles) and the four-state run (952 core
and 118 APB edges, 24 writes, 0 errors). The picture ``runs/final_m1.png`` is this database's
layout (``make layout-image``).

The release bars
----------------

``signoff run signoff/doris_ido.toml --release -j 4`` at commit 39e7a32 on the same build
(its own ``--out``, at low priority, beside CI for its first 15 minutes) took 2,157 s and
ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS doris_ido: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So the build meets the release bars with the project's three pending rows. It is not release
1.0: that is ``make signoff`` from an empty build folder at the release commit, and m1 was
stopped and resumed in its folder. Such a rebuild, run r3, began at 10:34 on 2026-12-27 from a
checkout of 39e7a32 in an empty folder; at about 5 hours 23 minutes of flow stages it cannot
end before the machine's working time does. By 13:02 it had run every stage through the
extraction of the filled database and begun the first ECO:

- ``synth.v``, ``placed.odb`` and ``cts.odb`` are byte-identical to m1's, and so are the
  synthesis, floorplan, placement, tree, scan-chain and global-route reports;
- ``global_route.odb`` differs from m1's (83,102,001 against 83,102,021 bytes), as run r1's
  did from run f3's, while its reports are identical;
- the detailed route took 6,794 s (m1: 6,502 s) with m1's violation count at every iteration,
  and ``routed.odb`` (sha256 ``4873a41b02bc980e``) and ``filled.odb`` (``b1a5a64fb3248aea``)
  are byte-identical to m1's; ``filled.spef`` equals m1's apart from its date line.

Release 1.0: run r3
-------------------

The machine's working time ended in r3's first ECO, which was lost. ``make -j 2 signoff``
began again at 14:00 the same day in r3's folder, from a new checkout of 39e7a32; the stage
keys, which digest contents, found every stage through the extraction of the filled database
up to date, and ``make`` began at the first ECO. From there it ran to the end without a stop
and printed "make signoff: every step passed" at 18:07 (4 hours 8 minutes for this part, from
``time -v``).

- The first ECO took 10,729 s (m1: 9,261 s). Its route ran 2 hours 45 minutes at 14 threads
  with m1's violation count at each of its 17 iterations, and the router's own peak was
  40,310 MB (m1: 40,867 MB); by ``time -v`` the largest process of this part peaked at
  41.3 GB resident (m1's first ECO: 41.8 GB). The router used 22 h 20 min of CPU time against
  m1's 20 h 9 min for the same work, so the wall time grew with it.
- ``eco.odb``, ``swapped.odb``, ``sized.odb``, ``final.odb`` and ``final.v`` are
  byte-identical to m1's. ``final.gds`` differs only in the dates of its 243 library and
  structure headers: with those fields zeroed, both files digest the same, record for record.
- The sign-off run of ``make signoff`` (``--record``, 8 threads) ended::

      SIGNOFF PASS doris_ido: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Its figures equal m1's in every entry but the bench's wall time (15.7 s against 15.2 s), and
  the 16 figures that it wrote to ``runs/signoff.csv`` equal the committed file. Its inputs'
  digests equal those of m1's run apart from ``final.gds``.
- The hand-off check (42 passed), the floorplan and scan check, the final checks (59.7%; SLVT
  14.9% of 69,031 cells), the scan shift through 16 chains and the four-state run passed.

Stage times of r3 sum to 21,241 s, 5 hours 54 minutes (detailed route 6,794 s, first ECO
10,729 s), against 5 hours 23 minutes for m1's; the sign-off run and the scripts after it took
40 minutes. r3 is one ``make signoff`` from an empty folder in the sense that no stage of it
ran anywhere else; it was not one process, since the lost ECO ran again after the stop.

``signoff run signoff/doris_ido.toml --release -j 4`` on r3's build then ran from a checkout of
3633f9b, which differs from 39e7a32 in the README, ``runs/`` and one sentence of the interface
manual (Outcome of a TLP) and in no input of a stage (34 min 30 s, its own ``--out``). The
command takes ``--release`` and ``--record`` only in separate runs ("CI and releases compare
figures with the record; write it in a run of your own"); the record was written by the run
above. It ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS doris_ido: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` in a clean clone, empty HOME) passed on 3633f9b in about 18 minutes, 6 passed.

Commit e167b6f then put r3's figures in the README, this record and the pending rows of
``signoff/pending`` (rebuild time, route memory), which the command reads. So the release run
was made again on r3's build from a checkout of e167b6f (``--release -j 4``, its own
``--out``), and ended as before::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS doris_ido: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI passed on e167b6f in about 15 minutes (6 passed). Release 1.0 is commit e167b6f with
release build r3.


Bench checks after release 1.0
------------------------------

Commit 0334128 adds two checks to the bench and changes no RTL and no flow input. The resets
run (``+test=resets``) now asserts ``rst_n`` 0, 1, 2 and 3 edges after the edge that takes an
unexpected AXI response, then reads the seven event counters, ERR_STATUS and SLOT_ERR, which
must read zero after the reset. The four-state run (``make xcheck``) now reads ERR_STATUS and
the event counters after the first reset and after its core reset in mid-traffic, and fails
on read data with unknown bits.

Both were run on the present RTL and on a copy whose tracker keeps ``unexpected_response``
through reset (its reset assignment replaced by an empty statement). On the present RTL the
resets run ends ``BENCH PASS`` and the four-state run ``XCHECK PASS``; on the copy they end::

    error: 47567.970 ns: rst_n 1 edges after an unexpected response: counter 024 reads 1, expected 0
    error: 47748.222 ns: rst_n 1 edges after an unexpected response: ERR_STATUS reads 00000010, expected 00000000
    BENCH FAIL

    error: APB read of 010 returned 000000X0
    XCHECK FAIL

``make bench`` at 0334128 passed 10 of 10 runs (resets 3.5 s). ``signoff run --only
lock,design,bench,mutants,coverage`` at 0334128 (its own ``--out``) ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        14 of 14 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 195 s

with lines 100%, branches 99.7%, and 29 of 30 and 19 of 20 drawn mutants caught, the same two
surviving. The whole sign-off run and the release bars were not run again at 0334128: the
build folders of m1 and r3 are not on this machine, and a rebuild takes about 6 hours. Release
1.0 (e167b6f with build r3) was signed off with the bench before these checks.
