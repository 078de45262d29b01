#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

import chains
import layout_views
import netlist

SHIFT_CLOCK = re.compile(r"create_clock\s+-name\s+(scan_clk_\d+)\s+-period\s+([\d.]+)\s+"
                         r"-waveform\s+\{([\d.]+)\s+([\d.]+)\}")


# shift clock waveforms in ns, from the shift mode's constraints (in ps)
def shift_waveforms(path):
    with open(path) as handle:
        found = {name: (float(period) / 1000, float(rise) / 1000, float(fall) / 1000)
                 for name, period, rise, fall in SHIFT_CLOCK.findall(handle.read())}
    if not found:
        raise chains.ChainError(f"{path} defines no shift clock with a waveform")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A netlist that sign-off exported must come from the layout that the table takes its pins from.
def same_layout(netlist_path, def_path):
    report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(netlist_path))), "report.json")
    if not os.path.exists(report):
        return
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    recorded = [digest for path, digest in inputs.items() if path.endswith("6_final.def")]
    if recorded and sha256(def_path) not in recorded:
        raise chains.ChainError(f"{netlist_path} was exported from another layout than {def_path}; "
                                f"run sign-off's layout group again or pass the flow's netlist")


def position(layout, name):
    pin = layout.pins.get(name)
    if pin is None:
        raise chains.ChainError(f"{layout.path} has no pin {name}")
    x, y = pin.centre()
    layers = sorted({layer for layer, _ in pin.shapes})
    return f"{x:.3f}, {y:.3f} ({', '.join(layers)}, {'/'.join(layout.edge(pin)) or 'inside'})"


