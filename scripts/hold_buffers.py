#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

# The router's hold repair names every buffer it inserts hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")


def main():
    parser = argparse.ArgumentParser(description="area of hold buffers at one level")
    parser.add_argument("level")
    parser.add_argument("layout", help="DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF giving the cell sizes")
    parser.add_argument("--macro", action="append", default=[], help="hardened block, left out of the area")
    parser.add_argument("--max-percent", type=float, required=True)
    arguments = parser.parse_args()

    try:
        components = netlist.def_components(arguments.layout)
        sizes = netlist.lef_sizes(arguments.lef)
    except netlist.NetlistError as error:
        print(f"hold_buffers {arguments.level}: FAIL {error}")
        return 1

    failures = 0
    total_area = 0.0
    hold_area = 0.0
    hold_count = 0
    missing = set()
    for name, master, placed in components:
        if master in arguments.macro or netlist.is_physical(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        total_area += sizes[master]
        if HOLD_NAME.match(name.split("/")[-1]):
            if not BUFFER_MASTER.match(master):
                print(f"hold_buffers {arguments.level}: FAIL {name} is named as a hold buffer but is a {master}")
                failures += 1
            hold_area += sizes[master]
            hold_count += 1
    for master in sorted(missing):
        print(f"hold_buffers {arguments.level}: FAIL no size for cell {master} in the LEF files")
        failures += 1
    if total_area == 0.0:
        print(f"hold_buffers {arguments.level}: FAIL no standard cells in {arguments.layout}")
        return 1

    share = 100.0 * hold_area / total_area
    print(f"hold_buffers {arguments.level}: {hold_count} hold buffers, {hold_area:.2f} um2 of {total_area:.2f} um2")
    verdict = "pass" if share < arguments.max_percent else "FAIL"
    print(f"hold_buffers {arguments.level}: {verdict} {share:.2f}% of cell area, limit under {arguments.max_percent:g}%")
    if verdict != "pass":
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
