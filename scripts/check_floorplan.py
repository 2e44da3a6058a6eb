import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).parent))
from scan_insert import plain, unscanned  # noqa: E402
from scan_stitch import clock_of  # noqa: E402
from unit_cells import unit_rows  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"check_floorplan: FAIL {message}")


# scan inputs and ports that a net reaches, through buffers
def reached(net):
    flops, ports = [], []
    if net is None:
        return flops, ports
    ports += [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            flops.append(inst)
        elif inst.getMaster().getName().startswith(("BUF", "HB")):
            more_flops, more_ports = reached(inst.findITerm("Y").getNet())
            flops += more_flops
            ports += more_ports
    return flops, ports


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: openroad -python -exit check_floorplan.py PLACED.odb SYNTH.v LEF...")
    placed, netlist, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    tech = Tech()
    design = Design(tech)
    design.readDb(placed)
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()

    project = Path(os.environ.get("PROJECT", "."))
    design.evalTclString(f"source {project / 'flow' / 'settings.tcl'}")

    def setting(name):
        value = design.evalTclString(f"set {name}")
        return float(value) if re.fullmatch(r"[-\d.]+", value) else value.split()

    def um(value):
        return value / micron

    core = block.getCoreArea()
    die = block.getDieArea()
    width, height = um(core.dx()), um(core.dy())

    # outline and utilization
    rows = unit_rows(netlist, lefs)
    synthesized = sum(counts["area"] + counts["macro_area"] for _, _, counts in rows)
    target = setting("core_utilization")
    start = synthesized / (width * height)
    check(abs(width / height - setting("core_aspect_ratio")) < 0.02,
          f"core is {width:.1f} x {height:.1f} um, not {setting('core_aspect_ratio')}:1")
    fixed = project / "flow" / "outline.tcl"
    if fixed.exists():
        outline = dict(re.findall(r"^set\s+(core_width|core_height)\s+(\S+)", fixed.read_text(), re.M))
        check(abs(width - float(outline["core_width"])) < 0.01 and abs(height - float(outline["core_height"])) < 0.01,
              f"core is {width:.2f} x {height:.2f} um, not the outline fixed in {fixed.name}")
    else:
        check(abs(start - target) < 0.01, f"synthesized design fills {start:.1%} of the core, not {target:.0%}")
    # fillers take only what the cells leave, so they are not part of the utilization
    cells = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in block.getInsts()
                if not inst.getMaster().getName().startswith("FILLER"))
    placed_utilization = cells / (width * height)
    check(placed_utilization <= setting("max_placed_utilization"),
          f"placed utilization {placed_utilization:.1%} is over {setting('max_placed_utilization'):.0%}")
    print(f"check_floorplan: core {width:.2f} x {height:.2f} um, synthesized {start:.1%}, placed {placed_utilization:.1%}")

    # macros: payload row at the north edge, small macros at the south corners
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = setting("macro_halo") * micron
    payload = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    check(len(payload) == 8, f"{len(payload)} payload macros, not 8")
    for inst in payload:
        name = inst.getName()
        bank = int(re.search(r"bank\D*(\d+)", name).group(1))
        box = inst.getBBox()
        check(um(core.yMax() - box.yMax()) < 0.1, f"{name} is not flush with the north edge")
        check(inst.getOrient() == ("MY" if bank == 0 else "R0"), f"{name} (bank {bank}) is {inst.getOrient()}")
    if payload:
        west = um(min(inst.getBBox().xMin() for inst in payload) - core.xMin())
        east = um(core.xMax() - max(inst.getBBox().xMax() for inst in payload))
        check(abs(west - setting("west_strip")) < 1.0, f"west strip is {west:.1f} um")
        check(east >= setting("east_strip") - 1.0, f"east strip is {east:.1f} um, under {setting('east_strip')}")
        print(f"check_floorplan: payload row leaves {west:.1f} um west and {east:.1f} um east")
    centre = (core.xMin() + core.xMax()) / 2
    for inst in macros:
        if inst in payload:
            continue
        name, box = inst.getName(), inst.getBBox()
        south_west = re.search(r"tag|alloc", name) is not None
        check(box.yMin() == core.yMin(), f"{name} is not on the south edge")
        check((box.xMax() < centre) == south_west, f"{name} is on the wrong side of the south edge")
        check(inst.getOrient() == ("MY" if south_west else "R0"), f"{name} is {inst.getOrient()}, pins away from its logic")

    # keep-outs: no row, and once legalized no cell, within the halo of a macro
    def near(box, inst):
        other = inst.getBBox()
        return (box.xMin() < other.xMax() + halo and other.xMin() - halo < box.xMax()
                and box.yMin() < other.yMax() + halo and other.yMin() - halo < box.yMax())

    for row in block.getRows():
        check(not any(near(row.getBBox(), inst) for inst in macros), f"row {row.getName()} runs into a macro's halo")
    try:
        legal = design.evalTclString("check_placement") in ("", "0")
    except Exception:
        legal = False
    if not legal:
        print("check_floorplan: cells are not legalized yet, so only the rows are held to the halos")
    else:
        crowded = [inst.getName() for inst in block.getInsts()
                   if not inst.getMaster().isBlock() and any(near(inst.getBBox(), macro) for macro in macros)]
        check(not crowded, f"{len(crowded)} cells inside macro halos, e.g. {crowded[:3]}")

    # pins: side, layer and half of the edge
    row_bottom = min((inst.getBBox().yMin() for inst in payload), default=core.yMax())
    sides = [
        (r"rx_data", "west", "upper"),
        (r"rx_(hdr|pasid|valid|sop|eop|ph_credit|pd_credit)", "west", "lower"),
        (r"axi_w", "east", "upper"),
        (r"axi_(aw|b)", "east", "lower"),
        (r"(clk|pclk|rst_n|presetn|apb_|scan_)", "south", None),
    ]
    layers = {"west": setting("side_pin_layers"), "east": setting("side_pin_layers"),
              "south": setting("south_pin_layers")}
    used = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            check(all(box.getTechLayer().getName() == "M9" for pin in bterm.getBPins() for box in pin.getBoxes()),
                  f"supply pin {name} is not on M9")
            continue
        side, half = next(((side, half) for pattern, side, half in sides if re.match(pattern, name)), (None, None))
        for pin in bterm.getBPins():
            box = pin.getBBox()
            layer = pin.getBoxes()[0].getTechLayer().getName()
            found = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                     else "south" if box.yMin() == die.yMin() else "north")
            check(found == side, f"{name} is on the {found} edge, not the {side}")
            check(layer in layers.get(side, []), f"{name} is on {layer}")
            used[layer] = used.get(layer, 0) + 1
            if half:
                upper = box.yMin() >= row_bottom
                check(upper == (half == "upper"), f"{name} is not on the {half} {side} edge")
    print(f"check_floorplan: signal pins by layer {dict(sorted(used.items()))}")

    # routing layers
    check(block.getMinRoutingLayer() == 2 and block.getMaxRoutingLayer() == 7,
          f"signals may route on layers {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}, not M2 to M7")
    check(setting("min_routing_layer") == ["M2"] and setting("max_routing_layer") == ["M7"],
          "the flow's routing layers are not M2 to M7")

    # scan chains, traced from the ports
    core_chains, apb_chains = int(setting("core_scan_chains")), int(setting("apb_scan_chains"))
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    stitched = set()
    lengths = {"core_clk": [], "apb_clk": []}
    for index in range(core_chains + apb_chains):
        net, chain, clocks = block.findBTerm(f"scan_in[{index}]").getNet(), [], set()
        while True:
            flops, ports = reached(net)
            if not flops:
                break
            check(len(flops) == 1, f"chain {index} forks after {chain[-1].getName() if chain else 'its port'}")
            chain.append(flops[0])
            clocks.add(clock_of(flops[0].findITerm("CLK")))
            net = flops[0].findITerm("QN").getNet()
        check(chain and f"scan_out[{index}]" in ports,
              f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        expected = "core_clk" if index < core_chains else "apb_clk"
        check(clocks == {expected}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {expected} alone")
        lengths[expected].append(len(chain))
        stitched.update(inst.getName() for inst in chain)
    check(stitched == scan_flops, f"{len(scan_flops - stitched)} scan flip-flops are on no chain")
    synchronizers = unscanned(netlist)
    scanned = [name for name in stitched if plain(name) in synchronizers]
    check(not scanned, f"synchronizer flip-flops on a chain: {scanned[:3]}")
    core_lengths = lengths["core_clk"]
    check(core_lengths and max(core_lengths) - min(core_lengths) <= 1, f"core chains are unbalanced: {core_lengths}")
    print(f"check_floorplan: {len(core_lengths)} core chains of {min(core_lengths, default=0)} to "
          f"{max(core_lengths, default=0)}, APB chains {lengths['apb_clk']}")

    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failures")
    print("check_floorplan: floorplan and scan targets met")


if __name__ == "__main__":
    main()
