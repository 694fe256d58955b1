#!/usr/bin/env python3
"""Compare the tile sequencer's tables, and optionally a simulation trace of
the sequencer, with the derived schedule."""

import argparse
import re
import sys

import schedule

NUMBER = re.compile(r"(\d+)'([bd])([0-9_]+)")
ROW = re.compile(r"^\s*8'd(\d+):\s*(read_row|write_row)\s*=\s*\{([^}]*)\};")
LENGTH = re.compile(r"localparam\s+logic\s*\[7:0\]\s*LENGTH\s*=\s*8'd(\d+);")


def number(text):
    match = NUMBER.fullmatch(text.strip())
    if not match:
        raise ValueError(f"not a sized number: {text!r}")
    width, base, digits = match.groups()
    value = int(digits.replace("_", ""), 2 if base == "b" else 10)
    if value >= 1 << int(width):
        raise ValueError(f"{text!r} does not fit")
    return value


def expected_tables(rows):
    read = {}
    write = {}
    for cycle, row in enumerate(rows):
        fields = list(row.read_addr) + [bits(row.fma0), bits(row.fma1), bits(row.div)]
        if row.fma0[0] or row.fma1[0] or row.div[0]:
            read[cycle] = fields
        flat = [x for port in row.write for x in port]
        if any(flat):
            write[cycle] = flat
    return read, write


def bits(flags):
    value = 0
    for flag in flags:
        value = 2 * value + flag
    return value


def parse(path):
    with open(path) as source:
        text = source.read()
    length = LENGTH.search(text)
    tables = {"read_row": {}, "write_row": {}}
    for number_, line in enumerate(text.splitlines(), 1):
        match = ROW.match(line)
        if not match:
            continue
        cycle, table, body = int(match.group(1)), match.group(2), match.group(3)
        if cycle in tables[table]:
            raise ValueError(f"line {number_}: cycle {cycle} twice in {table}")
        tables[table][cycle] = [number(field) for field in body.split(",")]
    return (int(length.group(1)) if length else None,
            tables["read_row"], tables["write_row"])


def compare_tables(path, plan):
    length, read, write = parse(path)
    expected_read, expected_write = expected_tables(plan.rows)
    errors = []
    if length != plan.length:
        errors.append(f"LENGTH is {length}, the schedule has {plan.length}")
    for name, got, expected in (("read_row", read, expected_read),
                                ("write_row", write, expected_write)):
        for cycle in sorted(set(got) | set(expected)):
            if got.get(cycle) != expected.get(cycle):
                errors.append(f"{name} cycle {cycle}: RTL {got.get(cycle)}, "
                              f"schedule {expected.get(cycle)}")
    return errors


def compare_trace(path, plan):
    """Trace lines: cycle after start (or 'idle'), then running, finish,
    read_addr, the ten issue and sign bits, write_enable, write_addr and
    capture, all in hex."""
    errors = []
    jobs = 0
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0] not in ("job", "idle"):
                continue
            if fields[0] == "job":
                cycle = int(fields[1])
                values = [int(x, 16) for x in fields[2:]]
            else:
                cycle = None
                values = [int(x, 16) for x in fields[1:]]
            running, finish, read_addr, flags, enable, address, capture = values
            if cycle is not None and cycle < plan.length:
                row = plan.rows[cycle]
                expected = (1, int(cycle == plan.length - 1),
                            sum(a << (6 * k) for k, a in enumerate(row.read_addr)),
                            bits(row.fma0 + row.fma1 + row.div),
                            sum(w[0] << k for k, w in enumerate(row.write)),
                            sum(w[1] << (6 * k) for k, w in enumerate(row.write)),
                            sum(w[2] << (3 * k) for k, w in enumerate(row.write)))
                got = (running, finish, read_addr, flags, enable, address, capture)
                if not row.fma0[0]:
                    expected = mask_unused(expected, got, row)
                if got != expected:
                    errors.append(f"job cycle {cycle}: {got} != {expected}")
                jobs += cycle == plan.length - 1
            else:
                issues = flags & 0b1000100010
                if running or finish or issues or enable or capture:
                    errors.append(f"{line.strip()}: active outside a job")
    if not jobs:
        errors.append("the trace holds no complete job")
    return errors


def mask_unused(expected, got, row):
    """Addresses and sign bits of an idle unit are not specified."""
    running, finish, read_addr, flags, enable, address, capture = expected
    used_ports = set()
    if row.fma0[0]:
        used_ports |= {0, 1, 2}
    if row.fma1[0]:
        used_ports |= {3, 4, 5}
    if row.div[0]:
        used_ports |= {3, 4}
    mask = sum(0x3F << (6 * k) for k in used_ports)
    read_addr = (read_addr & mask) | (got[2] & ~mask)
    flag_mask = (0b1111000000 if row.fma0[0] else 0b1000000000) \
        | (0b0000111100 if row.fma1[0] else 0b0000100000) \
        | (0b0000000011 if row.div[0] else 0b0000000010)
    flags = (flags & flag_mask) | (got[3] & ~flag_mask)
    address_mask = sum(0x3F << (6 * k) for k in range(3) if row.write[k][0])
    address = (address & address_mask) | (got[5] & ~address_mask)
    return running, finish, read_addr, flags, enable, address, capture


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="tile_sequencer.sv")
    parser.add_argument("--trace", help="simulation trace of the unit testbench")
    args = parser.parse_args()

    plan = schedule.Schedule()
    errors = compare_tables(args.rtl, plan)
    if args.trace:
        errors += compare_trace(args.trace, plan)
    for error in errors[:20]:
        print(error)
    if errors:
        print(f"sequencer differs from the schedule in {len(errors)} places")
        return 1
    print(f"sequencer matches the schedule ({plan.length} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
