"""Which windows of a die each DRC draw covered, and their union as a share of the die."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY = (235, 0)
# the kit's GDS layers of the signal metals
METALS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
# Each window reaches 0.6 um past its edges; shapes that cross it are kept whole on the wide layers.
MARGIN = 1.5


def window_centre(path, width, height):
    """Centre of the shapes that the window clips: the layers whose extent fits one window and its margin."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_windows: FAIL {path} has {len(tops)} top cells")
    left, bottom, right, top = math.inf, math.inf, -math.inf, -math.inf
    clipped = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = tops[0].dbbox_per_layer(index)
        if box.empty() or box.width() > width + MARGIN or box.height() > height + MARGIN:
            continue
        left, bottom = min(left, box.left), min(bottom, box.bottom)
        right, top = max(right, box.right), max(top, box.top)
        clipped += 1
    if not clipped or left > right or bottom > top:
        sys.exit(f"drc_windows: FAIL cannot place {path} on the window grid")
    return (left + right) / 2, (bottom + top) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, as sign-off reports them")
    parser.add_argument("--def", dest="layout", help="the level's DEF: cells of each window that no draw reached")
    parser.add_argument("--gds", help="the level's GDS: metal density of each window that no draw reached")
    parser.add_argument("--block", nargs=3, metavar=("MASTER", "WIDTH", "HEIGHT"),
                        help="a hardened block placed in the DEF, and its size in um")
    parser.add_argument("draws", nargs="+", metavar="NAME=FOLDER", help="a draw's name and its drc folder")
    arguments = parser.parse_args()

    die_width, die_height = arguments.die
    columns = round(math.sqrt(arguments.windows * die_width / die_height))
    rows = arguments.windows // columns
    if columns * rows != arguments.windows:
        sys.exit(f"drc_windows: FAIL {arguments.windows} windows make no grid on a {die_width} x {die_height} die")
    width, height = die_width / columns, die_height / rows

    print(f"grid {columns} x {rows}, windows {width:.2f} x {height:.2f} um")
    print(f"{'draw':<12} {'windows':>7} {'new':>5} {'union':>6} {'share of die':>13}  windows drawn (column.row)")
    seen = set()
    for draw in arguments.draws:
        name, _, folder = draw.partition("=")
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not folder or not paths:
            sys.exit(f"drc_windows: FAIL no window GDS for {draw}")
        drawn = set()
        for path in paths:
            x, y = window_centre(path, width, height)
            drawn.add((min(int(x // width), columns - 1), min(int(y // height), rows - 1)))
        if len(drawn) != len(paths):
            sys.exit(f"drc_windows: FAIL {draw}: {len(paths)} windows fall on {len(drawn)} places of the grid")
        new = len(drawn - seen)
        seen |= drawn
        listed = " ".join(f"{column}.{row}" for column, row in sorted(drawn))
        print(f"{name:<12} {len(drawn):>7} {new:>5} {len(seen):>6} {100 * len(seen) / arguments.windows:>12.1f}%  {listed}")
    print(f"drc_windows: {len(seen)} of {arguments.windows} windows drawn in all, "
          f"{100 * len(seen) / arguments.windows:.1f}% of the die")
    if arguments.layout or arguments.gds:
        missed = sorted(set((column, row) for column in range(columns) for row in range(rows)) - seen)
        describe_missed(missed, width, height, arguments)


def read_components(path, block):
    units = None
    cells = []
    blocks = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            match = COMPONENT.match(line)
            if not match or units is None:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            if block and master == block[0]:
                blocks.append((name, x, y, x + float(block[1]), y + float(block[2])))
            elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
                cells.append((x, y))
    if units is None:
        sys.exit(f"drc_windows: FAIL {path} has no UNITS")
    return cells, blocks


def describe_missed(missed, width, height, arguments):
    """Each window that no draw reached: what lies under it, its cells and its metal density."""
    cells, blocks = read_components(arguments.layout, arguments.block) if arguments.layout else ([], [])
    layout = None
    if arguments.gds:
        layout = db.Layout()
        layout.read(arguments.gds)
        if len(layout.top_cells()) != 1:
            sys.exit(f"drc_windows: FAIL {arguments.gds} has {len(layout.top_cells())} top cells")
        top = layout.top_cells()[0]
        indexes = {name: layout.find_layer(*numbers) for name, numbers in METALS.items()}
        if all(index is None for index in indexes.values()):
            sys.exit(f"drc_windows: FAIL {arguments.gds} has none of the layers {', '.join(METALS)}")
    header = f"{'window':<7} {'under':<12} {'cells':>5}"
    if layout:
        header += " " + " ".join(f"{name:>5}" for name in METALS)
    print(f"windows that no draw reached: {len(missed)}")
    print(header + ("  (metal density in %)" if layout else ""))
    for column, row in missed:
        left, bottom = column * width, row * height
        right, top_edge = left + width, bottom + height
        centre = ((left + right) / 2, (bottom + top_edge) / 2)
        under = "own logic"
        for name, x0, y0, x1, y1 in blocks:
            if x0 <= centre[0] <= x1 and y0 <= centre[1] <= y1:
                under = name
        count = sum(1 for x, y in cells if left <= x < right and bottom <= y < top_edge)
        line = f"{column}.{row:<5} {under:<12} {count:>5}"
        if layout:
            box = db.DBox(left, bottom, right, top_edge)
            densities = []
            for name, index in indexes.items():
                if index is None:
                    densities.append("-")
                    continue
                region = db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
                region = (region & db.Region(box.to_itype(layout.dbu))).merged()
                densities.append(f"{100 * region.area() * layout.dbu ** 2 / (width * height):.1f}")
            line += " " + " ".join(f"{density:>5}" for density in densities)
        print(line)


if __name__ == "__main__":
    main()
