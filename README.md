# Doris-IDO

Doris-IDO is the inbound ID-based-ordering posted-write block of one x16 Gen4 PCIe root port.
It takes posted memory-write TLPs from the PCIe controller, keeps each stream's writes (requester
ID and PASID) in order, lets writes of different streams pass each other, and writes them to the
I/O fabric over AXI4, one 64-byte beat a cycle in each direction. It is one flat level on ASAP7
at 800 MHz: about 48,000 logic cells, a 45-entry write tracker with dependency and age
matrices, and 14 SRAM macros, of which eight fakeram_256x128 form the 32 KB payload buffer.

![final layout of run m1](runs/final_m1.png)

The picture is the final layout of run m1 after its ECOs (`make layout-image`): the payload
row on the north edge as four slices, the small macros on the south edge, the tracker over the
south half and the aligner and skid registers in the east strip.

The RTL at commit c87d31d mends four defects of the RTL signed off before (frozen at 50ce51c):
an APB access that `presetn` alone could run again, or let take effect from its cut setup
phase; a SLOT_ERR clear that met an error response and lost the new error; row reads that met
a row's first write and returned stale RAM content; and data credits charged to TLPs without
data. The testbench has a test for each, which fails on the RTL before the mends and passes on
the present one (commit 26df101). Run m1 (runs/mended.rst) laid the mended RTL out again from
an empty build folder, and `make signoff` at commit ffbb707 on its build ended **SIGNOFF
PASS** (28 passed), followed by the hand-off check and the project's own scripts. The figures
below are of that build. m1 ran the flow of b0bc50c with these changes: the first ECO routes
the whole block again after its repair (`flow/eco.tcl`, commit 8593dde), since routing only
its changed nets among the old wires stopped three times on pins of untouched registers that
had lost their access points (DRT-1231); the last sizing ECO looks a slew driver up with
`sta_to_db_inst` (9bdcb37), mends slew misses first by threshold-voltage swaps that keep every
wire (6b84355), makes those swaps before its incremental global route and routes again any net
that loses its wire in a round (ffbb707); its route retries after DRT-1231 (1fe80d1), keeps the
wires of neighbours with the tree's non-default rule (095b9f1) and fails on violations left
(031ac97). On m1 the last sizing ECO swapped 52 cells and routed nothing, so the final wires
are the first ECO's whole reroute. The earlier layout, run f3 of the RTL before the mends, was
made by the flow at b0bc50c and signed off there; release build r1 rebuilt it byte for byte
(runs/release.rst). Release 1.0 of the mended RTL is run r3: `make signoff` from an empty
build folder at 39e7a32 ended "make signoff: every step passed" (SIGNOFF PASS, 28 passed),
its final database and netlist byte-identical to m1's and its GDS so apart from header dates,
and `signoff run --release` on its build at e167b6f, the release commit, passed (29 passed,
record 18 of 18; runs/mended.rst, 'Release 1.0: run r3'). r3 was stopped once, in its first ECO, when the machine's working time
ended, and `make` resumed it from that stage.

