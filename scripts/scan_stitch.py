import sys

import odb
from openroad import Design, Tech

CLOCK_PORTS = {"clk": "core_clk", "pclk": "apb_clk"}
PORT_BUFFER = "BUFx2_ASAP7_75t_L"


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# the clock port behind a clock pin, through clock gates and buffers
def clock_of(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getName() in CLOCK_PORTS:
                return CLOCK_PORTS[bterm.getName()]
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif name.startswith(("BUF", "INV", "HB", "CKINV")):
            net = next(i for i in inst.getITerms() if i.isInputSignal()).getNet()
        else:
            return None
    return None


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# a U-shaped order in each stripe, north along its west half and back south along its east half
def stripe_order(flops):
    flops = sorted(flops, key=lambda inst: (location(inst)[0], inst.getName()))
    half = len(flops) // 2
    west = sorted(flops[:half], key=lambda inst: (location(inst)[1], inst.getName()))
    east = sorted(flops[half:], key=lambda inst: (-location(inst)[1], inst.getName()))
    return west + east


def balanced_stripes(flops, count):
    flops = sorted(flops, key=lambda inst: (location(inst)[0], inst.getName()))
    stripes = []
    start = 0
    for index in range(count):
        size = len(flops) // count + (1 if index < len(flops) % count else 0)
        stripes.append(stripe_order(flops[start:start + size]))
        start += size
    return stripes


def remove_dangling(net):
    if net is None or any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
        return
    source = driver(net)
    odb.dbNet_destroy(net)
    if source is not None:
        inst = source.getInst()
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
        odb.dbInst_destroy(inst)
        for input_net in inputs:
            remove_dangling(input_net)


def port_buffer(block, master, port, name):
    buffer = odb.dbInst_create(block, master, name)
    box = port.getBBox()
    buffer.setLocation(min(max(box.xMin(), block.getCoreArea().xMin()), block.getCoreArea().xMax()),
                       max(box.yMin(), block.getCoreArea().yMin()))
    buffer.setPlacementStatus("PLACED")
    return buffer


def stitch(block, master, index, chain):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")

    net = scan_in.getNet() or odb.dbNet_create(block, f"scan_in[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(net)
    buffer = port_buffer(block, master, scan_in, f"scan_in_buffer_{index}")
    buffer.findITerm("A").connect(net)
    previous = odb.dbNet_create(block, f"scan_in_{index}_buffered")
    buffer.findITerm("Y").connect(previous)

    for flop in chain:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()

    # the port was tied low in the netlist
    tied = scan_out.getNet()
    scan_out.disconnect()
    remove_dangling(tied)
    out = odb.dbNet_create(block, f"scan_out[{index}]")
    scan_out.connect(out)
    buffer = port_buffer(block, master, scan_out, f"scan_out_buffer_{index}")
    buffer.findITerm("A").connect(previous)
    buffer.findITerm("Y").connect(out)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: openroad -python -exit scan_stitch.py IN.odb OUT.odb REPORT CORE_CHAINS APB_CHAINS")
    source, target, report = sys.argv[1:4]
    core_chains, apb_chains = int(sys.argv[4]), int(sys.argv[5])
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    master = design.getDb().findMaster(PORT_BUFFER)

    domains = {"core_clk": [], "apb_clk": []}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            clock = clock_of(inst.findITerm("CLK"))
            if clock is None:
                sys.exit(f"scan_stitch: no clock port behind {inst.getName()}")
            if inst.findITerm("SI").getNet() is not None:
                sys.exit(f"scan_stitch: {inst.getName()} is already stitched")
            domains[clock].append(inst)

    # core chains from west to east, then the APB chains
    chains = balanced_stripes(domains["core_clk"], core_chains) + balanced_stripes(domains["apb_clk"], apb_chains)
    clocks = ["core_clk"] * core_chains + ["apb_clk"] * apb_chains
    lines = [f"{'chain':>5} {'clock':<9} {'length':>6}  first / last"]
    for index, (clock, chain) in enumerate(zip(clocks, chains)):
        if not chain:
            sys.exit(f"scan_stitch: chain {index} on {clock} is empty")
        stitch(block, master, index, chain)
        lines.append(f"{index:>5} {clock:<9} {len(chain):>6}  {chain[0].getName()} / {chain[-1].getName()}")
    design.evalTclString("global_connect")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    design.writeDb(target)


if __name__ == "__main__":
    main()
