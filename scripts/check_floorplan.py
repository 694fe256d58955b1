#!/usr/bin/env python3
"""Holds the placed tile and top, and the flow's settings, to the floorplan and scan targets."""

import argparse
import os
import re
import sys

# Targets of the plan
TILE_UTILIZATION_SETTING = 58
TILE_UTILIZATION_RANGE = (55.0, 75.0)
CHANNEL_MAX_UM = 12.0
OUTLINE_RATIO = 8.0
OUTLINE_RATIO_TOLERANCE = 0.01
SLVT_SHARE_MAX = 28.0
CLOCK_PIN_TOLERANCE_UM = 2.0
TILE_PIN_LAYER = "M4"
TOP_LAYER = {"tile": "M5", "top": "M7"}
TILE_CHAINS = 4
TOP_CHAINS = 11
ASYNCHRONOUS_INPUTS = ("core_rst_n", "presetn")
TILE_MASTER = "bpi_tile"
RAM_MASTER = "fakeram_256x64"
RAM_ORIENTATIONS = ("N", "FN")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Failure(Exception):
    pass


COMMON_SETTINGS = "flow/common/settings.sh"
TILE_SETTINGS = "flow/bpi_tile/settings.sh"
TOP_SETTINGS = "flow/garfish_bpi/settings.sh"


def unescape(name):
    return name.replace("\\", "")


