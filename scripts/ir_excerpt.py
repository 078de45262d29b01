#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import sys

DROP = re.compile(r"^(?P<percent>[\d.]+) % \(at most (?P<limit>[\d.]+)\), (?P<millivolts>[\d.]+) mV at "
                  r"(?P<where>\S+) \((?P<x>[-\d.]+), (?P<y>[-\d.]+)\)$")
PICTURES = ("png", "svg", "jpg", "gif")


class ExcerptError(Exception):
    pass


def check(report, name):
    found = report.get("checks", {}).get(name)
    if not found:
        raise ExcerptError(f"the report has no {name} check, so the folder is not from a power and IR run")
    return found


def item(found, name, check_name):
    for entry in found.get("items", []):
        if entry.get("name") == name:
            return entry
    raise ExcerptError(f"the {check_name} check has no item {name}")


def main():
    parser = argparse.ArgumentParser(description="power and static IR drop of one sign-off run, as reST")
    parser.add_argument("folder", help="the sign-off output folder (its report.json and ir/)")
    parser.add_argument("--pictures", help="folder to copy the drop-map pictures into")
    arguments = parser.parse_args()

    try:
        with open(os.path.join(arguments.folder, "report.json")) as handle:
            report = json.load(handle)
        power = check(report, "power")
        ir = check(report, "ir")
        total = item(power, "total", "power")["text"]
        power_mw = report.get("figures", {}).get("power_mw")
        if power_mw is None:
            raise ExcerptError("the report has no power_mw figure")
        rows = []
        for net in ("VDD", "VSS"):
            entry = item(ir, f"drop/{net}", "ir")
            match = DROP.match(entry.get("text", ""))
            if not match:
                raise ExcerptError(f"drop/{net} reads {entry.get('text')!r}, not a drop with its limit and place")
            rows.append((net, match, entry.get("status", "")))
        layouts = [digest[:12] for path, digest in report.get("inputs", {}).items() if path.endswith("6_final.def")]
        if len(layouts) != 1:
            raise ExcerptError(f"the report names {len(layouts)} final layouts among its inputs")
    except (ExcerptError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"ir_excerpt: FAIL {arguments.folder}: {error}", file=sys.stderr)
        return 1

    pictures = sorted(path for extension in PICTURES
                      for path in glob.glob(os.path.join(arguments.folder, "ir", f"*.{extension}")))
    copied = []
    if pictures and arguments.pictures:
        os.makedirs(arguments.pictures, exist_ok=True)
        for path in pictures:
            target = os.path.join(arguments.pictures, f"{report.get('name', 'run')}_{os.path.basename(path)}")
            shutil.copyfile(path, target)
            copied.append(target)

    notes = [note for note in power.get("notes", []) + ir.get("notes", []) if "counts with" in note or
             "static" in note]
    print(f"Sign-off ``{report.get('name')}``, ``{arguments.folder}``, layout ``{layouts[0]}``: "
          f"{power_mw:.2f} mW, {total.split(' mW ', 1)[-1] if ' mW ' in total else total}.")
    if notes:
        print()
        print("Notes of the run:")
        print()
        for note in notes:
            print(f"- {note}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Rail")
    print("     - Worst static drop")
    print("     - At (um)")
    print("     - Limit")
    print("     - Check")
    for net, match, status in rows:
        print(f"   * - {net}")
        print(f"     - {float(match['percent']):.3f}%, {match['millivolts']} mV")
        print(f"     - ``{match['where']}`` ({match['x']}, {match['y']})")
        print(f"     - {float(match['limit']):g}%")
        print(f"     - {status}")
    print()
    if copied:
        for target in copied:
            print(f".. image:: {target}")
        print()
    elif pictures:
        print(f"The run has {len(pictures)} drop-map pictures in ``{arguments.folder}/ir``, not copied.")
    else:
        print("The run wrote no drop-map picture.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
