"""The low-power tile's clock insertion against the released tile's, corner by corner."""

import argparse
import re
import sys

FIGURES = ("latency_min", "latency_mean", "latency_max", "spread")


def read_figures(path):
    figures = {}
    for line in open(path):
        match = re.match(r"^FIGURE tile_clk_(\w+) (\S+)$", line.strip())
        if match and match.group(1) in FIGURES:
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"insertion: FAIL {path} has no figure {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("CORNER", "RELEASED", "NEW"), required=True,
                        help="a corner and the clock figure logs of the released and the new tile")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()

    failed = 0
    print(f"{'corner':<7} {'figure':<14} {'released':>9} {'new':>9} {'change':>8}")
    for corner, released_log, new_log in arguments.corner:
        released = read_figures(released_log)
        new = read_figures(new_log)
        for name in FIGURES:
            change = new[name] - released[name]
            print(f"{corner:<7} {name:<14} {released[name]:>9.1f} {new[name]:>9.1f} {change:>+8.1f}")
        change = new["latency_mean"] - released["latency_mean"]
        if abs(change) > arguments.tolerance_ps:
            print(f"insertion: FAIL {corner} mean insertion moved by {change:+.1f} ps, "
                  f"more than {arguments.tolerance_ps:g} ps")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"insertion: PASS every corner's mean insertion within {arguments.tolerance_ps:g} ps of the released tile's")


if __name__ == "__main__":
    main()
