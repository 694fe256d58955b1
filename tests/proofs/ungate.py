#!/usr/bin/env python3
"""Turn clock-gated flops of a flat Yosys JSON netlist into enable flops."""

import argparse
import json
import sys

GATE_CELL = "ICGx2_ASAP7_75t_L"
PLAIN_FLOPS = {"$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    cells = module["cells"]

    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    added = []

    def add_gate(kind, first, second):
        output = new_bit()
        name = f"$ungate${len(added)}"
        added.append(name)
        cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1",
                           "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [first], "B": [second], "Y": [output]},
        }
        return output

    # gated clock bit -> (source clock bit, enable bit)
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        enable = add_gate("$or", pins["ENA"][0], pins["SE"][0])
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable, name)
        del cells[name]

    # A gate behind another gate opens only when both do.
    def resolve(clock):
        if clock not in gates:
            return clock, None
        source, enable, _ = gates[clock]
        root, outer = resolve(source)
        if outer is None:
            return root, enable
        return root, add_gate("$and", enable, outer)

    resolved = {clock: resolve(clock) for clock in list(gates)}

    converted = 0
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        clock = pins.get("CLK", [None])[0] if cell["type"] in PLAIN_FLOPS else None
        for pin, bits in pins.items():
            if cell["type"] in PLAIN_FLOPS and pin == "CLK":
                continue
            if cell["port_directions"].get(pin) == "input" and any(b in gates for b in bits):
                sys.exit(f"ungate: gated clock reaches pin {pin} of {name} ({cell['type']})")
        if clock not in gates:
            continue
        if cell["type"] in ("$adff", "$adffe"):
            sys.exit(f"ungate: {name} has an asynchronous reset on a gated clock")
        root, enable = resolved[clock]
        pins["CLK"] = [root]
        if cell["type"] in ("$dffe", "$sdffe"):
            if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                sys.exit(f"ungate: {name} has a low-active enable")
            pins["EN"] = [add_gate("$and", pins["EN"][0], enable)]
        else:
            cell["type"] = "$dffe" if cell["type"] == "$dff" else "$sdffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = [enable]
        converted += 1

    for port in module["ports"].values():
        if any(b in gates for b in port["bits"]):
            sys.exit(f"ungate: a gated clock is a port of {args.top}")

    design["modules"] = {args.top: module}
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"ungate: {len(gates)} clock gates, {converted} flops given enables")


if __name__ == "__main__":
    main()
