Clock tree and routing of the frozen RTL
========================================

Runs f1 to f4 start from one placement of the frozen RTL (50ce51c, outline of c1cb45e):
``make place`` at 8 threads, placement density 0.45.

Placement
---------

The pick's valid bit, now taken from the OR of the ready vector, removed the issue loop's
worst path of run t45. The placement met setup with room::

    placed: setup ss WNS 61.2 ps TNS 0.0 ps, hold ss 8.1 ps, hold ff -13.6 ps
    placed: cells 9319 um2, macros 12470 um2, core 38826 um2, utilization 56.1%
      61.2   7  u_core_reset/held$_DFF_PN0_/QN -> rx_pd_credit[3]
      83.6  18  u_tracker/valid_q[14]$_SDFF_PN0_/QN -> u_tracker/pick_q[40]$_SDFFE_PN0N_/D

The picture is ``placed_f1.png``.

Clock tree and global route
---------------------------

Run f1 (``make cts``, then the global-route stage, commit c1cb45e) met timing after the tree
and came within 10 ps at global route, with no overflow after 9 extra iterations::

    cts: setup ss WNS 15.2 ps TNS 0.0 ps, hold ss 16.4 ps, hold ff -0.3 ps
    global_route: setup ss WNS -9.4 ps TNS -59.5 ps, hold ss 21.7 ps, hold ff 9.5 ps
    core_clk ss: 16051 clock tree pins, worst slew 123.1 ps at register and SRAM clock pins
      (u_tracker/g_row\[44\].credits_r\[3\]$_DFF_P_/CLK), 163.3 ps at buffer and gate inputs

Sign-off limits the slew at clock pins to 60 ps at the typical corner. The worst register
pins were all on the leaf buffers that the tree stage adds for registers more than 30 um from
their leaf. One such buffer served every far register of a leaf, and a tracker row's
registers are spread over the matrix, so a buffer drove 19 registers over about 100 um of
wire (28 fF). The 123 ps was nearly the same at FF (117 ps), so the wire, not the buffer,
set it. Run f2 groups the far registers of a leaf by 20 um square, one buffer each (185
buffers in place of 133). The root buffer's input took 140 ps at SS, because the port's
driver in the constraints is a BUFx2 and the root buffer stood 80 um from the pin. Run f3
adds a tree buffer beside the pin that takes the port's loads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after tree ps
     - setup at global route ps
     - worst register-pin slew SS ps
     - worst tree-pin slew SS ps
   * - f1
     - 
     - +15.2
     - -9.4
     - 123.1
     - 163.3
   * - f2
     - far registers by 20 um square
     - +14.8
     - +2.4
     - 57.2
     - 158.8
   * - f3
     - and a buffer at the clock pin
     - +18.9
     - +1.3
     - 63.6
     - 111.9

Hold repair after the tree inserts about 7,200 buffers in each run (7,196 in f3). The SRAM
models ask for hold time at each data, mask and address pin, and the eight payload macros
alone have over 2,000 such pins. The count was not broken down further.

Runs f2, f3 and f4 ran their clock-tree and global-route stages at 4 or 6 threads, directly
with OpenROAD in build folders of their own. f3's databases were then taken into the main
build folder with their stage keys, so ``make`` would build the same stages again at 8
threads. Whether those stages give the same result at another thread count was not checked.

Detailed routing
----------------

Run f1's detailed route (8 threads) ended its first pass after 32 minutes at 27.5 GB, with
53,133 violations, mostly on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5  ...
    Short                0      1   5590    254   1524     53   2406     73    316
    eolKeepOut           0      0  14284      0   2387      0   3621      0    357

Global route had left M2 at 50% of its tracks and M7 at 1%. The run was stopped for the
corrected tree. Run f4 took f3's tree with 0.45 on M2 and 0.35 on M3 (0.05 elsewhere), to
move wiring to the upper layers; its global route still had overflow after 22 extra
iterations, where f2 and f3 needed 10 or 11, and it was stopped.

