#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import zlib

import numpy

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
CORNER = re.compile(r"corner (?P<corner>\S+)$")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(?P<volts>\S+)\s*V\s*$")
LIMIT = re.compile(r"\(at most (?P<limit>[\d.]+)\)")

# viridis at ten steps, low drop to high
SCALE = ("440154", "482878", "3e4989", "31688e", "26828e", "1f9e89", "35b779", "6ece58", "b5de2b", "fde725")
ABOVE_SCALE = "ff0000"
EMPTY = "ffffff"
WORST_MARK = "ff00ff"


class MapError(Exception):
    pass


def read_voltages(path):
    if not os.path.isfile(path):
        raise MapError(f"{path} does not exist")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise MapError(f"{path} is empty")
        header = [field.strip() for field in header]
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise MapError(f"{path} line 1: no column {', '.join(missing)} in {header}")
        where = [header.index(column) for column in COLUMNS]
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise MapError(f"{path} line {number}: {len(row)} fields, the header has {len(header)}")
            try:
                x, y, volt = (float(row[index]) for index in where[1:])
            except ValueError:
                raise MapError(f"{path} line {number}: cannot read {row!r}") from None
            if not all(math.isfinite(value) for value in (x, y, volt)) or x < 0 or y < 0:
                raise MapError(f"{path} line {number}: {row!r} is not a place on the die with a voltage")
            names.append(row[where[0]])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise MapError(f"{path} holds no node")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        return {}
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise MapError(f"{path}: {error}") from None


