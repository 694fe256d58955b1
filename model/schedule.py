#!/usr/bin/env python3
"""The tile's fixed schedule, derived from the operation list."""

import argparse
import random
import sys
from collections import namedtuple

import bpi
import fp32
from operations import (CAPTURE_CODE, CONSTANT_ADDRESS, CONSTANT_WORD,
                        INPUT_ADDRESS, INPUTS, OPERATIONS)

FMA_LATENCY = 4
DIV_LATENCY = 10
DIV_INTERVAL = 9
WRITE_TARGETS = range(35)
L_LIMIT = 146
PERIOD_LIMIT = 160

# cycles from one job's result_valid to the next job's schedule cycle 0 on an
# outer tile, without contention
HANDOFF = [
    ("collector decides the take", 1),
    ("result_take, idle rises after it", 1),
    ("idle through the re-timing and centre registers", 2),
    ("dispatcher picks the tile and registers the slot", 1),
    ("patch buffer read", 1),
    ("spine launch register", 1),
    ("spine re-timing register", 1),
    ("load cycle", 1),
]
HANDOFF_LIMIT = 14

Entry = namedtuple("Entry", "operation unit read write")
Row = namedtuple("Row", "read_addr fma0 fma1 div write")


def latency(operation):
    return FMA_LATENCY if operation.unit == "fma" else DIV_LATENCY


def operands(operation):
    return [x for x in (operation.a, operation.b, operation.c) if x is not None]


def consumers(operations):
    users = {}
    for index, operation in enumerate(operations):
        for name in operands(operation):
            users.setdefault(name, []).append(index)
    return users


def priorities(operations):
    """Cycles from an operation's read to the end of the job."""
    users = consumers(operations)
    priority = [0] * len(operations)
    for index in reversed(range(len(operations))):
        operation = operations[index]
        tail = max((priority[j] for j in users.get(operation.name, [])),
                   default=2)
        priority[index] = latency(operation) + tail
    return priority


def list_schedule(operations):
    """Read cycle and unit (fma0, fma1, div) of every operation."""
    priority = priorities(operations)
    producer = {operation.name: index for index, operation in enumerate(operations)}
    ready_at = {}
    placed = {}
    last_div = None
    cycle = 0
    while len(placed) < len(operations):
        ready = []
        for index, operation in enumerate(operations):
            if index in placed:
                continue
            times = [ready_at.get(name, None if name in producer else 0)
                     for name in operands(operation)]
            if all(time is not None and time <= cycle for time in times):
                ready.append(index)
        ready.sort(key=lambda index: (-priority[index], index))

        pipes = ["fma0", "fma1"]
        if last_div is None or cycle >= last_div + DIV_INTERVAL:
            divides = [i for i in ready if operations[i].unit != "fma"]
            if divides:
                index = divides[0]
                placed[index] = (cycle, "div")
                ready_at[operations[index].name] = cycle + DIV_LATENCY
                last_div = cycle
                pipes = ["fma0"]
        for index in [i for i in ready if operations[i].unit == "fma"][:len(pipes)]:
            placed[index] = (cycle, pipes.pop(0))
            ready_at[operations[index].name] = cycle + FMA_LATENCY
        cycle += 1
    return [placed[index] for index in range(len(operations))]


def allocate(operations, placement):
    """Write address of every result that is read again, and the peak number
    of live words. A word is live from its write cycle to its last read; an
    address is reused only after the cycle of its last read, because a read
    in a write cycle sees the new word."""
    last_read = {}
    for operation, (cycle, _) in zip(operations, placement):
        for name in operands(operation):
            last_read[name] = max(last_read.get(name, -1), cycle)

    free_after = {address: -1 for address in WRITE_TARGETS}
    intervals = []
    for name in INPUTS:
        address = INPUT_ADDRESS[name]
        free_after[address] = last_read.get(name, -1)
        if name in last_read:
            intervals.append((-1, last_read[name]))

    address_of = {}
    order = sorted(range(len(operations)),
                   key=lambda i: (placement[i][0] + latency(operations[i]), i))
    for index in order:
        operation = operations[index]
        if operation.name not in last_read:
            continue
        write = placement[index][0] + latency(operation)
        free = [a for a in WRITE_TARGETS if free_after[a] < write]
        if not free:
            raise RuntimeError(f"no free register for {operation.name} in cycle {write}")
        address_of[operation.name] = free[0]
        free_after[free[0]] = last_read[operation.name]
        intervals.append((write, last_read[operation.name]))

    end = max(last for _, last in intervals)
    peak = max(sum(1 for first, last in intervals if first <= cycle <= last)
               for cycle in range(-1, end + 1))
    return address_of, peak


