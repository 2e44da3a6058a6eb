#!/usr/bin/env python3
"""Replace the named nets of one SPEF file by the same nets of another with the same name map."""
import sys


def read_spef(path):
    head, nets, order = [], {}, []
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                current = line.split()[1]
                nets[current] = []
                order.append(current)
            if current is None:
                head.append(line)
            else:
                nets[current].append(line)
    return head, nets, order


def name_map(head):
    names = {}
    inside = False
    for line in head:
        if line.startswith("*NAME_MAP"):
            inside = True
        elif inside and line.startswith("*") and len(line.split()) == 2:
            key, value = line.split()
            names[key] = value.replace("\\", "")
        elif inside and line.startswith("*") and not line.startswith("*PORTS"):
            inside = False
    return names


def main():
    base_path, donor_path, names_path, target = sys.argv[1:5]
    wanted = {name.replace("\\", "") for name in open(names_path).read().split()}
    base_head, base_nets, order = read_spef(base_path)
    donor_head, donor_nets, _ = read_spef(donor_path)
    names = name_map(base_head)
    if names != name_map(donor_head):
        sys.exit(f"spef_merge: {base_path} and {donor_path} have different name maps")
    replaced = 0
    with open(target, "w") as out:
        out.writelines(base_head)
        for key in order:
            if names.get(key, key).replace("\\", "") in wanted and key in donor_nets:
                out.writelines(donor_nets[key])
                replaced += 1
            else:
                out.writelines(base_nets[key])
    if replaced == 0:
        sys.exit(f"spef_merge: none of the {len(wanted)} nets found in {base_path}")
    print(f"spef_merge: {replaced} of {len(wanted)} nets taken from {donor_path}")


if __name__ == "__main__":
    main()
