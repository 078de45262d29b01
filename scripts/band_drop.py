#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(?P<volts>\S+)\s*V\s*$")
REGIONS = ("west", "east", "south", "north", "channel", "tiles")
# The north band holds only the ties of the north edge and may have no rows, so no node.
OPTIONAL = ("north",)


class DropError(Exception):
    pass


def tile_boxes(def_path, master, width, height):
    units = None
    boxes = []
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            match = COMPONENT.match(line)
            if match and match.group(2) == master:
                if units is None:
                    raise DropError(f"{def_path}: a component comes before UNITS")
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise DropError(f"{def_path} places no {master}")
    return boxes


def supply(folder):
    path = os.path.join(folder, "ir", "VDD.log")
    with open(path) as handle:
        for line in handle:
            match = SUPPLY.match(line.strip())
            if match:
                return float(match["volts"])
    raise DropError(f"{path} gives no supply voltage")


def region_of(x, y, edges, boxes):
    west, east, south, north = edges
    if x <= west:
        return "west"
    if x >= east:
        return "east"
    if y <= south:
        return "south"
    if y >= north:
        return "north"
    for x0, y0, x1, y1 in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "tiles"
    return "channel"


def main():
    parser = argparse.ArgumentParser(description="worst static drop in each band of the cluster, from a sign-off run")
    parser.add_argument("folder", help="the sign-off output folder (its ir/NET.voltage.csv)")
    parser.add_argument("--def", dest="layout", required=True, help="the cluster's DEF, for the tiles' places")
    parser.add_argument("--tile-size", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--limit-percent", type=float, required=True)
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()

    failures = 0
    try:
        nominal = supply(arguments.folder)
        boxes = tile_boxes(arguments.layout, "cgra_tile", *arguments.tile_size)
        edges = (min(box[0] for box in boxes), max(box[2] for box in boxes), min(box[1] for box in boxes),
                 max(box[3] for box in boxes))
        for net in ("VDD", "VSS"):
            path = os.path.join(arguments.folder, "ir", f"{net}.voltage.csv")
            if not os.path.isfile(path):
                raise DropError(f"{path} does not exist")
            worst = {}
            counts = dict.fromkeys(REGIONS, 0)
            with open(path, newline="") as handle:
                rows = csv.reader(handle)
                header = [field.strip() for field in next(rows, [])]
                if any(column not in header for column in COLUMNS):
                    raise DropError(f"{path} line 1: not the columns {', '.join(COLUMNS)}")
                where = [header.index(column) for column in COLUMNS]
                for number, row in enumerate(rows, 2):
                    try:
                        x, y, volts = (float(row[index]) for index in where[1:])
                    except (ValueError, IndexError):
                        raise DropError(f"{path} line {number}: cannot read {row!r}") from None
                    drop = (nominal - volts if net == "VDD" else volts) / nominal * 100.0
                    region = region_of(x, y, edges, boxes)
                    counts[region] += 1
                    if region not in worst or drop > worst[region][0]:
                        worst[region] = (drop, x, y)
            for region in REGIONS:
                if region not in worst:
                    if region in OPTIONAL:
                        print(f"band_drop {arguments.name} {net} {region}: no node, the band has no cells")
                        continue
                    print(f"band_drop {arguments.name} {net} {region}: FAIL no node")
                    failures += 1
                    continue
                drop, x, y = worst[region]
                verdict = "pass" if drop <= arguments.limit_percent else "FAIL"
                if verdict != "pass":
                    failures += 1
                print(f"band_drop {arguments.name} {net} {region}: {verdict} worst {drop:.3f}% at ({x:.2f}, {y:.2f}) "
                      f"um, {counts[region]} nodes, limit {arguments.limit_percent:g}%")
    except (DropError, OSError) as error:
        print(f"band_drop {arguments.name}: FAIL {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
