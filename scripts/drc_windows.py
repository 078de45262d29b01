"""Which windows of a die each DRC draw covered, and their union as a share of the die."""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

BOUNDARY = (235, 0)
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


if __name__ == "__main__":
    main()
