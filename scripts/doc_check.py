#!/usr/bin/env python3
"""Checks the hand-off documents against the design that they describe.

registers: the register table of the interface description (section
Registers) against the address constants of the APB block's RTL: the same
offsets under the same names, in both directions.

chains: the scan chain table of the integration notes (section Scan)
against the chain lists of the layout: the length of each chain. The
top's list holds chains 8 and up; chain k below 8 strings chain k mod 4 of
each of the eight tiles of its half, so its length comes from the tile's
own list.

Each check prints one line starting with DOC PASS or DOC FAIL; a table or
list that cannot be read fails. The exit status is 1 if any check failed.
"""
import argparse
import re
import sys


def section(text, title):
    """The body of an RST section: from its underlined title to the next title."""
    lines = text.splitlines()
    for i in range(len(lines) - 1):
        if lines[i].strip() == title and re.fullmatch(r"-{3,}", lines[i + 1].strip() or "x"):
            body = []
            for j in range(i + 2, len(lines)):
                if j + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[j + 1].strip() or "x") and lines[j].strip():
                    break
                body.append(lines[j])
            return body
    raise ValueError(f"no section {title!r}")


def first_table(body):
    """Rows of the first simple RST table in the body, as lists of cells (continuation lines joined)."""
    borders = [i for i, line in enumerate(body) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(borders) < 3:
        raise ValueError("no table")
    border = body[borders[0]]
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]
    rows = []
    for line in body[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = [line[start:(spans[k + 1][0] if k + 1 < len(spans) else len(line))].strip()
                 for k, (start, _) in enumerate(spans)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
        else:
            raise ValueError(f"continuation line before any row: {line!r}")
    return rows


def check_registers(interface, rtl):
    rows = first_table(section(open(interface).read(), "Registers"))
    documented = {}
    for row in rows:
        if not re.fullmatch(r"0x[0-9A-Fa-f]+", row[0]) or not re.fullmatch(r"[A-Z_]+", row[1]):
            raise ValueError(f"register row not read: {row}")
        documented[row[1]] = int(row[0], 16)
    constants = {}
    for name, value in re.findall(r"localparam\s+logic\s*\[[^]]*\]\s*ADDRESS_(\w+)\s*=\s*\d+'h([0-9A-Fa-f]+)\s*;",
                                  open(rtl).read()):
        constants[name] = int(value, 16)
    if not documented or not constants:
        raise ValueError("no registers read")
    problems = []
    for name in sorted(set(documented) | set(constants)):
        if name not in constants:
            problems.append(f"{name} at 0x{documented[name]:03X} is documented but has no address in the RTL")
        elif name not in documented:
            problems.append(f"{name} at 0x{constants[name]:03X} is in the RTL but not documented")
        elif documented[name] != constants[name]:
            problems.append(f"{name} is documented at 0x{documented[name]:03X} and decoded at 0x{constants[name]:03X}")
    listing = ", ".join(f"0x{offset:03X} {name}" for name, offset in sorted(documented.items(), key=lambda x: x[1]))
    return problems, f"{len(documented)} registers: {listing}"


def read_chains(path):
    """Chain number -> list of the entries of a chain list written by the layout flow."""
    chains = {}
    current = None
    for line in open(path):
        if not line.strip():
            continue
        header = re.match(r"chain (?:(\d+) )?scan_in\[(\d+)\] -> scan_out\[\d+\]: (\d+) flops$", line.strip())
        if header:
            current = int(header.group(2))
            chains[current] = {"count": int(header.group(3)), "entries": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["entries"].append(line.strip())
        else:
            raise ValueError(f"{path}: line not read: {line.rstrip()!r}")
    for number, chain in chains.items():
        if chain["count"] != len(chain["entries"]):
            raise ValueError(f"{path}: chain {number} says {chain['count']} flops and lists {len(chain['entries'])}")
    return chains


def check_chains(integration, top_chains, tile_chains, tiles_per_chain):
    rows = first_table(section(open(integration).read(), "Scan"))
    top = read_chains(top_chains)
    tile = read_chains(tile_chains)
    lengths = {number: len(chain["entries"]) for number, chain in top.items()}
    # The chains through the tiles are stitched in the RTL, not by the
    # layout flow: chain k of the top (k below twice the tile's chain count)
    # strings chain k mod 4 of each of tiles_per_chain tiles.
    for number in range(2 * len(tile)):
        if number in lengths:
            raise ValueError(f"{top_chains}: chain {number} is a tile chain but is in the top's list")
        lengths[number] = tiles_per_chain * len(tile[number % len(tile)]["entries"])
    problems = []
    documented = set()
    for row in rows:
        if not re.fullmatch(r"\d+(, \d+)*", row[0]) or not re.fullmatch(r"[\d,]+", row[3]):
            raise ValueError(f"chain row not read: {row}")
        length = int(row[3].replace(",", ""))
        for number in (int(n) for n in row[0].split(",")):
            documented.add(number)
            if number not in lengths:
                problems.append(f"chain {number} is documented but not in {top_chains}")
            elif lengths[number] != length:
                problems.append(f"chain {number} is documented with {length} flops and has {lengths[number]}")
    for number in sorted(set(lengths) - documented):
        problems.append(f"chain {number} of {top_chains} is not documented")
    listing = ", ".join(f"{n}: {lengths[n]}" for n in sorted(lengths))
    return problems, f"{len(lengths)} chains ({listing})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--interface", help="interface description (RST)")
    parser.add_argument("--rtl", help="the APB block's RTL")
    parser.add_argument("--integration", help="integration notes (RST)")
    parser.add_argument("--top-chains", help="the top's chain list")
    parser.add_argument("--tile-chains", help="the tile's chain list")
    parser.add_argument("--tiles-per-chain", type=int, default=8,
                        help="tiles on each chain through the tiles (NUM_TILES / 2)")
    args = parser.parse_args()
    failed = False
    ran = 0
    if args.interface or args.rtl:
        ran += 1
        try:
            problems, summary = check_registers(args.interface, args.rtl)
        except (OSError, ValueError, TypeError) as error:
            problems, summary = [str(error)], "not read"
        failed |= bool(problems)
        print(f"DOC {'FAIL' if problems else 'PASS'} registers: {summary}")
        for problem in problems:
            print(f"  {problem}")
    if args.integration or args.top_chains or args.tile_chains:
        ran += 1
        try:
            problems, summary = check_chains(args.integration, args.top_chains, args.tile_chains, args.tiles_per_chain)
        except (OSError, ValueError, TypeError, KeyError) as error:
            problems, summary = [str(error)], "not read"
        failed |= bool(problems)
        print(f"DOC {'FAIL' if problems else 'PASS'} chains: {summary}")
        for problem in problems:
            print(f"  {problem}")
    if not ran:
        print("DOC FAIL nothing to check")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