def item_text(report, check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    return ""


def supply_from_log(folder, supply_net):
    path = os.path.join(folder, "ir", f"{supply_net}.log")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        for line in handle:
            match = SUPPLY.match(line.strip())
            if match:
                try:
                    volts = float(match["volts"])
                except ValueError:
                    raise MapError(f"{path}: cannot read the supply in {line.strip()!r}") from None
                return volts if volts > 0 else None
    return None


def nominal_supply(folder, report, supply_net):
    # volts, with the words and the file-name tag that say where they came from
    match = CORNER.search(item_text(report, "power", "total"))
    volts = supply_from_log(folder, supply_net)
    if match and volts:
        corner = match["corner"]
        return volts, f"the supply of corner {corner}, which the power check used", corner
    path = os.path.join(folder, "ir", f"{supply_net}.voltage.csv")
    highest = float(read_voltages(path)[3].max())
    if highest <= 0:
        raise MapError(f"{path}: no node above 0 V to take as the nominal supply")
    return highest, f"the highest {supply_net} node, since the run does not name its corner and supply", "highest_node"


def colour(text):
    return tuple(int(text[index:index + 2], 16) for index in (0, 2, 4))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = numpy.zeros((height, 1 + width * 3), dtype=numpy.uint8)
    rows[:, 1:] = pixels.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="static drop of one supply net over the die, from a sign-off run")
    parser.add_argument("folder", help="the sign-off output folder (its ir/NET.voltage.csv)")
    parser.add_argument("--net", required=True, help="VDD, or VSS for the ground net")
    parser.add_argument("--name", required=True, help="first part of the picture's file name")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--supply-net", default="VDD")
    parser.add_argument("--ground-net", default="VSS")
    parser.add_argument("--bin-um", type=float, default=0.54)
    parser.add_argument("--row-offset-um", type=float, default=0.135,
                        help="bins start this far below y = 0; half a row, so that no rail lies on a bin edge")
    parser.add_argument("--scale-max-percent", type=float,
                        help="top of the colour scale; default the worst drop of the map")
    arguments = parser.parse_args()

    try:
        if arguments.net not in (arguments.supply_net, arguments.ground_net):
            raise MapError(f"--net {arguments.net} is neither the supply {arguments.supply_net} "
                           f"nor the ground {arguments.ground_net}")
        if arguments.bin_um <= 0:
            raise MapError("--bin-um must be above zero")
        voltage_path = os.path.join(arguments.folder, "ir", f"{arguments.net}.voltage.csv")
        names, xs, ys, volts = read_voltages(voltage_path)
        report = read_report(arguments.folder)
        nominal, nominal_words, nominal_tag = nominal_supply(arguments.folder, report, arguments.supply_net)
    except (MapError, OSError) as error:
        print(f"drop_map: FAIL {error}", file=sys.stderr)
        return 1

    # drop below the supply, or rise above ground, in % of the supply
    if arguments.net == arguments.supply_net:
        drops = (nominal - volts) / nominal * 100.0
    else:
        drops = volts / nominal * 100.0
    worst = int(numpy.argmax(drops))
    worst_percent = float(drops[worst])
    top = arguments.scale_max_percent if arguments.scale_max_percent else max(worst_percent, 1e-9)

    # worst drop in each bin, north up
    columns = numpy.floor(xs / arguments.bin_um).astype(int)
    rows = numpy.floor((ys + arguments.row_offset_um) / arguments.bin_um).astype(int)
    width, height = int(columns.max()) + 1, int(rows.max()) + 1
    binned = numpy.full((height, width), -numpy.inf)
    numpy.maximum.at(binned, (rows, columns), drops)
    binned = binned[::-1]

    palette = numpy.array([colour(entry) for entry in SCALE + (ABOVE_SCALE, EMPTY)], dtype=numpy.uint8)
    steps = len(SCALE)
    index = numpy.clip(numpy.floor(numpy.maximum(binned, 0.0) / top * steps), 0, steps - 1).astype(int)
    index[binned > top * (1 + 1e-9)] = steps
    index[~numpy.isfinite(binned)] = steps + 1
    pixels = palette[index]

    # cross over the worst bin
    worst_row, worst_column = height - 1 - rows[worst], columns[worst]
    for row_step, column_step in ((-1, 0), (1, 0), (0, -1), (0, 1), (-2, 0), (2, 0), (0, -2), (0, 2)):
        row, column = worst_row + row_step, worst_column + column_step
        if 0 <= row < height and 0 <= column < width:
            pixels[row, column] = colour(WORST_MARK)

    os.makedirs(arguments.output_dir, exist_ok=True)
    stem = os.path.join(arguments.output_dir, f"{arguments.name}_{arguments.net}_nominal_{nominal_tag}")
    write_png(stem + ".png", pixels)

    limit = LIMIT.search(item_text(report, "ir", f"drop/{arguments.net}"))
    power = item_text(report, "power", "total")
    lines = [
        f"static drop of {arguments.net} from {voltage_path}",
        f"run: {power}" if power else "run: the folder has no power report",
        f"drop in % of {nominal:.4g} V, {nominal_words}",
        f"{arguments.bin_um:g} um bins, {width} x {height} pixels from x = 0 and y = {-arguments.row_offset_um:g} um, "
        f"north up; each pixel is the worst drop among the nodes in its bin ({len(volts)} nodes in all)",
        f"worst drop {worst_percent:.4f} % ({worst_percent * nominal * 10:.3f} mV) at {names[worst]} "
        f"({xs[worst]:g}, {ys[worst]:g}) um, bin column {worst_column} and row {worst_row} from the top, "
        f"marked by a cross of #{WORST_MARK} around it",
        f"limit of the ir check for this net: {limit['limit']} %" if limit else "limit of the ir check: not reported",
        "",
        "colour   drop from %   to %",
    ]
    for step, entry in enumerate(SCALE):
        lines.append(f"#{entry}  {top * step / steps:10.4f}  {top * (step + 1) / steps:8.4f}")
    lines.append(f"#{ABOVE_SCALE}  above {top:.4f}")
    lines.append(f"#{EMPTY}  no node in the bin (a macro instance is one node)")
    with open(stem + ".txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"drop_map: {arguments.name} {arguments.net} worst {worst_percent:.4f} % at {names[worst]} "
          f"({xs[worst]:g}, {ys[worst]:g}), of {nominal:.4g} V ({nominal_tag}), {stem}.png")
    return 0


if __name__ == "__main__":
    sys.exit(main())
