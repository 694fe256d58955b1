#!/usr/bin/env python3
"""Times a level's ports twice, routed (netlist and SPEF) and as its Liberty
model, under the same constraints with every port delay at zero, and
compares setup and hold at each input, clock to output at each output and
the clock's insertion delay. Fails where a model figure is off by more than
5 ps or 2% of the routed one, whichever is larger.

Both judged sessions drive every input with an ideal ramp, at the slew that
the SDC's driving cell gives into the model's pin. A Liberty pin is a
lumped capacitance, so a driving cell that meets the routed port wire's
resistance gives another delay than the model can show. That difference is
reported from a second pair of sessions that keep the driving cells, and
is not judged."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))


def zero_delays(source):
    """The SDC with every port delay set to zero, as lines with the driving
    cells and without them; returns both with the port clocks, each clock's
    period and uncertainties, and the early and late derate."""
    clocks = {}
    port_clock = {}
    derates = {"early": {}, "late": {}}
    lines = []
    with open(source) as handle:
        for line in handle:
            derate = re.match(r"set_timing_derate\s+(.*)$", line)
            # A derate on named library cells (the SRAM's, whose view is
            # typical only) reaches no clock tree cell, and both sessions
            # read it from the SDC.
            if derate and "-data" not in derate.group(1).split() and "get_lib_cells" not in derate.group(1):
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
            if re.match(r"\s*set_(?:drive|driving_cell|input_transition)\b", line) and line.rstrip().endswith("\\"):
                raise ValueError(f"drive that runs over several lines: {line.strip()}")
            lines.append(line)
    undriven = [line for line in lines if not re.match(r"\s*set_(?:drive|driving_cell|input_transition)\b", line)]
    factors = {}
    for side, kinds in derates.items():
        cell, net = kinds.get("cell_delay", 1.0), kinds.get("net_delay", 1.0)
        if cell != net:
            raise ValueError(f"{side} derates of cells ({cell}) and nets ({net}) differ")
        factors[side] = cell
    return lines, undriven, clocks, port_clock, factors


def ramps(undriven, slews, target):
    """The SDC without drives, each input on an ideal ramp of the slews."""
    with open(target, "w") as handle:
        handle.writelines(undriven)
        for port, (max_rise, max_fall, min_rise, min_fall) in sorted(slews.items()):
            for sides, value in (("-rise -max", max_rise), ("-fall -max", max_fall),
                                 ("-rise -min", min_rise), ("-fall -min", min_fall)):
                handle.write(f"set_input_transition {sides} {value} [get_ports {{{port}}}]\n")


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


STARTED = []


def run_timer(environment, log):
    with open(log, "w") as handle:
        run = subprocess.Popen(["sta", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "model_check.tcl")],
                               env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    STARTED.append((run, log))
    return run


def finish(runs):
    for run in runs:
        if run.wait() != 0:
            log = next(log for started, log in STARTED if started is run)
            for other, _ in STARTED:
                if other.poll() is None:
                    other.terminate()
                    other.wait()
            raise RuntimeError(f"the timer failed, see {log}")


def read_table(path):
    ports = {}
    clocks = {}
    slews = {}
    macros = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[fields[1]] = fields[2:5] + fields[7:11]
            elif fields[0] == "clock":
                clocks[fields[1]] = fields[2:]
            elif fields[0] == "slew":
                slews[fields[1]] = fields[2:6]
            elif fields[0] == "macro":
                macros[fields[1]].append(fields[2:])
    return ports, clocks, slews, macros


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tree_cells(libraries):
    """Cells of the libraries that carry clock tree paths, and the library
    of each. Such a library must hold that one cell."""
    found = {}
    for library in libraries:
        text = read_library(library)
        if "clock_tree_path" not in text:
            continue
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
        if len(cells) != 1:
            raise ValueError(f"{library} has clock tree paths and {len(cells)} cells")
        found[cells[0]] = library
    return found


def tree_paths(library, pin, early_slew, late_slew=None):
    """Insertion delay of a model's clock pin (min and max clock tree path,
    rising), interpolated at the slews."""
    text = read_library(library)
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]+)\"\)", text)}
    block = re.search(rf'pin\("{re.escape(pin)}"\)\s*\{{(.*?)\n    \}}', text, re.S)
    if not block:
        raise ValueError(f"{library} has no pin {pin}")
    found = {}
    for kind, slew in (("min_clock_tree_path", early_slew), ("max_clock_tree_path", late_slew or early_slew)):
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


def port_figures(routed, model, clocks, port_clock):
    """Each figure as the routed level has it and the model's, the ports
    that a path delay alone bounds, and what the comparison cannot take."""
    figures = defaultdict(list)
    bounded = []
    failures = []
    for port, (direction, setup, hold, setup_bounded, setup_used, hold_bounded, hold_used) in sorted(routed.items()):
        if port not in model:
            failures.append(f"{port} is not in the model")
            continue
        _, model_setup, model_hold, model_setup_bounded, _, model_hold_bounded, _ = model[port]
        clock = clocks.get(port_clock.get(port, ""), None)
        for check, mine, theirs, path_delay, used, model_path_delay in (
                ("setup", setup, model_setup, setup_bounded, setup_used, model_setup_bounded),
                ("hold", hold, model_hold, hold_bounded, hold_used, model_hold_bounded)):
            if mine == "-" and theirs == "-":
                continue
            # The reset pins: a path delay that ignores the clock's insertion
            # has no Liberty form, so the model must hold no check there, and
            # the path delay then ends at the model's pin.
            if path_delay in ("path", "open"):
                bounded.append((port, check, float(used)))
                if theirs != "-" and model_path_delay != "open":
                    failures.append(f"{port} {check}: the model has a check, where a path delay alone bounds the port")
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
    return figures, bounded, failures


def outside(value, model_value, arguments):
    return abs(model_value - value) > max(arguments.absolute, arguments.relative / 100.0 * abs(value))


def table_lines(figures):
    lines = [f"{'kind':<22} {'group':<14} {'ports':>5} {'routed':>9} {'model':>9} {'largest':>8} {'share':>6}  port"]
    largest_of_kind = {}
    for (kind, name), rows in sorted(figures.items()):
        port, value, model_value = max(rows, key=lambda row: abs(row[2] - row[1]))
        difference = model_value - value
        share = 100.0 * abs(difference) / abs(value) if value else 0.0
        lines.append(f"{kind:<22} {name:<14} {len(rows):5d} {value:9.2f} {model_value:9.2f} {difference:+8.2f} {share:5.1f}%  {port}")
        if kind not in largest_of_kind or abs(difference) > abs(largest_of_kind[kind][0]):
            largest_of_kind[kind] = (difference, share, port)
    return lines, largest_of_kind


def arguments_of_command():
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
    return parser.parse_args()


def main(arguments):
    os.makedirs(arguments.folder, exist_ok=True)
    driven, undriven, clocks, port_clock, derates = zero_delays(arguments.sdc)
    driven_sdc = os.path.join(arguments.folder, "zero_delays.sdc")
    with open(driven_sdc, "w") as handle:
        handle.writelines(driven)
    ramp_sdc = os.path.join(arguments.folder, "zero_delays_ramp.sdc")
    top = os.path.join(arguments.folder, "model_top.v")
    wrapper(arguments.netlist, arguments.design, top)
    macros = tree_cells(arguments.libs.split())

    def side(name, sdc, model):
        table = os.path.join(arguments.folder, f"{name}.tsv")
        if model:
            environment = {"MC_LIBS": f"{arguments.model_libs} {arguments.model}", "MC_NETLIST": top,
                           "MC_DESIGN": f"{arguments.design}_model", "MC_SPEF": ""}
        else:
            environment = {"MC_LIBS": arguments.libs, "MC_NETLIST": arguments.netlist, "MC_DESIGN": arguments.design,
                           "MC_SPEF": arguments.spef, "MC_TREE_CELLS": " ".join(sorted(macros))}
        environment.update({"MC_SDC": sdc, "MC_OUT": table})
        return table, run_timer(environment, os.path.join(arguments.folder, f"{name}.log"))

    # The slews come from the model with the driving cells, as the user's
    # timer will see them at the pins.
    model_driven_table, model_driven = side("model_driven", driven_sdc, True)
    routed_driven_table, routed_driven = side("routed_driven", driven_sdc, False)
    finish([model_driven])
    _, _, slews, _ = read_table(model_driven_table)
    ramps(undriven, slews, ramp_sdc)
    routed_table, routed_run = side("routed", ramp_sdc, False)
    model_table, model_run = side("model", ramp_sdc, True)
    finish([routed_run, model_run, routed_driven])

    routed, routed_clocks, _, routed_macros = read_table(routed_table)
    model, _, _, _ = read_table(model_table)
    figures, bounded, failures = port_figures(routed, model, clocks, port_clock)

    for source, (early_slew, late_slew, count, early, late) in routed_clocks.items():
        arrivals = []
        if count != "0":
            arrivals.append((float(early), float(late)))
        # The model's delay arcs are nominal, and the timer derates them as
        # it does the clock to output arcs. Nothing times a tree path, so
        # it takes the same derates here, on this model and on the macros'.
        for _, cell, port, pin_early_slew, pin_late_slew, low, high in routed_macros.get(source, []):
            inner_low, inner_high = tree_paths(macros[cell], port, float(pin_early_slew), float(pin_late_slew))
            arrivals.append((float(low) + inner_low * derates["early"], float(high) + inner_high * derates["late"]))
        if not arrivals:
            failures.append(f"no register behind {source}")
            continue
        low, high = tree_paths(arguments.model, source, float(early_slew), float(late_slew))
        low, high = low * derates["early"], high * derates["late"]
        figures[("insertion, earliest", source)].append((source, min(row[0] for row in arrivals), low))
        figures[("insertion, latest", source)].append((source, max(row[1] for row in arrivals), high))

    for (kind, _), rows in sorted(figures.items()):
        for port, value, model_value in rows:
            if outside(value, model_value, arguments):
                failures.append(f"{kind} at {port}: routed {value:.2f} ps, model {model_value:.2f} ps")

    lines, largest_of_kind = table_lines(figures)
    lines.insert(0, f"{arguments.label}, inputs on the model's slews")
    lines.append("largest difference of each kind:")
    for kind, (difference, share, port) in sorted(largest_of_kind.items()):
        lines.append(f"  {kind:<22} {difference:+8.2f} ps ({share:.1f}%) at {port}")

    if bounded:
        lines.append("bounded by a path delay alone and untimed in the model (routed arrival plus the end's check, ps):")
        for port, check, used in bounded:
            lines.append(f"  {port:<20} {check:<6} {used:9.2f}")

    # Not judged: the same comparison with the SDC's driving cells
    routed_cells, _, _, _ = read_table(routed_driven_table)
    model_cells, _, _, _ = read_table(model_driven_table)
    cell_figures, _, _ = port_figures(routed_cells, model_cells, clocks, port_clock)
    beyond = {key: rows for key, rows in cell_figures.items()
              if any(outside(value, model_value, arguments) for _, value, model_value in rows)}
    if beyond:
        lines.append("with the SDC's driving cells, not judged (groups beyond the bound):")
        lines += ["  " + line for line in table_lines(beyond)[0]]

    lines += [f"FAIL {failure}" for failure in failures[:20]]
    if len(failures) > 20:
        lines.append(f"FAIL and {len(failures) - 20} more")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.folder, "report.txt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    given = arguments_of_command()
    try:
        main(given)
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        message = f"{given.label}\nFAIL {error}\n"
        with open(os.path.join(given.folder, "report.txt"), "w") as handle:
            handle.write(message)
        sys.stdout.write(message)
        sys.exit(1)
