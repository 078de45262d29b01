#!/usr/bin/env python3
import argparse
import re
import sys

# cell suffix, master, tie net and inputs
GROUP_CELLS = {
    "inv_0": ("INVx1_ASAP7_75t_R", "low", ("A",)),
    "inv_1": ("INVx1_ASAP7_75t_R", "low", ("A",)),
    "buf": ("BUFx2_ASAP7_75t_R", "low", ("A",)),
    "nand2_0": ("NAND2xp5_ASAP7_75t_R", "high", ("A", "B")),
    "nand2_1": ("NAND2xp5_ASAP7_75t_R", "high", ("A", "B")),
    "nor2_0": ("NOR2xp33_ASAP7_75t_R", "low", ("A", "B")),
    "nor2_1": ("NOR2xp33_ASAP7_75t_R", "low", ("A", "B")),
    "aoi22": ("AOI22xp5_ASAP7_75t_R", "low", ("A1", "A2", "B1", "B2")),
    "oai22": ("OAI22xp5_ASAP7_75t_R", "high", ("A1", "A2", "B1", "B2")),
    "xor2": ("XOR2xp5_ASAP7_75t_R", "low", ("A", "B")),
    "dff": ("SDFHx1_ASAP7_75t_R", "low", ("CLK", "D", "SE", "SI")),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", None, ()),
    "tielo": ("TIELOx1_ASAP7_75t_R", None, ()),
}
TIE_OUTPUTS = {"tiehi": ("H", "high"), "tielo": ("L", "low")}
SPARE_NAME = re.compile(r"^spare_([a-z]\d\d)_(\w+)$")
TILE_GROUPS = [f"t{index:02d}" for index in range(36)]
CLUSTER_LETTERS = "weshvr"

REVISION_PREFIX = "u_ring_controller.u_ring_core.u_revision_cells."
REVISION_BITS = 4
REVISION_MASTERS = {"high": "TIEHIx1_ASAP7_75t_R", "low": "TIELOx1_ASAP7_75t_R"}
REVISION_NAME = re.compile(r"u_bit_\d+_(high|low)")

# cells that sign-off's logic count leaves aside, with the physical cells
NOT_LOGIC = re.compile(r"^(BUF|HB\d|TIEHI|TIELO|TAPCELL|FILLER|DECAP)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class LayoutError(Exception):
    pass


class Component:
    def __init__(self, name, master, status, x, y, orientation):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orientation = orientation


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.duplicates = []
        self.nets = {}
        self.pins = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                continue
            if pin is not None:
                if words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                continue
            if words[0] == "END" and words[1:2] == [macro["name"]]:
                macros[macro["name"]] = macro
                macro = None
            elif words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
        if macro is not None:
            raise LayoutError(f"{path}: macro {macro['name']} has no END")
    if not macros:
        raise LayoutError("no cell read from the LEF files")
    return macros


def section(text, name, path, optional=False):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.MULTILINE)
    if not start and optional:
        return ""
    if not start:
        raise LayoutError(f"{path}: no {name} section")
    end = re.search(rf"^\s*END\s+{name}\b", text[start.end():], re.MULTILINE)
    if not end:
        raise LayoutError(f"{path}: {name} section has no END")
    return text[start.end():start.end() + end.start()]


def statements(body, path, name):
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise LayoutError(f"{path}: unreadable {name} entry {statement[:60]!r}")
        yield statement