def row(cells):
    lines = [f"   * - {cells[0]}"]
    lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    lines.extend(row(header))
    for cells in rows:
        lines.extend(row(cells))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="chain and shift-group table of both levels, as reST")
    parser.add_argument("--package", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--cluster-chains", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--shift-sdc", required=True, help="shift mode constraints, for the clock waveforms")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        constants = chains.package_constants(arguments.package)
        tile_count = constants["TILE_SCAN_CHAINS"]
        top_count = constants["TOP_SCAN_CHAINS"]
        columns = constants["TILE_COLUMNS"]
        tile_description = chains.read_description(arguments.tile_chains)
        cluster_description = chains.read_description(arguments.cluster_chains)
        waveforms = shift_waveforms(arguments.shift_sdc)
        tile_layout = layout_views.Def(arguments.tile_def)
        cluster_layout = layout_views.Def(arguments.cluster_def)
        same_layout(arguments.tile_netlist, arguments.tile_def)
        same_layout(arguments.cluster_netlist, arguments.cluster_def)
        pins = netlist.cell_pins()
        modules = netlist.read_design(arguments.tile_netlist)
        if chains.TILE_MASTER not in modules:
            raise chains.ChainError(f"{arguments.tile_netlist} has no module {chains.TILE_MASTER}")
        tile_modules = dict(modules)
        modules = netlist.read_design(arguments.cluster_netlist, dict(tile_modules))
        if "cgra_cluster" not in modules:
            raise chains.ChainError(f"{arguments.cluster_netlist} has no module cgra_cluster")

        # tile chains
        tile_design = chains.Design(tile_modules[chains.TILE_MASTER], pins, modules)
        tile_rows = []
        tile_parity = {}
        tile_length = {}
        for chain in range(tile_count):
            items, end, inversions = tile_design.trace(f"scan_in[{chain}]")
            names = [chains.plain(item[1].name) for item in items]
            if end != f"scan_out[{chain}]":
                raise chains.ChainError(f"tile chain {chain} ends at {end}")
            described = tile_description.get(chain, [])
            if names != described:
                first = next((index for index, pair in enumerate(zip(names, described)) if pair[0] != pair[1]),
                             min(len(names), len(described)))
                raise chains.ChainError(f"tile chain {chain} in {arguments.tile_netlist} ({len(names)} flops) "
                                        f"leaves {arguments.tile_chains} ({len(described)} flops) at position "
                                        f"{first}, so the two come from different builds")
            tile_parity[chain] = inversions % 2
            tile_length[chain] = len(names)
            tile_rows.append([str(chain), f"``scan_in[{chain}]``", position(tile_layout, f"scan_in[{chain}]"),
                              f"``scan_out[{chain}]``", position(tile_layout, end), f"{len(names):,}",
                              "yes" if inversions % 2 else "no"])

        # cluster chains
        cluster_design = chains.Design(modules["cgra_cluster"], pins, modules)
        first_top = columns * tile_count
        cluster_rows = []
        group_chains = {}
        lengths = []
        for chain in range(first_top + top_count):
            group = chain // tile_count + 1 if chain < first_top else 0
            items, end, inversions = cluster_design.trace(f"scan_in[{chain}]", tile_parity)
            if end != f"scan_out[{chain}]":
                raise chains.ChainError(f"chain {chain} ends at {end}")
            flops = [item[1] for item in items if item[0] == "flop"]
            tiles = [(item[1], item[2]) for item in items if item[0] == "tile"]
            if group == 0:
                if tiles or [chains.plain(flop.name) for flop in flops] != cluster_description.get(chain):
                    raise chains.ChainError(f"chain {chain} differs from {arguments.cluster_chains}")
                clocks = {cluster_design.shift_clocks(flop) for flop in flops}
                path = "the cluster's own flops"
                length = len(flops)
            else:
                wanted = [f"u_tile_r0c{group - 1}", f"u_tile_r1c{group - 1}"]
                if flops or [instance.name for instance, _ in tiles] != wanted:
                    raise chains.ChainError(f"chain {chain} runs through {len(flops)} cluster flops and "
                                            f"{[instance.name for instance, _ in tiles]}")
                clocks = {cluster_design.shift_clocks(instance, "clk") for instance, _ in tiles}
                path = ", then ".join(f"``{instance.name}`` chain {index}" for instance, index in tiles)
                length = sum(tile_length[index] for _, index in tiles)
            wanted_clock = frozenset([f"scan_clk_{group}"])
            if clocks != {wanted_clock}:
                raise chains.ChainError(f"chain {chain} shifts on {chains.describe(clocks)}, not scan_clk_{group}")
            lengths.append(length)
            group_chains.setdefault(group, []).append(chain)
            cluster_rows.append([str(chain), str(group), f"``scan_clk_{group}``",
                                 position(cluster_layout, f"scan_in[{chain}]"),
                                 position(cluster_layout, end), path, f"{length:,}",
                                 "yes" if inversions % 2 else "no"])
    except (chains.ChainError, netlist.NetlistError, layout_views.LayoutError, OSError, KeyError) as error:
        print(f"scan_description: FAIL {error}")
        return 1

    group_rows = []
    for group in sorted(group_chains):
        clock = f"scan_clk_{group}"
        if clock not in waveforms:
            print(f"scan_description: FAIL {arguments.shift_sdc} gives no waveform for {clock}")
            return 1
        period, rise, fall = waveforms[clock]
        tiles = "the cluster's own logic" if group == 0 else \
            f"``u_tile_r0c{group - 1}``, ``u_tile_r1c{group - 1}``"
        group_rows.append([str(group), f"``{clock}``", position(cluster_layout, clock), f"{period:g}",
                           f"{rise % period:g}", f"{fall % period:g}", tiles,
                           ", ".join(str(chain) for chain in group_chains[group])])

    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    lines = [
        f".. Generated by scripts/scan_description.py (make scan-description) from the final layouts and netlists.",
        f"   Edit the script, not this file.",
        "",
        f"Generated from the cluster layout ``{cluster_layout.id}`` and the tile layout ``{tile_layout.id}`` (the "
        f"first 12 hexadecimal digits of the SHA-256 of each level's final DEF). Positions are the centres of the pin "
        f"shapes in micrometres from the level's origin, with the layer and the edge. Lengths and inversion parity "
        f"are traced through the final netlists. A chain that inverts delivers the complement of each bit at "
        f"``scan_out``. The chains hold {min(lengths):,} to {max(lengths):,} flops, so the longest is "
        f"{spread:.1f}% longer than the shortest, and a load takes {max(lengths):,} shift cycles.",
        "",
    ]
    lines += table("Shift groups of the cluster", ["Group", "Shift clock", "Clock pin (um)", "Period (ns)",
                                                   "Rising edge (ns)", "Falling edge (ns)", "Flops", "Chains"],
                   group_rows)
    lines += table("Cluster chains", ["Chain", "Group", "Shift clock", "``scan_in`` pin (um)",
                                      "``scan_out`` pin (um)", "Path", "Flops", "Inverting"], cluster_rows)
    lines += table("Tile chains, in the tile's own coordinates", ["Tile chain", "Input", "Input pin (um)",
                                                                  "Output", "Output pin (um)", "Flops",
                                                                  "Inverting"], tile_rows)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scan_description: {len(cluster_rows)} cluster chains and {len(tile_rows)} tile chains written to "
          f"{arguments.output} (cluster {cluster_layout.id}, tile {tile_layout.id})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
