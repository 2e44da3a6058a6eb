# Doris-IDO

Doris-IDO is the inbound ID-based-ordering posted-write block of one x16 Gen4 PCIe root port.
It takes posted memory-write TLPs from the PCIe controller, keeps each stream's writes (requester
ID and PASID) in order, lets writes of different streams pass each other, and writes them to the
I/O fabric over AXI4, one 64-byte beat a cycle in each direction. It is one flat level on ASAP7
at 800 MHz: about 47,000 logic cells, a 48-entry write tracker with dependency and age
matrices, and 14 SRAM macros, of which eight fakeram_256x128 form the 32 KB payload buffer.

![placed layout](runs/placed_a1a2f06.png)

The design is **not signed off**. See "Closed and open" below.

## Targets and results

Figures come from the runs named in `runs/README.md`, on RTL commit a1a2f06 unless the row
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS | SS WNS -87.6 ps after placement, -182.5 ps after the clock tree | trial-a1a2f06 |
| idle issue latency | at most 12 cycles | 9 cycles | bench, workload |
| 64-byte line rate | 100% | 100% | bench, workload |
| 256-byte line rate | 100% | 100% | bench, workload |
| standard cells | about 48,000 (ceiling 96,000) | 46,920 logic cells, 50,981 in all after synthesis | synthesis, a1a2f06 |
| SLVT share | at most 35% of instances | 17.0% after placement (55daef1 placement) | placement |
| utilization | 52% at the start | 52.0% from the synthesized area; 55.8% after placement | placement |
| no 256x256 macro | none in any netlist | none (checked after every stage) | every stage |
| IR drop | 3% per rail | not measured yet | |
| hold at SS and FF | met | +24.0 ps SS, +7.8 ps FF after the clock tree (ideal parasitics) | trial-a1a2f06 |

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the Murphi models of the messages
and of the pipelines (`make model`), the Python reference model, the RTL of every unit at full
size, the testbench (ten runs, all passing, with the three workload figures), line coverage and
branch coverage (signoff `coverage` passes), the flow through detailed placement with scan and
its CI checks, and the early sign-off on the placed database (SIGNOFF PARTIAL, nothing failed).

Open, each listed with its figure in `signoff/pending` or `tb/pending`:
- setup timing at SS: the allocation row broadcast in the tracker misses by about 90 ps after
  placement; an RTL change that moves the broadcast behind a register is planned;
- mutants: 25 of 30 caught (bar 26 of 30);
- routing, GDS and the whole sign-off run have not yet been completed;
- the RTL is not frozen, so the outline still follows the synthesized area.

## Use

| command | what it does |
|---|---|
| `make ci` (called by `.ci/run`) | signoff `lock,design,bench,mutants,coverage`, the flow through global placement with its checks, the early sign-off and the floorplan check; prints `N passed, N failed` |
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