def read_def(path):
    layout = Layout(path)
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    layout.units = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    if die:
        layout.die = tuple(int(value) / layout.units for value in die.groups())

    for statement in statements(section(text, "COMPONENTS", path), path, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3:
            raise LayoutError(f"{path}: unreadable component {statement[:60]!r}")
        name = fields[1].replace("\\", "")
        placement = PLACEMENT.search(statement)
        if placement:
            status, x, y, orientation = placement.groups()
            component = Component(name, fields[2], status, int(x) / layout.units, int(y) / layout.units,
                                  orientation)
        else:
            component = Component(name, fields[2], "UNPLACED", None, None, None)
        if name in layout.components:
            layout.duplicates.append(name)
        layout.components[name] = component

    for statement in statements(section(text, "PINS", path, optional=True), path, "PINS"):
        fields = statement.split()
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        layout.pins[fields[1].replace("\\", "")] = net.group(1).replace("\\", "") if net else fields[1]

    for statement in statements(section(text, "NETS", path), path, "NETS"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        fields = head.split()
        if len(fields) < 2:
            raise LayoutError(f"{path}: unreadable net {statement[:60]!r}")
        net = fields[1].replace("\\", "")
        connections = []
        for owner, pin in CONNECTION.findall(head):
            owner = owner.replace("\\", "")
            if owner == "*":
                continue
            if owner != "PIN" and owner not in layout.components:
                raise LayoutError(f"{path}: net {net} names unknown instance {owner}")
            connections.append((owner, pin.replace("\\", "")))
        layout.nets[net] = connections
    return layout


def pin_nets(layout):
    result = {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            result.setdefault(owner, {})[pin] = net
    return result


def centre(component, macros):
    width, height = macros[component.master]["size"]
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x + width / 2, component.y + height / 2


def spare_groups(layout):
    groups = {}
    faults = []
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in GROUP_CELLS:
            faults.append(f"{name} is no cell of a spare group (spare_<letter><two digits>_<cell>)")
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = component
    whole = {}
    for group in sorted(groups):
        cells = groups[group]
        missing = [suffix for suffix in GROUP_CELLS if suffix not in cells]
        wrong = [f"{cells[suffix].name} is {cells[suffix].master}, not {master}"
                 for suffix, (master, _, _) in GROUP_CELLS.items()
                 if suffix in cells and cells[suffix].master != master]
        if missing:
            faults.append(f"group {group} is not whole: no {', '.join(missing)}")
        for text in wrong:
            faults.append(f"group {group} is not whole: {text}")
        if not missing and not wrong:
            whole[group] = cells
    return groups, whole, faults


def group_token_faults(level, groups):
    faults = []
    tokens = sorted(groups)
    if level == "tile":
        for token in TILE_GROUPS:
            if token not in groups:
                faults.append(f"group {token} is missing (the tile takes t00 to t35)")
        for token in tokens:
            if token not in TILE_GROUPS:
                faults.append(f"group {token} does not belong in the tile")
        return faults
    for token in tokens:
        if token[0] not in CLUSTER_LETTERS:
            faults.append(f"group {token} has no cluster letter ({', '.join(CLUSTER_LETTERS)})")
    for letter in CLUSTER_LETTERS:
        numbers = sorted(int(token[1:]) for token in tokens if token[0] == letter)
        for number in range(numbers[-1] if numbers else 0):
            if number not in numbers:
                faults.append(f"group {letter}{number:02d} is missing from the {letter} groups")
    if "r00" not in groups:
        faults.append("group r00 is missing (beside node 0's read multiplexer)")
    if any(token[0] == "r" and token != "r00" for token in tokens):
        faults.append("the cluster takes one r group, r00")
    return faults


def group_faults(layout, macros, groups, connected):
    faults = []
    for group in sorted(groups):
        cells = groups[group]
        for suffix, component in sorted(cells.items()):
            if component.status != "FIXED":
                faults.append(f"{component.name} is {component.status.lower()}, not fixed")

        # tie nets
        expected = {"high": set(), "low": set()}
        for suffix, (_, tie, inputs) in GROUP_CELLS.items():
            for pin in inputs:
                expected[tie].add((f"spare_{group}_{suffix}", pin))
        for suffix, (pin, level) in TIE_OUTPUTS.items():
            tie_name = f"spare_{group}_{suffix}"
            net_name = f"spare_{group}_{level}"
            if tie_name not in cells:
                continue
            driven = connected.get(tie_name, {}).get(pin)
            if driven != net_name:
                faults.append(f"{tie_name}/{pin} drives {driven or 'no net'}, not {net_name}")
            connections = layout.nets.get(net_name)
            if connections is None:
                faults.append(f"net {net_name} is missing")
                continue
            for owner, owner_pin in connections:
                if (owner, owner_pin) == (tie_name, pin) or (owner, owner_pin) in expected[level]:
                    continue
                where = f"port {owner_pin}" if owner == "PIN" else f"{owner}/{owner_pin}"
                faults.append(f"tie net {net_name} also reaches {where}")

        # inputs and outputs of each cell
        for suffix, component in sorted(cells.items()):
            _, tie, inputs = GROUP_CELLS[suffix]
            pins = macros.get(component.master, {}).get("pins", {})
            for pin, properties in sorted(pins.items()):
                if properties["use"] in ("POWER", "GROUND"):
                    continue
                net = connected.get(component.name, {}).get(pin)
                if properties["direction"] == "INPUT":
                    wanted = f"spare_{group}_{tie}" if tie else None
                    if pin not in inputs or net != wanted:
                        faults.append(f"{component.name}/{pin} is on {net or 'no net'}, not {wanted or 'a tie net'}")
                elif properties["direction"] == "OUTPUT" and suffix not in TIE_OUTPUTS:
                    loads = [connection for connection in layout.nets.get(net, [])
                             if connection != (component.name, pin)]
                    if loads:
                        owner, owner_pin = loads[0]
                        where = f"port {owner_pin}" if owner == "PIN" else f"{owner}/{owner_pin}"
                        faults.append(f"spare output {component.name}/{pin} is loaded: net {net} reaches {where}"
                                      + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))
    return faults


def revision_cells(layout, connected):
    faults = []
    names = {f"{REVISION_PREFIX}u_bit_{bit}_{level}": (bit, level)
             for bit in range(REVISION_BITS) for level in ("high", "low")}
    for name in layout.duplicates:
        if name in names:
            faults.append(f"revision cell {name} is placed more than once")
    for name in layout.components:
        if name not in names and ("u_revision_cells" in name or REVISION_NAME.search(name)):
            faults.append(f"revision cell copy {name} ({layout.components[name].master})")
    loads_of = {}
    for name, (bit, level) in names.items():
        component = layout.components.get(name)
        if component is None:
            faults.append(f"revision cell {name} is missing")
            continue
        if component.master != REVISION_MASTERS[level]:
            faults.append(f"revision cell {name} is {component.master}, not {REVISION_MASTERS[level]}")
        if component.status != "FIXED":
            faults.append(f"revision cell {name} is {component.status.lower()}, not fixed")
        pin = "H" if level == "high" else "L"
        net = connected.get(name, {}).get(pin)
        loads_of[name] = [connection for connection in layout.nets.get(net, []) if connection != (name, pin)]

    # a tie repair names its clones after the load they serve
    load_names = {owner for loads in loads_of.values() for owner, _ in loads if owner != "PIN"}
    for name, component in layout.components.items():
        base = re.sub(r"_\d+$", "", name)
        if base != name and base in load_names and component.master.startswith(("TIEHI", "TIELO")):
            faults.append(f"revision cell copy {name} ({component.master}) beside the revision load {base}")

    value = 0
    bits = []
    for bit in range(REVISION_BITS):
        high = loads_of.get(f"{REVISION_PREFIX}u_bit_{bit}_high")
        low = loads_of.get(f"{REVISION_PREFIX}u_bit_{bit}_low")
        if high is None or low is None:
            bits.append("?")
            continue
        if bool(high) == bool(low):
            faults.append(f"revision bit {bit}: {'both cells' if high else 'neither cell'} of the pair loaded")
            bits.append("?")
            continue
        bits.append("1" if high else "0")
        value |= (1 if high else 0) << bit
    return value, "".join(reversed(bits)), faults


def moved_faults(placed, final, names):
    faults = []
    for name in names:
        before = placed.components.get(name)
        after = final.components.get(name)
        if before is None and after is None:
            continue
        if before is None or after is None:
            faults.append(f"{name} is only in the {'final' if before is None else 'placed'} DEF")
            continue
        if before.master != after.master:
            faults.append(f"{name} resized: {before.master} placed, {after.master} final")
        if (before.x, before.y, before.orientation) != (after.x, after.y, after.orientation):
            faults.append(f"{name} moved: ({before.x:.3f}, {before.y:.3f}) {before.orientation} placed, "
                          f"({after.x:.3f}, {after.y:.3f}) {after.orientation} final")
        if before.status != after.status:
            faults.append(f"{name} is {before.status.lower()} placed and {after.status.lower()} final")
    return faults


def inspect(level, layout, macros, revision):
    faults = [f"{name} appears more than once" for name in layout.duplicates if name.startswith("spare_")]
    groups, whole, group_name_faults = spare_groups(layout)
    faults += group_name_faults
    faults += group_token_faults(level, groups)
    missing_masters = sorted({component.master for cells in groups.values() for component in cells.values()
                              if component.master not in macros})
    faults += [f"no LEF for {master}" for master in missing_masters]
    connected = pin_nets(layout)
    faults += group_faults(layout, macros, groups, connected)
    cell_count = sum(len(cells) for cells in groups.values())
    lines = [f"{len(whole)} of {len(groups)} spare groups whole, {cell_count} spare cells"]
    if level == "cluster":
        value, bits, revision_faults = revision_cells(layout, connected)
        faults += revision_faults
        lines.append(f"revision cells: bits 3..0 {bits}, revision {value if '?' not in bits else 'unknown'}")
        if revision is not None and ("?" in bits or value != revision):
            faults.append(f"revision cells encode {value if '?' not in bits else 'no value'}, not {revision}")
    return groups, lines, faults


def main():
    parser = argparse.ArgumentParser(description="spare groups and revision cells of one level")
    parser.add_argument("level", choices=("tile", "cluster"))
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--final", help="final DEF, compared with the placed one")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--revision", type=int, help="the revision that the cluster's cells must encode")
    arguments = parser.parse_args()
    prefix = f"spare_inventory {arguments.level}"

    try:
        macros = read_lefs(arguments.lef)
        layouts = [("placed", read_def(arguments.placed))]
        if arguments.final:
            layouts.append(("final", read_def(arguments.final)))
    except LayoutError as error:
        print(f"{prefix}: FAIL {error}")
        return 1

    faults = 0
    for stage, layout in layouts:
        _, lines, stage_faults = inspect(arguments.level, layout, macros, arguments.revision)
        for line in lines:
            print(f"{prefix} {stage}: {line}")
        for fault in stage_faults:
            print(f"{prefix} {stage}: FAIL {fault}")
        faults += len(stage_faults)

    if arguments.final:
        placed, final = layouts[0][1], layouts[1][1]
        names = sorted({name for layout in (placed, final) for name in layout.components
                        if name.startswith("spare_")})
        if arguments.level == "cluster":
            names += [f"{REVISION_PREFIX}u_bit_{bit}_{level}" for bit in range(REVISION_BITS)
                      for level in ("high", "low")]
        moved = moved_faults(placed, final, names)
        changed = {fault.split()[0] for fault in moved}
        print(f"{prefix}: {len(names) - len(changed)} of {len(names)} spare and revision cells unchanged from placed "
              "to final")
        for fault in moved:
            print(f"{prefix}: FAIL {fault}")
        faults += len(moved)

    if faults:
        print(f"{prefix}: FAIL {faults} fault{'s' if faults != 1 else ''}")
    else:
        print(f"{prefix}: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