def read_settings(*paths):
    """Reads shell assignments, later files overriding earlier ones."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"([A-Z_]+)=(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("'")
    return settings


class Lef:
    """Sizes, classes and pins of the masters."""

    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    self.pins[master] = {}
                elif master and words[0] == "SIZE":
                    self.size[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "CLASS" and pin is None:
                    self.kind[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "PIN":
                    pin = words[1]
                    self.pins[master][pin] = "INOUT"
                elif master and pin and words[0] == "DIRECTION":
                    self.pins[master][pin] = words[1]
                elif master and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None


class Def:
    """The parts of a placed DEF that the checks read."""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.wire_layers = set()
        with open(path) as handle:
            text = handle.read()
        self.parse(text)

    def parse(self, text):
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise Failure(f"{self.path}: no DIEAREA")
        self.die = tuple(int(value) / self.units for value in match.groups())
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, _, count, _, step, _ = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, (int(x) + int(count) * int(step)) / self.units))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"))
        for match in re.finditer(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", self.section(text, "REGIONS")):
            name = match.group(1)
            box = tuple(int(value) / self.units for value in match.groups()[1:])
            self.regions.setdefault(name, []).append(box)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def parse_components(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = unescape(words[1]), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units, words[index + 5])
            self.components[name] = (master, place)

    def parse_pins(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            layer = None
            box = None
            place = None
            for index, word in enumerate(words):
                if word == "LAYER" and layer is None:
                    layer = words[index + 1]
                    numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                    box = tuple(value / self.units for value in numbers[:4])
                if word in ("PLACED", "FIXED"):
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
            use = "SIGNAL"
            if "USE" in words:
                use = words[words.index("USE") + 1]
            self.pins[name] = {"layer": layer, "box": box, "place": place, "use": use}

    def parse_nets(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[name] = [(unescape(inst), pin) for inst, pin in connections]
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)", statement):
                self.wire_layers.add(match.group(1))

    def pin_position(self, name):
        pin = self.pins[name]
        if pin["place"] is None:
            raise Failure(f"{self.path}: pin {name} is not placed")
        return pin["place"]


class Netlist:
    """Connections of a DEF, with pin directions from the LEF."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.design.components[inst][0]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        return self.lef.pins.get(self.master(inst), {}).get(pin, "INOUT")

    def is_flop(self, inst):
        return inst != "PIN" and "CLK" in self.lef.pins.get(self.master(inst), {}) and not self.master(inst).startswith("ICG")

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if pin in self.design.pins:
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def sinks(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, []) if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def readers_through_buffers(self, net):
        """Pins that read the net, past buffers and inverters; scan inputs left out."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.sinks(current):
                if pin == "SI":
                    continue
                if pin == "A" and set(self.lef.pins.get(self.master(inst), {})) <= {"A", "Y", "VDD", "VSS"}:
                    stack.append(self.net_of.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def clock_source(self, inst, clock_pin):
        """The port that a clock pin leads back to, through clock gates and buffers."""
        net = self.net_of.get((inst, clock_pin))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            cell, pin = driver
            if cell == "PIN":
                return pin
            pins = self.lef.pins.get(self.master(cell), {})
            upstream = "CLK" if "CLK" in pins else "A"
            net = self.net_of.get((cell, upstream))
        return None

    def startpoints(self, net, depth=8):
        """Flops and ports that reach the net through combinational cells, buffers not counted in the depth."""
        found = set()
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, level = stack.pop()
            if current in seen or level > depth:
                continue
            seen.add(current)
            driver = self.driver(current)
            if driver is None:
                continue
            cell, pin = driver
            if cell == "PIN" or self.is_flop(cell) or self.lef.kind.get(self.master(cell), "").startswith("BLOCK"):
                found.add(driver)
                continue
            inputs = [pin for pin, direction in self.lef.pins.get(self.master(cell), {}).items() if direction == "INPUT"]
            step = 1 if len(inputs) > 1 else 0
            for input_pin in inputs:
                if (cell, input_pin) in self.net_of:
                    stack.append((self.net_of[(cell, input_pin)], level + step))
        return found


def bbox(design, lef, name):
    master, place = design.components[name]
    if place is None:
        raise Failure(f"{design.path}: {name} is not placed")
    width, height = lef.size[master]
    x, y, orientation = place
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_index(layer):
    return LAYERS.index(layer) if layer in LAYERS else -1


class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, level, name, problems, detail=""):
        if problems:
            shown = "; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else "")
            self.failures.append(f"FAIL {level} {name}: {shown}")
        else:
            self.passes.append(f"PASS {level} {name}" + (f" ({detail})" if detail else ""))


def standard_cells(design, lef):
    for name, (master, place) in design.components.items():
        kind = lef.kind.get(master, "")
        if kind.startswith("CORE") and "WELLTAP" not in kind and "SPACER" not in kind and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            yield name, master


def check_slvt(report, level, design, lef):
    cells = [master for _, master in standard_cells(design, lef)]
    if not cells:
        report.check(level, "slvt_share", ["no standard cells"])
        return
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    problems = [f"{share:.1f}% of {len(cells)} cells are SLVT, over {SLVT_SHARE_MAX}%"] if share > SLVT_SHARE_MAX else []
    report.check(level, "slvt_share", problems, f"{share:.1f}% of {len(cells)} cells")


def check_layers(report, level, design, settings):
    limit = TOP_LAYER[level]
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != limit:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {limit}")
    if layer_index(settings.get("MIN_ROUTING_LAYER", "")) < 0:
        problems.append(f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')} is no routing layer")
    for layer in sorted(design.wire_layers):
        if layer_index(layer) > layer_index(limit):
            problems.append(f"signal wires on {layer}")
    for name, pin in design.pins.items():
        if pin["use"] == "SIGNAL" and pin["layer"] and layer_index(pin["layer"]) > layer_index(limit):
            problems.append(f"pin {name} on {pin['layer']}")
    report.check(level, "routing_layers", problems, f"M1 to {limit}")


def chain_links(netlist, design, net, scan_out):
    """What a chain net reaches through buffers and inverters: scan inputs of flops and blocks, or the output port."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if ("PIN", scan_out) in design.nets.get(current, []):
            found.append(("PIN", scan_out))
        for inst, pin in netlist.sinks(current):
            pins = netlist.lef.pins.get(netlist.master(inst), {})
            if pin == "SI" and netlist.is_flop(inst):
                found.append((inst, pin))
            elif pin.startswith("scan_in") and netlist.master(inst) == TILE_MASTER:
                found.append((inst, pin))
            elif pin == "A" and set(pins) <= {"A", "Y", "VDD", "VSS"}:
                stack.append(netlist.net_of.get((inst, "Y")))
    return found


def trace_chains(netlist, design, scan_ins, scan_outs):
    """Follows each chain from its input port to its output port, through flops, buffers and hardened blocks."""
    chains = []
    problems = []
    for scan_in, scan_out in zip(scan_ins, scan_outs):
        net = netlist.net_of.get(("PIN", scan_in))
        flops = []
        ended = False
        while net is not None and len(flops) <= len(design.components):
            links = chain_links(netlist, design, net, scan_out)
            if len(links) != 1:
                if len(links) > 1:
                    problems.append(f"{scan_in} forks after {len(flops)} flops")
                break
            inst, pin = links[0]
            if inst == "PIN":
                ended = True
                break
            flops.append(inst)
            if pin == "SI":
                net = netlist.net_of.get((inst, "QN")) or netlist.net_of.get((inst, "Q"))
            else:
                net = netlist.net_of.get((inst, pin.replace("scan_in", "scan_out")))
        if not ended:
            problems.append(f"{scan_in} does not reach {scan_out}")
        chains.append((scan_in, scan_out, flops))
    return chains, problems