Run f3 routed
-------------

f3's global-route database was routed by ``make route`` at 14 threads (commit debe214). The
router converged to no violations in 1 hour 51 minutes, at 34.4 GB peak::

    iteration      0       1       2      3     4    5   ...
    violations  51293   15392   13550   1269   216   61   31   0

Fill and extraction followed. Timing on the extracted parasitics is far worse than at global
route, in the same issue-loop paths::

    eco_before: setup ss WNS -168.1 ps TNS -20564.3 ps, hold ss 8.3 ps, hold ff -7.9 ps
      -168.1  17  u_tracker/valid_q[14]$_SDFF_PN0_/QN -> u_tracker/retire_credits[3]$_DFFE_PP_/D
      -155.2  19  u_tracker/valid_q[14]$_SDFF_PN0_/QN -> u_tracker/pick_q[40]$_SDFFE_PN0N_/D

(The stage's utilization line, 90.5%, counts the fillers.) The ECO stage's sizing and
threshold swaps brought the SS setup slack to +0.4 ps on the global-route estimate, and hold
repair inserted 148 buffers, but the incremental global route of the 1,293 touched nets
stopped with ``GRT-0116 Global routing finished with congestion``, so no final database,
GDS or hand-off views were written. ``flow/eco.tcl`` now sets the same layer adjustments as
the global-route stage and lets the detailed router settle the congestion. That version
(commit 5c9cd50) passed the incremental global route on the same database and was in its
detailed route, at 30% of the first pass with 4,524 violations, when the session's runs were
stopped; it has no result yet.

Sign-off checks on the filled database
--------------------------------------

With the filled database standing in for the final one (``signoff run --only
slack,clocks,electrical,placement,routing -D stages=...``), sign-off read the same setup
slack as the flow::

    OPEN  slack        36 of 39 items passed
      fail setup/func/SS: -0.16811 ns, u_tracker/valid_q[14] to u_tracker/retire_credits[3]; 274 of 28074 endpoints miss
      fail hold/func/FF: -0.007938 ns, g_slice[3].write_data_r[122] to g_slice[3].u_bank0/u_macro/wd_in[122]; 14 endpoints miss
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 270 pins over; worst u_egress_aligner/_09682_/B 0.4094 ns (at most 0.32)
      fail slew/func/TT: 34 pins over; worst u_tracker/place14874/A 0.3784 ns (at most 0.32)
    pass  placement    every item but the stale pending row

    PASS  clocks (every item; the pending row for the missing final database aside)
      pass slew/func/TT 55.216 ps (at most 60), 0 of 13212 pins over
      pass port_skew/func/TT/core_clk 0.024375 ns (at most 0.0625), 0 of 1403 port registers over
    PASS  routing (every item but the pending row): 0 violations, 0 shorts, 0 of 69979 nets open
    setup slack: SS -0.168 ns, TT +0.132 ns, FF +0.182 ns

The
project's own scripts on the same database passed: the scan shift through all 16 chains of
its netlist (``make scan-shift``, 108 s), and ``make final-checks`` (utilization 59.7% of
the core, SLVT 14.8% of 68,673 cells, axi port registers within 18 ps of the mean at SS).
The floorplan and scan check that ``make signoff`` runs on the final database first failed
on this one, because hold repair had put delay cells (HB*) on the scan paths and its chain
tracer followed only BUF cells; it follows both now and passes (15 core chains of 874 to 875
flip-flops, one APB chain of 86). The layout picture is ``routed_f3.png``.

What the routed database asks for next: the 168 ps in the tracker's issue loop and the
retirement credit paths were invisible at global route (+1.3 ps), so the estimate used for
repair is far from the extracted wires there. Repair after routing on extracted parasitics
(the ECO stage, once its reroute runs) and a closer estimate before routing are the next
steps; the 270 slew misses at SS are wires that grew in detailed routing, which the ECO's
repair_design can buffer.

ECO on run f3's routed database
-------------------------------

The first complete ECO (``make gds final``, the script of commit bea2bcf with
``repair_design`` added ahead of the setup repair, a setup margin of 30 ps and every failing
endpoint repaired) rerouted 1,790 nets without violations in 85 minutes at 14 threads (peak
38.8 GB; 23,865 violations after the first pass, then 3,702, 2,890, 28, 3, 3, 0) and found no
antenna violation. Extracted, it was far worse than the database it started from::

    eco_before: setup ss WNS -168.1 ps TNS -20564.3 ps, hold ss 8.3 ps, hold ff -7.9 ps
    final:      setup ss WNS -454.0 ps TNS -51185.5 ps, hold ss 23.1 ps, hold ff -4.9 ps
      -454.0  19  u_tracker/valid_q[13]$_SDFF_PN0_/QN -> u_tracker/pick_q[13]$_SDFFE_PN0N_/D

and 236 pins over the slew limit at SS, the worst at 742 ps. On the worst path a new
``repair_design`` buffer (``wire24676``, BUFx2) drives 59.8 fF at 292 ps of slew into a BUFx3
that takes 359 ps. The stage had read the extracted parasitics and set no estimate, so every
net that the repair made or changed was timed with no wire at all (OpenROAD's EST-0027,
"using wire load models", which ASAP7 does not have): the buffers were sized and placed for
zero-length wires, and the setup repair's +30 ps was an estimate on the same footing.

The stage now estimates from the incremental global route (``estimate_parasitics
-global_routing`` after ``global_route -start_incremental``) and reads the extracted
parasitics over it, so only nets that the repair makes or changes take the estimate. A
resized cell's nets still fall back to the estimate, which is lighter than the extracted wire
in the tracker, so setup is repaired first by sizing and threshold swaps alone (no buffers, no
pin swaps, so that every net keeps its extracted wire), in three rounds with the extracted
parasitics read again after each. On the same database (the second ECO, commit a3a1bf2)::

    eco_spef:     setup ss WNS -168.1 ps TNS -20564.3 ps
    eco_sizing_1: setup ss WNS  -57.5 ps TNS  -1689.8 ps   187 cells resized (48 up, 139 Vt)
    eco_sizing_2: setup ss WNS  -29.3 ps TNS   -204.3 ps    72 cells resized
    eco_sizing_3: setup ss WNS  -20.4 ps TNS    -32.0 ps    49 cells resized

Each round's repair ends at +30 ps on its own estimate; the figures above are with the
extracted wires read again. ``repair_design`` then buffers 162 nets for slew, on the
global-route estimate, and a last sizing round and hold repair follow before the reroute.

Hold repair then inserted 148 buffers, and 1,692 nets were routed again. The detailed route
took 2 hours 37 minutes at 14 threads (41.2 GB peak), far longer than the first ECO's: 25,865
violations after the first pass, then 6,029, 4,902, 957, 447, 319, 232, 193, 128, 127, 72, 56,
38, 38, 5, 5, 2, 2, 2, 2, 1 and 0 at the 35th iteration, with no antenna violation. Extracted
(``make final``)::

    final: setup ss WNS -80.9 ps TNS -2085.6 ps, hold ss 22.1 ps, hold ff 3.5 ps
      -80.9  19  u_tracker/valid_q[7]$_SDFF_PN0_/QN -> u_tracker/pick_q[41]$_SDFFE_PN0N_/D
      -77.5  20  u_tracker/valid_q[7]$_SDFF_PN0_/QN -> u_tracker/pick_q[10]$_SDFFE_PN0N_/D

and 20 pins over the slew limit at SS, all in the tracker, the worst 437.7 ps at
``u_tracker/place11417/A`` (270 before the ECO). Setup lost 60 ps between the sizing rounds'
-20.4 ps and the extracted result: the rerouted wires of the resized cells and the
``repair_design`` buffers, whose nets were timed on the global-route estimate. The same
issue-loop paths (valid_q to pick_q) still bind.

Threshold-voltage swap on the routed database
---------------------------------------------

ASAP7's L, R and SL views of a cell differ only in their threshold-voltage layers (compared
in the kit's three LEF files, all 212 cells), so moving a cell to SL changes no pin and no
wire. ``flow/vt_swap.tcl`` does that on the ECO's routed database as a metal-only ECO: each
round takes the failing setup endpoints at SS and moves every L or R cell on their paths to
SL (registers, clock gates, delay cells and the clock tree excepted), then the drivers of
nets over the slew limit, then undoes any swap on a path that misses hold at FF, and places
the fillers again. It was run once, on a copy of the second ECO's database and parasitics in
a folder of its own (after the whole sign-off run below had started on the unswapped one),
then extracted and reported with the flow's scripts::

    swap_before: setup ss WNS -80.9 ps TNS -2085.6 ps, hold ss 22.1 ps, hold ff 3.5 ps
    swap round 1: 80 failing endpoints, 222 cells swapped, setup ss WNS -19.9 ps
    swap round 2: 10 failing endpoints, 48 cells swapped
    swap round 3: 2 failing endpoints, 4 cells swapped
    swap round 4: 2 failing endpoints, 4 cells swapped
    swap round 5: 1 failing endpoint, 0 cells swapped
    vt_swap: 5 drivers of slew misses swapped, 15 pins over now
    vt_swap: 283 cells moved to SL, 0 undone for hold at FF
    extracted: setup ss WNS -19.9 ps TNS -19.9 ps, hold ss 22.1 ps, hold ff 3.5 ps

The one endpoint left, ``u_tracker/valid_q[7]`` to ``u_tracker/pick_q[14]``, runs through a
``repair_design`` buffer of the ECO (``wire24690``, BUFx2, 41.3 fF) whose wire to the next
buffer takes 199.5 ps; every cell on the path is SL already, so only a larger buffer, and so
a reroute, can recover the 19.9 ps.

Whole sign-off run
------------------

``make signoff`` on the second ECO's database (commit a3a1bf2, the build folder of run f3;
no stage was rebuilt) ran ``signoff run signoff/doris_ido.toml --record`` over every group,
both modes and the three corners, then the project's own scripts::

    SIGNOFF OPEN doris_ido (not signed off): 26 passed; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  slack        38 of 39 items passed
      fail setup/func/SS: -0.080906 ns, u_tracker/valid_q[7] to u_tracker/pick_q[41]; 80 of 28074 endpoints miss, by 2.086 ns in all
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 20 pins over; worst u_tracker/place11417/A 0.4377 ns (at most 0.32)
      fail slew/func/TT: 2 pins over; fail slew/func/FF: 2 pins over (and the same in shift)
    PASS  clocks       slew/func/TT 55.216 ps (at most 60); port_skew/func/TT/core_clk 0.02377 ns (at most 0.0625)
    PASS  drc          258 rules; PASS lvs: 0 shorts, 0 of 70413 nets open
    PASS  ir           VDD 2.5379 % (at most 3), VSS 2.2247 %
    PASS  power        95.27 mW on the workload test at TT
    PASS  coverage     lines 100 %, branches 99.652 %; PASS mutants 29 of 30 and 19 of 20 caught
    figures: cell_area_um2=10534 wire_length_um=1.0405e+06 power_mw=95.273 setup_slack_ns=-0.080906 hold_slack_ns=0.003501
    scan_shift: PASS, 16 chains (69119 cells, 13202 scan flip-flops)
    utilization: pass, 59.8% of the core; slvt share: pass, 15.0% of 69105 standard cells
    check_floorplan: floorplan and scan targets met
    xcheck: 952 core and 118 APB edges checked, 24 writes, 0 errors
    make signoff: every step passed

