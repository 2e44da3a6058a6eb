# Doris-IDO

Doris-IDO is the inbound ID-based-ordering posted-write block of one x16 Gen4 PCIe root port.
It takes posted memory-write TLPs from the PCIe controller, keeps each stream's writes (requester
ID and PASID) in order, lets writes of different streams pass each other, and writes them to the
I/O fabric over AXI4, one 64-byte beat a cycle in each direction. It is one flat level on ASAP7
at 800 MHz: about 48,000 logic cells, a 45-entry write tracker with dependency and age
matrices, and 14 SRAM macros, of which eight fakeram_256x128 form the 32 KB payload buffer.

![routed layout of run f3](runs/routed_f3.png)

The picture is the detailed-routed and filled layout of run f3: the payload row on the north
edge as four slices, the small macros on the south edge, the tracker over the south half and
the aligner and skid registers in the east strip.

The design is **not signed off**. The RTL is frozen at commit 50ce51c and its outline fixed
(core 233.064 x 166.590 um, die 237.384 x 170.910 um). Run f3 took it through the clock tree,
global routing and a detailed route with no violations, but on extracted parasitics it misses
setup at SS by 168 ps, and the ECO stage that repairs the routed database stopped in its
incremental global route, so there is no final database, GDS or whole sign-off run.

## Targets and results

Figures come from the runs in `runs/README.md`, all on commit debe214 (RTL 50ce51c), except
the function figures, which are from commit f4339e9 (the same RTL).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS | placed +61.2 ps; after the tree +18.9 ps; global route +1.3 ps; routed and extracted -168.1 ps (274 endpoints, issue loop), read alike by sign-off | f1, f3 |
| hold at SS and FF | met | routed and extracted: SS +8.3 ps, FF -7.9 ps (14 payload write-data pins) | f3 |
| idle issue latency | at most 12 cycles | 9 cycles | bench, workload |
| 64-byte line rate | 100% | 100% | bench, workload |
| 256-byte line rate | 100% | 100% | bench, workload |
| standard cells | about 48,000 (ceiling 96,000) | 48,644 logic cells after synthesis; 68,673 cells routed, with about 7,200 hold buffers | f3 |
| SLVT share | at most 35% of instances | 14.8% routed (`make final-checks`) | f3 |
| utilization | 52% at the start | 52% from the synthesized area; 59.7% routed, fillers aside | f3 |
| signals on M1 to M7, power on M8 and M9 | | routed on M2 to M7; sign-off's routing check passes on the filled database (0 violations, shorts or opens) | f3 |
| port-register skew | 5% of the period or 30 ps of the mean | 24.4 ps at TT, by sign-off's clocks check on the filled database | f3 |
| clock-pin slew | 60 ps at typical | 55.2 ps at TT, by sign-off's clocks check on the filled database | f3 |
| slew limit | 0.32 ns | 270 pins over at SS, 34 at TT (routed, before ECO) | f3 |
| no 256x256 macro | none in any netlist | none, checked after every stage | every stage |
| static IR drop | 3% per rail | not measured | |

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/integration.rst), the review
table (doc/design_review.rst), the Murphi models (`make model`), the Python reference model,
the RTL of every unit at full size, frozen at 50ce51c with its outline in `flow/outline.tcl`,
the testbench (ten runs, all passing, with the three workload figures), signoff's `design`,
`bench`, `coverage` and `mutants` checks (29 of 30 and 19 of 20 drawn mutants caught), gate
simulation of the synthesized netlist of 904cf1a, the four-state Icarus run (`make xcheck`),
the flow through detailed routing with scan and its CI checks, the early sign-off, the
crossing and allowance tables (crossings and structure pass on the placed database), and the
project's own scripts: the scan shift simulation through all 16 chains (`make scan-shift`,
passing on run f3's routed netlist), utilization and SLVT share (`make final-checks`, passing
on run f3), each seen to fail on a bad input.

Open, listed with their figures in `signoff/pending`:
- setup at SS after detailed routing: -168.1 ps in the tracker's issue loop and retirement
  credits, which global route estimated at +1.3 ps;
- the ECO stage stopped in its incremental global route (GRT-0116); the corrected script
  passed that step and was stopped in its detailed route, so there is no final database,
  GDS, hand-off views or whole sign-off run, and every check that needs them is open;
- 270 slew misses at SS on the routed database, and 14 hold misses at FF on payload
  write-data pins;
- IR drop, DRC, LVS, antennas and the power grid have not been measured; sign-off's clocks,
  routing and placement checks pass on the filled database, which stands in for the missing
  final one;
- hold repair inserts about 7,200 buffers after the tree, most of them for the SRAM models'
  hold at their data, mask and address pins;
- two drawn mutants survive, which no port shows: a reset synchronizer stage stuck at 1
  (apb_regs) and the loss of `alloc_valid`'s reset in the header decoder;
- the clock-tree and global-route stages of run f3 ran at 4 threads, where `make` runs them
  at 8; the same result at 8 threads was not checked.

## Use

| command | what it does |
|---|---|
| `make ci` (called by `.ci/run`; about 24 minutes on 15 cores, most of it global placement) | signoff `lock,design,bench,mutants,coverage`, the flow through global placement with its checks, the early sign-off and the floorplan check; prints `N passed, N failed` |
| `make model` | the two Murphi models (outside CI; installs rumur) |
| `make bench` | the testbench on Verilator |
| `make place` | synthesis through detailed placement |
| `make cts route eco final gds` | the later stages |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC under `build/handoff/` |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/doris_ido.toml --record`, the floorplan check on the final database, `make final-checks`, `make scan-shift` and `make xcheck` |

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
