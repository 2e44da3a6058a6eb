#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

SHAPE = re.compile(r"256x256")


def netlist_cells(path):
    text = re.sub(r"//.*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        master, instance = match.groups()
        if master != "module":
            yield instance, master


def def_cells(path):
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", path.read_text(), re.M | re.S)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(0) if section else "", re.M):
        yield match.groups()


def odb_cells(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    for instance in database.getChip().getBlock().getInsts():
        yield instance.getName(), instance.getMaster().getName()


def main():
    parser = argparse.ArgumentParser(description="fail on any 256x256 macro instance")
    parser.add_argument("--kit-list", type=Path, help="macros.json of memory_list.py, for the names it left out")
    parser.add_argument("files", type=Path, nargs="+", help=".v or .def; .odb under openroad -python")
    args = parser.parse_args()

    withdrawn = set()
    if args.kit_list:
        withdrawn = set(json.loads(args.kit_list.read_text())["left_out"])

    readers = {".v": netlist_cells, ".def": def_cells, ".odb": odb_cells}
    found = 0
    for path in args.files:
        if path.suffix not in readers or not path.exists():
            sys.exit(f"check_no_256x256: can't read {path}")
        cells = 0
        for instance, master in readers[path.suffix](path):
            cells += 1
            if SHAPE.search(master) or master in withdrawn:
                print(f"{path}: {instance} is a {master}")
                found += 1
        if cells == 0:
            sys.exit(f"check_no_256x256: {path} holds no cells")
        print(f"check_no_256x256: {path}: {cells} instances read")
    if found:
        sys.exit(f"check_no_256x256: {found} withdrawn macro instances")


if __name__ == "__main__":
    main()
