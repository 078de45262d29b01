#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

import layout_views
from scan_description import table

EDGES = ("west", "east", "south", "north")
CORNERS = ("SS", "TT", "FF")
TREE_PATH = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;.*?cell_rise\s*\([^)]*\)\s*\{\s*"
                       r"values\s*\(\s*\"([-\d.eE]+)", re.DOTALL)
PIN_GROUP = re.compile(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)")


class DescriptionError(Exception):
    pass


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_rows(layout):
    groups = {}
    for pin in layout.pins.values():
        if pin.use != "SIGNAL":
            continue
        edges = layout.edge(pin)
        if len(edges) != 1:
            raise DescriptionError(f"{layout.path}: pin {pin.name} touches {edges or 'no edge'}")
        groups.setdefault((edges[0], bus_name(pin.name)), []).append(pin)
    rows = []
    for edge in EDGES:
        names = sorted((name for side, name in groups if side == edge),
                       key=lambda name: min(along(edge, pin) for pin in groups[(edge, name)]))
        for name in names:
            pins = groups[(edge, name)]
            layers = sorted({layer for pin in pins for layer, _ in pin.shapes})
            low = min(along(edge, pin) for pin in pins)
            high = max(along(edge, pin) for pin in pins)
            span = f"{low:.3f}" if len(pins) == 1 else f"{low:.3f} to {high:.3f}"
            label = f"``{name}``" if len(pins) == 1 else f"``{name}[{len(pins) - 1}:0]``"
            rows.append([edge, label, str(len(pins)), ", ".join(layers), span])
    return rows


def along(edge, pin):
    x, y = pin.centre()
    return y if edge in ("west", "east") else x


def supply_summary(layout):
    parts = []
    for pin in layout.pins.values():
        if pin.use not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin.shapes}, key=lambda layer: int(layer[1:]) if layer[1:].isdigit()
                        else 99)
        edges = sorted({edge for layer, box in pin.shapes for edge in shape_edges(layout, box)})
        parts.append(f"``{pin.name}`` has {len(pin.shapes)} shapes on {', '.join(layers)}"
                     f"{' at the ' + ' and '.join(edges) + ' edges' if edges else ' inside the die'}")
    return parts


def shape_edges(layout, box):
    left, bottom, right, top = layout.die
    found = []
    if abs(box[0] - left) < 1e-6:
        found.append("west")
    if abs(box[2] - right) < 1e-6:
        found.append("east")
    if abs(box[1] - bottom) < 1e-6:
        found.append("south")
    if abs(box[3] - top) < 1e-6:
        found.append("north")
    return found


# Bumps on a grid centred on the die, as many as leave no more than half a pitch at each edge, VDD at the
# south-west corner and alternating. Each must cover the sign-off feed points that lie under its pad.
def bump_rows(layout, sources, pitch, pad):
    left, bottom, right, top = layout.die
    width, height = right - left, top - bottom
    columns = int(math.ceil((width - pitch) / pitch - 1e-9)) + 1
    rows = int(math.ceil((height - pitch) / pitch - 1e-9)) + 1
    x0 = left + (width - (columns - 1) * pitch) / 2
    y0 = bottom + (height - (rows - 1) * pitch) / 2
    claimed = {net: [False] * len(points) for net, points in sources.items()}
    result = []
    for row in range(rows):
        for column in range(columns):
            net = "VSS" if (row + column) % 2 else "VDD"
            x, y = x0 + column * pitch, y0 + row * pitch
            feeds = []
            for index, (layer, feed_x, feed_y) in enumerate(sources.get(net, [])):
                if abs(feed_x - x) <= pad / 2 + 1e-6 and abs(feed_y - y) <= pad / 2 + 1e-6:
                    if claimed[net][index]:
                        raise DescriptionError(f"feed point {feed_x}, {feed_y} lies under two {net} bumps")
                    claimed[net][index] = True
                    feeds.append(f"{feed_x:.3f}, {feed_y:.3f} ({layer})")
            if not feeds:
                raise DescriptionError(f"the {net} bump at {x:.3f}, {y:.3f} covers no feed point of the sign-off "
                                       f"configuration")
            result.append([str(len(result) + 1), net, f"{x:.3f}", f"{y:.3f}", "; ".join(feeds)])
    for net, flags in claimed.items():
        for index, flag in enumerate(flags):
            if not flag:
                raise DescriptionError(f"{net} feed point {sources[net][index][1:]} lies under no bump")
    return result, columns, rows, x0, y0


