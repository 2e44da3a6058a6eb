#!/usr/bin/env python3
"""Fail a route stage whose detailed route left violations.

The detailed router stops at its iteration limit without an error, so the detailed-route stage
and the first ECO could save a database that still has violations. This reads the report that
each writes with `detailed_route -output_drc` (empty when the route is clean) and exits 1 when
the report is missing or holds a violation or a line it cannot parse.

Usage: route_left.py STAGE REPORT
"""
import re
import sys

ENTRY = (
    re.compile(r"violation type: \S.*"),
    re.compile(r"\tsrcs:( \S+)*"),
    re.compile(r"\tbbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\) on Layer \S+"),
)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    stage, report = sys.argv[1:]
    try:
        with open(report) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"route_left: {stage}: no route report ({error})")
        return 1
    violations = 0
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if not any(pattern.fullmatch(line) for pattern in ENTRY):
            print(f"route_left: {stage}: {report} line {number} not understood: {line!r}")
            return 1
        violations += line.startswith("violation type:")
    if violations:
        print(f"route_left: {stage}: {violations} violations left after the route ({report})")
        return 1
    print(f"route_left: {stage}: no violation left after the route")
    return 0


if __name__ == "__main__":
    sys.exit(main())