The run took about 32 minutes at 8 threads (the RTL-against-netlist check the longest). Its figures
are in ``runs/signoff.csv``. Sign-off's slack check on the swapped copy (``--only
slack,electrical``) read setup at SS -0.019905 ns at one endpoint, hold met, and 15 slew
pins over at SS, 2 at TT and FF.

Rebuild from an empty checkout
------------------------------

``make -j 2 signoff`` in an empty clone of commit f4fa652, with a new build folder, ran every
stage at ``make``'s thread counts (8, and 14 for detailed routing) and then the whole sign-off
with ``--record``. It took 6 hours 4 minutes: detailed route 6,938 s, the ECO 10,296 s (its
reroute most of it), the sign-off command about 31 minutes. Every stage report from synthesis
through the ECO's sizing rounds was byte-identical to the build folder of run f3, the detailed
router's violation counts matched at every iteration, and the final netlist and DEF and the
extracted parasitics matched (the SPEF's date line aside). Excerpt of the log::

    vt_swap: 5 drivers of slew misses swapped, 15 pins over now
    vt_swap: 283 cells moved to SL, 0 undone for hold at FF
    swap_after: setup ss WNS -19.9 ps TNS -19.9 ps, hold ss 22.1 ps, hold ff 3.5 ps
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 15 pins over; worst u_tracker/place11417/A 0.4377 ns (at most 0.32), u_tracker/_33522_/C 0.3861 ns
      fail slew/func/TT: 2 pins over; fail slew/func/FF: 2 pins over (and the same in shift)
    OPEN  slack        38 of 39 items passed
      fail setup/func/SS: -0.019905 ns, u_tracker/valid_q[7]$_SDFF_PN0_/QN to u_tracker/pick_q[14]$_SDFFE_PN0N_/D; 1 of 28074 endpoints miss
    PASS  clocks, drc, lvs, ir, power, coverage, mutants and the other groups, 25 in all
    figures: cell_area_um2=10534 wire_length_um=1.0405e+06 power_mw=95.28 setup_slack_ns=-0.019905 hold_slack_ns=0.003501
    SIGNOFF OPEN doris_ido (not signed off): 25 passed; open: slack, electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    check_floorplan: floorplan and scan targets met
    utilization: pass, 59.8% of the core; slvt share: pass, 15.4% of 69105 standard cells
    scan_shift: PASS, 16 chains
    XCHECK PASS
    make signoff: every step passed

The lock check was not applicable in the clone, which has no locked limits beside its folder,
so nothing was compared; CI runs it. ``make signoff`` exits 0 with the OPEN verdict, which the sign-off command returns without
error. The run's figures replaced the earlier ones in ``runs/signoff.csv``; the layout is the
one pictured in ``runs/final_f3.png``, since the swap changes threshold-voltage layers only.


Last sizing ECO on the swapped database
---------------------------------------

``flow/final_eco.tcl`` reads a routed database with its extracted parasitics and sizes
the drivers of the last misses, so that only the nets of the changed cells need routing
again; ``flow/final_eco_route.tcl`` routes those nets and writes the round's database. The
flow runs two rounds. The first (``flow/final_eco.tcl``) reads the swapped database, and the
second (``flow/final_slew_eco.tcl``) reads the first's extracted wires and writes the final
database, DEF and netlist. An earlier second round that moved buffers was dropped (below).
Three rounds of ``repair_timing`` (sizing and threshold swaps only, the extracted
parasitics read again after each) took setup at SS from -19.9 to +10.3 ps on the extracted
wires. ``repair_design`` could not be used for the slew misses: on this database it stops
with ``RSZ-0074 Failed to build tree from global routes`` for a net whose load was resized in
the same incremental global route. The drivers were sized instead, to the SL cell of their
family whose drive covers the slew ratio, with the wires read again after each round::

    final_eco: u_tracker/wire24690 BUFx2_ASAP7_75t_SL -> BUFx4_ASAP7_75t_SL for 437.7 ps at u_tracker/place11417/A
    final_eco: u_tracker/_32962_ AND2x4_ASAP7_75t_SL -> AND2x6_ASAP7_75t_SL for 335.9 ps at u_tracker/place9667/A
    final_eco: slew round 1, 15 pins over, 7 drivers resized
    final_eco: slew round 2, 1 pins over, 1 drivers resized
    final_eco: slew round 3, 1 pins over, 1 drivers resized
    final_eco_repaired: setup ss WNS 10.3 ps TNS 0.0 ps, hold ss 22.1 ps, hold ff 3.5 ps

The one pin left, ``u_tracker/place11417/A`` (347.8 ps behind a BUFx8), sits at the end of a
wire of about 145 um. The first ECO's ``repair_design`` had placed the buffer that drives it
(``wire24690``) beside its own driver at (82.9, 13.2) um, with its loads at (141.5, 43.5) and
(196.7, 44.6) um, and the buffers that drove the other slew misses (``wire24702``,
``wire24712``) lie 100 to 118 um from their loads in the same way. The stage moves such a
buffer halfway to its loads. Legalization moved no routed cell by more than 0.11 um, and 15
cells changed footprint or place, which left 46 nets to route again.

Detailed routing of the first round did not converge in three runs, all stopped:

+-----------------------------------------------+--------+--------+--------+--------+--------+
| guides kept                                   | iter 0 | iter 1 | iter 2 | iter 3 | iter 4 |
+===============================================+========+========+========+========+========+
| 79 changed nets (threshold swaps counted)     | 4,068  | 1,772  | 1,621  | 1,546  | 1,527  |
+-----------------------------------------------+--------+--------+--------+--------+--------+
| 46 changed nets and 5,813 nets of cells within| 3,855  | 1,795  | 1,627  |        |        |
| 1 um of their pins                            |        |        |        |        |        |
+-----------------------------------------------+--------+--------+--------+--------+--------+
| the same and all 1,925 further clock nets     | 3,803  | 1,790  |        |        |        |
+-----------------------------------------------+--------+--------+--------+--------+--------+

Each first iteration took 15 to 16 minutes and 46 GB at 14 threads, and the later ones about
8 minutes. A run of the second kind wrote the router's violation report after each iteration
(``-drc_report_iter_step 1``): 1,364 of the 1,795 violations after the first iteration named
one of 205 clock nets, against the VDD and VSS rails or the register pins beside them, mostly
metal spacing on M1 and M2::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_far_13816634
        bbox = (9.1080, 8.6060) - (9.1350, 8.6310) on Layer M1
    violation type: Metal Spacing
        srcs: inst:u_tracker/g_row\[1\].requester_r\[7\]$_DFF_P_ net:clknet_far_13816634

Keeping every clock net's guides (third row) changed nothing, so the cause was not lost
guides. The clock nets were listed from the final database with their non-default rules. Of
the 186 that carry the tree's rule (``CTS_NDR_*``, double spacing), 181 were among the
violators in the third run's report after its first iteration: all 62 far-register leaf nets (made by ``insert_buffer`` from a trunk net, whose
rule they inherited), 116 of the 120 root nets behind the clock gates, the two root nets of
``core_clk`` and the port net. Of the 1,765 clock nets without a rule, 23 were. The wires of a rule net break
its double spacing at the register clock pins once they are read back rather than routed,
although the first ECO's full detailed route had left no violation. The route stage therefore
drops the rule of every net that is not routed again; the layout check of the sign-off
command knows no such rule, and notes that it holds non-default-rule nets to the LEF's
spacing. With that, the first round routed clean in seven iterations and 25.8 minutes
(peak 32.5 GB)::

    sized route: 5859 nets keep their guides, guides cleared on 64475 routed nets, 310 of them drop their non-default rule
    [INFO DRT-0199]   Number of violations = 2430.
    [INFO DRT-0199]   Number of violations = 392.
    [INFO DRT-0199]   Number of violations = 234.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

