import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).parent))
from unit_cells import cells, module_bodies  # noqa: E402

SYNCHRONIZER = "sync_cell"
RESET_SYNCHRONIZER = "reset_sync"
FLOP = re.compile(r"^(DFFHQN|DFFHQ)x(\d)_ASAP7_75t_(L|R|SL)$")


def plain(name):
    return name.replace("\\", "").strip()


# synchronizers' first stages (fed straight from the cell's input) and reset synchronizers
def unscanned(netlist, top="doris_ido"):
    bodies = module_bodies(netlist)
    found = set()

    def walk(module, prefix):
        base = module.split("$")[0]
        body = bodies[module]
        inputs = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", body, re.M))
        for master, instance, connections in cells(body):
            master, instance = plain(master), plain(instance)
            if master in bodies:
                walk(master, f"{prefix}{instance}/")
                continue
            if not master.startswith(("DFF", "ASYNC", "SDF")):
                continue
            data = re.search(r"\.D\(\s*(\\?\S+?)\s*\)", connections)
            first_stage = base == SYNCHRONIZER and data and plain(data.group(1)) in inputs
            if first_stage or base == RESET_SYNCHRONIZER:
                found.add(prefix + instance)

    walk(top, "")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python -exit scan_insert.py IN.odb HIERARCHICAL_NETLIST OUT.odb")
    source, netlist, target = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    database = design.getDb()

    keep = unscanned(netlist)
    scan_enable = block.findBTerm("scan_enable").getNet()

    swapped = kept = 0
    unscannable = []
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        name = inst.getName()
        if not master.isSequential() or master.isBlock() or master.getName().startswith("ICG"):
            continue
        if plain(name) in keep:
            kept += 1
            continue
        match = FLOP.match(master.getName())
        if not match:
            unscannable.append(f"{name} ({master.getName()})")
            continue

        kind, drive, vt = match.groups()
        scan_master = database.findMaster(f"SDFHx{max(int(drive), 1)}_ASAP7_75t_{vt}")
        scan = odb.dbInst_create(block, scan_master, f"{name}_scan")
        for pin in ("D", "CLK"):
            scan.findITerm(pin).connect(inst.findITerm(pin).getNet())
        scan.findITerm("SE").connect(scan_enable)

        # SDFH has only QN, so a Q flip-flop gets an inverter after it to keep its output's sense
        if kind == "DFFHQN":
            scan.findITerm("QN").connect(inst.findITerm("QN").getNet())
        else:
            inverted = odb.dbNet_create(block, f"{name}_qn")
            scan.findITerm("QN").connect(inverted)
            restore = odb.dbInst_create(block, database.findMaster(f"INVx2_ASAP7_75t_{vt}"), f"{name}_q")
            restore.findITerm("A").connect(inverted)
            restore.findITerm("Y").connect(inst.findITerm("Q").getNet())

        odb.dbInst_destroy(inst)
        scan.rename(name)
        swapped += 1

    if len(keep) != kept:
        sys.exit(f"scan_insert: {len(keep)} synchronizer flip-flops in the netlist, {kept} in the database")
    if unscannable:
        sys.exit("scan_insert: no scan twin for " + ", ".join(unscannable[:20]))
    print(f"scan_insert: {swapped} flip-flops swapped, {kept} synchronizer flip-flops left unscanned")
    design.writeDb(target)


if __name__ == "__main__":
    main()
