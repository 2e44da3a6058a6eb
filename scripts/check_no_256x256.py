#!/usr/bin/env python3

import argparse
import json
import re
import struct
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


# GDSII record types: ENDLIB, STRNAME, SREF and AREF, SNAME
GDS_END, GDS_NAME, GDS_REFERENCES, GDS_REFERENCE_NAME = 0x04, 0x06, (0x0A, 0x0B), 0x12


def gds_cells(path):
    data = path.read_bytes()
    if data[2:4] != b"\x00\x02":
        sys.exit(f"check_no_256x256: {path} is not a GDSII stream")
    structure = None
    in_reference = False
    offset = 0
    while True:
        if offset + 4 > len(data):
            sys.exit(f"check_no_256x256: {path} ends without ENDLIB")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            sys.exit(f"check_no_256x256: {path}: broken record at byte {offset}")
        if kind == GDS_END:
            return
        if kind == GDS_NAME:
            structure = data[offset + 4:offset + length].rstrip(b"\0").decode()
            yield f"cell {structure}", structure
        elif kind in GDS_REFERENCES:
            in_reference = True
        elif kind == GDS_REFERENCE_NAME and in_reference:
            yield f"a reference in {structure}", data[offset + 4:offset + length].rstrip(b"\0").decode()
            in_reference = False
        offset += length


def odb_cells(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    for instance in database.getChip().getBlock().getInsts():
        yield instance.getName(), instance.getMaster().getName()


def main():
    parser = argparse.ArgumentParser(description="fail on any 256x256 macro instance")
    parser.add_argument("--kit-list", type=Path, help="macros.json of memory_list.py, for the names it left out")
    parser.add_argument("files", type=Path, nargs="+", help=".v, .def or .gds; .odb under openroad -python")
    args = parser.parse_args()

    withdrawn = set()
    if args.kit_list:
        withdrawn = set(json.loads(args.kit_list.read_text())["left_out"])

    readers = {".v": netlist_cells, ".def": def_cells, ".gds": gds_cells, ".odb": odb_cells}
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
