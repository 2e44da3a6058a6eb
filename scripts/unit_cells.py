#!/usr/bin/env python3

import re
import sys
from collections import Counter, defaultdict

NOT_LOGIC = re.compile(r"^(BUF|HB\d|TIEHI|TIELO)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def cells(body):
    return re.findall(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S)


def module_bodies(netlist):
    text = re.sub(r"\(\*.*?\*\)", "", open(netlist).read(), flags=re.S)
    return {match.group(1).lstrip("\\"): match.group(2)
            for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(.*?;(.*?)^endmodule", text, re.M | re.S)}


def modules(netlist):
    return {name: [(master, instance) for master, instance, _ in cells(body)]
            for name, body in module_bodies(netlist).items()}


def unit_name(module):
    return module.split("$")[0]


def tally(design, sizes, module, counts):
    for master, _ in design[module]:
        master = master.lstrip("\\")
        if master in design:
            tally(design, sizes, master, counts)
        elif sizes.get(master, 0.0) > 50:
            counts["macros"] += 1
            counts["macro_area"] += sizes[master]
        else:
            counts["cells"] += 1
            counts["area"] += sizes.get(master, 0.0)
            counts["flops"] += 1 if FLOP.match(master) else 0
            counts["logic"] += 0 if NOT_LOGIC.match(master) else 1
    return counts


def unit_rows(netlist, lefs, top="doris_ido"):
    sizes = cell_sizes(lefs)
    design = modules(netlist)
    rows = []
    for master, instance in design[top]:
        master = master.lstrip("\\")
        if master in design:
            rows.append((unit_name(master), instance.lstrip("\\"), tally(design, sizes, master, Counter())))
    glue = {top: [cell for cell in design[top] if cell[0].lstrip("\\") not in design]}
    rows.append(("(top level)", "", tally(glue, sizes, top, Counter())))
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: unit_cells.py HIERARCHICAL_NETLIST LEF...")
    rows = unit_rows(sys.argv[1], sys.argv[2:])

    by_unit = defaultdict(Counter)
    for unit, _, counts in rows:
        by_unit[unit].update(counts)

    print(f"{'unit':<16} {'logic cells':>11} {'all cells':>9} {'flip-flops':>10} {'area um2':>9} {'macros':>6}")
    total = Counter()
    for unit in sorted(by_unit, key=lambda name: -by_unit[name]["logic"]):
        counts = by_unit[unit]
        total.update(counts)
        print(f"{unit:<16} {counts['logic']:>11} {counts['cells']:>9} {counts['flops']:>10} "
              f"{counts['area']:>9.1f} {counts['macros']:>6}")
    print(f"{'total':<16} {total['logic']:>11} {total['cells']:>9} {total['flops']:>10} "
          f"{total['area']:>9.1f} {total['macros']:>6}")
    print("logic cells exclude buffers and tie cells; area is the standard cells' outline area")


if __name__ == "__main__":
    main()
