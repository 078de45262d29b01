#!/usr/bin/env python3
import argparse
import hashlib
import math
import re
import sys

import spare_inventory as spares

PASSING = re.compile(r"^(BUF|HB\d|INV|CKINV)")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
# The test controller's clock multiplexers take clk0 on B1, which every mux selects in func.
CLOCK_MUX = re.compile(r"^u_test_controller\.(?:.*\.)?u_\w*mux\.u_and_or$")
MUX_CLOCK_PIN = "B1"
GROUP_MUX = re.compile(r"g_group\[(\d+)\]\.u_group_mux")


class Leaf:
    def __init__(self, net, group, inverted):
        self.net = net
        self.group = group
        self.inverted = inverted
        self.registers = []


def trace(layout, macros, connected, port):
    start = layout.pins.get(port)
    if start is None or start not in layout.nets:
        raise spares.LayoutError(f"{layout.path}: no net on port {port}")
    leaves = {}
    gates = set()
    gated_nets = set()
    pending = [(start, None, False)]
    seen = set()
    while pending:
        net, group, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in layout.nets[net]:
            if owner == "PIN" or owner.startswith("spare_"):
                continue
            master = layout.components[owner].master
            outputs = [output for output, properties in macros.get(master, {}).get("pins", {}).items()
                       if properties["direction"] == "OUTPUT"]
            if REGISTER.match(master) and pin == "CLK":
                if net not in leaves:
                    leaves[net] = Leaf(net, group, inverted)
                leaves[net].registers.append(owner)
            elif GATE.match(master) and pin == "CLK":
                gates.add(owner)
                for output in outputs:
                    if output in connected.get(owner, {}):
                        gated_nets.add(connected[owner][output])
            elif PASSING.match(master) or (CLOCK_MUX.match(owner) and pin == MUX_CLOCK_PIN):
                match = GROUP_MUX.search(owner)
                next_group = int(match.group(1)) if match else group
                flips = master.startswith(("INV", "CKINV"))
                for output in outputs:
                    if output in connected.get(owner, {}):
                        pending.append((connected[owner][output], next_group, inverted != flips))
    return leaves, gates, count_gated_leaves(layout, macros, connected, gated_nets)


def count_gated_leaves(layout, macros, connected, nets):
    count = 0
    registers = set()
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        clocked = False
        for owner, pin in layout.nets.get(net, []):
            if owner == "PIN":
                continue
            master = layout.components[owner].master
            if REGISTER.match(master) and pin == "CLK":
                clocked = True
                registers.add(owner)
            elif PASSING.match(master):
                pending.extend(connected[owner][output] for output, properties in macros[master]["pins"].items()
                               if properties["direction"] == "OUTPUT" and output in connected.get(owner, {}))
        count += clocked
    return count, registers


def nearest(leaves, point, layout, macros):
    best = None
    for leaf in leaves.values():
        for register in leaf.registers:
            x, y = spares.centre(layout.components[register], macros)
            distance = math.hypot(x - point[0], y - point[1])
            if best is None or distance < best[0]:
                best = (distance, leaf, register)
    return best


