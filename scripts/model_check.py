#!/usr/bin/env python3
"""Times a level's ports twice, routed (netlist and SPEF) and as its Liberty
model, under the same constraints with every port delay at zero, and
compares setup and hold at each input, clock to output at each output and
the clock's insertion delay. Fails where a model figure is off by more than
5 ps or 2% of the routed one, whichever is larger."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))


def zero_delays(source, target):
    """The SDC with every port delay set to zero; returns port clocks, each
    clock's period and uncertainties, and the early and late derate."""
    clocks = {}
    port_clock = {}
    derates = {"early": {}, "late": {}}
    lines = []
    with open(source) as handle:
        for line in handle:
            derate = re.match(r"set_timing_derate\s+(.*)$", line)
            if derate and "-data" not in derate.group(1).split():
                words = derate.group(1).split()
                sides = [word[1:] for word in words if word in ("-early", "-late")]
                kinds = [word[1:] for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
                numbers = [word for word in words if not word.startswith("-")]
                if len(numbers) != 1:
                    raise ValueError(f"derate that the check cannot apply to the clock tree: {line.strip()}")
                for side in sides or ("early", "late"):
                    for kind in kinds or ("cell_delay", "net_delay"):
                        derates[side][kind] = float(numbers[0])
            created = re.match(r"create_clock -name (\S+) -period ([0-9.]+)", line)
            if created:
                clocks[created.group(1)] = {"period": float(created.group(2)), "setup": 0.0, "hold": 0.0}
            margin = re.match(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)", line)
            if margin:
                clocks[margin.group(3)][margin.group(1)] = float(margin.group(2))
            delay = re.match(r"(set_(?:input|output)_delay) (-?[0-9.]+) (.*)$", line)
            if delay:
                clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", delay.group(3))
                port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", delay.group(3))
                if clock and port:
                    port_clock[port.group(1)] = clock.group(1)
                line = f"{delay.group(1)} 0 {delay.group(3)}\n"
            lines.append(line)
    with open(target, "w") as handle:
        handle.writelines(lines)
    factors = {}
    for side, kinds in derates.items():
        cell, net = kinds.get("cell_delay", 1.0), kinds.get("net_delay", 1.0)
        if cell != net:
            raise ValueError(f"{side} derates of cells ({cell}) and nets ({net}) differ")
        factors[side] = cell
    return clocks, port_clock, factors


def wrapper(netlist, design, target):
    """A top with the level's ports and one instance of its model."""
    with open(netlist) as handle:
        text = handle.read()
    body = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"no module {design} in {netlist}")
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", body.group(2), re.M)
    names = [name for _, _, name in declarations]
    with open(target, "w") as handle:
        handle.write(f"module {design}_model ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width or ''}{name};\n")
        handle.write(f"  {design} model ({', '.join(f'.{name}({name})' for name in names)});\n")
        handle.write("endmodule\n")


def run_timer(side, environment, log):
    with open(log, "w") as handle:
        return subprocess.Popen(["sta", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "model_check.tcl")],
                                env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)


def read_table(path):
    ports = {}
    clocks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3], fields[4])
            elif fields[0] == "clock":
                clocks[fields[1]] = fields[2:]
    return ports, clocks


