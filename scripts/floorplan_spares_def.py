#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    with open(path) as layout:
        text = layout.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;\s*\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no COMPONENTS section")
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        sys.exit(f"{path}: COMPONENTS says {match.group(1)} and holds {len(statements)}")
    return text, match, statements


# The spares are created at global placement, but the floorplan check counts them with the floorplan's cells.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("placed")
    parser.add_argument("output")
    parser.add_argument("--pattern", default=r"^spare_[a-z][0-9]{2}_")
    arguments = parser.parse_args()

    text, match, statements = components(arguments.floorplan)
    pattern = re.compile(arguments.pattern)
    names = {COMPONENT.match(s).group(1) for s in statements}
    spares = []
    for statement in components(arguments.placed)[2]:
        name = COMPONENT.match(statement).group(1)
        if pattern.search(name) and name not in names:
            spares.append(statement)
    if not spares:
        sys.exit(f"{arguments.placed}: no component matches {arguments.pattern}")

    merged = statements + spares
    section = f"COMPONENTS {len(merged)} ;\n" + "".join(f"    {s} ;\n" for s in merged)
    with open(arguments.output, "w") as output:
        output.write(text[:match.start()] + section + text[match.end(2):])
    print(f"{arguments.output}: {len(statements)} floorplan components and {len(spares)} spares")


if __name__ == "__main__":
    main()
