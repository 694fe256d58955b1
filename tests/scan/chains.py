#!/usr/bin/env python3
"""Reads a level's scan chain list and placed netlist, checks that the list
holds every scan flop of the netlist exactly once and that the netlist links
them in the list's order, and writes the package and the harness that the
shift bench compiles with."""

import argparse
from collections import Counter
import re
import sys

CHAIN = re.compile(r"^chain (?:\d+ )?(\S+) -> (\S+): (\d+) flops$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")


def plain(name):
    return re.sub(r"\s+", "", name.lstrip().lstrip("\\").replace("\\", ""))


def port_index(name):
    found = re.fullmatch(r"[A-Za-z_]+\[(\d+)\]", name)
    if not found:
        raise ValueError(f"port {name} has no index")
    return int(found.group(1))


def read_chains(path):
    """Chains of a list in order, each as (scan_in, scan_out, flops)."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = CHAIN.match(line.strip())
            if header:
                chains.append([header.group(1), header.group(2), int(header.group(3)), []])
            elif line.startswith("  ") and chains:
                chains[-1][3].append(plain(line))
            else:
                raise ValueError(f"{path}:{number}: line not understood")
    for scan_in, _, count, flops in chains:
        if count != len(flops):
            raise ValueError(f"{path}: chain {scan_in} says {count} flops and lists {len(flops)}")
    return [(scan_in, scan_out, flops) for scan_in, scan_out, _, flops in chains]


def connections(statement):
    return {plain(pin): [plain(bit) for bit in expression.strip().strip("{}").split(",")]
            for pin, expression in re.findall(r"\.(\\\S+|\w+)\s*\(([^()]*)\)", statement)}


def read_module(paths, top):
    """Ports, scan flops, instances and assignments of the top module."""
    ports = []
    scan_flops = []
    instances = []
    assigned = {}
    found = False
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(rf"^module {top}\b.*?^endmodule", text, re.S | re.M)
        if not match:
            continue
        found = True
        statements = match.group(0).split(";")
        for statement in statements:
            port = PORT.match(statement + ";")
            if port:
                direction, msb, lsb, name = port.groups()
                width = int(msb) - int(lsb) + 1 if msb else 0
                ports.append((direction, plain(name), width))
                continue
            assignment = re.match(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement)
            if assignment:
                assigned[plain(assignment.group(1))] = plain(assignment.group(2))
                continue
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in ("module", "input", "output", "wire", "assign"):
                cell, name = instance.group(1), plain(instance.group(2))
                pins = connections(statement)
                if "SI" in pins:
                    scan_flops.append(name)
                instances.append((cell, name, pins))
    if not found:
        raise ValueError(f"module {top} is in none of {' '.join(paths)}")
    return ports, scan_flops, instances, assigned


class Netlist:
    """Follows a net back through buffers and inverters to where it starts."""

    def __init__(self, instances, assigned):
        self.pins = {name: pins for _, name, pins in instances}
        self.driven = {net: (source, False) for net, source in assigned.items()}
        for cell, name, pins in instances:
            if "A" in pins and "Y" in pins and len(pins) == 2:
                if re.match(r"(BUF|HB)", cell):
                    self.driven[pins["Y"][0]] = (pins["A"][0], False)
                elif re.match(r"(INV|CKINV)", cell):
                    self.driven[pins["Y"][0]] = (pins["A"][0], True)

    def source(self, net):
        """The start of a net and whether it arrives inverted."""
        inverted = False
        seen = set()
        while net in self.driven and net not in seen:
            seen.add(net)
            net, inverting = self.driven[net]
            inverted ^= inverting
        return net, inverted

    def bit(self, instance, pin, index, width):
        if f"{pin}[{index}]" in self.pins[instance]:
            return self.pins[instance][f"{pin}[{index}]"][0]
        bits = self.pins[instance].get(pin)
        if bits is None:
            return None
        if len(bits) == 1 and width > 1:
            return f"{bits[0]}[{index}]"
        return bits[width - 1 - index] if len(bits) == width else None


def link(netlist, previous, into):
    if into is None:
        return "has no scan input"
    start, inverted = netlist.source(into)
    if start != netlist.source(previous)[0]:
        return f"is fed from {start}, not from {previous}"
    if inverted != netlist.source(previous)[1]:
        return f"is fed inverted from {previous}"
    return None


def trace(netlist, k, flops, blocks, block_width):
    """Follows chain k from its input port, through each flop's SI and QN
    or each block's chain, to its output port; returns the first break."""
    previous = f"scan_in[{k}]"
    steps = [(flop, None) for flop in flops] if not blocks else blocks
    for name, chain in steps:
        if chain is None:
            into = netlist.pins.get(name, {}).get("SI", [None])[0]
            out = netlist.pins.get(name, {}).get("QN", [None])[0]
        else:
            into = netlist.bit(name, "scan_in", chain, block_width)
            out = netlist.bit(name, "scan_out", chain, block_width)
        broken = link(netlist, previous, into)
        if broken:
            return f"chain {k}: {name} {broken}"
        previous = out
    broken = link(netlist, previous, f"scan_out[{k}]")
    if broken:
        return f"chain {k}: scan_out[{k}] {broken}"
    return None


