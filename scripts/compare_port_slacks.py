#!/usr/bin/env python3
"""Compares the port slacks of a level timed on its standalone SDC with those
of its sign-off run, by port group, and fails where an endpoint differs by
more than the tolerance or the SDC drew a message when it was read."""

import argparse
import re
import sys
from collections import defaultdict


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def is_port(name):
    return "/" not in name


def read_signoff(path):
    """{(side, endpoint): (slack ps, startpoint)} of the sign-off table."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            side, slack, endpoint, startpoint = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
            rows[(side, endpoint)] = (slack, startpoint)
    return rows


def read_ours(path):
    """Endpoint rows {(side, endpoint): (slack, startpoint)} and port rows
    {(side, port): slack}."""
    rows = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[(fields[1], fields[3])] = float(fields[2])
            else:
                side, slack, endpoint, startpoint = fields
                rows[(side, endpoint)] = (float(slack), startpoint)
    return rows, ports


def messages(path):
    """Warnings and errors printed while the SDC was read."""
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("constraints: begin"):
                inside = True
            elif line.startswith("constraints: end"):
                return found, True
            elif inside and re.match(r"^(Warning|Error)", line):
                found.append(line.strip())
    return found, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument("--ours", required=True, help="table of port_slacks.tcl on the standalone SDC")
    parser.add_argument("--reference", required=True,
                        help="table of port_slacks.tcl on the project's constraints, for the worst slack of every port")
    parser.add_argument("--log", required=True, help="log of the timer session")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    found, ended = messages(arguments.log)
    if not ended:
        failures.append("the session did not finish reading the SDC")
    failures += [f"message while reading the SDC: {line}" for line in found[:5]]
    if len(found) > 5:
        failures.append(f"and {len(found) - 5} more messages")

    signoff = read_signoff(arguments.signoff)
    ours, our_ports = read_ours(arguments.ours)
    reference_rows, reference_ports = read_ours(arguments.reference)

    # The reference session picks its own register at each clock's mean
    # arrival, which can sit a picosecond or two from sign-off's, and so
    # shifts every input, or every output, of that clock alike. The shift is measured on the
    # endpoints that sign-off's table shows and taken out, so the per-port
    # comparison sees only a port that differs from the rest of its clock.
    port_clocks = {}
    with open(arguments.signoff) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = [field[7:] for field in fields if field.startswith("clocks:")]
                ports = [field[6:] for field in fields if field.startswith("ports:")]
                for port in ports:
                    for name in port.split():
                        port_clocks[name] = (clock[0] if clock else "", fields[1])
    shifts = defaultdict(list)
    for (side, endpoint), (slack, startpoint) in signoff.items():
        port = endpoint if is_port(endpoint) else startpoint if is_port(startpoint) else None
        if port is not None and (side, endpoint) in reference_rows:
            shifts[(side, port_clocks.get(port, ("", "")))].append(reference_rows[(side, endpoint)][0] - slack)
    offsets = {key: sorted(values)[len(values) // 2] for key, values in shifts.items()}
    port_largest = (0.0, "")
    for key, slack in sorted(reference_ports.items()):
        if key not in our_ports:
            failures.append(f"port {key[1]} ({key[0]}) is timed under the project's constraints only")
            continue
        slack -= offsets.get((key[0], port_clocks.get(key[1], ("", ""))), 0.0)
        difference = our_ports[key] - slack
        if abs(difference) > abs(port_largest[0]):
            port_largest = (difference, key[1])
        if abs(difference) > arguments.tolerance:
            failures.append(f"port {key[1]} ({key[0]}): {our_ports[key]:.2f} ps here, {slack:.2f} ps on the project's constraints, shifted")
    for key in sorted(set(our_ports) - set(reference_ports)):
        failures.append(f"port {key[1]} ({key[0]}) is timed under the standalone SDC only")
    groups = defaultdict(lambda: [None, None, 0.0, 0, ""])
    for (side, endpoint), (slack, startpoint) in signoff.items():
        if is_port(endpoint):
            port, kind = endpoint, "output"
        elif is_port(startpoint):
            port, kind = startpoint, "input"
        else:
            continue
        key = (group(port), kind, "setup" if side == "max" else "hold")
        entry = groups[key]
        entry[0] = slack if entry[0] is None else min(entry[0], slack)
        entry[3] += 1
        if (side, endpoint) not in ours:
            failures.append(f"{endpoint} ({side}) is not timed")
            continue
        mine = ours[(side, endpoint)][0]
        entry[1] = mine if entry[1] is None else min(entry[1], mine)
        if abs(mine - slack) > abs(entry[2]):
            entry[2] = mine - slack
            entry[4] = endpoint
        if abs(mine - slack) > arguments.tolerance:
            failures.append(f"{endpoint} ({side}): {mine:.2f} ps here, {slack:.2f} ps at sign-off")
    if not groups:
        failures.append("sign-off's table has no port path")

    with open(arguments.report, "w") as report:
        report.write(f"{arguments.label}\n")
        report.write(f"{'group':<14} {'kind':<7} {'check':<6} {'ends':>6} {'sign-off':>9} {'here':>9} {'largest':>8}  endpoint\n")
        for (name, kind, check), (theirs, mine, largest, count, where) in sorted(groups.items()):
            mine_text = f"{mine:9.2f}" if mine is not None else f"{'-':>9}"
            report.write(f"{name:<14} {kind:<7} {check:<6} {count:6d} {theirs:9.2f} {mine_text} {largest:+8.3f}  {where}\n")
        worst = max((abs(entry[2]) for entry in groups.values()), default=0.0)
        report.write(f"largest difference {worst:.3f} ps over {sum(entry[3] for entry in groups.values())} endpoints\n")
        report.write(f"largest port difference against the project's constraints {port_largest[0]:+.3f} ps"
                     f" over {len(reference_ports)} port checks {port_largest[1]}\n")
        shifted = max(offsets.items(), key=lambda item: abs(item[1]), default=(("", ""), 0.0))
        report.write(f"largest shift of the project's constraints from sign-off {shifted[1]:+.3f} ps"
                     f" ({' '.join(shifted[0][1])} {shifted[0][0]}), taken out by clock and direction\n")
        for failure in failures[:20]:
            report.write(f"FAIL {failure}\n")
        if len(failures) > 20:
            report.write(f"FAIL and {len(failures) - 20} more\n")
    with open(arguments.report) as report:
        sys.stdout.write(report.read())
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
