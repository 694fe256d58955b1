#!/usr/bin/env python3
"""Writes zero-delay Verilog models of the cells that netlists use, from the
functions in the kit's Liberty files."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\[\]\-+*]+|[(){}:;,]')


def parse_liberty(text):
    """Returns the groups of a Liberty file as nested (kind, arguments,
    attributes, groups) tuples."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                attributes[name] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position + 1] != "(":
                raise ValueError(f"unexpected {name!r} {tokens[position + 1]!r}")
            position += 2
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                children.append(group(name, values))
            elif tokens[position] == ";":
                position += 1
        position += 1
        return (kind, arguments, attributes, children)

    libraries = []
    while position < len(tokens):
        kind = tokens[position]
        position += 2
        arguments = []
        while tokens[position] != ")":
            arguments.append(tokens[position])
            position += 1
        position += 2
        libraries.append(group(kind, arguments))
    return libraries


def used_cells(netlists):
    """Cell names instantiated in the netlists, with whether any instance
    has connections, less the modules that the netlists define."""
    used = {}
    defined = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.)", re.M)
    for path in netlists:
        text = read_text(path)
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", text, re.M))
        for cell, _, first in instance.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            used[cell] = used.get(cell, False) or first != ")"
    return {cell: connected for cell, connected in used.items() if cell not in defined}


def expression(function):
    function = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_ ()~&|^]", function):
        raise ValueError(f"function {function!r} not understood")
    return function


def child_groups(group, kind):
    return [child for child in group[3] if child[0] == kind]


def cell_model(cell):
    name = cell[1][0]
    pins = child_groups(cell, "pin")
    inputs = [pin[1][0] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    internals = [pin[1][0] for pin in pins if pin[2].get("direction") == "internal"]
    ports = [f"  input {pin}" for pin in inputs] + [f"  output {pin[1][0]}" for pin in outputs]
    lines = [f"module {name} (", ",\n".join(ports), ");"]

    flops = child_groups(cell, "ff")
    latches = child_groups(cell, "latch")
    gating = cell[2].get("clock_gating_integrated_cell")
    if latches or len(flops) > 1:
        raise ValueError(f"{name}: latch or multi-bit cell, no model")

    # state of a flop
    for flop in flops:
        state, complement = flop[1]
        clock = flop[2]["clocked_on"]
        if any(key in flop[2] for key in ("clear", "preset")):
            raise ValueError(f"{name}: flop with clear or preset, no model")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        if any(re.search(rf"\b{complement}\b", pin[2].get("function") or "") for pin in outputs):
            lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!')})")
        lines.append(f"    {state} <= {expression(flop[2]['next_state'])};")

    # latch of a clock gate
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate {gating} has no model")
        clock = next(pin[1][0] for pin in pins if pin[2].get("clock_gate_clock_pin") == "true")
        controls = [pin[1][0] for pin in pins
                    if pin[2].get("clock_gate_enable_pin") == "true" or pin[2].get("clock_gate_test_pin") == "true"]
        for state in internals:
            lines.append(f"  reg {state};")
            lines.append("  always_latch")
            lines.append(f"    if (!{clock})")
            lines.append(f"      {state} = {' | '.join(controls)};")

    for pin in outputs:
        function = pin[2].get("function") or pin[2].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin[1][0]} has no function")
        lines.append(f"  assign {pin[1][0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    used = used_cells(arguments.netlist)
    cells = {}
    for path in arguments.liberty:
        for library in parse_liberty(read_text(path)):
            for cell in child_groups(library, "cell"):
                if cell[1][0] in used:
                    cells[cell[1][0]] = cell

    models = []
    failed = False
    for name in sorted(used):
        if name in cells:
            try:
                models.append(cell_model(cells[name]))
            except ValueError as error:
                print(f"cell models: {error}", file=sys.stderr)
                failed = True
        elif used[name]:
            print(f"cell models: {name} is in no Liberty file", file=sys.stderr)
            failed = True
        else:
            # physical cells (taps, fill) have no pins
            models.append(f"module {name} ();\nendmodule\n")
    if failed:
        sys.exit(1)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(models))
    print(f"cell models: {len(models)} cells")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        sys.exit(1)