def read_bound(operations, target="D"):
    """Earliest read cycle of one operation on two FMA pipes: for a trial
    cycle every operation it depends on has a release (its depth from the
    inputs) and a deadline (its distance back from the target), and no
    window of cycles may hold more operations than two pipes can issue."""
    by_name = {operation.name: operation for operation in operations}
    needed = set()
    pending = [target]
    while pending:
        name = pending.pop()
        if name in by_name and name not in needed:
            needed.add(name)
            pending += operands(by_name[name])
    cone = [operation for operation in operations if operation.name in needed]
    release = {}
    for operation in cone:
        release[operation.name] = max(
            [release[x] + FMA_LATENCY for x in operands(operation) if x in release],
            default=0)
    distance = {}
    for operation in reversed(cone):
        users = [u for u in cone if operation.name in operands(u)]
        distance[operation.name] = max(
            (distance[u.name] + FMA_LATENCY for u in users), default=0)
    cycle = max(release.values())
    while True:
        deadline = {name: cycle - distance[name] for name in distance}
        fits = all(deadline[name] >= release[name] for name in deadline)
        for first in range(cycle + 1):
            for last in range(first, cycle + 1):
                inside = sum(1 for name in deadline
                             if release[name] >= first and deadline[name] <= last)
                fits = fits and inside <= 2 * (last - first + 1)
        if fits:
            return cycle, len(cone)
        cycle += 1


class Schedule:
    def __init__(self, operations=OPERATIONS):
        self.operations = operations
        self.placement = list_schedule(operations)
        self.address_of, self.peak = allocate(operations, self.placement)
        writes = [cycle + latency(operation)
                  for operation, (cycle, _) in zip(operations, self.placement)
                  if operation.capture]
        self.length = max(writes) + 2
        self.rows = self.build_rows()

    def address(self, name):
        if name in CONSTANT_ADDRESS:
            return CONSTANT_ADDRESS[name]
        if name in INPUT_ADDRESS:
            return INPUT_ADDRESS[name]
        return self.address_of[name]

    def entries(self):
        for operation, (cycle, unit) in zip(self.operations, self.placement):
            yield Entry(operation, unit, cycle, cycle + latency(operation))

    def build_rows(self):
        """Controls per schedule cycle: read addresses of ports 0 to 5,
        (issue, negate_product, negate_addend, copysign) of each pipe,
        (issue, sqrt) of the divide unit and (enable, address, capture) of
        write ports W0 to W2."""
        read_addr = [[0] * 6 for _ in range(self.length)]
        fma = [[(0, 0, 0, 0), (0, 0, 0, 0)] for _ in range(self.length)]
        div = [(0, 0)] * self.length
        write = [[(0, 0, 0)] * 3 for _ in range(self.length)]
        for entry in self.entries():
            operation = entry.operation
            port = {"fma0": 0, "fma1": 1, "div": 2}[entry.unit]
            for offset, name in enumerate(operands(operation)):
                read_addr[entry.read][3 * min(port, 1) + offset] = self.address(name)
            if entry.unit == "div":
                div[entry.read] = (1, int(operation.unit == "sqrt"))
            else:
                fma[entry.read][port] = (1, int(operation.negate_product),
                                         int(operation.negate_addend),
                                         int(operation.copysign))
            stored = operation.name in self.address_of
            write[entry.write][port] = (int(stored),
                                        self.address_of.get(operation.name, 0),
                                        operation.capture)
        return [Row(tuple(read_addr[c]), fma[c][0], fma[c][1], div[c], tuple(write[c]))
                for c in range(self.length)]