The outline is fixed (core 233.064 x 166.590 um, die 237.384 x 170.910 um). The flow ends with
two rounds of a last sizing ECO that swap threshold voltages for slew, resize, and reroute only
the nets they change (`flow/final_eco.tcl`, `flow/final_slew_eco.tcl`,
`flow/final_eco_route.tcl`). Three shorter flows were tried (runs/closure.rst) and none reached
a clean routed database. The release build's flow stages to the GDS sum to 5 hours 54
minutes (run r3; m1's, each as last run, to 5 hours 23), and its sign-off run took 21
minutes; the rebuild of run r1 on the b0bc50c flow took about 7 hours 15 minutes in all.
Those times, the 41.8 GB peak of the first ECO's whole reroute and the thin margins stand in
`signoff/pending` under project keys. The hand-off views stand alone and have their own check
(`make handoff-check`, runs/handoff.rst), which `make signoff` runs after the sign-off command.

## Targets and results

Figures come from the whole sign-off run of `make signoff` at commit ffbb707 on run m1, the
layout of the present RTL (c87d31d; runs/mended.rst, 'Sign-off'), except where the row names
another source. The whole sign-off run of release build r3 (`make signoff` at 39e7a32, from an
empty build folder) gave the same figures in every entry but the bench's wall time. Run f3's
figures, of the RTL before the mends, are in runs/route.rst and runs/release.rst.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS | placed +36.9 ps; after the tree +1.4 ps; global route +0.7 ps; routed -181.1 ps; after the ECO's whole reroute -18.0 ps; after the threshold-voltage swap +14.4 ps (the flow's own timing, extracted); after the last sizing ECO **+14.4 ps**, sign-off's whole run | m1 |
| hold at SS and FF | met | met: +22.6 ps at SS, +4.8 ps at FF; sign-off's hold items pass | m1 |
| TT and FF setup | met | met: +142.3 ps at TT, +187.7 ps at FF (sign-off's slack items) | m1 |
| idle issue latency | at most 12 cycles | 9 cycles | bench, workload |
| 64-byte line rate | 100% | 100% | bench, workload |
| 256-byte line rate | 100% | 100% | bench, workload |
| standard cells | about 48,000 (ceiling 96,000) | 48,568 logic cells after synthesis; 69,031 cells placed, 6,806 of them hold buffers | m1 |
| SLVT share | at most 35% of instances | 14.9% of 69,031 cells (`make final-checks`) | m1 |
| utilization | 52% at the start | 52% from the synthesized area; 59.7% after the ECOs, fillers aside (`make final-checks`) | m1 |
| signals on M1 to M7, power on M8 and M9 | | routed on M2 to M7; sign-off's routing check passes (0 violations, shorts or opens) | m1 |
| port-register skew | 5% of the period or 30 ps of the mean | core_clk 17.1 ps, apb_clk 1.6 ps at TT (29.6 ps and 1.8 ps at SS; sign-off's clocks check); clock-pin slew 58.2 ps at TT, limit 60 | m1 |
| slew limit | 0.32 ns | met: worst 318.9 ps at SS, 313.2 at TT, 319.8 at FF (u_tracker/_37845_/B); 4 pins over at SS after the threshold-voltage swap, mended by 52 threshold-voltage swaps in the last sizing ECO | m1 |
| static IR drop | 3% per rail | 2.54% on VDD, 2.22% on VSS (sign-off's ir check) | m1 |
| DRC, LVS | clean | sign-off's drc (258 rules) and lvs checks pass: 0 violations, shorts or opens; the deck ran on 87 of the die's 432 windows, as the command samples them, and 63,594 markers in 16 rules that stock blocks break too are not judged by it | m1 |
| no 256x256 macro | none in any netlist | none, checked after every stage | every stage |

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/integration.rst), the review
table (doc/design_review.rst), the Murphi models (`make model`), the Python reference model,
the RTL of every unit at full size, with its outline in `flow/outline.tcl` (frozen at 50ce51c;
the four mends of c87d31d are its only change since), the testbench (ten runs, all passing on
the present RTL, with the three workload figures), and, for the present RTL (run m1), the flow
through every stage to GDS (scan, clock tree, global and detailed routing, fill, an ECO on the
extracted routed database with a whole reroute, a threshold-voltage swap and two rounds of a
last sizing ECO), and every check of the whole sign-off run on the final database: lock,
design, bench, coverage, mutants, gate simulation, size, equivalence, RTL against the final
netlist, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS,
corners, parasitics, slack (setup and hold at SS, TT and FF), electrical (slew and
capacitance), clocks, SDC, constraints, exceptions and goals. The project's own scripts ran on
the same database after it in the same `make signoff`: the hand-off check (42 passed), the
floorplan and scan check (15 core chains of 874 to 875 flip-flops, one APB chain of 86),
utilization and SLVT share (`make final-checks`), the scan shift simulation through all 16
chains of the final netlist (`make scan-shift`) and the four-state Icarus run (`make xcheck`),
all passing. Coverage is 100% of lines and 99.7% of branches, and 29 of 30 and 19 of 20 drawn
mutants are caught. Commit 0334128 added to the resets run a core reset 0 to 3 edges after an
unexpected AXI response and to the four-state run reads of ERR_STATUS and the event counters
that fail on unknown bits; both fail on a tracker that keeps `unexpected_response` through
reset. At 0334128 the bench passed 10 of 10 runs and signoff's lock, design, bench, coverage
and mutants checks passed with the figures above (runs/mended.rst, 'Bench checks after
release 1.0'); the whole sign-off run was not made again with them. Release 1.0: release build r3 repeated all of this from an empty build
folder at 39e7a32, with the same final database, and `signoff run --release` on its build
passed. `signoff/pending` holds three rows under project keys, none of them a sign-off check:
the rebuild time, the reroute's peak memory and the margins, each with its figure.

Open, and weaknesses of the closed design:
- the whole sign-off run (m1, r3) and release 1.0 were made with the bench before commit
  0334128; the bench's new checks have passed in signoff's function checks only (lock, design,
  bench, coverage, mutants), since neither build folder is on this machine and a rebuild takes
  about 6 hours;
- no `make signoff` of the present flow has run from an empty folder to its end as one
  process: release build r3 lost its first ECO at the machine's working time and ran it again
  when `make` resumed, and m1 was stopped and resumed at the first ECO and the last sizing ECO;
- why the last sizing ECO's route met pins without access point (DRT-1231) at the scan enables
  of tracker registers that the round had not touched was not found. On m1 the round mended its
  slew misses by threshold-voltage swaps and routed nothing; a later round that must route a
  scan-enable net among the kept wires may stop the same way (runs/mended.rst);
- the first ECO's whole reroute takes 2 hours 19 minutes (m1) to 2 hours 45 minutes (r3) and
  17 iterations at 14 threads, against 1 hour 48 to 53 minutes and ten for the detailed-route
  stage, and peaks at 41.8 GB (m1) and 41.3 GB (r3);
- the detailed-route stage and the first ECO fail on violations that their route leaves at
  its iteration limit only from the commit after release 1.0 (`scripts/route_left.py` on each
  stage's route report; the last sizing ECO's route does so from 031ac97). The check was run on
  the release build's two reports (0 violations each) and failed on the 256-violation report
  of m1's first last-sizing round, on a missing report and on an unknown line; neither stage
  has run since it was added;
- the test of a CTRL write cut by `presetn` in its setup phase uses an APB requester that holds
  `apb_psel` to the next `pclk` edge. With the bench's usual requester, which drops `apb_psel`
  as `presetn` falls, the RTL before the mends passed it;
- the margins are thin: setup +14.4 ps at SS, hold +4.8 ps at FF, and a slew of 319.8 ps at
  FF (318.9 at SS) on u_tracker/_37845_/B against the 0.32 ns limit, because the repair steps
  size to the limit and the last sizing ECO acts only on pins over it; its threshold-voltage
  swaps took the four pins over it to 314.5 ps at most on the flow's own timing. Timing of
  paths that touch the SRAM macros rests on their typical-only views and is an estimate, as
  sign-off notes;
- on run f3, the first round's driver sizing scaled the drive by the slew ratio on the wires
  before rerouting. For the long wires that the first ECO's buffers drive from their input's end,
  the wire sets most of the slew, so that rule undersized one driver, which the second round
  then sized on the extracted wires (runs/route.rst, 'Last sizing ECO'). An earlier second
  round that also moved buffers made slew and setup worse and was dropped;
- the last sizing ECO's detailed route had stalled at about 1,600 violations on clock nets
  that carry the tree's non-default rule (double spacing), whose kept wires break it at the
  register pins once read back. The route stage now drops that rule on the nets it does not
  route again and puts it back afterwards; the sign-off command's routing check holds such
  nets to the LEF's spacing and passes. Every kept wire is the first ECO's routed and
  checked one;
- the global-route estimate used before routing is light against the extracted wires in the
  tracker (m1: +0.7 ps estimated, -181.1 ps extracted; f3: +1.3 and -168.1), so the first ECO
  carries the closure: on run f3 its route took 2 hours 37 minutes for 1,692 rerouted nets.
  Scaled (attempt 2), the estimate still reads the worst paths 58 ps light on average, the wire
  resistance now being the short term;
- hold repair inserts about 7,200 buffers after the tree (m1: 7,272; 6,806 hold buffers are
  left in its final netlist), over 5,400 of them at scan chain inputs on run f3, where the flow's 10 ps hold margin doubles the misses; no hold buffer drives an SRAM
  pin directly. Attempt 2's flow halves the count (3,820);
- a `make signoff` from an empty build folder within 5 hours, with the detailed router under
  40 GB, has not been reached: the b0bc50c flow took about 7 hours 15 minutes on run r1 and
  peaks at 41.2 GB in its first ECO's reroute; the release build r3's flow stages sum to 5
  hours 54 minutes (m1's to 5 hours 23), and the first ECO's whole reroute peaked at 41.8 GB on
  m1 and 41.3 GB on r3. Of three shorter flows, attempt 2 stopped in its
  post-route ECO (a name lookup that fails on escaped brackets, since fixed), whose sizing
  also left 22 slew pins that only buffers can mend, and a by-hand reroute of the fixed ECO
  stopped on a pin that had lost its access point (DRT-1231). Attempt 3 reached global route at
  +8.3 ps with no overflow, but its detailed route stalled at 66 violations and was stopped
  after 2 hours 38 minutes (attempt 2: 1 hour 30 minutes), likely slowed by 45 more clock
  buffers in the tracker's densest part (runs/closure.rst);
- the extraction rules (`*.spef` in `mk/backend.mk`) followed file dates, not contents. In a
  fresh checkout `flow/extract.tcl` was newer than an existing build folder's parasitics, so
  `make` extracted again, and the new file differed in its date line, which changed the key
  of the stage after it. A `make handoff` on the signed-off build folder did that for
  `filled.spef` and was stopped as the first ECO began again; that folder's later stages are
  intact, but `make` would rebuild them from the first ECO. Extraction is now keyed on the
  database's and the script's contents (`extract_rule`); on a stand-in build folder, a newer
  script no longer extracts again and a changed database does. A folder built before this
  change extracts once more when its key is first written;
- two drawn mutants survive: the first stage of the clk-side presetn synchronizer in
  apb_regs stuck at 1, and the loss of `alloc_valid`'s reset in the header decoder. Neither
  changes a port under legal stimulus, as read from the RTL and seen in simulation: presetn
  lasts at least 4 pclk cycles, so the request toggle is always 0 when the clk side leaves
  reset one edge early, and a stray `alloc_valid` only loads state that has no reset and is
  read under valid bits that the same reset clears. The resets run now cuts a write with
  rst_n at each edge from its header to the AXI output registers, and this adds checks that
  the bench lacked but catches neither mutant. A bench that watches the synchronizers and the
  decoder from inside cannot serve, because the mutant check builds every bench against a
  flattened netlist without internal names (its build stops on the first hierarchical
  reference). The check's bars (26 of 30, 14 of 20) are met with 29 and 19;
- the rebuild from an empty checkout (`make signoff` of commit f4fa652, 6 hours 4 minutes at
  `make`'s own thread counts, where run f3's clock-tree and global-route stages had run at 4)
  gave byte-identical stage reports from synthesis through the ECO's sizing rounds, the same
  detailed-route violation counts at every iteration and the same final netlist, DEF and
  extracted parasitics (date lines aside) as the build folder of run f3. Its lock check was
  not applicable, since no locked limits lie beside that checkout; CI runs the lock check.
  The signed-off run kept that rebuild's stages up to the threshold-voltage swap; the first
  ECO round, run again from its changed scripts, wrote a database and DEF byte-identical to
  the earlier one;
- the hand-off views of m1's database passed their check (`make handoff-check`, 42 items) in
  its `make signoff` (runs/handoff.rst describes the check). The Liberty models give
  clock-to-output up to 13.4 ps early (at FF; run f3: 15.3 ps; the check's tolerance is 16 ps,
  and the integration notes ask the parent to add it), carry the late delay only, and are
  nominal (no derates or uncertainty). In shift mode plain STA leaves the registers behind the
  clock gates untimed, so the shift figures are compared as notes only.

## Use

| command | what it does |
|---|---|
| `make ci` (called by `.ci/run`; about 15 minutes on 15 cores from an empty build folder, most of it synthesis and global placement) | signoff `lock,design,bench,mutants,coverage`, the flow through global placement with its checks, the early sign-off and the floorplan check; prints `N passed, N failed` |
| `make model` | the two Murphi models (outside CI; installs rumur) |
| `make bench` | the testbench on Verilator |
| `make place` | synthesis through detailed placement |
| `make cts route eco final gds` | the later stages: `eco` sizes, buffers and reroutes on the extracted routed database, then swaps threshold voltages without rerouting (`flow/vt_swap.tcl`), then runs two rounds of a last sizing ECO that swap threshold voltages for slew and resize, rerouting only the nets they change (`flow/final_eco.tcl`, `flow/final_slew_eco.tcl`, `flow/final_eco_route.tcl`) |
| `make handoff` | the hand-off views under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC for each mode with every value resolved, the memory-list script and its macro list |
| `make handoff-check` | the views against each other, the planned pins and sign-off's slack, in plain OpenSTA sessions |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/doris_ido.toml --record`, `make handoff` and `make handoff-check`, the floorplan check on the final database, `make final-checks`, `make scan-shift` and `make xcheck` |

`build/` is the build folder. The flow uses 8 threads, and detailed routing 14, for repeatable results.

## Tools

The project needs the tools of this machine: `signoff` (the sign-off command, configured in
`signoff/doris_ido.toml`; only its SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3. `make model` installs Debian's rumur.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` the SRAM models with the LEF pin names |
| `tb/` | the top-level testbench and the four-state check |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `scripts/`, `mk/` | flow stages, their scripts and make fragments |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface, integration notes, design review, models |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | test inputs written by the project |
