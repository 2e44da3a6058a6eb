# Doris-IDO

Doris-IDO is the inbound ID-based-ordering posted-write block of one x16 Gen4 PCIe root port.
It takes posted memory-write TLPs from the PCIe controller, keeps each stream's writes (requester
ID and PASID) in order, lets writes of different streams pass each other, and writes them to the
I/O fabric over AXI4, one 64-byte beat a cycle in each direction. It is one flat level on ASAP7
at 800 MHz: about 48,000 logic cells, a 45-entry write tracker with dependency and age
matrices, and 14 SRAM macros, of which eight fakeram_256x128 form the 32 KB payload buffer.

![final layout of run f3](runs/final_f3.png)

The picture is the final layout of run f3 after its ECOs (`make layout-image`): the payload
row on the north edge as four slices, the small macros on the south edge, the tracker over the
south half and the aligner and skid registers in the east strip.

The RTL at commit c87d31d mends four defects of the signed-off RTL: an APB access that
`presetn` alone could run again, or let take effect from its cut setup phase; a SLOT_ERR clear
that met an error response and lost the new error; row reads that met a row's first write and
returned stale RAM content; and data credits charged to TLPs without data. The testbench has a
test for each, which fails on the RTL before the mends and passes on the present one (commit
26df101). The layout signed off so far, run f3, is of that earlier RTL (frozen at 50ce51c):
`make signoff` at b0bc50c ended **SIGNOFF PASS** (28 passed), and the release build r1 rebuilt
its databases byte for byte from an empty build folder and passed `make signoff` again (runs/release.rst).
It does not sign off the present RTL. The layout of the mended RTL, run m1 (runs/mended.rst),
runs the same flow from an empty build folder at c87d31d, with four changes made on the way.
The first ECO now routes the whole block again after its repair (`flow/eco.tcl`, commit
8593dde), since routing only its changed nets among the old wires stopped three times on pins
of untouched registers that had lost their access points (DRT-1231). In the last sizing ECO, a
slew driver is looked up with `sta_to_db_inst` (9bdcb37); its route gives a net whose pin lost
its access point its guides back and routes it again (1fe80d1); and a neighbour net that
carries the clock tree's non-default rule keeps its wire (095b9f1). Run f3's databases come
from the flow at b0bc50c, whose first ECO routed only the nets it changed. m1's first ECO
routed with no violation and extracted at -18.0 ps (run f3's: -80.9 ps); after the
threshold-voltage swap it is at +14.4 ps, hold +22.6 ps at SS and +4.8 ps at FF. The first
round of the last sizing ECO resized one buffer of the scan-enable tree, and its route keeps
stopping on DRT-1231 at the scan enables of tracker registers that the round did not touch, one
more with each attempt. Once it met no more, it ended at its iteration limit with 256
violations on those nets, and from 031ac97 such a route fails the stage. The second round, the
GDS and `make signoff` of the mended RTL are still to run, so its sign-off is **open**, and
release 1.0 has not been made.

The outline is fixed (core 233.064 x 166.590 um, die 237.384 x 170.910 um). The flow ends
with two rounds of a last sizing ECO that reroute only the nets they change
(`flow/final_eco.tcl`, `flow/final_slew_eco.tcl`, `flow/final_eco_route.tcl`). Three shorter
flows were tried (runs/closure.rst) and none reached a clean routed database, so `make signoff`
keeps the b0bc50c flow with m1's four changes, whose rebuild from an empty build folder took
about 7 hours 15 minutes on run r1. That time, the 41.2 GB peak of its first ECO's reroute and the thin margins of run f3
stand in `signoff/pending` under project keys. The hand-off views stand alone and have their
own check (`make handoff-check`, runs/handoff.rst), which `make signoff` runs after the
sign-off command.

## Targets and results

Figures come from the whole sign-off run of `make signoff` at commit b0bc50c on run f3 after
both rounds of its last sizing ECO (RTL 50ce51c, before the mends; runs/route.rst, 'Last
sizing ECO'), except where the row names another source. They are not yet figures of the
present RTL, whose layout (m1) has not reached sign-off; the bench figures are of the present
RTL (function checks at 26df101).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS | placed +61.2 ps; after the tree +18.9 ps; global route +1.3 ps; routed -168.1 ps; after the ECO -80.9 ps (whole run of a3a1bf2); after the threshold-voltage swap -19.9 ps (whole run of f4fa652); after the last sizing ECO **+2.9 ps**, sign-off's whole run | f3 |
| core clock, mended RTL | 800 MHz (1.25 ns) at SS | placed +36.9 ps; after the tree +1.4 ps; global route +0.7 ps; routed -181.1 ps; after the ECO's whole reroute -18.0 ps; after the threshold-voltage swap +14.4 ps (the flow's own timing, extracted); sign-off open | m1, flow 8593dde |
| hold at SS and FF | met | met: +22.1 ps at SS, +3.5 ps at FF; sign-off's hold items pass | f3 |
| TT and FF setup | met | met: +133.8 ps at TT, +184.0 ps at FF (sign-off's slack items) | f3 |
| idle issue latency | at most 12 cycles | 9 cycles | bench, workload |
| 64-byte line rate | 100% | 100% | bench, workload |
| 256-byte line rate | 100% | 100% | bench, workload |
| standard cells | about 48,000 (ceiling 96,000) | 48,644 logic cells after synthesis; about 69,000 cells routed, with about 7,350 hold buffers | f3 |
| SLVT share | at most 35% of instances | 15.4% of 69,105 cells (`make final-checks`) | f3 |
| utilization | 52% at the start | 52% from the synthesized area; 59.8% after the ECOs, fillers aside (`make final-checks`) | f3 |
| signals on M1 to M7, power on M8 and M9 | | routed on M2 to M7; sign-off's routing check passes (0 violations, shorts or opens) | f3 |
| port-register skew | 5% of the period or 30 ps of the mean | core_clk 24.5 ps, apb_clk 1.6 ps at TT (sign-off's clocks check); clock-pin slew 55.2 ps at TT, limit 60 | f3 |
| slew limit | 0.32 ns | met: worst 319.8 ps at SS, 308.4 at TT, 305.0 at FF (u_tracker/place9667/A); 2 pins over at SS after the first round of the last sizing ECO, 15 before it, 270 before the first ECO | f3 |
| static IR drop | 3% per rail | 2.54% on VDD, 2.22% on VSS (sign-off's ir check) | f3 |
| DRC, LVS | clean | sign-off's drc (258 rules) and lvs checks pass: 0 violations, shorts or opens; the deck ran on 87 of the die's 432 windows, as the command samples them, and 66,367 markers in 16 rules that stock blocks break too are not judged by it | f3 |
| no 256x256 macro | none in any netlist | none, checked after every stage | every stage |

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/integration.rst), the review
table (doc/design_review.rst), the Murphi models (`make model`), the Python reference model,
the RTL of every unit at full size, with its outline in `flow/outline.tcl` (frozen at 50ce51c;
the four mends of c87d31d are its only change since), the testbench (ten runs, all passing on
the present RTL, with the three workload figures), and, for the RTL before the mends, the flow
through every stage to GDS (scan, clock tree, global and detailed routing, fill, an ECO on the
extracted routed database, a threshold-voltage swap and two rounds of a last sizing ECO), and
every check of the whole sign-off run on the final database: lock, design, bench, coverage,
mutants, gate simulation, size, equivalence, RTL against the final netlist, structure,
crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics,
slack (setup and hold at SS, TT and FF), electrical (slew and capacitance), clocks, SDC,
constraints, exceptions and goals. The project's own scripts ran on the same database after it
in the same `make signoff`: the floorplan and scan check (15 core chains of 874 to 875
flip-flops, one APB chain of 86), utilization and SLVT share (`make final-checks`), the scan
shift simulation through all 16 chains of the final netlist (`make scan-shift`) and the
four-state Icarus run (`make xcheck`), all passing. On the present RTL, coverage is 100% of
lines and 99.7% of branches, and 29 of 30 and 19 of 20 drawn mutants are caught (sign-off's
function checks at 26df101). `signoff/pending` holds
three rows under project keys, none of them a sign-off check: the rebuild time, the reroute's
peak memory and the margins, each with its figure.

Open, and weaknesses of the closed design:
- the layout of the present RTL (run m1) and its `make signoff`. m1 is closed through the
  threshold-voltage swap (+14.4 ps at SS, hold +4.8 ps at FF, extracted). The last sizing ECO's
  first round changed two nets of the scan-enable tree, and its route stops on DRT-1231 at scan
  enables of tracker registers that it did not change, one more with each attempt (5 to 15
  minutes each); why those pins lose their access point was not found. Giving every scan-enable
  net near the changed one its guides before the route is the next remedy, untried
  (runs/mended.rst). No database of the mended RTL has been signed off;
- the first ECO's whole reroute takes 2 hours 19 minutes and 17 iterations at 14 threads,
  against 1 hour 48 minutes and ten for the detailed-route stage, and peaks at 41.8 GB;
- the detailed-route stage and the first ECO do not yet fail on violations that their route
  leaves at its iteration limit (the last sizing ECO's route does from 031ac97); on m1 both
  ended at 0 violations;
- a TLP with Fmt 1xx (a prefix or a reserved format) is charged ceil(Length / 4) data credits by
  the RTL, the bench and the model, while the interface manual gives data credits only for
  TLPs with data (Fmt 010 and 011) and without data (Fmt 000 and 001). No test sends Fmt 1xx;
- the test of a CTRL write cut by `presetn` in its setup phase uses an APB requester that holds
  `apb_psel` to the next `pclk` edge. With the bench's usual requester, which drops `apb_psel`
  as `presetn` falls, the RTL before the mends passed it;
- the margins are thin: setup +2.9 ps at SS, hold +3.5 ps at FF, and a slew of 319.8 ps at
  SS on u_tracker/place9667/A against the 0.32 ns limit. The flow's own timing of the final
  database at SS puts 29 input pins between 300 and 320 ps, 6 of them over 318 ps, because the
  repair steps size to the limit and the second ECO round acts only on pins over it. Timing
  of paths that touch the SRAM macros rests on their typical-only views and is an estimate,
  as sign-off notes;
- the first round's driver sizing scales the drive by the slew ratio on the wires before
  rerouting. For the long wires that the first ECO's buffers drive from their input's end,
  the wire sets most of the slew, so that rule undersized one driver, which the second round
  then sized on the extracted wires (runs/route.rst, 'Last sizing ECO'). An earlier second
  round that also moved buffers made slew and setup worse and was dropped;
- the last sizing ECO's detailed route had stalled at about 1,600 violations on clock nets
  that carry the tree's non-default rule (double spacing), whose kept wires break it at the
  register pins once read back. The route stage now drops that rule on the nets it does not
  route again and puts it back afterwards; the sign-off command's routing check holds such
  nets to the LEF's spacing and passes. Every kept wire is the first ECO's routed and
  checked one;
- the ECO's detailed route took 2 hours 37 minutes for 1,692 rerouted nets, because the
  global-route estimate used before routing is light against the extracted wires in the
  tracker (+1.3 ps estimated, -168.1 ps extracted). Scaled (attempt 2), the estimate still
  reads the worst paths 58 ps light on average, the wire resistance now being the short term;
- hold repair inserts about 7,200 buffers after the tree, over 5,400 of them at scan chain
  inputs, where the flow's 10 ps hold margin doubles the misses; no hold buffer drives an SRAM
  pin directly. Attempt 2's flow halves the count (3,820);
- a `make signoff` from an empty build folder within 5 hours, with the detailed router under
  40 GB, has not been reached: the b0bc50c flow takes about 7 hours 15 minutes and peaks at
  41.2 GB in its first ECO's reroute. Of three shorter flows, attempt 2 stopped in its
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
- the hand-off views of run f3's database passed their check (`make handoff-check`, 42 items)
  in the `make signoff` of the release build r1 (runs/handoff.rst, runs/release.rst). The Liberty models give clock-to-output up to 15.3 ps early (the check's
  tolerance is 16 ps, and the integration notes ask the parent to add it), carry the late
  delay only, and are nominal (no derates or uncertainty). In shift mode plain STA clocks only
  2,964 of 13,135 registers through the clock gates, so the shift figures are compared as
  notes only.

## Use

| command | what it does |
|---|---|
| `make ci` (called by `.ci/run`; about 15 minutes on 15 cores from an empty build folder, most of it synthesis and global placement) | signoff `lock,design,bench,mutants,coverage`, the flow through global placement with its checks, the early sign-off and the floorplan check; prints `N passed, N failed` |
| `make model` | the two Murphi models (outside CI; installs rumur) |
| `make bench` | the testbench on Verilator |
| `make place` | synthesis through detailed placement |
| `make cts route eco final gds` | the later stages: `eco` sizes, buffers and reroutes on the extracted routed database, then swaps threshold voltages without rerouting (`flow/vt_swap.tcl`), then runs two rounds of a last sizing ECO that reroute only the nets they change (`flow/final_eco.tcl`, `flow/final_slew_eco.tcl`, `flow/final_eco_route.tcl`) |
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
