#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


class ConfigError(Exception):
    pass


def tile_power(folder, workload, layout):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ConfigError(f"{path}: {error}") from None

    power = report.get("checks", {}).get("power")
    if not power:
        raise ConfigError(f"{path} has no power check")
    if power.get("status") != "pass":
        raise ConfigError(f"the power check of {folder} did not pass ({power.get('status')})")
    total = next((entry.get("text", "") for entry in power.get("items", []) if entry.get("name") == "total"), "")
    if f"on the run {workload}," not in total:
        raise ConfigError(f"the power of {folder} is not on the run {workload}: {total!r}")
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)) or figure <= 0:
        raise ConfigError(f"{path} has no power_mw figure above zero")

    # the cluster reads the tile's views of the layout that is there now
    digest = report.get("inputs", {}).get(layout)
    if not digest:
        raise ConfigError(f"{path} names no input {layout}")
    with open(layout, "rb") as handle:
        now = hashlib.sha256(handle.read()).hexdigest()
    if now != digest:
        raise ConfigError(f"{folder} was run on another {layout} than the one there now")
    return figure, total


def main():
    parser = argparse.ArgumentParser(description="a cluster configuration that counts each tile at the power of "
                                                 "the tile's own run on the same workload")
    parser.add_argument("tile_run", help="output folder of the tile's power run")
    parser.add_argument("--workload", required=True, help="the run's name, as the power check prints it")
    parser.add_argument("--layout", required=True, help="the tile's final DEF, as that run's inputs name it")
    parser.add_argument("--include", required=True, help="the cluster's configuration")
    parser.add_argument("--name", required=True, help="the run's name, kept as the cluster's own")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        figure, total = tile_power(arguments.tile_run, arguments.workload, arguments.layout)
    except (ConfigError, OSError) as error:
        print(f"shift_power_config: FAIL {error}", file=sys.stderr)
        return 1

    # macro_mw takes a number only, and [vars] give strings, so the figure is written in
    lines = [
        f"# {arguments.macro} at {total}, from {arguments.tile_run}",
        f'include = "{arguments.include}"',
        f'name = "{arguments.name}"',
        "",
        "[power]",
        f"macro_mw.{arguments.macro} = {figure:.6g}",
    ]
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"shift_power_config: each {arguments.macro} counts with {figure:.4g} mW from {arguments.tile_run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
