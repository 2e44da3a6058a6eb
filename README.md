# Doris-IDO

Doris-IDO is the inbound ID-based-ordering posted-write block of one x16 Gen4 PCIe root port.
It takes posted memory-write TLPs from the PCIe controller, keeps each stream's writes (requester
ID and PASID) in order, lets writes of different streams pass each other, and writes them to the
I/O fabric over AXI4, one 64-byte beat a cycle in each direction. It is one flat level on ASAP7
at 800 MHz: about 48,000 logic cells, a 45-entry write tracker with dependency and age
matrices, and 14 SRAM macros, of which eight fakeram_256x128 form the 32 KB payload buffer.

![placed layout of run r1](runs/placed_r1.png)

The picture is the detailed placement of run r1: the payload row on the north edge as four
slices, the small macros on the south edge, the tracker spread over the south half and the
aligner and skid registers in the east strip.

The design is **not signed off**: it has been placed and its clock tree built, but global
routing has not yet converged, so there is no routed database, GDS or whole sign-off run.

## Targets and results

Figures come from the runs in `runs/README.md`. Function figures are from commit 9304527 (45
tracker entries). Clock-tree figures are from run r1 on commit 4144bc5, which had 48 entries
and differs from 9304527 also in the aligner's lane index and the qualified `axi_wlast`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS | placed WNS -115.6 ps at 45 entries (t45); at 48 entries placed -23.8 ps, and after the clock tree +3.5 ps on core_clk paths, -220 ps on a reset path since re-constrained (r1) | t45, r1 |
| hold at SS and FF | met | +14.7 ps SS, +1.3 ps FF after the clock tree, placement parasitics | r1 |
| idle issue latency | at most 12 cycles | 9 cycles | bench, workload, 9304527 |
| 64-byte line rate | 100% | 100% | bench, workload, 9304527 |
| 256-byte line rate | 100% | 100% | bench, workload, 9304527 |
| standard cells | about 48,000 (ceiling 96,000) | 48,305 logic cells after synthesis at 45 entries; 70,499 cells after the clock tree and hold repair at 48 entries | t45, r1 |
| SLVT share | at most 35% of instances | 11.9% after the clock tree | r1 |
| utilization | 52% at the start | 52% from the synthesized area; 60.1% after the clock tree | r1 |
| signals on M1 to M7, power on M8 and M9 | | set in the flow; not yet routed | |
| port-register skew | 5% of the period or 30 ps of the mean | within 20 ps of the mean at SS and FF | r1 |
| no 256x256 macro | none in any netlist | none, checked after every stage | every stage |
| static IR drop | 3% per rail | not measured | |

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/integration.rst), the review
table (doc/design_review.rst), the Murphi models of the messages and of the pipelines
(`make model`), the Python reference model, the RTL of every unit at full size, the testbench
(ten runs, all passing, with the three workload figures), signoff's `design`, `bench`,
`coverage` and `mutants` checks (28 of 30 drawn mutants caught at 45 entries, 29 of 30 at 48), gate simulation of the
synthesized netlist of 904cf1a (every run from every start), the four-state Icarus run in which no control
output is unknown after reset (`make xcheck`, in CI; it failed on `axi_wlast` before commit 8f44fb2), the flow through detailed placement with
scan and its CI checks, and the early sign-off on the placed database.

Open, listed with their figures in `signoff/pending`:
- global routing after the clock tree has not converged; routing, fill, ECO, GDS, extraction
  and the whole sign-off run have not been made, so every check that needs the routed
  database is open;
- the clock tree has not been rebuilt on the corrected reset constraint, and its root pin's
  slew (143 ps at SS) has not been measured at the typical corner;
- hold repair inserted 7,656 buffers, which the scan stitching order should reduce;
- two drawn mutants survive: a reset synchronizer that releases one edge early, which no port
  shows, and, at 45 entries only, a head-of-slot term of one entry pair in the tracker, which
  still wants a test;
- at 45 entries the placed design misses by 115.6 ps in the tracker's oldest-ready pick; the
  planned fixes are in runs/sizing.rst, and the clock tree and later stages have not been run
  at 45 entries;
- the project's own scripts for the scan shift simulation, SLVT share, utilization and port
  skew at the final layout, and the clock-slew measurement, are not written yet;
- the RTL is not frozen, so the outline still follows the synthesized area.

## Use

| command | what it does |
|---|---|
| `make ci` (called by `.ci/run`; about 24 minutes on 15 cores, most of it global placement) | signoff `lock,design,bench,mutants,coverage`, the flow through global placement with its checks, the early sign-off and the floorplan check; prints `N passed, N failed` |
| `make model` | the two Murphi models (outside CI; installs rumur) |
| `make bench` | the testbench on Verilator |
| `make place` | synthesis through detailed placement |
| `make cts route eco final gds` | the later stages |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC under `build/handoff/` |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/doris_ido.toml` |

`build/` is the build folder. The flow uses 8 threads for repeatable results.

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
