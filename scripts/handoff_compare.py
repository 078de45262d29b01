import argparse
import sys

HEADER = ["level", "mode", "corner", "figure", "value"]
REQUIRED = [("SS", "setup_ps"), ("SS", "hold_ps"), ("FF", "setup_ps"), ("FF", "hold_ps"),
            ("all", "unconstrained_endpoints"), ("all", "endpoints")]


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
        level, mode, corner, figure, text = fields
        try:
            value = int(text) if figure in ("unconstrained_endpoints", "endpoints") else float(text)
        except ValueError:
            failures.append(f"{path} line {number}: {figure} is '{text}'")
            continue
        key = (level, mode, corner, figure)
        if key in figures:
            failures.append(f"{path} line {number}: {' '.join(key)} given twice")
            continue
        figures[key] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("writing", help="figures of the session that wrote the constraints")
    parser.add_argument("handoff", help="figures of the session that read the hand-off folder alone")
    parser.add_argument("--tolerance-ps", type=float, default=0.1)
    arguments = parser.parse_args()

    failures = []
    writing = read_figures(arguments.writing, failures)
    handoff = read_figures(arguments.handoff, failures)
    designs = {key[:2] for key in writing} | {key[:2] for key in handoff}
    if not designs and not failures:
        failures.append("no figure in either file")
    for level, mode in sorted(designs):
        for corner, figure in REQUIRED:
            key = (level, mode, corner, figure)
            if key not in writing and key not in handoff:
                failures.append(f"{level} {mode} {corner} {figure}: in neither file")
    for key in sorted(writing.keys() | handoff.keys()):
        name = " ".join(key)
        if key not in writing:
            failures.append(f"{name}: missing from the writing session")
        elif key not in handoff:
            failures.append(f"{name}: missing from the hand-off session")
        elif isinstance(writing[key], int):
            if writing[key] != handoff[key]:
                failures.append(f"{name}: {writing[key]} in the writing session, {handoff[key]} from the hand-off")
        elif abs(writing[key] - handoff[key]) > arguments.tolerance_ps:
            failures.append(f"{name}: {writing[key]:.3f} ps in the writing session, {handoff[key]:.3f} ps from the "
                            f"hand-off")

    for failure in failures:
        print(f"handoff_compare: FAIL {failure}")
    if failures:
        return 1
    for level, mode in sorted(designs):
        count = sum(1 for key in writing if key[:2] == (level, mode))
        print(f"handoff_compare: {level} {mode}: {count} figures agree within {arguments.tolerance_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
