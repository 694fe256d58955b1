#!/usr/bin/env python3
"""Counts a routed level's own cells by kind from its DEF."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}


def read_def(path):
    components = {}
    clock_drivers = set()
    section = None
    statement = ""
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                statement = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                parts = text.split()
                if parts[0] == "-":
                    components[parts[1]] = parts[2]
            elif "+ USE CLOCK" in text:
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if instance != "PIN" and pin in OUTPUTS:
                        clock_drivers.add(instance)
    if not components:
        sys.exit(f"{path}: no COMPONENTS section")
    return components, clock_drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    components, clock_drivers = read_def(arguments.def_file)
    counts = {kind: 0 for kind in
              ("logic", "registers", "repeaters", "hold buffers", "clock cells", "blocks", "physical")}
    for name, master in components.items():
        unescaped = name.replace("\\", "")
        if PHYSICAL.match(master):
            kind = "physical"
        elif not master.endswith(("_L", "_SL", "_R", "_SRAM")) and "ASAP7" not in master:
            kind = "blocks"
        elif GATE.match(master) or name in clock_drivers or unescaped in clock_drivers:
            kind = "clock cells"
        elif REGISTER.match(master):
            kind = "registers"
        elif REPEATER.match(master) and re.match(r"^hold\d+$", unescaped):
            kind = "hold buffers"
        elif REPEATER.match(master):
            kind = "repeaters"
        else:
            kind = "logic"
        counts[kind] += 1
    cells = sum(count for kind, count in counts.items() if kind not in ("blocks", "physical"))
    label = arguments.label or arguments.def_file
    print(f"{label}: {cells} cells")
    for kind, count in counts.items():
        print(f"  {kind:13s} {count:7d}")


if __name__ == "__main__":
    main()