def run(rows, ray_words, patch_words, rng=None):
    """Run the controls cycle by cycle on a model of the register space and
    units, then apply the hit rule to what was captured."""
    space = {address: (rng.getrandbits(32) if rng else 0) for address in range(64)}
    for name, word in zip(INPUTS, list(ray_words) + list(patch_words)):
        space[INPUT_ADDRESS[name]] = word
    for name, address in CONSTANT_ADDRESS.items():
        space[address] = CONSTANT_WORD[name]
    in_flight = {}
    captured = {}
    div_reads = []

    def read(address):
        return space[address] if address <= 34 or address in range(40, 46) else 0

    for cycle, row in enumerate(rows):
        # writes, W2 over W1 over W0
        for port in (0, 1, 2):
            enable, address, capture = row.write[port]
            result = in_flight.pop((cycle, port), None)
            if (enable or capture) and result is None:
                raise AssertionError(f"cycle {cycle}: port W{port} has no result")
            if result is not None and not (enable or capture):
                raise AssertionError(f"cycle {cycle}: result on W{port} is lost")
            if enable:
                if address > 34:
                    raise AssertionError(f"cycle {cycle}: write to {address}")
                space[address] = result
            if capture:
                if capture in captured:
                    raise AssertionError(f"cycle {cycle}: capture {capture} twice")
                captured[capture] = result

        # reads with bypass
        words = [read(address) for address in row.read_addr]
        for pipe, controls in enumerate((row.fma0, row.fma1)):
            issue, negate_product, negate_addend, copysign = controls
            if issue:
                if pipe == 1 and row.div[0]:
                    raise AssertionError(f"cycle {cycle}: pipe 1 and divide both read")
                a, b, c = words[3 * pipe:3 * pipe + 3]
                in_flight[(cycle + FMA_LATENCY, pipe)] = fp32.fma_op(
                    a, b, c, negate_product, negate_addend, copysign)
        issue, is_sqrt = row.div
        if issue:
            if div_reads and cycle < div_reads[-1] + DIV_INTERVAL:
                raise AssertionError(f"cycle {cycle}: divide unit busy")
            div_reads.append(cycle)
            result = fp32.sqrt(words[3]) if is_sqrt else fp32.div(words[3], words[4])
            in_flight[(cycle + DIV_LATENCY, 2)] = result

    if in_flight:
        raise AssertionError(f"results after the last cycle: {sorted(in_flight)}")
    if sorted(captured) != sorted(CAPTURE_CODE.values()):
        raise AssertionError(f"captured {sorted(captured)}")
    return bpi.select(captured, ray_words[6])


def critical_path(schedule):
    """Operations on the longest dependency chain, ending at the last capture."""
    by_name = {entry.operation.name: entry for entry in schedule.entries()}
    entry = max((e for e in by_name.values() if e.operation.capture),
                key=lambda e: e.write)
    path = [entry]
    while True:
        sources = [by_name[name] for name in operands(entry.operation)
                   if name in by_name]
        if not sources:
            break
        latest = max(sources, key=lambda e: e.write)
        # a source that was late makes the wait; otherwise a unit was busy
        entry = latest
        path.append(entry)
    return list(reversed(path))


