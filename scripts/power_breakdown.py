"""Power of a routed tile by group, unit and clock gate, from a sign-off power run."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
NO_POWER = ("FILLER", "TAP", "DECAP", "FILLCELL")


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line {line!r}")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    return power


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name] = (master, pins)
    if not cells:
        sys.exit(f"{path}: no cells read")
    return cells


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for line in script:
            match = pattern.match(line.rstrip("\n"))
            if not match:
                # the loop that applies the table closes the file
                if line.startswith("foreach {objects setter}"):
                    break
                sys.exit(f"{path}: unparsed line {line!r}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def register_unit(name):
    """Unit of a register or a port, by its source name."""
    pe = re.match(r"g_pe\[(\d)\]\.u_pe\.(\w+)\.(\w+)", name)
    if pe:
        index, part, register = pe.groups()
        if part in ("u_operand_a", "u_operand_b"):
            return f"PE {index} operand buffers"
        if part in ("u_result", "u_forward"):
            return f"PE {index} output buffers"
        if register in ("stage_1_product",):
            return f"PE {index} multiplier"
        if register in ("accumulator",):
            return f"PE {index} accumulator"
        if register in ("stage_1_addend", "stage_2_total", "stage_3_result"):
            return f"PE {index} adder and saturation"
        return f"PE {index} control, delay and forward stages"
    if name.startswith("u_switch_box") or name.startswith("u_config.route"):
        return "switch box" if name.startswith("u_switch_box") else "configuration"
    if name.startswith("u_config"):
        return "configuration"
    if name.startswith("u_ring_node"):
        return "ring node"
    if re.match(r"[nesw]_(in|out)_", name):
        return "switch box"
    return "tile control"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="layout/final.v of the same run")
    parser.add_argument("activity", help="activity/activity.tcl of the same run")
    parser.add_argument("--synth", help="synthesized netlist, to count cells that layout upsized")
    parser.add_argument("--period-ns", type=float, default=1.176)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    power = read_instances(arguments.instances)
    cells = read_netlist(arguments.netlist)
    activity = read_activity(arguments.activity)
    clock_hz = 1e9 / arguments.period_ns

    missing = [name for name in cells if name not in power and not name.startswith(NO_POWER)]
    if missing:
        sys.exit(f"{len(missing)} cells of the netlist have no power, such as {missing[:3]}")

    # net drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def is_flop(master):
        return master.startswith(("SDFH", "DFF"))

    def is_gate(master):
        return master.startswith("ICG")

    # clock network: from the clk port through buffers, inverters and gates to the flops' clock pins
    clock_cells = set()
    gate_flops = collections.defaultdict(set)
    flop_gate = {}
    stack = [("clk", None)]
    seen_nets = set()
    while stack:
        net, gate = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if is_flop(master) and pin == "CLK":
                if gate:
                    gate_flops[gate].add(name)
                    flop_gate[name] = gate
                continue
            if is_gate(master) and pin == "CLK":
                clock_cells.add(name)
                stack.append((pins["GCLK"], name))
                continue
            if master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                clock_cells.add(name)
                stack.append((pins["Y"], gate))

    # unit of every cell: registers by name, logic by the registers and ports that it feeds
    units = {}
    for name, (master, pins) in cells.items():
        if is_flop(master):
            units[name] = frozenset([register_unit(name)])
        elif name in clock_cells:
            units[name] = frozenset(["clock tree and gates"])

    sys.setrecursionlimit(100000)

    def unit_of(name, path):
        if name in units:
            return units[name]
        if name in path:
            return frozenset()
        path.add(name)
        found = set()
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            if not loads.get(net):
                found.add(register_unit(net))
            for load, _ in loads.get(net, []):
                found |= unit_of(load, path)
        path.discard(name)
        result = frozenset(found) or frozenset(["tile control"])
        units[name] = result
        return result

    for name in cells:
        unit_of(name, set())

    # sums
    def add(table, key, values, share=1.0):
        row = table[key]
        for index, value in enumerate(values):
            row[index] += value * share

    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    totals = [0.0, 0.0, 0.0]
    for name, (master, internal, switching, leakage) in power.items():
        values = (internal, switching, leakage)
        for index in range(3):
            totals[index] += values[index]
        if name not in cells:
            continue
        if is_flop(master):
            group = "flops"
        elif name in clock_cells:
            group = "clock gates" if is_gate(master) else "clock buffers"
        else:
            group = "logic"
        add(groups, group, values)
        share = 1.0 / len(units[name])
        for unit in units[name]:
            add(by_unit, unit, values, share)

    label = f" ({arguments.label})" if arguments.label else ""
    print(f"power{label}: total {sum(totals) * 1e3:.3f} mW, internal {totals[0] * 1e3:.3f}, "
          f"switching {totals[1] * 1e3:.3f}, leakage {totals[2] * 1e3:.4f}")
    print()
    print(f"{'group':<36} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    counts = collections.Counter()
    for name, (master, _) in cells.items():
        if name not in power:
            continue
        if is_flop(master):
            counts["flops"] += 1
        elif name in clock_cells:
            counts["clock gates" if is_gate(master) else "clock buffers"] += 1
        else:
            counts["logic"] += 1
    for group in ("flops", "clock buffers", "clock gates", "logic"):
        row = groups[group]
        print(f"{group:<36} {counts[group]:>6} {row[0] * 1e3:>9.3f} {row[1] * 1e3:>9.3f} {row[2] * 1e3:>8.4f} "
              f"{sum(row) * 1e3:>9.3f}")
    print()

    print(f"{'unit':<36} {'total mW':>9} {'share':>6}")
    merged = collections.defaultdict(float)
    for unit, row in by_unit.items():
        merged[re.sub(r"PE \d", "PE k", unit)] += sum(row)
    for unit, value in sorted(merged.items(), key=lambda item: -item[1]):
        print(f"{unit:<36} {value * 1e3:>9.3f} {100 * value / sum(totals):>5.1f}%")
    print()
    print(f"{'unit, by PE':<36} {'total mW':>9}")
    for unit, row in sorted(by_unit.items()):
        if unit.startswith("PE"):
            print(f"{unit:<36} {sum(row) * 1e3:>9.3f}")
    print()

    # flops: clocked and changing
    flops = [name for name, (master, _) in cells.items() if is_flop(master)]
    changing = 0.0
    clocked = 0.0
    for name in flops:
        rate = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if rate is None:
            sys.exit(f"no activity on the output of {name}")
        changing += rate[0] / clock_hz
        gate = flop_gate.get(name)
        if gate:
            clocked += activity[f"{gate}.GCLK"][0] / (2 * clock_hz)
        else:
            clocked += 1.0
    print(f"flops: {len(flops)}, behind a clock gate {len(flop_gate)} ({100 * len(flop_gate) / len(flops):.1f}%), "
          f"clocked in a cycle {clocked:.0f}, taking a new value in a cycle {changing:.0f}")
    print()

    # register families: bits, new values per bit and cycle, flop power and the power of the hold multiplexer that
    # feeds a flop its own output back
    families = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    for name in flops:
        master, pins = cells[name]
        family = re.sub(r"\[\d+\]\$.*$", "", re.sub(r"g_pe\[\d\]", "g_pe[k]", name)).split("$")[0]
        row = families[family]
        row[0] += 1
        row[1] += activity.get(f"{name}.QN", activity.get(f"{name}.Q"))[0] / clock_hz
        row[2] += sum(power[name][1:4])
        output = pins.get("QN", pins.get("Q"))
        data = driver.get(pins.get("D"))
        if data:
            inputs = [net for pin, net in cells[data][1].items() if pin not in OUTPUT_PINS]
            behind = [driver[net] for net in inputs if net in driver]
            if output in inputs or any(output in cells[cell][1].values() for cell in behind):
                row[3] += sum(power[data][1:4])
                row[4] += 1
    print(f"{'register family':<44} {'bits':>5} {'new/cycle':>9} {'flops mW':>9} {'hold mux mW':>11}")
    for family, (bits, changes, flop_power, mux_power, _) in sorted(families.items(), key=lambda item: -item[1][2]):
        if flop_power < 4e-6:
            continue
        print(f"{family:<44} {bits:>5} {changes / bits:>9.3f} {flop_power * 1e3:>9.3f} {mux_power * 1e3:>11.3f}")
    print()

    # clock gates
    if gate_flops:
        print(f"{'clock gate':<44} {'flops':>5} {'open':>6}  flops behind it")
        gate_rows = []
        for gate, members in gate_flops.items():
            opened = activity[f"{gate}.GCLK"][0] / (2 * clock_hz)
            names = sorted({unit for flop in members for unit in units[flop]})
            registers = sorted({re.sub(r"\[\d+\]\$.*$", "", flop) for flop in members})
            gate_rows.append((gate, len(members), opened, registers))
        for gate, count, opened, registers in sorted(gate_rows, key=lambda row: (-row[1] * (1 - row[2]), row[0])):
            shown = ", ".join(registers[:2]) + (f" and {len(registers) - 2} more" if len(registers) > 2 else "")
            print(f"{gate:<44} {count:>5} {100 * opened:>5.1f}%  {shown}")
        print()

    # upsized cells
    if arguments.synth:
        synthesized = read_netlist(arguments.synth)
        size = re.compile(r"^(\w+?)x(\w+?)_ASAP7_75t_(\w+)$")
        upsized = []
        for name, (master, _) in cells.items():
            if name not in synthesized:
                continue
            before = synthesized[name][0]
            if before == master:
                continue
            old, new = size.match(before), size.match(master)
            if old and new and old.group(1) == new.group(1):
                upsized.append((name, before, master, sum(power[name][1:4])))
        added = [name for name in cells if name not in synthesized and name in power and not is_flop(cells[name][0])
                 and name not in clock_cells]
        print(f"cells resized or re-flavoured by layout: {len(upsized)}, "
              f"{sum(row[3] for row in upsized) * 1e3:.3f} mW; "
              f"cells added by layout outside the clock tree: {len(added)}, "
              f"{sum(sum(power[name][1:4]) for name in added) * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
