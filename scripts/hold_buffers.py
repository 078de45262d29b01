#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

# The router's hold repair names every buffer it inserts hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")


BANDS = ("west", "east", "south", "north", "channel")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def lef_dimensions(paths):
    dimensions = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise netlist.NetlistError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.DOTALL | re.MULTILINE):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if size:
                dimensions[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return dimensions


# {name: (master, placed, box in um)} of every placed component
def def_locations(path, dimensions):
    locations = {}
    units = None
    try:
        with open(path) as handle:
            inside = False
            pending = ""
            for line in handle:
                stripped = line.strip()
                if units is None:
                    match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", stripped)
                    if match:
                        units = float(match.group(1))
                if stripped.startswith("COMPONENTS"):
                    inside = True
                    continue
                if stripped.startswith("END COMPONENTS"):
                    break
                if not inside:
                    continue
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = PLACEMENT.match(pending.strip())
                pending = ""
                if not match:
                    continue
                name, master, x, y, orientation = match.groups()
                if units is None:
                    raise netlist.NetlistError(f"{path}: no distance units before the components")
                if master not in dimensions:
                    continue
                width, height = dimensions[master]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left = int(x) / units
                bottom = int(y) / units
                locations[name.replace("\\", "")] = (master, True, (left, bottom, left + width, bottom + height))
    except OSError as error:
        raise netlist.NetlistError(f"cannot read {path}: {error.strerror}")
    return locations


# A cell belongs to the band beyond the macros' outer edges that holds its centre, and to the channels otherwise.
def band_finder(macros):
    west = min(box[0] for box in macros)
    south = min(box[1] for box in macros)
    east = max(box[2] for box in macros)
    north = max(box[3] for box in macros)

    def band_of(box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if x <= west:
            return "west"
        if x >= east:
            return "east"
        if y <= south:
            return "south"
        if y >= north:
            return "north"
        return "channel"
    return band_of


def main():
    parser = argparse.ArgumentParser(description="area of hold buffers at one level")
    parser.add_argument("level")
    parser.add_argument("layout", help="DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF giving the cell sizes")
    parser.add_argument("--macro", action="append", default=[], help="hardened block, left out of the area")
    parser.add_argument("--max-percent", type=float, required=True)
    parser.add_argument("--bands", action="store_true",
                        help="also count the hold buffers in each band around the macros and in the channels")
    arguments = parser.parse_args()

    try:
        components = netlist.def_components(arguments.layout)
        sizes = netlist.lef_sizes(arguments.lef)
    except netlist.NetlistError as error:
        print(f"hold_buffers {arguments.level}: FAIL {error}")
        return 1

    locations = {}
    if arguments.bands:
        try:
            locations = def_locations(arguments.layout, lef_dimensions(arguments.lef))
        except netlist.NetlistError as error:
            print(f"hold_buffers {arguments.level}: FAIL {error}")
            return 1
        macros = [box for master, placed, box in locations.values() if master in arguments.macro]
        if not macros:
            print(f"hold_buffers {arguments.level}: FAIL no placed macro with a size in the LEF files to take the bands from")
            return 1
        band_of = band_finder(macros)
        band_count = dict.fromkeys(BANDS, 0)
        band_area = dict.fromkeys(BANDS, 0.0)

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
            if arguments.bands:
                if name not in locations:
                    print(f"hold_buffers {arguments.level}: FAIL {name} is not placed")
                    failures += 1
                    continue
                band = band_of(locations[name][2])
                band_count[band] += 1
                band_area[band] += sizes[master]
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
    if arguments.bands:
        for band in BANDS:
            print(f"hold_buffers {arguments.level}: band {band} {band_count[band]} hold buffers, "
                  f"{band_area[band]:.2f} um2, {100.0 * band_area[band] / total_area:.2f}% of cell area")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
