#!/usr/bin/env python3
"""Spare cells of later stages against the first DEF that holds them.

Usage: spare_stages.py FIRST.def LATER.def...

Prints, for each later DEF, how many spare cells it holds and each one whose master, place, orientation or status
differs from FIRST.def, or that is missing. This is a report for the run record.
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def spares(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    cells[name] = (master, status, int(x), int(y), orient)
    if not inside:
        sys.exit(f"spare stages: no COMPONENTS in {path}")
    return cells


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    first = spares(sys.argv[1])
    if not first:
        sys.exit(f"spare stages: no spare cell in {sys.argv[1]}")
    masters = {}
    for master, *_ in first.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"{sys.argv[1]}: {len(first)} spare cells, " + ", ".join(f"{n} {m}" for m, n in sorted(masters.items())))
    for path in sys.argv[2:]:
        later = spares(path)
        changed = [name for name in first if later.get(name) != first[name]]
        added = [name for name in later if name not in first]
        print(f"{path}: {len(later)} spare cells, {len(changed)} differ or missing, {len(added)} new")
        for name in changed:
            print(f"  {name}: {first[name]} -> {later.get(name, 'missing')}")
        for name in added:
            print(f"  {name}: new {later[name]}")


if __name__ == "__main__":
    main()