def synchronizer_first_stages(netlist, design):
    """Flops that take a signal from another domain or an asynchronous input and feed one flop of their own domain."""
    domain = {}
    for name, (master, _) in design.components.items():
        if netlist.is_flop(name):
            domain[name] = netlist.clock_source(name, "CLK")
    first = set()
    for name in domain:
        data = netlist.net_of.get((name, "D"))
        if data is None:
            continue
        foreign = False
        for cell, pin in netlist.startpoints(data):
            if cell == "PIN":
                foreign = foreign or pin in ASYNCHRONOUS_INPUTS
            elif cell in domain and domain[cell] != domain[name]:
                foreign = True
        if not foreign:
            continue
        output = netlist.net_of.get((name, "QN")) or netlist.net_of.get((name, "Q"))
        readers = netlist.readers_through_buffers(output) if output else []
        if len(readers) == 1 and readers[0][1] == "D" and domain.get(readers[0][0]) == domain[name]:
            first.add(name)
    return domain, first


def check_scan(report, level, netlist, design, expected):
    scan_ins = sorted((name for name in design.pins if name.startswith("scan_in")), key=lambda name: int(re.sub(r"\D", "", name) or 0))
    scan_outs = [name.replace("scan_in", "scan_out") for name in scan_ins]
    problems = []
    if len(scan_ins) != expected:
        problems.append(f"{len(scan_ins)} scan inputs, {expected} chains expected")
    chains, traced = trace_chains(netlist, design, scan_ins, scan_outs)
    problems += traced
    domain, first = synchronizer_first_stages(netlist, design)
    in_chain = set()
    for scan_in, _, members in chains:
        if not members:
            problems.append(f"{scan_in} runs through no flop")
            continue
        clocks = set()
        for inst in members:
            in_chain.add(inst)
            if netlist.master(inst) == TILE_MASTER:
                clocks.add(netlist.clock_source(inst, "core_clk"))
            else:
                clocks.add(domain.get(inst))
        if len(clocks) != 1 or None in clocks:
            problems.append(f"{scan_in} mixes clocks {sorted(str(clock) for clock in clocks)}")
        if members[-1] in first:
            problems.append(f"{scan_in} ends on the synchronizer first stage {members[-1]}")
    loose = [name for name, (master, _) in design.components.items() if master.startswith("SDF") and name not in in_chain]
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain, such as {loose[0]}")
    counts = ", ".join(f"{scan_in} {len(members)}" for scan_in, _, members in chains)
    report.check(level, "scan_chains", problems, f"{len(chains)} chains: {counts}; {len(first)} synchronizer first stages")


def check_tile(report, design, lef, settings):
    level = "tile"
    left, bottom, right, top = design.die

    row_area = sum((end - x) * 0.27 for x, y, end in design.rows)
    cell_area = sum(lef.size[master][0] * lef.size[master][1] for _, master in standard_cells(design, lef))
    utilization = 100.0 * cell_area / row_area if row_area else 0.0
    problems = []
    if settings.get("CORE_UTILIZATION") != str(TILE_UTILIZATION_SETTING):
        problems.append(f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not {TILE_UTILIZATION_SETTING}")
    low, high = TILE_UTILIZATION_RANGE
    if not low <= utilization <= high:
        problems.append(f"placed utilization {utilization:.1f}% outside {low:.0f} to {high:.0f}%")
    report.check(level, "utilization", problems, f"{utilization:.1f}% placed, {TILE_UTILIZATION_SETTING}% set")

    problems = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] != TILE_PIN_LAYER:
            problems.append(f"{name} on {pin['layer']}")
        x, y = design.pin_position(name)
        if abs(x - left) > 0.5:
            problems.append(f"{name} at x {x:.2f}, off the west edge")
    if "core_clk" in design.pins:
        y = design.pin_position("core_clk")[1]
        middle = (bottom + top) / 2
        if abs(y - middle) > CLOCK_PIN_TOLERANCE_UM:
            problems.append(f"core_clk at y {y:.2f}, {abs(y - middle):.2f} um from mid-height")
    else:
        problems.append("no core_clk pin")
    report.check(level, "pin_sides", problems, f"west edge on {TILE_PIN_LAYER}, clock at mid-height")

    problems = []
    register_file = [name for name in design.regions if "regfile" in name]
    pipes = [name for name in design.regions if name.startswith("fma")]
    if len(register_file) != 1 or len(pipes) != 2:
        problems.append(f"regions {sorted(design.regions)}: one register file and two FMA regions expected")
    else:
        for pipe in pipes:
            if not any(abuts(first, second) for first in design.regions[register_file[0]] for second in design.regions[pipe]):
                problems.append(f"{register_file[0]} does not abut {pipe}")
    report.check(level, "register_file_fence", problems, "abuts " + " and ".join(pipes))

    check_layers(report, level, design, settings)
    check_slvt(report, level, design, lef)
    check_scan(report, level, Netlist(design, lef), design, TILE_CHAINS)


