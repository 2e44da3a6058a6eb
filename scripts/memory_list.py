#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from pathlib import Path

# the memory release withdraws the 256x256 shape
WITHDRAWN_SHAPES = {(256, 256)}

# the kit has one typical view per macro: it stands at both corners, and the SDC derates it
CORNERS = ("WC", "BC")


def lef_macros(path):
    text = path.read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            continue
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        pins = re.findall(r"^\s*PIN\s+(\S+)", body, re.M)
        yield name, (float(size.group(1)), float(size.group(2))), pins


def shape(pins):
    def width(bases):
        return sum(1 for pin in pins if pin.split("[")[0] in bases)

    address_bits = width({"addr_in", "raddr_in"})
    data_bits = width({"rd_out", "rdata_out"})
    return 2 ** address_bits, data_bits


def kit_macros(kit):
    macros = {}
    for lef in sorted((kit / "lef").glob("*.lef")):
        for name, size, pins in lef_macros(lef):
            words, bits = shape(pins)
            if words <= 1 or bits == 0:
                continue
            liberty = kit / "lib" / "NLDM" / f"{name}.lib"
            gds = [p for p in (kit / "gds" / f"{name}.gds", kit / "gds" / f"{name}.gds.gz") if p.exists()]
            macros[name] = {
                "lef": str(lef),
                "liberty": {corner: str(liberty) for corner in CORNERS} if liberty.exists() else {},
                "gds": str(gds[0]) if gds else "",
                "words": words,
                "bits": bits,
                "size_um": list(size),
                "withdrawn": (words, bits) in WITHDRAWN_SHAPES,
            }
    return macros


def main():
    parser = argparse.ArgumentParser(description="macro list from the installed kit, without 256x256")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--mk", type=Path, required=True)
    parser.add_argument("--json", type=Path, required=True)
    args = parser.parse_args()

    if not (args.kit / "lef").is_dir():
        sys.exit(f"memory_list: no kit at {args.kit}")
    macros = kit_macros(args.kit)
    usable = {name: view for name, view in macros.items() if not view["withdrawn"]}
    withdrawn = sorted(name for name, view in macros.items() if view["withdrawn"])

    wanted = json.loads(args.design.read_text())["macros"]
    errors = []
    for name in wanted:
        if name in withdrawn:
            errors.append(f"{name} is a withdrawn 256x256 macro")
        elif name not in usable:
            errors.append(f"{name} is not in the kit")
        elif not usable[name]["liberty"]:
            errors.append(f"{name} has no Liberty view in the kit")
    if errors:
        sys.exit("memory_list: " + "; ".join(errors))

    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps({"kit": str(args.kit), "left_out": withdrawn,
                                     "macros": usable, "design": wanted}, indent=2) + "\n")

    lines = [f"# written by scripts/memory_list.py from {args.kit}",
             f"# left out: {' '.join(withdrawn) or 'none'}",
             f"MACRO_NAMES := {' '.join(wanted)}",
             f"MACRO_LEFS := {' '.join(usable[name]['lef'] for name in wanted)}"]
    for corner in CORNERS:
        lines.append(f"MACRO_LIBS_{corner} := {' '.join(usable[name]['liberty'][corner] for name in wanted)}")
    lines.append(f"MACRO_GDS := {' '.join(usable[name]['gds'] for name in wanted if usable[name]['gds'])}")
    text = "\n".join(lines) + "\n"

    # rewrite only on change, so that make sees no new date
    if not args.mk.exists() or args.mk.read_text() != text:
        args.mk.write_text(text)
    print(f"memory_list: {len(wanted)} macros used, {len(usable)} in the kit, left out: {' '.join(withdrawn)}")


if __name__ == "__main__":
    main()