def report(schedule):
    entries = list(schedule.entries())
    fma = [e for e in entries if e.unit != "div"]
    divides = [e for e in entries if e.unit == "div"]
    busy = DIV_INTERVAL * len(divides)
    handoff = sum(cycles for _, cycles in HANDOFF)
    lines = [
        f"operations            {len(entries)} ({len(fma)} FMA, "
        f"{len(divides)} divide or square root)",
        f"L                     {schedule.length} cycles (limit {L_LIMIT})",
        f"last capture write    cycle {schedule.length - 2}",
        f"peak live words       {schedule.peak} of {len(WRITE_TARGETS)}",
        f"FMA issue slots used  {len(fma)} of {2 * schedule.length} "
        f"({100 * len(fma) / (2 * schedule.length):.0f}%)",
        f"divide unit           {len(divides)} reads in cycles "
        + ", ".join(str(e.read) for e in divides)
        + f"; busy {busy} of {schedule.length} cycles "
        f"({100 * busy / schedule.length:.0f}%)",
        f"handoff estimate      {handoff} cycles (limit {HANDOFF_LIMIT}); "
        f"tile period L + handoff = {schedule.length + handoff} "
        f"(limit {PERIOD_LIMIT})",
    ]
    for item, cycles in HANDOFF:
        lines.append(f"  {cycles}  {item}")
    lines.append("critical path (read cycle, operation):")
    for entry in critical_path(schedule):
        lines.append(f"  {entry.read:4d}  {entry.operation.name}")
    bound, size = read_bound(schedule.operations)
    lines.append(f"D is read no earlier than cycle {bound} "
                 f"({size} FMAs on two pipes)")
    for name in ("D", "sqrtD", "h", "u1", "u2"):
        entry = next(e for e in entries if e.operation.name == name)
        lines.append(f"{name:<6} read {entry.read:4d}  written {entry.write:4d}")
    return "\n".join(lines)


def table(schedule):
    """One line per operation, in read-cycle order."""
    lines = ["# read  write  unit  operation    a          b          c          "
             "controls   address  capture"]
    for entry in sorted(schedule.entries(), key=lambda e: (e.read, e.unit)):
        operation = entry.operation
        names = [operation.a, operation.b, operation.c]
        fields = [f"{n}@{schedule.address(n)}" if n else "-" for n in names]
        controls = "".join(flag for flag, on in (
            ("P", operation.negate_product), ("A", operation.negate_addend),
            ("S", operation.copysign)) if on) or "-"
        if operation.unit == "sqrt":
            controls = "sqrt"
        address = schedule.address_of.get(operation.name, "-")
        lines.append(f"{entry.read:6d} {entry.write:6d}  {entry.unit:<5} "
                     f"{operation.name:<12} {fields[0]:<10} {fields[1]:<10} "
                     f"{fields[2]:<10} {controls:<10} {address!s:<8} "
                     f"{operation.capture or '-'}")
    lines.append(f"# L = {schedule.length}")
    return "\n".join(lines) + "\n"


def check(schedule, count, seed):
    """Run random and special jobs through the controls and compare with the
    operation list."""
    rng = random.Random(seed)
    special = [0, 0x80000000, 0x3F800000, 0x7F800000, 0x7FC00000, 0x00000001,
               0xFF800000]
    for job in range(count):
        if job % 4 == 3:
            words = [rng.choice(special) if rng.random() < 0.3 else rng.getrandbits(32)
                     for _ in range(19)]
        else:
            words = [fp32.from_float(rng.uniform(-4, 4)) for _ in range(19)]
        ray, patch = words[:7], words[7:]
        expected = bpi.intersect(ray, patch)
        got = run(schedule.rows, ray, patch, rng)
        if got != expected:
            raise AssertionError(f"job {job}: controls give {got}, model {expected}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--table", metavar="FILE")
    parser.add_argument("--check", type=int, default=0, metavar="JOBS",
                        help="run JOBS random jobs through the controls")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    schedule = Schedule()
    if args.report:
        print(report(schedule))
    if args.table:
        with open(args.table, "w") as out:
            out.write(table(schedule))
    if args.check:
        check(schedule, args.check, args.seed)
        print(f"schedule check: {args.check} jobs agree with the model")
    if schedule.length > L_LIMIT:
        print(f"L = {schedule.length} exceeds {L_LIMIT}", file=sys.stderr)
        return 1
    if schedule.peak > len(WRITE_TARGETS):
        print(f"{schedule.peak} live words exceed the register space", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