def abuts(first, second):
    """Two boxes share a stretch of edge."""
    shared_x = min(first[2], second[2]) - max(first[0], second[0])
    shared_y = min(first[3], second[3]) - max(first[1], second[1])
    touch_y = abs(first[3] - second[1]) < 1e-3 or abs(second[3] - first[1]) < 1e-3
    touch_x = abs(first[2] - second[0]) < 1e-3 or abs(second[2] - first[0]) < 1e-3
    return (touch_y and shared_x > 0) or (touch_x and shared_y > 0)


def check_top(report, design, lef, settings):
    level = "top"
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom

    problems = []
    ratio = width / height
    if abs(ratio - OUTLINE_RATIO) > OUTLINE_RATIO * OUTLINE_RATIO_TOLERANCE:
        problems.append(f"outline {width:.2f} x {height:.2f} um is {ratio:.3f}:1")
    report.check(level, "outline", problems, f"{width:.2f} x {height:.2f} um")

    tiles = {}
    rams = []
    for name, (master, place) in design.components.items():
        if master == TILE_MASTER:
            match = re.search(r"g_tile\[(\d+)\]", name)
            if not match:
                raise Failure(f"tile {name} has no index")
            tiles[int(match.group(1))] = name
        elif master == RAM_MASTER:
            rams.append(name)
    half = len(tiles) // 2

    problems = []
    if not tiles or len(tiles) % 2:
        problems.append(f"{len(tiles)} tiles, an even number expected")
    if len(rams) != 6:
        problems.append(f"{len(rams)} SRAMs, six expected")
    for index, name in tiles.items():
        orientation = design.components[name][1][2]
        wanted = "FN" if index < half else "N"
        if orientation != wanted:
            problems.append(f"{name} is {orientation}, {wanted} expected")
    for name in rams:
        orientation = design.components[name][1][2]
        if orientation not in RAM_ORIENTATIONS:
            problems.append(f"{name} is {orientation}")
    report.check(level, "macro_orientation", problems, f"{len(tiles)} tiles, {len(rams)} SRAMs")

    problems = []
    boxes = {index: bbox(design, lef, name) for index, name in tiles.items()}
    widest = 0.0
    for side in (range(half), range(half, len(tiles))):
        ordered = sorted((boxes[index] for index in side), key=lambda box: box[0])
        for west, east in zip(ordered, ordered[1:]):
            gap = east[0] - west[2]
            widest = max(widest, gap)
            if gap > CHANNEL_MAX_UM or gap < 0:
                problems.append(f"channel of {gap:.3f} um at x {west[2]:.2f}")
    west_inner = boxes[0] if 0 in boxes else None
    east_inner = boxes[half] if half in boxes else None
    if west_inner and east_inner and not west_inner[2] <= east_inner[0]:
        problems.append("west tile 0 lies east of tile NUM_TILES/2")
    report.check(level, "channels", problems, f"widest {widest:.3f} um")

    problems = []
    halo_x = float(settings.get("MACRO_HALO_X", "nan"))
    halo_y = float(settings.get("MACRO_HALO_Y", "nan"))
    if not halo_x > 0 or not halo_y > 0:
        problems.append("MACRO_HALO_X and MACRO_HALO_Y must be set and positive")
    keep_outs = []
    for name in list(tiles.values()) + rams:
        x0, y0, x1, y1 = bbox(design, lef, name)
        keep_outs.append((name, (x0 - halo_x + 1e-3, y0 - halo_y + 1e-3, x1 + halo_x - 1e-3, y1 + halo_y - 1e-3)))
    for x, y, end in design.rows:
        row = (x, y, end, y + 0.27)
        for name, box in keep_outs:
            if overlaps(row, box):
                problems.append(f"row at ({x:.2f}, {y:.2f}) enters the keep-out of {name}")
                break
    for name, master in standard_cells(design, lef):
        cell = bbox(design, lef, name)
        for macro, box in keep_outs:
            if overlaps(cell, box):
                problems.append(f"{name} lies in the keep-out of {macro}")
                break
    report.check(level, "keep_outs", problems, f"{halo_x} um beside and {halo_y} um above and below every macro")

    # Rows under a tile's south edge lie under its own M1 to M5, so only
    # their taps may stand there.
    problems = []
    tap = settings.get("TAP_CELL", "")
    for name, master in standard_cells(design, lef):
        if master == tap:
            continue
        x0, y0, x1, y1 = bbox(design, lef, name)
        for index, box in boxes.items():
            if y1 <= box[1] + 1e-3 and x0 < box[2] - 1e-3 and x1 > box[0] + 1e-3:
                problems.append(f"{name} lies south of tile {index}")
                break
    report.check(level, "south_strips", problems, "only taps under the tiles' south edges")

    problems = []
    centre = (boxes[0][2], boxes[half][0]) if 0 in boxes and half in boxes else (left, right)
    def side_of(name):
        x, y = design.pin_position(name)
        if abs(y - top) < 0.5:
            return "north", x
        if abs(y - bottom) < 0.5:
            return "south", x
        if abs(x - left) < 0.5:
            return "west", y
        if abs(x - right) < 0.5:
            return "east", y
        return "inside", x
    rules = [
        (("job_", "res_", "core_clk", "core_rst_n"), "north", True),
        (("fill_",), "south", True),
        (("scan_", "test_mode"), "south", False),
        (("apb_", "pclk", "presetn"), "west", False),
    ]
    placed = 0
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for prefixes, wanted, central in rules:
            if name.startswith(prefixes):
                edge, along = side_of(name)
                placed += 1
                if edge != wanted:
                    problems.append(f"{name} on the {edge} edge, {wanted} expected")
                elif central and not centre[0] <= along <= centre[1]:
                    problems.append(f"{name} at x {along:.2f}, outside the centre region {centre[0]:.2f} to {centre[1]:.2f}")
                break
        else:
            problems.append(f"{name} has no rule")
    report.check(level, "pin_sides", problems, f"{placed} pins")

    check_layers(report, level, design, settings)
    check_slvt(report, level, design, lef)
    check_scan(report, level, Netlist(design, lef), design, TOP_CHAINS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--tile-def", help="placed tile (default BUILD/bpi_tile/3_place.def)")
    parser.add_argument("--top-def", help="placed top (default BUILD/garfish_bpi/3_place.def)")
    parser.add_argument("--tile-lef", help="tile abstract (default BUILD/bpi_tile/views/bpi_tile.lef)")
    parser.add_argument("--level", choices=("tile", "top", "both"), default="both")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", f"{RAM_MASTER}.lef")]
    tile_def = arguments.tile_def or os.path.join(arguments.build, "bpi_tile", "3_place.def")
    top_def = arguments.top_def or os.path.join(arguments.build, "garfish_bpi", "3_place.def")
    tile_lef = arguments.tile_lef or os.path.join(arguments.build, "bpi_tile", "views", "bpi_tile.lef")

    report = Report()
    try:
        needed = list(lefs) + [COMMON_SETTINGS, TILE_SETTINGS, TOP_SETTINGS]
        if arguments.level in ("tile", "both"):
            needed.append(tile_def)
        if arguments.level in ("top", "both"):
            needed += [top_def, tile_lef]
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            raise Failure("missing input: " + ", ".join(missing))
        lef = Lef(lefs + ([tile_lef] if os.path.isfile(tile_lef) else []))
        if arguments.level in ("tile", "both"):
            check_tile(report, Def(tile_def), lef, read_settings(COMMON_SETTINGS, TILE_SETTINGS))
        if arguments.level in ("top", "both"):
            check_top(report, Def(top_def), lef, read_settings(COMMON_SETTINGS, TOP_SETTINGS))
    except Failure as error:
        report.failures.append(f"FAIL {error}")

    for line in report.passes + report.failures:
        print(line)
    if report.failures:
        print(f"floorplan check FAILED: {len(report.failures)} of {len(report.failures) + len(report.passes)}")
        return 1
    print(f"floorplan check passed: {len(report.passes)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
