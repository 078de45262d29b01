import argparse
import json
import sys

HEADER = ["level", "mode", "corner", "figure", "port", "value"]
COUNTS = ("unconstrained_endpoints", "endpoints")
REQUIRED = ["setup_ps", "hold_ps", "output_setup_ps", "output_hold_ps", *COUNTS]
PORT_FIGURES = ("port_setup_ps", "port_hold_ps")


def read_figures(path, failures):
    figures = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        failures.append(f"cannot read {path}: {error.strerror}")
        return figures
    if not lines or lines[0].split("\t") != HEADER:
        failures.append(f"{path} line 1: not the header {' '.join(HEADER)}")
        return figures
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            failures.append(f"{path} line {number}: {len(fields)} fields")
            continue
        level, mode, corner, figure, port, text = fields
        try:
            if figure in COUNTS:
                value = int(text)
            elif figure in PORT_FIGURES and text == "none":
                value = None
            else:
                value = float(text)
        except ValueError:
            failures.append(f"{path} line {number}: {figure} is '{text}'")
            continue
        key = (level, mode, corner, figure, port)
        if key in figures:
            failures.append(f"{path} line {number}: {' '.join(key)} given twice")
            continue
        figures[key] = value
    return figures


def show(value):
    return "no path" if value is None else f"{value:.3f} ps"


# Sign-off gives each mode's worst slacks by corner in ns; a hand-off figure may read worse, never better.
def against_signoff(path, level, mode, corner, handoff, tolerance, failures, lines):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        failures.append(f"cannot read the sign-off report {path}: {error}")
        return
    if report.get("top") != f"cgra_{level}":
        failures.append(f"{path} is the sign-off of {report.get('top')}, not cgra_{level}")
        return
    for check in ("setup", "hold"):
        name = f"{check}_slack_{mode}_{corner}_ns"
        key = (level, mode, corner, f"{check}_ps", "-")
        if name not in report.get("figures", {}):
            failures.append(f"{level} {mode} {corner} {check}: {path} has no {name}")
            continue
        if key not in handoff:
            continue
        signoff = report["figures"][name] * 1000
        difference = handoff[key] - signoff
        label = f"{level} {mode} {corner} {check}"
        if difference > tolerance:
            failures.append(f"{label}: {handoff[key]:.3f} ps from the hand-off, {signoff:.3f} ps at sign-off, "
                            f"{difference:.3f} ps optimistic")
        elif abs(difference) < 0.0005:
            lines.append(f"{label}: {handoff[key]:.3f} ps from the hand-off and at sign-off")
        else:
            side = "optimistic" if difference > 0 else "pessimistic"
            lines.append(f"{label}: {handoff[key]:.3f} ps from the hand-off, {signoff:.3f} ps at sign-off, "
                         f"{abs(difference):.3f} ps {side}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("writing", help="figures of the session that wrote the constraints of one corner")
    parser.add_argument("handoff", help="figures of the session that read the hand-off folder alone at that corner")
    parser.add_argument("--signoff", help="report.json of the sign-off run of the same layout")
    parser.add_argument("--tolerance-ps", type=float, default=0.1)
    arguments = parser.parse_args()

    failures = []
    lines = []
    writing = read_figures(arguments.writing, failures)
    handoff = read_figures(arguments.handoff, failures)
    designs = {key[:3] for key in writing} | {key[:3] for key in handoff}
    if len(designs) > 1:
        failures.append(f"the files hold {len(designs)} levels, modes or corners, expected one")
    if not designs and not failures:
        failures.append("no figure in either file")
    for level, mode, corner in sorted(designs):
        for figure in REQUIRED:
            key = (level, mode, corner, figure, "-")
            if key not in writing and key not in handoff:
                failures.append(f"{level} {mode} {corner} {figure}: in neither file")
        if not any(key[3] in PORT_FIGURES for key in writing):
            failures.append(f"{level} {mode} {corner}: no port figure in the writing session")

    keys = sorted(writing.keys() | handoff.keys()) if len(designs) == 1 else []
    for key in keys:
        level, mode, corner, figure, port = key
        name = f"{level} {mode} {corner} {figure}" if port == "-" else f"{level} {mode} {corner} {port} {figure}"
        if key not in writing:
            failures.append(f"{name}: missing from the writing session")
        elif key not in handoff:
            failures.append(f"{name}: missing from the hand-off session")
        elif isinstance(writing[key], int):
            if writing[key] != handoff[key]:
                failures.append(f"{name}: {writing[key]} in the writing session, {handoff[key]} from the hand-off")
        elif writing[key] is None or handoff[key] is None:
            if writing[key] is not handoff[key]:
                failures.append(f"{name}: {show(writing[key])} in the writing session, {show(handoff[key])} from "
                                f"the hand-off")
        elif abs(writing[key] - handoff[key]) > arguments.tolerance_ps:
            failures.append(f"{name}: {show(writing[key])} in the writing session, {show(handoff[key])} from the "
                            f"hand-off")

    if arguments.signoff and len(designs) == 1:
        against_signoff(arguments.signoff, *next(iter(designs)), handoff, arguments.tolerance_ps, failures, lines)

    for line in lines:
        print(f"handoff_compare: {line}")
    for failure in failures:
        print(f"handoff_compare: FAIL {failure}")
    if failures:
        return 1
    for level, mode, corner in sorted(designs):
        ports = sum(1 for key in writing if key[3] in PORT_FIGURES)
        print(f"handoff_compare: {level} {mode} {corner}: {len(writing) - ports} figures and {ports} port figures "
              f"agree within {arguments.tolerance_ps} ps")
        if not arguments.signoff:
            print(f"handoff_compare: {level} {mode} {corner}: no sign-off report given, not compared with sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