def read_sources(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    sources = power.get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        raise DescriptionError(f"{path} gives power.sources for {sorted(sources)}, not VDD and VSS")
    return {net: [(layer, float(x), float(y)) for layer, x, y in points] for net, points in sources.items()}


def insertion(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in TREE_PATH.finditer(text):
        pins = PIN_GROUP.findall(text, 0, match.start())
        if not pins:
            raise DescriptionError(f"{path}: a clock tree path outside any pin")
        found[(pins[-1], match.group(1))] = float(match.group(2))
    if not found:
        raise DescriptionError(f"{path} has no clock tree path")
    return found


def main():
    parser = argparse.ArgumentParser(description="outline, pins, bumps and clock insertion for the integration notes")
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--signoff-config", required=True, help="the cluster's sign-off configuration, for the "
                                                                "bump feed points")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, required=True)
    parser.add_argument("--cluster-views", required=True, help="folder with cgra_cluster_CORNER.lib")
    parser.add_argument("--tile-views", required=True, help="folder with cgra_tile_CORNER.lib")
    parser.add_argument("--output", required=True, help="folder for the three include files")
    arguments = parser.parse_args()

    try:
        cluster = layout_views.Def(arguments.cluster_def)
        tile = layout_views.Def(arguments.tile_def)
        pins = pin_rows(cluster)
        bumps, columns, rows, x0, y0 = bump_rows(cluster, read_sources(arguments.signoff_config), arguments.pitch,
                                                 arguments.pad)
        clock_rows = []
        missing = []
        for level, folder in (("cluster", arguments.cluster_views), ("tile", arguments.tile_views)):
            for corner in CORNERS:
                path = os.path.join(folder, f"cgra_{level}_{corner}.lib")
                if not os.path.exists(path):
                    missing.append(path)
                    continue
                delays = insertion(path)
                if ("clk", "min") not in delays or ("clk", "max") not in delays:
                    raise DescriptionError(f"{path} has no clock tree path on clk")
                clock_rows.append([level, corner, f"{delays[('clk', 'min')]:.1f}", f"{delays[('clk', 'max')]:.1f}",
                                   f"``{layout_views.file_id(path)}``"])
    except (layout_views.LayoutError, DescriptionError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"integration_description: FAIL {error}")
        return 1

    left, bottom, right, top = cluster.die
    tile_width, tile_height = tile.die[2] - tile.die[0], tile.die[3] - tile.die[1]
    vdd = sum(1 for row in bumps if row[1] == "VDD")
    origin = (f"Generated from the cluster layout ``{cluster.id}`` and the tile layout ``{tile.id}`` (the first 12 "
              f"hexadecimal digits of the SHA-256 of each level's final DEF).")

    outline = table("Outlines", ["Level", "Die (um)", "Origin", "Layout"], [
        ["cluster", f"{right - left:.3f} x {top - bottom:.3f}", f"{left:g}, {bottom:g}", f"``{cluster.id}``"],
        ["tile", f"{tile_width:.3f} x {tile_height:.3f}", f"{tile.die[0]:g}, {tile.die[1]:g}", f"``{tile.id}``"]])
    outline += [f"The cluster has {sum(int(row[2]) for row in pins)} signal pins. Positions are the centres of the "
                f"pins along their edge, in micrometres from the origin (y on the west and east edges, x on the south "
                f"edge), and the LEF view gives each pin's shape.", ""]
    outline += table("Cluster pins by edge", ["Edge", "Port", "Pins", "Layer", "Position along the edge (um)"], pins)
    supply = supply_summary(cluster)
    if supply:
        outline += [f"In the layout, {' and '.join(supply)}, where the grid's straps and rails end at the die.", ""]

    power = [f"{len(bumps)} bumps ({vdd} VDD and {len(bumps) - vdd} VSS) stand on a {arguments.pitch:g} um grid of "
             f"{columns} columns by {rows} rows, centred on the die, with the first (VDD) at {x0:.3f}, {y0:.3f} um "
             f"and the nets alternating in both directions. Each bump's {arguments.pad:g} um pad lands on the M9 "
             f"straps of its net that it covers, at the feed points that sign-off's IR analysis uses.", ""]
    power += table("Bumps", ["Bump", "Net", "x (um)", "y (um)", "Feed points on the straps (um)"], bumps)

    clock = []
    if clock_rows:
        clock += ["The insertion delay from ``clk`` to the registers is given as the timing views state it for a "
                  "clock edge with no transition time, counted from the clock pin without source latency.", ""]
        clock += table("Clock insertion delay", ["Level", "Corner", "Minimum (ps)", "Maximum (ps)", "View"],
                       clock_rows)
    if missing:
        names = ", ".join(f"``{os.path.basename(path)}``" for path in missing)
        clock += [f"These timing views had not been built for these layouts, so their figures are missing: {names}.",
                  ""]

    for name, body in (("outline", outline), ("power", power), ("clock", clock)):
        path = os.path.join(arguments.output, f"integration_{name}.rst.inc")
        with open(path, "w") as handle:
            handle.write("\n".join([
                ".. Generated by scripts/integration_description.py (make integration-description) from the final",
                "   layouts, the sign-off configuration and the timing views. Edit the script, not this file.",
                "", origin, ""] + body))
    print(f"integration_description: {len(pins)} pin rows, {len(bumps)} bumps, {len(clock_rows)} views written to "
          f"{arguments.output}/integration_*.rst.inc; {len(missing)} views missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
