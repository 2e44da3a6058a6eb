#!/usr/bin/env python3

import math
import re
import sys

from unit_cells import unit_rows

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def setting(text, name):
    return float(re.search(rf"^set\s+{name}\s+(\S+)", text, re.M).group(1))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: outline.py SETTINGS NETLIST LEF... > outline.tcl")
    settings = open(sys.argv[1]).read()
    utilization = setting(settings, "core_utilization")
    aspect_ratio = setting(settings, "core_aspect_ratio")

    rows = unit_rows(sys.argv[2], sys.argv[3:])
    cell_area = sum(counts["area"] for _, _, counts in rows)
    macro_area = sum(counts["macro_area"] for _, _, counts in rows)

    # width to height is the aspect ratio; both are rounded up to whole sites and rows
    core_area = (cell_area + macro_area) / utilization
    width = math.ceil(math.sqrt(core_area * aspect_ratio) / SITE_WIDTH) * SITE_WIDTH
    height = math.ceil(core_area / width / ROW_HEIGHT) * ROW_HEIGHT

    print(f"# written by scripts/outline.py from {sys.argv[2]}")
    print(f"# cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, at {utilization:.0%}")
    print(f"set core_width {width:.3f}")
    print(f"set core_height {height:.3f}")


if __name__ == "__main__":
    main()