def tree_paths(library, pin, slew):
    """Insertion delay of the model's clock pin (min and max clock tree
    path, rising), interpolated at the slew."""
    with open(library) as handle:
        text = handle.read()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]+)\"\)", text)}
    block = re.search(rf'pin\("{re.escape(pin)}"\)\s*\{{(.*?)\n    \}}', text, re.S)
    if not block:
        raise ValueError(f"{library} has no pin {pin}")
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        table = re.search(rf"timing_type : {kind};.*?cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)", block.group(1), re.S)
        if not table:
            raise ValueError(f"{library}: pin {pin} has no {kind}")
        index = templates[table.group(1)]
        values = [float(value) for value in table.group(2).split(",")]
        found[kind] = interpolate(index, values, slew)
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def interpolate(index, values, x):
    for low in range(len(index) - 1):
        if x <= index[low + 1] or low == len(index) - 2:
            share = (x - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[-1]


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the level's standalone SDC of the mode and corner")
    parser.add_argument("--libs", required=True, help="libraries of the routed level")
    parser.add_argument("--model", required=True, help="the level's Liberty model")
    parser.add_argument("--model-libs", default="", help="other libraries of the model session")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--absolute", type=float, default=5.0, help="ps")
    parser.add_argument("--relative", type=float, default=2.0, help="percent")
    arguments = parser.parse_args()

    os.makedirs(arguments.folder, exist_ok=True)
    sdc = os.path.join(arguments.folder, "zero_delays.sdc")
    clocks, port_clock, derates = zero_delays(arguments.sdc, sdc)
    top = os.path.join(arguments.folder, "model_top.v")
    wrapper(arguments.netlist, arguments.design, top)

    routed_table = os.path.join(arguments.folder, "routed.tsv")
    model_table = os.path.join(arguments.folder, "model.tsv")
    runs = [
        run_timer("routed", {"MC_LIBS": arguments.libs, "MC_NETLIST": arguments.netlist, "MC_DESIGN": arguments.design,
                             "MC_SPEF": arguments.spef, "MC_SDC": sdc, "MC_OUT": routed_table},
                  os.path.join(arguments.folder, "routed.log")),
        run_timer("model", {"MC_LIBS": f"{arguments.model_libs} {arguments.model}", "MC_NETLIST": top,
                            "MC_DESIGN": f"{arguments.design}_model", "MC_SPEF": "", "MC_SDC": sdc, "MC_OUT": model_table},
                  os.path.join(arguments.folder, "model.log")),
    ]
    for run in runs:
        if run.wait() != 0:
            raise RuntimeError(f"the timer failed, see {arguments.folder}")
    routed, routed_clocks = read_table(routed_table)
    model, _ = read_table(model_table)

    # Each figure as the routed level has it, and the model's difference
    figures = defaultdict(list)
    failures = []
    for port, (direction, setup, hold) in sorted(routed.items()):
        if port not in model:
            failures.append(f"{port} is not in the model")
            continue
        _, model_setup, model_hold = model[port]
        clock = clocks.get(port_clock.get(port, ""), None)
        for check, mine, theirs in (("setup", setup, model_setup), ("hold", hold, model_hold)):
            if mine == "-" and theirs == "-":
                continue
            if mine == "-" or theirs == "-" or clock is None:
                failures.append(f"{port} {check}: routed {mine}, model {theirs}")
                continue
            mine, theirs = float(mine), float(theirs)
            if direction == "input":
                kind = "input setup" if check == "setup" else "input hold"
                value = clock["period"] - clock["setup"] - mine if check == "setup" else -mine - clock["hold"]
                model_value = clock["period"] - clock["setup"] - theirs if check == "setup" else -theirs - clock["hold"]
            else:
                kind = "clock to output, max" if check == "setup" else "clock to output, min"
                value = clock["period"] - clock["setup"] - mine if check == "setup" else mine + clock["hold"]
                model_value = clock["period"] - clock["setup"] - theirs if check == "setup" else theirs + clock["hold"]
            figures[(kind, group(port))].append((port, value, model_value))

    for source, (slew, count, early, late, middle) in routed_clocks.items():
        if count == "0":
            failures.append(f"no register behind {source}")
            continue
        # The model's delay arcs are nominal, and the timer derates them as
        # it does the clock to output arcs. Nothing times a tree path, so
        # it takes the same derates here.
        low, high = tree_paths(arguments.model, source, float(slew))
        low, high = low * derates["early"], high * derates["late"]
        figures[("insertion, earliest", source)].append((source, float(early), low))
        figures[("insertion, latest", source)].append((source, float(late), high))

    lines = [arguments.label,
             f"{'kind':<22} {'group':<14} {'ports':>5} {'routed':>9} {'model':>9} {'largest':>8} {'share':>6}  port"]
    largest_of_kind = {}
    for (kind, name), rows in sorted(figures.items()):
        worst = max(rows, key=lambda row: abs(row[2] - row[1]))
        port, value, model_value = worst
        difference = model_value - value
        share = 100.0 * abs(difference) / abs(value) if value else 0.0
        lines.append(f"{kind:<22} {name:<14} {len(rows):5d} {value:9.2f} {model_value:9.2f} {difference:+8.2f} {share:5.1f}%  {port}")
        for row_port, row_value, row_model in rows:
            if abs(row_model - row_value) > max(arguments.absolute, arguments.relative / 100.0 * abs(row_value)):
                failures.append(f"{kind} at {row_port}: routed {row_value:.2f} ps, model {row_model:.2f} ps")
        if kind not in largest_of_kind or abs(difference) > abs(largest_of_kind[kind][0]):
            largest_of_kind[kind] = (difference, share, port)
    lines.append("largest difference of each kind:")
    for kind, (difference, share, port) in sorted(largest_of_kind.items()):
        lines.append(f"  {kind:<22} {difference:+8.2f} ps ({share:.1f}%) at {port}")
    lines += [f"FAIL {failure}" for failure in failures[:20]]
    if len(failures) > 20:
        lines.append(f"FAIL and {len(failures) - 20} more")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.folder, "report.txt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