def block_chains(instances, block, chains):
    """Expected chains through the blocks: chain k of the level runs through
    chain k % per of each block of half k // per, from the centre out."""
    placed = []
    for cell, name, _ in instances:
        if cell == block:
            index = re.search(r"\[(\d+)\]", name)
            if not index:
                raise ValueError(f"instance {name} of {block} has no index")
            placed.append((int(index.group(1)), name))
    placed.sort()
    half = len(placed) // 2
    per = len(chains)
    expected = {}
    segments = {}
    for k in range(2 * per):
        members = placed[:half] if k < per else placed[half:]
        flops = []
        for _, name in members:
            flops += [f"{name}.{flop}" for flop in chains[k % per][2]]
        expected[k] = flops
        segments[k] = [(name, k % per) for _, name in members]
    return expected, segments, per


def write_harness(path, top, ports, chain_count):
    connections = []
    for direction, name, width in ports:
        if name == "scan_in" or name == "scan_out":
            connections.append(f"    .{name}({name})")
        elif direction == "output":
            connections.append(f"    .{name}()")
        elif name.endswith("clk"):
            connections.append(f"    .{name}(clock)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f"    .{name}({name})")
        else:
            connections.append(f"    .{name}('0)")
    with open(path, "w") as handle:
        handle.write(f"""module scan_harness (
  input  logic                    clock,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [{chain_count - 1}:0] scan_in,
  output logic [{chain_count - 1}:0] scan_out
);

  {top} level (
{(","+chr(10)).join(connections)}
  );

endmodule
""")


def write_package(path, lengths):
    values = ", ".join(str(length) for length in lengths)
    with open(path, "w") as handle:
        handle.write(f"""package scan_chains;
  localparam int CHAINS = {len(lengths)};
  localparam int LONGEST = {max(lengths)};
  localparam int LENGTH [CHAINS] = '{{{values}}};
endpackage
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--block", help="hardened block module that the chains pass")
    parser.add_argument("--block-chains", help="the block's chain list")
    parser.add_argument("--package", required=True)
    parser.add_argument("--harness", required=True)
    arguments = parser.parse_args()

    failures = []
    own = read_chains(arguments.chains)
    ports, scan_flops, instances, assigned = read_module(arguments.netlist, arguments.top)
    widths = {name: width for _, name, width in ports}
    chain_count = widths.get("scan_in", 0)
    if chain_count == 0 or widths.get("scan_out") != chain_count:
        raise ValueError(f"{arguments.top} has no matching scan_in and scan_out buses")

    # expected flops of every chain
    expected = {}
    for scan_in, scan_out, flops in own:
        if port_index(scan_in) != port_index(scan_out):
            failures.append(f"chain {scan_in} ends on {scan_out}")
        expected[port_index(scan_in)] = flops
    segments = {}
    block_width = 0
    if arguments.block:
        through, segments, block_width = block_chains(instances, arguments.block, read_chains(arguments.block_chains))
        for k, flops in through.items():
            if k in expected:
                failures.append(f"chain {k} is listed and also runs through the blocks")
            expected[k] = flops
    lengths = []
    for k in range(chain_count):
        flops = expected.get(k, [])
        if not flops:
            failures.append(f"chain {k} has no flops")
        lengths.append(len(flops))

    # every scan flop of the level exactly once
    listed = [flop for scan_in, _, flops in own for flop in flops]
    netlist = set(scan_flops)
    doubled = sorted(flop for flop, count in Counter(listed).items() if count > 1)
    missing = sorted(netlist - set(listed))
    foreign = sorted(set(listed) - netlist)
    for flop in doubled[:5]:
        failures.append(f"{flop} is listed twice")
    for flop in missing[:5]:
        failures.append(f"{flop} is in the netlist and in no chain")
    for flop in foreign[:5]:
        failures.append(f"{flop} is listed but is no scan flop of the netlist")
    print(f"scan flops: netlist {len(netlist)}, chain list {len(listed)}"
          + (f", {len(segments[0])} blocks a chain" if segments else ""))

    # links in the netlist, in the list's order
    links = Netlist(instances, assigned)
    for scan_in, _, flops in own:
        broken = trace(links, port_index(scan_in), flops, None, 0)
        if broken:
            failures.append(broken)
    for k, blocks in segments.items():
        broken = trace(links, k, [], blocks, block_width)
        if broken:
            failures.append(broken)
    print("chain lengths: " + " ".join(str(length) for length in lengths))

    write_package(arguments.package, lengths)
    write_harness(arguments.harness, arguments.top, ports, chain_count)
    if failures or len(listed) != len(netlist):
        for failure in failures:
            print(f"SCAN FAIL {failure}")
        if len(listed) != len(netlist):
            print(f"SCAN FAIL {len(netlist)} scan flops in the netlist, {len(listed)} in the chain list")
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"SCAN FAIL {error}")
        sys.exit(1)