def group_box(cells, macros):
    boxes = []
    for component in cells.values():
        width, height = macros[component.master]["size"]
        boxes.append((component.x, component.y, component.x + width, component.y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
            max(box[3] for box in boxes))


def clock_in_test(leaf):
    if leaf.group is None:
        return "``clk``"
    return f"group {leaf.group} (``scan_clk_{leaf.group}`` in shift)"


def leaf_text(leaf):
    return f"``{leaf.net}``" + (" (inverted)" if leaf.inverted else "")


def plural(count, word, many=None):
    return f"{count:,} {word if count == 1 else many or word + 's'}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="nearest ungated clock leaves of each spare group")
    parser.add_argument("level", choices=("tile", "cluster"))
    parser.add_argument("layout", help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--command", required=True, help="the command that writes the table, for its first line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    prefix = f"spare_leaves {arguments.level}"

    try:
        macros = spares.read_lefs(arguments.lef)
        layout = spares.read_def(arguments.layout)
        connected = spares.pin_nets(layout)
        missing = sorted({component.master for component in layout.components.values()
                          if component.master not in macros})
        if missing:
            raise spares.LayoutError(f"no LEF for {', '.join(missing[:5])}")
        clk_leaves, gates, (gated, gated_registers) = trace(layout, macros, connected, "clk")
        ring_leaves = {}
        if arguments.level == "cluster":
            ring_leaves, _, _ = trace(layout, macros, connected, "ring_clk")
    except spares.LayoutError as error:
        print(f"{prefix}: FAIL {error}")
        return 1

    groups, whole, faults = spares.spare_groups(layout)
    for fault in faults:
        print(f"{prefix}: FAIL {fault}")
    if not whole:
        print(f"{prefix}: FAIL no whole spare group in {arguments.layout}")
        return 1
    if not clk_leaves:
        print(f"{prefix}: FAIL no ungated leaf of clk reaches a register")
        return 1
    if arguments.level == "cluster" and not ring_leaves:
        print(f"{prefix}: FAIL no leaf of ring_clk reaches a register")
        return 1
    registers = sum(len(leaf.registers) for leaf in clk_leaves.values())
    print(f"{prefix}: {plural(len(clk_leaves), 'ungated clk leaf', 'ungated clk leaves')} with "
          f"{plural(registers, 'register')}, {plural(gated, 'leaf', 'leaves')} with "
          f"{plural(len(gated_registers), 'register')} behind {plural(len(gates), 'clock gate')}"
          + (f", {len(ring_leaves)} ring_clk leaves" if ring_leaves else ""))

    # every register must be reached, or the trace has missed a cell on a clock path
    reached = set(gated_registers)
    for leaf in list(clk_leaves.values()) + list(ring_leaves.values()):
        reached.update(leaf.registers)
    unreached = sorted(name for name, component in layout.components.items()
                       if REGISTER.match(component.master) and not name.startswith("spare_") and name not in reached)
    if unreached:
        faults.append("unreached registers")
        print(f"{prefix}: FAIL {plural(len(unreached), 'register')} reached from no clock port, first {unreached[0]}")

    # groups below the tiles lie in the south band
    tiles = [component.y for component in layout.components.values()
             if macros[component.master]["class"] == "BLOCK" and component.y is not None]
    south_edge = min(tiles) if tiles else None

    header = ["Group", "Location (um)", "Nearest ungated ``clk`` leaf", "Distance (um)"]
    if arguments.level == "cluster":
        header += ["Clock in test", "Nearest ``ring_clk`` leaf", "Distance (um)"]
    rows = []
    for group, cells in sorted(whole.items()):
        box = group_box(cells, macros)
        flop = spares.centre(cells["dff"], macros)
        distance, leaf, register = nearest(clk_leaves, flop, layout, macros)
        row = [f"``{group}``", f"{(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f}", leaf_text(leaf),
               f"{distance:.2f}"]
        print(f"{prefix}: {group} at ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f}) um: clk leaf "
              f"{leaf.net} {distance:.2f} um (register {register})")
        if arguments.level == "cluster":
            row.append(clock_in_test(leaf))
            if south_edge is not None and box[3] <= south_edge:
                ring_distance, ring_leaf, ring_register = nearest(ring_leaves, flop, layout, macros)
                row += [leaf_text(ring_leaf), f"{ring_distance:.2f}"]
                print(f"{prefix}: {group}: ring_clk leaf {ring_leaf.net} {ring_distance:.2f} um "
                      f"(register {ring_register})")
            else:
                row += ["", ""]
        rows.append(row)

    if faults:
        print(f"{prefix}: FAIL, {arguments.output} not written")
        return 1

    with open(arguments.layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    name = "tile" if arguments.level == "tile" else "cluster"
    lines = [f".. Generated by scripts/spare_leaves.py ({arguments.command}) from the final layout.",
             "   Edit the script, not this file.", "",
             f"Generated from the {name} layout ``{digest}`` (the first 12 hexadecimal digits of the SHA-256 of "
             "its final DEF). A location is the centre of the group's cells. A leaf is a clock net that drives "
             "register clock pins directly and is reached from the clock port through buffers, inverters and, in "
             "functional mode, the test controller's clock multiplexers, but through no clock gate. The distance "
             "runs in a straight line from the centre of the group's flop to the centre of the nearest register "
             "on that leaf.", ""]
    if gated:
        gated_text = (f"{plural(gated, 'leaf', 'leaves')} with {plural(len(gated_registers), 'register')} lie behind "
                      f"its {plural(len(gates), 'clock gate')}.")
    else:
        gated_text = f"No leaf lies behind its {plural(len(gates), 'clock gate')}."
    if arguments.level == "tile":
        lines += [f"The tile's ungated leaves reach {plural(registers, 'register')}. {gated_text} Every leaf "
                  "carries the tile's ``clk`` pin, which is its column's group clock in test.", ""]
    else:
        lines += [f"The cluster's ungated leaves reach {plural(registers, 'register')}. {gated_text} The clock in "
                  "test is the group clock that the leaf carries in shift and capture, or ``clk`` for a leaf of the "
                  "capture controller, which stays on ``clk``. The ``ring_clk`` leaf is given for the groups of the "
                  "south band.", ""]
    lines += list_table(f"Clock leaves of the {name}'s spare groups", header, rows)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{prefix}: PASS, wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
