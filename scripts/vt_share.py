#!/usr/bin/env python3
import argparse
import sys

import netlist


def cell_masters(path, top):
    if path.endswith(".def"):
        return [master for name, master, placed in netlist.def_components(path)]
    modules = netlist.read_netlist(path)
    if top not in modules:
        raise netlist.NetlistError(f"{path} has no module {top}")
    return [instance.master for instance in modules[top].instances]


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells at one level")
    parser.add_argument("level")
    parser.add_argument("design", help="netlist (.v) or layout (.def) of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--macro", action="append", default=[], help="hardened block, left out of the count")
    parser.add_argument("--max-percent", type=float, required=True)
    arguments = parser.parse_args()

    try:
        masters = cell_masters(arguments.design, arguments.top)
    except netlist.NetlistError as error:
        print(f"vt_share {arguments.level}: FAIL {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = set()
    for master in masters:
        if master in arguments.macro or netlist.is_physical(master):
            continue
        threshold = netlist.cell_threshold(master)
        if threshold not in counts:
            unknown.add(master)
            continue
        counts[threshold] += 1
    total = sum(counts.values())

    failures = 0
    for master in sorted(unknown):
        print(f"vt_share {arguments.level}: FAIL cell {master} is neither a kit cell nor a listed macro")
        failures += 1
    if total == 0:
        print(f"vt_share {arguments.level}: FAIL no standard cells in {arguments.design}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"vt_share {arguments.level}: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    verdict = "pass" if share <= arguments.max_percent else "FAIL"
    print(f"vt_share {arguments.level}: {verdict} SLVT {share:.1f}% of cells, limit {arguments.max_percent:g}%")
    if verdict != "pass":
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