(The log line is quoted from the rerun of the same round as ``sized``, which wrote a database
byte-identical to the first run's; that run printed ``final_eco_route``.) The whole sign-off
run of ``make signoff`` on this database, as the final one, read setup met at every corner (SS +2.9 ps, TT
+134.1, FF +184.6), hold met (SS +22.1, FF +3.5), 0 DRC violations, and two pins over the
slew limit at SS only::

    fail slew/func/SS: 2 pins over; worst u_tracker/_29569_/A1 0.3278 ns (at most 0.32), u_tracker/place13282/A 0.3244 ns (at most 0.32)

Its verdict was SIGNOFF FAIL, because the pending row for slack now stood over a passing
check (the sign-off command requires such a row to be removed), with electrical open and 26
checks passed. The project's own scripts passed. The first pin's driver (``wire24712``) had been
sized for the estimated wire, and the rerouted wires came out longer than their estimate. The

A second round on the extracted wires of the first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow then ran the stage twice (commit 588d687): ``sized`` on the swapped database, and
``final`` on the extracted ``sized`` database. Its first try stopped at once: with the guides
cleared on 64,475 nets and saved so, the second round's ``estimate_parasitics
-global_routing`` failed with EST-0005 after ``global_route -start_incremental``. A copy of
the swapped database with the guides of all but about 5,000 nets cleared failed the same way,
and passed once they were put back, so the route stage now saves the guides and non-default
rules of the nets that it does not route, and puts them back after routing (704,909 guides
and 310 rules in the first round). The second round read setup +2.9 ps on the extracted
wires, sized the two slew drivers (``wire24712`` BUFx3 to BUFx4, ``place11218`` BUFx6f to
BUFx8), and its setup repair then left ``u_tracker/place11214/A`` at 325.9 ps in the
estimate, so the stage moved ``place11218`` halfway to its loads, 37 um east. Six cells
changed and 14 nets were routed again, clean in seven iterations (761, 126, 65, 19, 17, 17,
0). The whole sign-off run on it was stopped after its timing groups, as both were worse::

    fail slew/func/SS: 4 pins over; worst u_tracker/place11214/A 0.3974 ns (at most 0.32), u_tracker/place11215/A 0.3956 ns (at most 0.32)
    fail slew/func/TT: 2 pins over; worst u_tracker/place11214/A 0.3906 ns (at most 0.32), u_tracker/place11215/A 0.3887 ns (at most 0.32)
    fail setup/func/SS: -0.12833 ns (at least 0), u_tracker/valid_q[14]$_SDFF_PN0_/QN to u_tracker/pick_q[34]$_SDFFE_PN0N_/D; 91 of 28074 endpoints miss, by 6.803 ns in all

A slew of about 390 ps at every corner points to the wire rather than the driver: the move
left the loads of ``place11218`` on a long wire, and the move rule, written for the first
ECO's buffers that sat at their input's end, does not hold for this buffer. Its placement
and route were not read further in the time left. The flow went back to one round
(commit 1b51422), whose database is the first round's; the two slew pins it leaves stand in
the pending list.

``make signoff`` at commit de17ecd ran the one-round flow on the same build folder: the ECO
stage changed the same 15 cells and 46 nets, the route converged with the same violation
counts (2,430 to 0 in seven iterations), and its final database and DEF are byte-identical to
those of the ``sized`` round of the two-round run. The whole sign-off run read the same
figures as the first::

    PASS  slack        39 of 39 items passed, 388 s
    OPEN  electrical   11 of 13 items passed, 387 s
            fail slew/func/SS: 2 pins over; worst u_tracker/_29569_/A1 0.3278 ns (at most 0.32), u_tracker/place13282/A 0.3244 ns (at most 0.32)
    SIGNOFF OPEN doris_ido (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: every step passed

The project's own scripts passed on it (floorplan and scan targets, utilization 59.8%, SLVT
share 15.4%, the scan shift through 16 chains, the four-state run).

A second round that sizes the slew drivers alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both pins lie on one net, ``u_tracker/net24711``. Its driver ``wire24712`` stands at
(127.0, 37.5) um and its two loads at (46.2, 47.5) and (25.8, 47.5) um, so about 100 um of
wire follows the buffer. With the first round's BUFx3 the slew is 135 ps at the driver's
output and 327.8 ps at the far load, so the wire sets most of it. The first round's rule,
which scales the drive by the slew ratio, gave BUFx3 on the swapped database's wires, and the
net routed again came out a little worse. Trying each size on the extracted wires of the
first round gave, at the worst load:

+----------------+-------+-------+-------+--------+-------+---------+---------+
| driver         | BUFx3 | BUFx4 | BUFx5 | BUFx6f | BUFx8 | BUFx12f | BUFx16f |
+================+=======+=======+=======+========+=======+=========+=========+
| slew at SS, ps | 327.8 | 310.9 | 300.4 | 293.9  | 286.0 | 278.6   | 275.0   |
+----------------+-------+-------+-------+--------+-------+---------+---------+

The second round (``flow/final_slew_eco.tcl``) therefore reads the first round's database with
its extracted wires, tries the SL cells of each slew driver's family in order of drive, and
keeps the first whose slew at every load is within 290 ps. It moves no cell, and it repairs
setup or hold only if the larger driver makes a path miss, which did not happen here. The
procs that both rounds use moved to ``flow/final_eco_procs.tcl``; the first round rebuilt under
``make`` from the changed scripts gave a database and DEF byte-identical to the earlier one::

    final eco: u_tracker/wire24712 BUFx3_ASAP7_75t_SL -> BUFx8_ASAP7_75t_SL for 327.8 ps at u_tracker/_29569_/A1, 286.0 ps at its worst load
    final_eco_repaired: setup ss WNS 2.9 ps TNS 0.0 ps, hold ss 22.1 ps, hold ff 3.5 ps
    final eco: 1 cells new, resized to another footprint or moved, 2 nets routed again
    final route: 257 nets keep their guides, guides cleared on 70095 routed nets, 344 of them drop their non-default rule
    [INFO DRT-0199]   Number of violations = 75.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The route took 14 minutes. On the extracted result the flow's timing reads 286.7 ps at
``_29569_/A1`` and 283.1 ps at ``place13282/A``, no slew, capacitance or fanout miss at SS or
FF, and the same setup (+2.9 ps) and hold (+22.1 ps at SS, +3.5 ps at FF) as before.

``make signoff`` at commit b0bc50c ran both rounds under ``make`` on the build folder (1 hour
33 minutes in all, the whole sign-off run 23 minutes of it). The second round's database and
DEF are byte-identical to those of the run above, and the whole sign-off run passed::

    PASS  electrical   13 of 13 items passed, 452 s
    PASS  slack        39 of 39 items passed, 455 s
    SIGNOFF PASS doris_ido: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: every step passed

+------------------------------+------------------------+------------------------+
| figure                       | first round (de17ecd)  | second round (b0bc50c) |
+==============================+========================+========================+
| setup at SS / TT / FF, ps    | +2.9 / +134.1 / +184.6 | +2.9 / +133.8 / +184.0 |
+------------------------------+------------------------+------------------------+
| hold at SS / FF, ps          | +22.1 / +3.5           | +22.1 / +3.5           |
+------------------------------+------------------------+------------------------+
| slew pins over at SS         | 2 (worst 327.8 ps)     | 0 (worst 319.8 ps)     |
+------------------------------+------------------------+------------------------+
| verdict                      | SIGNOFF OPEN           | SIGNOFF PASS           |
+------------------------------+------------------------+------------------------+

The worst slew is now ``u_tracker/place9667/A`` at 319.8 ps at SS (308.4 at TT, 305.0 at
FF), which the first round had brought under the limit by sizing its driver ``_32962_`` to
AND2x6; the second round acts only on pins over the limit, so it left that pin as it was. The
project's own scripts passed (floorplan and scan targets, utilization 59.8%, SLVT share 15.4%
of 69,105 cells, the scan shift through 16 chains, the four-state run).

A release run of the sign-off command (``signoff run --release``) on the same build at commit
fe4f819, after ``runs/signoff.csv`` had been recorded, also passed, with the record check
among its checks::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS doris_ido: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
