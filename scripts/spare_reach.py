#!/usr/bin/env python3
import argparse
import sys

import numpy

import spare_inventory as spares

LISTED_MISSES = 10


def main():
    parser = argparse.ArgumentParser(description="distance from every logic cell to the nearest whole spare group")
    parser.add_argument("level", choices=("tile", "cluster"))
    parser.add_argument("layout", help="DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF giving the cell sizes")
    parser.add_argument("--reach-um", type=float, default=10.0)
    arguments = parser.parse_args()
    prefix = f"spare_reach {arguments.level}"

    try:
        macros = spares.read_lefs(arguments.lef)
        layout = spares.read_def(arguments.layout)
    except spares.LayoutError as error:
        print(f"{prefix}: FAIL {error}")
        return 1

    faults = []
    groups, whole, group_faults = spares.spare_groups(layout)
    faults += group_faults
    missing = sorted({component.master for component in layout.components.values()
                      if component.master not in macros or macros[component.master]["size"] is None})
    faults += [f"no size for cell {master} in the LEF files" for master in missing]

    # spare cells of whole groups
    spare_names = []
    spare_points = []
    for group, cells in sorted(whole.items()):
        for component in cells.values():
            if component.status == "UNPLACED" or component.master in missing:
                faults.append(f"{component.name} is not placed")
                continue
            spare_names.append((group, component.name))
            spare_points.append(spares.centre(component, macros))

    # logic cells as sign-off counts them, less macros, spares and revision cells
    logic_names = []
    logic_points = []
    macro_count = 0
    for name, component in layout.components.items():
        if component.master in missing:
            continue
        if macros[component.master]["class"] == "BLOCK":
            macro_count += 1
            continue
        if name.startswith("spare_") or name.startswith(spares.REVISION_PREFIX):
            continue
        if spares.NOT_LOGIC.match(component.master):
            continue
        if component.status == "UNPLACED":
            faults.append(f"logic cell {name} is not placed")
            continue
        logic_names.append(name)
        logic_points.append(spares.centre(component, macros))

    print(f"{prefix}: {len(logic_names)} logic cells, {len(whole)} of {len(groups)} spare groups whole, "
          f"{macro_count} macros left out")
    for fault in faults:
        print(f"{prefix}: FAIL {fault}")
    if not logic_names:
        print(f"{prefix}: FAIL no logic cells in {arguments.layout}")
        return 1
    if not spare_names:
        print(f"{prefix}: FAIL no whole spare group in {arguments.layout}")
        return 1

    logic = numpy.array(logic_points)
    targets = numpy.array(spare_points)
    nearest = numpy.empty(len(logic), dtype=int)
    distance = numpy.empty(len(logic))
    for start in range(0, len(logic), 4096):
        block = logic[start:start + 4096]
        squared = ((block[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + len(block)] = squared.argmin(axis=1)
        distance[start:start + len(block)] = numpy.sqrt(squared.min(axis=1))

    worst = int(distance.argmax())
    group, spare_name = spare_names[nearest[worst]]
    x, y = logic_points[worst]
    print(f"{prefix}: worst {logic_names[worst]} ({layout.components[logic_names[worst]].master}) at "
          f"({x:.3f}, {y:.3f}) um, {distance[worst]:.2f} um from group {group} ({spare_name})")
    misses = numpy.flatnonzero(distance > arguments.reach_um)
    for index in misses[numpy.argsort(-distance[misses])][:LISTED_MISSES]:
        group, spare_name = spare_names[nearest[index]]
        x, y = logic_points[index]
        print(f"{prefix}: beyond reach {logic_names[index]} {distance[index]:.2f} um from group {group}, at "
              f"({x:.3f}, {y:.3f}) um")
    within = len(logic_names) - len(misses)
    print(f"{prefix}: {within} of {len(logic_names)} logic cells within {arguments.reach_um:g} um of a whole group")
    if len(misses):
        faults.append("beyond reach")
        print(f"{prefix}: FAIL {len(misses)} logic cell{'s' if len(misses) != 1 else ''} beyond "
              f"{arguments.reach_um:g} um")
    print(f"{prefix}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
