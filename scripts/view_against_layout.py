#!/usr/bin/env python3
import argparse
import csv
import re
import sys

TYPE = re.compile(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;")
BUS = re.compile(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?\s*;\s*direction\s*:\s*(\w+)")
SCALAR = re.compile(r"\bpin\s*\(\s*\"?([A-Za-z_]\w*)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)")
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN_GROUP = re.compile(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)")
TREE_PATH = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;.*?cell_rise\s*\(\s*(\w*)\s*\)\s*\{\s*"
                       r"values\s*\(\s*\"([-\d.eE,\s]+)\"", re.DOTALL)
TEMPLATE = re.compile(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*\"([-\d.eE,\s]+)\"")
COLUMNS = ["port", "direction", "late", "early", "slew_late", "slew_early", "cell", "clock"]


class ViewError(Exception):
    pass


def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    cells = CELL.findall(text)
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells, expected one")
    types = {name: (int(high), int(low)) for name, high, low in TYPE.findall(text)}
    ports = []
    for name, bus_type, direction in BUS.findall(text):
        if bus_type not in types:
            raise ViewError(f"{path}: bus {name} has the unknown type {bus_type}")
        ports.append((name, direction, types[bus_type]))
    ports.extend((name, direction, None) for name, direction in SCALAR.findall(text))
    if not ports:
        raise ViewError(f"{path} has no pins")
    templates = {name: [float(value) for value in values.split(",")] for name, values in TEMPLATE.findall(text)}
    tree = {}
    for match in TREE_PATH.finditer(text):
        pins = PIN_GROUP.findall(text, 0, match.start())
        if not pins:
            raise ViewError(f"{path}: a clock tree path outside any pin")
        values = [float(value) for value in match.group(3).split(",")]
        slews = templates.get(match.group(2), [0.0]) if len(values) > 1 else [0.0]
        if len(slews) != len(values):
            raise ViewError(f"{path}: clock tree path of {pins[-1]} has {len(values)} values for {len(slews)} slews")
        tree[(pins[-1], match.group(1))] = (slews, values)
    return cells[0], ports, tree


# a table of one index at a given slew, linear between its points and held at its ends
def look_up(table, slew):
    slews, values = table
    if slew <= slews[0]:
        return values[0]
    for index in range(1, len(slews)):
        if slew <= slews[index]:
            share = (slew - slews[index - 1]) / (slews[index] - slews[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


# a top module around the view's cell, with every pin on a port of the same name
def wrapper(arguments):
    cell, ports, _ = read_ports(arguments.liberty)
    declarations = []
    for name, direction, bits in ports:
        kind = {"input": "input", "output": "output", "inout": "inout"}.get(direction)
        if kind is None:
            raise ViewError(f"{arguments.liberty}: pin {name} has direction {direction}")
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        declarations.append(f"  {kind}{width} {name};")
    names = [name for name, _, _ in ports]
    with open(arguments.output, "w") as handle:
        handle.write(f"module {cell}_view ({', '.join(names)});\n")
        handle.write("\n".join(declarations) + "\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f"  {cell} u_view (\n    {connections});\nendmodule\n")
    print(f"view_against_layout: wrapper with {len(ports)} ports written to {arguments.output}")
    return 0


def read_figures(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0]) != COLUMNS:
        raise ViewError(f"{path} is not a table of port figures")
    return {row["port"]: row for row in rows}


def compare(arguments):
    layout = read_figures(arguments.layout)
    view = read_figures(arguments.view)
    _, _, tree = read_ports(arguments.liberty)
    failures = 0
    compared = 0

    def judge(label, measured, modelled):
        nonlocal failures, compared
        if measured == "" and modelled == "":
            return
        if measured == "" or modelled == "":
            failures += 1
            print(f"FAIL {label}: layout {measured or 'no path'}, view {modelled or 'no path'}")
            return
        measured, modelled = float(measured), float(modelled)
        allowed = max(arguments.tolerance_ps, arguments.tolerance_percent / 100 * abs(measured))
        compared += 1
        if abs(modelled - measured) > allowed:
            failures += 1
            print(f"FAIL {label}: layout {measured:.1f} ps, view {modelled:.1f} ps, "
                  f"{modelled - measured:+.1f} ps against {allowed:.1f} allowed")
        elif arguments.verbose:
            print(f"pass {label}: layout {measured:.1f} ps, view {modelled:.1f} ps")

    clocks = sorted(name for name, row in layout.items() if row["direction"] == "insertion")
    block_pins = [row for row in layout.values() if row["direction"] == "block_clock"]
    names = sorted(set(layout) - set(clocks) - {row["port"] for row in block_pins} | set(view))
    for name in names:
        if name not in layout or name not in view:
            failures += 1
            print(f"FAIL {name}: only in the {'layout' if name in layout else 'view'}")
            continue
        direction = layout[name]["direction"]
        kinds = ("setup", "hold") if direction == "input" else ("latest output", "earliest output")
        judge(f"{name} {kinds[0]}", layout[name]["late"], view[name]["late"])
        judge(f"{name} {kinds[1]}", layout[name]["early"], view[name]["early"])

    # clock insertion
    if not clocks:
        failures += 1
        print("FAIL clock insertion: the layout run gave none")
    # A hardened block's registers are clocked at its clock pin plus its own insertion, read from its view at the
    # pin's slew.
    blocks = {}
    for path in arguments.block_liberty:
        cell, _, block_tree = read_ports(path)
        blocks[cell] = block_tree
    for clock in clocks:
        if (clock, "min") not in tree or (clock, "max") not in tree:
            failures += 1
            print(f"FAIL {clock} insertion: {arguments.liberty} has no min and max clock tree path on {clock}")
            continue
        latest = float(layout[clock]["late"])
        earliest = float(layout[clock]["early"]) if layout[clock]["early"] else latest
        for row in block_pins:
            if row["clock"] != clock:
                continue
            pin = row["port"].rsplit("/", 1)[-1]
            if row["cell"] not in blocks or (pin, "min") not in blocks[row["cell"]] \
                    or (pin, "max") not in blocks[row["cell"]]:
                failures += 1
                print(f"FAIL {row['port']}: no view of {row['cell']} with a clock tree path on {pin}")
                continue
            latest = max(latest, float(row["late"]) + look_up(blocks[row["cell"]][(pin, "max")],
                                                               float(row["slew_late"])))
            earliest = min(earliest, float(row["early"]) + look_up(blocks[row["cell"]][(pin, "min")],
                                                                   float(row["slew_early"])))
        judge(f"{clock} insertion, latest", str(latest), str(look_up(tree[(clock, "max")], 0.0)))
        judge(f"{clock} insertion, earliest", str(earliest), str(look_up(tree[(clock, "min")], 0.0)))

    print(f"view_against_layout: {arguments.corner} {compared} figures compared, {failures} differ by more than "
          f"{arguments.tolerance_ps:g} ps or {arguments.tolerance_percent:g}%")
    if compared == 0:
        print("view_against_layout: FAIL nothing was compared")
        return 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="a level's timing view against a timing run of its routed layout")
    commands = parser.add_subparsers(dest="command", required=True)
    make_wrapper = commands.add_parser("wrapper", help="write a top module around the view's cell")
    make_wrapper.add_argument("--liberty", required=True)
    make_wrapper.add_argument("--output", required=True)
    judge = commands.add_parser("compare", help="compare the port figures of both sessions")
    judge.add_argument("--liberty", required=True, help="the view, for its clock insertion")
    judge.add_argument("--block-liberty", action="append", default=[],
                       help="the view of a hardened block inside the level, at the same corner")
    judge.add_argument("--layout", required=True, help="figures from the routed netlist")
    judge.add_argument("--view", required=True, help="figures from the view")
    judge.add_argument("--corner", required=True)
    judge.add_argument("--tolerance-ps", type=float, required=True)
    judge.add_argument("--tolerance-percent", type=float, required=True)
    judge.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    try:
        return wrapper(arguments) if arguments.command == "wrapper" else compare(arguments)
    except (ViewError, OSError, ValueError) as error:
        print(f"view_against_layout: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
