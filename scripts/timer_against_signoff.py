"""Slack of the project's timer against sign-off's, endpoint by endpoint, for one level, mode and corner.

The project's flat checks run in the router's timer. This compares that timer's slack at every register endpoint that
sign-off's timing report lists (sta.tsv, in ns) with the project's reading of the same layout alone (one endpoint and
slack in ps a line, from scripts/hold_endpoints.tcl). It fails where the project's timer reads an endpoint more than
the tolerance more optimistic than sign-off, and on any line that it cannot read.
"""
import argparse
import sys


def fail(text):
    sys.exit(f"timer_against_signoff: FAIL {text}")


def read_own(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                slack = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: slack {fields[1]!r} is not a number")
            slacks[fields[0]] = min(slack, slacks.get(fields[0], float("inf")))
    return slacks


def read_signoff(path, check):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                fail(f"{path}:{number}: a slack row with {len(fields)} fields")
            if fields[2] != check:
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
            slacks[fields[5]] = min(slack, slacks.get(fields[5], float("inf")))
    return slacks


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("own", help="endpoint slacks of the project's timer, in ps")
parser.add_argument("signoff", help="sign-off's sta.tsv of the same level, mode and corner")
parser.add_argument("--check", choices=["setup", "hold"], required=True)
parser.add_argument("--name", required=True, help="name of the figures, such as tile_func_ss_setup")
parser.add_argument("--tolerance-ps", type=float, required=True)
arguments = parser.parse_args()

own = read_own(arguments.own)
signoff = read_signoff(arguments.signoff, arguments.check)
if not own:
    fail(f"{arguments.own} holds no endpoint")
if not signoff:
    fail(f"{arguments.signoff} holds no {arguments.check} slack")
# Output ports are left out: sign-off times them against its own port budgets.
common = sorted(endpoint for endpoint in signoff if "/" in endpoint and endpoint in own)
if not common:
    fail("no register endpoint in both readings")
missing = [endpoint for endpoint in signoff if "/" in endpoint and endpoint not in own]
if missing:
    fail(f"{len(missing)} of sign-off's register endpoints are not in {arguments.own}, such as {missing[0]}")

differences = sorted((own[endpoint] - signoff[endpoint], endpoint) for endpoint in common)
optimistic, optimistic_endpoint = differences[-1]
pessimistic, pessimistic_endpoint = differences[0]
print(f"timer_against_signoff: {arguments.name}: {len(common)} register endpoints compared")
print(f"  most optimistic {optimistic:+.2f} ps at {optimistic_endpoint} "
      f"(own {own[optimistic_endpoint]:.2f}, sign-off {signoff[optimistic_endpoint]:.2f})")
print(f"  most pessimistic {pessimistic:+.2f} ps at {pessimistic_endpoint} "
      f"(own {own[pessimistic_endpoint]:.2f}, sign-off {signoff[pessimistic_endpoint]:.2f})")
print(f"FIGURE timer_optimism_{arguments.name}_ps {optimistic:.2f}")
print(f"FIGURE timer_pessimism_{arguments.name}_ps {-pessimistic:.2f}")
if optimistic > arguments.tolerance_ps:
    fail(f"{arguments.name}: the timer reads {optimistic_endpoint} {optimistic:.2f} ps more optimistic than sign-off, "
         f"the tolerance is {arguments.tolerance_ps:.2f} ps")
print(f"timer_against_signoff: {arguments.name}: pass, no endpoint over {arguments.tolerance_ps:.2f} ps more optimistic")
