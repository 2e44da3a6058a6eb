#!/usr/bin/env python3
"""Compare the global-route estimate with the extracted wires on the same setup paths."""
import argparse
import re
import sys


def read_report(path):
    paths, nets = {}, {}
    tag = net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "PATH":
                tag = words[1]
                paths[tag] = {"slack": float(words[2]), "start": words[3], "end": words[4], "points": []}
            elif words[0] == "POINT":
                paths[tag]["points"].append((words[1], words[2], float(words[3]), words[4] if len(words) > 4 else ""))
            elif words[0] == "NET":
                net = words[1]
                nets[net] = {}
            elif net:
                match = re.match(r"\s*(Pin|Wire) capacitance:\s*([0-9.e+]+)(?:-([0-9.e+]+))?", line)
                if match:
                    nets[net][match.group(1)] = float(match.group(3) or match.group(2))
    if not paths or not nets:
        sys.exit(f"correlate: no paths or nets in {path}")
    return paths, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted")
    parser.add_argument("estimate")
    parser.add_argument("--rows", type=int, default=10)
    args = parser.parse_args()
    extracted, extracted_nets = read_report(args.extracted)
    estimate, estimate_nets = read_report(args.estimate)

    wire = [0.0, 0.0]
    cell = [0.0, 0.0]
    compared = 0
    print(f"{'path':>4} {'extracted':>10} {'estimate':>9} {'gap':>7}  start -> end (ps)")
    gaps = []
    for tag, path in extracted.items():
        other = estimate.get(tag)
        if other is None or len(other["points"]) != len(path["points"]):
            sys.exit(f"correlate: path {tag} not found on the estimate")
        compared += 1
        gaps.append(path["slack"] - other["slack"])
        if int(tag) <= args.rows:
            print(f"{tag:>4} {path['slack']:10.1f} {other['slack']:9.1f} {path['slack'] - other['slack']:7.1f}  "
                  f"{path['start']} -> {path['end']}")
        for index in range(1, len(path["points"])):
            extracted_step = path["points"][index][2] - path["points"][index - 1][2]
            estimate_step = other["points"][index][2] - other["points"][index - 1][2]
            total = wire if path["points"][index][1] == "input" else cell
            total[0] += extracted_step
            total[1] += estimate_step

    capacitance = [0.0, 0.0]
    for net, values in extracted_nets.items():
        if "Wire" in values and "Wire" in estimate_nets.get(net, {}):
            capacitance[0] += values["Wire"]
            capacitance[1] += estimate_nets[net]["Wire"]
    print(f"paths {compared}, slack gap (extracted less estimate) mean {sum(gaps) / len(gaps):.1f} ps, "
          f"worst {min(gaps):.1f} ps")
    print(f"wire capacitance on their nets: extracted {capacitance[0]:.0f} fF, estimate {capacitance[1]:.0f} fF, "
          f"ratio {capacitance[0] / capacitance[1]:.2f}")
    print(f"wire delay: ratio {wire[0] / wire[1]:.2f}; cell delay: ratio {cell[0] / cell[1]:.2f}")


if __name__ == "__main__":
    main()
