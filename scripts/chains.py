#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import netlist

SPREAD_LIMIT_PERCENT = 10.0
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEARCH_DEPTH = 64
TILE_MASTER = "cgra_tile"


class ChainError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def package_constants(path):
    with open(path) as handle:
        text = handle.read()
    constants = {}
    for name in ("TILE_SCAN_CHAINS", "TOP_SCAN_CHAINS", "TILE_COLUMNS", "TILE_ROWS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise ChainError(f"{path} gives no number for {name}")
        constants[name] = int(match.group(1))
    return constants


def describe(clock_sets):
    return "; ".join(", ".join(sorted(clocks)) or "no shift clock" for clocks in sorted(clock_sets, key=sorted))


def read_description(path):
    chains = {}
    seen = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance"]:
            raise ChainError(f"{path}: header is {header}, expected chain, position, instance")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ChainError(f"{path}:{number}: unreadable line {line.strip()!r}")
            chain, position, instance = int(fields[0]), int(fields[1]), plain(fields[2])
            if instance in seen:
                raise ChainError(f"{path}:{number}: {instance} is in chain {seen[instance]} already")
            seen[instance] = chain
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise ChainError(f"{path}:{number}: chain {chain} position {position} follows {len(members) - 1}")
            members.append(instance)
    if not chains:
        raise ChainError(f"{path} describes no chain")
    return chains


class Design:
    def __init__(self, module, pins, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.output_pins = {}
        for instance in module.instances:
            directions = self.directions(instance.master, pins, modules)
            self.output_pins[id(instance)] = [pin for pin in instance.connections
                                              if directions.get(pin) == "output"]
            for pin, bits in instance.connections.items():
                pin_bits = self.pin_bits(instance.master, pin, len(bits), modules)
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.find(net)
                    if directions.get(pin_bit, directions.get(pin)) == "output":
                        self.drivers[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        self.input_ports = {self.find(bit): bit for bit in module.port_bits("input")}
        self.cone_cache = {}
        self.blocks = set(modules)
        self.output_ports = {}
        for bit in module.port_bits("output"):
            self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            self.parent[left_root] = right_root

    @staticmethod
    def directions(master, pins, modules):
        if master in modules:
            directions = dict(modules[master].directions)
            for name, direction in modules[master].directions.items():
                for bit in modules[master].bits(name):
                    directions[bit] = direction
            return directions
        base = netlist.cell_base(master)
        if base not in pins:
            raise ChainError(f"no pin directions for cell {master}")
        return pins[base]

    @staticmethod
    def pin_bits(master, pin, width, modules):
        if master in modules:
            bits = modules[master].bits(pin)
            if len(bits) == width:
                return bits
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def pin_net(self, instance, pin_bit):
        if len(instance.connections.get(pin_bit, [])) == 1:
            return self.find(instance.connections[pin_bit][0])
        pin, _, index = pin_bit.partition("[")
        bits = instance.connections.get(pin)
        if not bits:
            return None
        if not index:
            return self.find(bits[0])
        position = len(bits) - 1 - int(index.rstrip("]"))
        return self.find(bits[position])

    def candidates(self, net):
        found = []
        for port in self.output_ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port))
        for instance, pin in self.loads.get(net, []):
            if pin == "SI" and "QN" in instance.connections:
                found.append(("flop", instance))
            elif instance.master == TILE_MASTER and pin.startswith("scan_in["):
                found.append(("tile", instance, int(pin[8:-1])))
        return found

    def next_step(self, net):
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(SEARCH_DEPTH):
            found = []
            further = []
            for candidate, inversions in frontier:
                found.extend((step, inversions) for step in self.candidates(candidate))
                for instance, pin in self.loads.get(candidate, []):
                    if REPEATER.match(instance.master) and "Y" in instance.connections:
                        inverted = inversions + (1 if INVERTER.match(instance.master) else 0)
                        output = self.pin_net(instance, "Y")
                        if output is not None and output not in seen:
                            seen.add(output)
                            further.append((output, inverted))
            if found:
                return found
            frontier = further
        return []

    # The shift clocks that reach a clock pin through the clock muxes, gates and buffers in front of it. Flops
    # end the search, except that a clock gate is followed through its clock input.
    def shift_clocks(self, instance, pin="CLK"):
        start = self.pin_net(instance, pin)
        if start is None:
            return frozenset(["open"])
        if start in self.cone_cache:
            return self.cone_cache[start]
        found = set()
        seen = {start}
        frontier = [start]
        while frontier:
            net = frontier.pop()
            if net in self.input_ports:
                if self.input_ports[net].startswith("scan_clk"):
                    found.add(self.input_ports[net])
                continue
            driver = self.drivers.get(net)
            if driver is None:
                continue
            cell = driver[0]
            if cell.master.startswith("ICG"):
                inputs = ["CLK"]
            elif "CLK" in cell.connections or cell.master in self.blocks:
                continue
            else:
                inputs = [name for name in cell.connections if name not in self.output_pins[id(cell)]]
            for name in inputs:
                source = self.pin_net(cell, name)
                if source is not None and source not in seen:
                    seen.add(source)
                    frontier.append(source)
        result = frozenset(found)
        self.cone_cache[start] = result
        return result

    def clock_pin_source(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(256):
            if net is None:
                return "open"
            if net in self.input_ports:
                return f"port {self.input_ports[net]}"
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            cell = driver[0]
            if REPEATER.match(cell.master):
                net = self.pin_net(cell, "A")
            elif cell.master.startswith("ICG"):
                net = self.pin_net(cell, "CLK")
            else:
                return f"{cell.name}/{driver[1]}"
        return f"net {net}"

    def trace(self, start_port, tiles=None):
        net = self.find(start_port)
        items = []
        inversions = 0
        visited = set()
        while True:
            steps = self.next_step(net)
            if len(steps) != 1:
                names = [step[1] if step[0] == "port" else step[1].name for step, _ in steps[:4]]
                raise ChainError(f"{self.module.name} {start_port}: {len(steps)} successors after {len(items)} items "
                                 f"({', '.join(names)})")
            step, repeaters_inverting = steps[0]
            inversions += repeaters_inverting
            if step[0] == "port":
                return items, step[1], inversions
            instance = step[1]
            if id(instance) in visited:
                raise ChainError(f"{self.module.name} {start_port}: loops at {instance.name}")
            visited.add(id(instance))
            if step[0] == "flop":
                items.append(("flop", instance))
                inversions += 1
                net = self.pin_net(instance, "QN")
            else:
                if tiles is None:
                    raise ChainError(f"{self.module.name} {start_port}: enters tile {instance.name} unexpectedly")
                if step[2] not in tiles:
                    raise ChainError(f"{self.module.name} {start_port}: tile chain {step[2]} was not traced")
                items.append(("tile", instance, step[2]))
                inversions += tiles[step[2]]
                net = self.pin_net(instance, f"scan_out[{step[2]}]")
            if net is None:
                raise ChainError(f"{self.module.name} {start_port}: open after {instance.name}")


def main():
    parser = argparse.ArgumentParser(description="scan chains of the cluster against the shift-group rules")
    parser.add_argument("--package", required=True)
    parser.add_argument("--tile-chains", required=True, help="chain description written by the tile's stitching")
    parser.add_argument("--cluster-chains", required=True, help="chain description written by the cluster's stitching")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--csv", required=True, help="chain table to write")
    arguments = parser.parse_args()

    failures = []
    try:
        constants = package_constants(arguments.package)
        tile_count = constants["TILE_SCAN_CHAINS"]
        top_count = constants["TOP_SCAN_CHAINS"]
        columns = constants["TILE_COLUMNS"]
        tile_chains = read_description(arguments.tile_chains)
        cluster_chains = read_description(arguments.cluster_chains)
        pins = netlist.cell_pins()
        modules = netlist.read_design(arguments.tile_netlist)
        if TILE_MASTER not in modules:
            raise ChainError(f"{arguments.tile_netlist} has no module {TILE_MASTER}")
        tile_modules = dict(modules)
        modules = netlist.read_design(arguments.cluster_netlist, dict(tile_modules))
        if "cgra_cluster" not in modules:
            raise ChainError(f"{arguments.cluster_netlist} has no module cgra_cluster")
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"chains: FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    passed = 0

    def result(ok, text):
        nonlocal passed
        if ok:
            passed += 1
            print(f"pass: {text}")
        else:
            failures.append(text)
            print(f"FAIL: {text}")

    # descriptions
    result(sorted(tile_chains) == list(range(tile_count)),
           f"tile description has chains {sorted(tile_chains)}, package asks for 0 to {tile_count - 1}")
    first_top = columns * tile_count
    wanted_top = list(range(first_top, first_top + top_count))
    result(sorted(cluster_chains) == wanted_top,
           f"cluster description has chains {sorted(cluster_chains)}, group 0 is {wanted_top[0]} to {wanted_top[-1]}")
    in_tiles = [name for members in cluster_chains.values() for name in members if name.startswith("u_tile_")]
    result(not in_tiles, f"group 0 chains hold only the cluster's own flops ({len(in_tiles)} tile flops found)")

    # tile netlist
    tile_design = Design(tile_modules[TILE_MASTER], pins, modules)
    tile_parity = {}
    for chain in range(tile_count):
        try:
            items, end, inversions = tile_design.trace(f"scan_in[{chain}]")
        except ChainError as error:
            result(False, f"tile chain {chain}: {error}")
            continue
        names = [plain(item[1].name) for item in items]
        tile_parity[chain] = inversions % 2
        tile_clocks = {tile_design.clock_pin_source(item[1]) for item in items}
        result(end == f"scan_out[{chain}]", f"tile chain {chain} runs from scan_in[{chain}] to {end}")
        result(names == tile_chains.get(chain, []),
               f"tile chain {chain} in the netlist ({len(names)} flops) follows its description "
               f"({len(tile_chains.get(chain, []))} flops)")
        result(tile_clocks == {"port clk"},
               f"tile chain {chain} flops are clocked from the tile's clk ({', '.join(sorted(tile_clocks)[:3])})")

    # cluster netlist
    cluster_design = Design(modules["cgra_cluster"], pins, modules)
    rows = []
    for chain in range(first_top + top_count):
        group = chain // tile_count + 1 if chain < first_top else 0
        try:
            items, end, inversions = cluster_design.trace(f"scan_in[{chain}]", tile_parity)
        except ChainError as error:
            result(False, f"chain {chain}: {error}")
            continue
        result(end == f"scan_out[{chain}]", f"chain {chain} runs from scan_in[{chain}] to {end}")
        flops = [item[1] for item in items if item[0] == "flop"]
        tiles = [(item[1].name, item[2]) for item in items if item[0] == "tile"]
        if group == 0:
            names = [plain(flop.name) for flop in flops]
            result(not tiles and names == cluster_chains.get(chain, []),
                   f"chain {chain} (group 0) in the netlist ({len(names)} flops, {len(tiles)} tiles) follows its "
                   f"description ({len(cluster_chains.get(chain, []))} flops)")
            clocks = {cluster_design.shift_clocks(flop) for flop in flops}
            result(clocks == {frozenset(["scan_clk_0"])},
                   f"chain {chain} flops shift on scan_clk_0 alone ({describe(clocks)})")
            length = len(names)
            path = "cluster"
        else:
            column = group - 1
            tile_chain = chain % tile_count
            wanted = [(f"u_tile_r0c{column}", tile_chain), (f"u_tile_r1c{column}", tile_chain)]
            result(not flops and tiles == wanted,
                   f"chain {chain} (group {group}) runs through {tiles} and {len(flops)} cluster flops, "
                   f"wanted {wanted} alone")
            clocks = {cluster_design.shift_clocks(instance, "clk") for instance in modules["cgra_cluster"].instances
                      if instance.name in (wanted[0][0], wanted[1][0])}
            result(clocks == {frozenset([f"scan_clk_{group}"])},
                   f"chain {chain} tiles shift on scan_clk_{group} alone ({describe(clocks)})")
            length = 2 * len(tile_chains.get(tile_chain, []))
            path = f"{wanted[0][0]} chain {tile_chain}, {wanted[1][0]} chain {tile_chain}"
        rows.append({"chain": chain, "group": group, "scan_in": f"scan_in[{chain}]", "scan_out": end,
                     "path": path, "flops": length, "inversion_parity": inversions % 2})

    # lengths
    if len(rows) == first_top + top_count:
        lengths = [row["flops"] for row in rows]
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 100.0
        result(spread <= SPREAD_LIMIT_PERCENT,
               f"chain lengths {min(lengths)} to {max(lengths)}, spread {spread:.1f}%, limit {SPREAD_LIMIT_PERCENT:g}%")
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
        print(f"chains: table written to {arguments.csv}")
    else:
        result(False, f"{len(rows)} of {first_top + top_count} chains traced, no table written")

    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
