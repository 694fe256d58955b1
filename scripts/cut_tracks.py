#!/usr/bin/env python3
"""Counts the horizontal tracks that signal wires take across vertical cuts of a routed DEF."""

import argparse
import bisect
import os
import re
import sys

TILE_MASTER = "bpi_tile"
TILE_WIDTH_UM = 49.68
REPORT_LAYERS = "M2,M4,M6"
RANK_LAYER = "M6"
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WORD = re.compile(r'"[^"]*"?|[^\s"]+')

EXAMPLES = """\
examples:
  scripts/cut_tracks.py build/garfish_bpi/6_final.def --cut 494
  scripts/cut_tracks.py build/garfish_bpi/6_final.def --cut 300 --cut 494 --wide-spacing
  scripts/cut_tracks.py build/garfish_bpi/6_final.def --cut-auto --layers M2,M4,M6,M8

Power columns count the tracks that special wires and special vias crossing the
cut leave unusable for a minimum-width wire. Nets are counted by the rule of the
wire that crosses: a tapered wire of a ruled net counts as default.
"""


class ParseError(Exception):
    pass


class Bad(Exception):
    def __init__(self, index, message):
        super().__init__(message)
        self.index = index


def split_words(line):
    words = []
    for word in WORD.findall(line):
        if word.startswith("#"):
            break
        if word.startswith('"') and (len(word) == 1 or not word.endswith('"')):
            return words, True
        words.append(word)
    return words, False


def tokenized_lines(path):
    with open(path, errors="replace") as handle:
        carried = ""
        first = 0
        for number, line in enumerate(handle, 1):
            if carried:
                line = carried + line
            else:
                first = number
                if '"' not in line and "#" not in line:
                    yield number, line.split()
                    continue
            # Quoted string spanning lines
            words, open_quote = split_words(line)
            if open_quote:
                carried = line
                continue
            carried = ""
            yield first, words
        if carried:
            raise ParseError(f"{path}:{first}: quoted string never closed")


def statements(path):
    # END lines and PROPERTYDEFINITIONS carry no ';', so they come back as statements of their own
    words = []
    marks = []
    in_extension = False
    for number, line_words in tokenized_lines(path):
        if in_extension:
            in_extension = "ENDEXT" not in line_words
            continue
        while line_words:
            if not words:
                if line_words[0] == "END":
                    yield line_words[:2], [(0, number)]
                    line_words = line_words[2:]
                    continue
                if line_words[0] == "BEGINEXT":
                    in_extension = "ENDEXT" not in line_words
                    break
                if line_words[0] == "PROPERTYDEFINITIONS":
                    yield line_words[:1], [(0, number)]
                    line_words = line_words[1:]
                    continue
            marks.append((len(words), number))
            if ";" in line_words:
                stop = line_words.index(";")
                words.extend(line_words[:stop])
                yield words, marks
                words = []
                marks = []
                line_words = line_words[stop + 1:]
            else:
                words.extend(line_words)
                break
    if words:
        raise ParseError(f"{path}:{marks[-1][1]}: file ends inside a statement that began on line "
                         f"{marks[0][1]}; is the file truncated?")


def line_of(marks, index):
    line = marks[0][1]
    for start, number in marks:
        if start > index:
            break
        line = number
    return line


def placed(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def turned(rect, orient):
    x1, y1 = placed(rect[0], rect[1], orient)
    x2, y2 = placed(rect[2], rect[3], orient)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.kind = None
        self.direction = None
        self.width = None
        self.spacing = None
        self.pitch = None
        self.pitches = []
        self.run_lengths = []
        self.table = []

    def scaled(self, scale):
        layer = Layer(self.name, self.index)
        layer.kind = self.kind
        layer.direction = self.direction
        layer.width = round(self.width * scale) if self.width is not None else None
        layer.pitch = round(self.pitch * scale) if self.pitch is not None else None
        layer.run_lengths = [round(value * scale) for value in self.run_lengths]
        layer.table = [(round(width * scale), [round(value * scale) for value in row])
                       for width, row in self.table]
        if self.spacing is not None:
            layer.spacing = round(self.spacing * scale)
        elif self.table:
            layer.spacing = layer.table[0][1][0]
        return layer

    def wide_spacing(self, width, run_length):
        if not self.table:
            return self.spacing
        # Rows and columns above threshold
        row = self.table[0][1]
        for threshold, values in self.table[1:]:
            if width > threshold:
                row = values
        column = 0
        for position, threshold in enumerate(self.run_lengths[1:], 1):
            if run_length > threshold:
                column = position
        return row[column]


class Via:
    def __init__(self, name):
        self.name = name
        self.rects = {}
        self.bottom = None
        self.top = None

    def add(self, layer, rect):
        x1, y1, x2, y2 = rect
        self.rects.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def settle(self, layers):
        routing = sorted((layers[name].index, name) for name in self.rects
                         if name in layers and layers[name].kind == "ROUTING")
        if len(routing) == 2:
            self.bottom, self.top = routing[0][1], routing[1][1]

    def other(self, layer):
        if layer == self.bottom:
            return self.top
        if layer == self.top:
            return self.bottom
        return None


def generated_via(name, values, scale=1.0):
    def number(key, count, default=None):
        if key not in values:
            if default is None:
                raise ValueError(f"via {name} has no {key}")
            return default
        if len(values[key]) != count:
            raise ValueError(f"via {name}: {key} needs {count} values")
        return [float(value) * scale for value in values[key]]

    cut_width, cut_height = number("CUTSIZE", 2)
    spacing_x, spacing_y = number("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = number("ENCLOSURE", 4)
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = number("ORIGIN", 2, [0.0, 0.0])
    shift_bottom_x, shift_bottom_y, shift_top_x, shift_top_y = number("OFFSET", 4, [0.0] * 4)
    if len(values.get("LAYERS", [])) != 3:
        raise ValueError(f"via {name} needs LAYERS bottom cut top")
    bottom, cut, top = values["LAYERS"]

    # Cut array and enclosing metal
    half_width = (columns * cut_width + (columns - 1) * spacing_x) / 2
    half_height = (rows * cut_height + (rows - 1) * spacing_y) / 2
    via = Via(name)
    via.add(cut, (origin_x - half_width, origin_y - half_height, origin_x + half_width, origin_y + half_height))
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, shift_bottom_x, shift_bottom_y),
                                                    (top, top_x, top_y, shift_top_x, shift_top_y)):
        center_x = origin_x + shift_x
        center_y = origin_y + shift_y
        via.add(layer, (center_x - half_width - grow_x, center_y - half_height - grow_y,
                        center_x + half_width + grow_x, center_y + half_height + grow_y))
    return via


VIA_PARAMETERS = {"CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                  "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1, "VIARULE": 1}


class Tech:
    def __init__(self, path):
        self.path = path
        self.layers = {}
        self.vias = {}
        words = [(number, word) for number, line_words in tokenized_lines(path) for word in line_words]
        i = 0
        while i < len(words):
            number, word = words[i]
            if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                if i + 1 >= len(words):
                    self.fail(number, f"{word} without a name")
                name = words[i + 1][1]
                i += 2
                while i < len(words) and words[i][0] == number:
                    i += 1
                if word == "LAYER":
                    body, i = self.block(words, i, name)
                    self.layers[name] = self.layer(name, len(self.layers), body)
                elif word == "VIA":
                    body, i = self.block(words, i, name)
                    self.vias[name] = self.via(name, body)
                else:
                    i = self.skip(words, i, name)
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "DENSITY"):
                i = self.skip(words, i + 1, word)
            elif word == "BEGINEXT":
                while i < len(words) and words[i][1] != "ENDEXT":
                    i += 1
                i += 1
            elif word == "END":
                break
            else:
                while i < len(words) and words[i][1] != ";":
                    i += 1
                if i == len(words):
                    self.fail(number, f"statement {word} never ends")
                i += 1

    def fail(self, number, message):
        raise ParseError(f"{self.path}:{number}: {message}")

    def block(self, words, i, name):
        body = []
        statement = []
        while i < len(words):
            number, word = words[i]
            if not statement and word == "END":
                if i + 1 < len(words) and words[i + 1][1] == name:
                    return body, i + 2
                self.fail(number, f"END without {name}")
            if word == ";":
                body.append((statement[0][0] if statement else number, [text for _, text in statement]))
                statement = []
            else:
                statement.append((number, word))
            i += 1
        self.fail(words[-1][0], f"block {name} never ends")

    def skip(self, words, i, name):
        while i + 1 < len(words):
            if words[i][1] == "END" and words[i + 1][1] == name:
                return i + 2
            i += 1
        self.fail(words[-1][0], f"block {name} never ends")

    def layer(self, name, index, body):
        layer = Layer(name, index)
        try:
            for number, statement in body:
                key = statement[0]
                if key == "TYPE":
                    layer.kind = statement[1]
                elif key == "DIRECTION":
                    layer.direction = statement[1]
                elif key == "WIDTH" and len(statement) == 2:
                    layer.width = float(statement[1])
                elif key == "SPACING" and len(statement) == 2 and layer.spacing is None:
                    layer.spacing = float(statement[1])
                elif key == "PITCH":
                    layer.pitches = [float(value) for value in statement[1:3]]
                elif key == "SPACINGTABLE" and statement[1] == "PARALLELRUNLENGTH":
                    layer.run_lengths, layer.table = self.spacing_table(statement[2:])
        except (ValueError, IndexError):
            self.fail(number, f"cannot read {' '.join(statement)} in layer {name}")
        if layer.pitches:
            layer.pitch = layer.pitches[-1] if layer.direction == "HORIZONTAL" else layer.pitches[0]
        return layer

    @staticmethod
    def spacing_table(values):
        start = values.index("WIDTH")
        run_lengths = [float(value) for value in values[:start]]
        table = []
        while start < len(values):
            row = values[start + 1:start + 2 + len(run_lengths)]
            if values[start] != "WIDTH" or len(row) != len(run_lengths) + 1:
                raise ValueError("ragged spacing table")
            table.append((float(row[0]), [float(value) for value in row[1:]]))
            start += 2 + len(run_lengths)
        return run_lengths, table

    def via(self, name, body):
        via = Via(name)
        parameters = {}
        layer = None
        for number, statement in body:
            key = statement[0]
            try:
                if key == "LAYER":
                    layer = statement[1]
                elif key in ("RECT", "POLYGON"):
                    values = [float(value) for value in statement[1:] if value != "MASK"]
                    if statement[1] == "MASK":
                        values = values[1:]
                    xs, ys = values[0::2], values[1::2]
                    via.add(layer, (min(xs), min(ys), max(xs), max(ys)))
                elif key in VIA_PARAMETERS:
                    parameters[key] = statement[1:]
            except (ValueError, IndexError):
                self.fail(number, f"cannot read {' '.join(statement)} in via {name}")
        if parameters:
            try:
                return generated_via(name, parameters)
            except ValueError as error:
                self.fail(body[0][0], str(error))
        return via

    def scaled(self, scale):
        layers = {name: layer.scaled(scale) for name, layer in self.layers.items()}
        vias = {}
        for name, via in self.vias.items():
            copy = Via(name)
            for layer, rects in via.rects.items():
                for rect in rects:
                    copy.add(layer, tuple(value * scale for value in rect))
            copy.settle(layers)
            vias[name] = copy
        return layers, vias


class Cut:
    def __init__(self, x, label):
        self.x = x
        self.label = label
        self.shapes = {}
        self.nets = {}


class RoutedTop:
    def __init__(self, path, tech, layers, cuts_um, tile_master, tile_width_um):
        self.path = path
        self.tech = tech
        self.report_layers = layers
        self.cuts_um = cuts_um
        self.tile_master = tile_master
        self.tile_width_um = tile_width_um
        self.design = "?"
        self.scale = None
        self.layers = None
        self.vias = None
        self.die = None
        self.tracks = {}
        self.rules = {}
        self.tiles = []
        self.cuts = None
        self.cut_positions = []
        self.cuts_at = {}
        self.widths = {}
        self.read()

    # Sections and headers

    def read(self):
        section = None
        declared = 0
        count = 0
        handlers = {"VIAS": self.via, "NONDEFAULTRULES": self.rule, "COMPONENTS": self.component,
                    "SPECIALNETS": self.special_net, "NETS": self.net}
        skipped = {"PINS", "PINPROPERTIES", "BLOCKAGES", "REGIONS", "FILLS", "GROUPS", "SCANCHAINS",
                   "STYLES", "SLOTS", "PROPERTYDEFINITIONS"}
        finished = False
        for words, marks in statements(self.path):
            try:
                if finished:
                    raise Bad(0, "text after END DESIGN")
                head = words[0]
                if head == "END":
                    if len(words) < 2:
                        raise Bad(0, "END without a name")
                    if words[1] == "DESIGN" and section is None:
                        finished = True
                        continue
                    if words[1] != section:
                        raise Bad(1, f"END {words[1]} inside {section or 'no section'}")
                    if section in handlers and count != declared:
                        raise Bad(0, f"{section} declares {declared} items but holds {count}")
                    section = None
                    continue
                if section in skipped:
                    continue
                if section:
                    if head != "-":
                        raise Bad(0, f"expected '-' to start an item of {section}, found {head!r}")
                    count += 1
                    handlers[section](words)
                    continue
                if head in handlers:
                    if len(words) != 2 or not words[1].isdigit():
                        raise Bad(0, f"expected '{head} count ;'")
                    section, declared, count = head, int(words[1]), 0
                    if head in ("SPECIALNETS", "NETS"):
                        self.place_cuts()
                    elif head == "COMPONENTS" and self.cuts is not None:
                        raise Bad(0, "COMPONENTS after the nets; cannot place the tile cuts")
                elif head in skipped:
                    section = head
                else:
                    self.header(words)
            except Bad as error:
                raise ParseError(f"{self.path}:{line_of(marks, error.index)}: {error}") from None
        if section:
            raise ParseError(f"{self.path}: file ends inside {section}; is the file truncated?")
        if not finished:
            raise ParseError(f"{self.path}: no END DESIGN; is the file truncated?")
        if self.cuts is None:
            self.place_cuts()

    def header(self, words):
        head = words[0]
        try:
            if head == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise Bad(1, "expected UNITS DISTANCE MICRONS")
                self.scale = int(words[3])
                self.layers, self.vias = self.tech.scaled(self.scale)
                for name in self.report_layers:
                    layer = self.layers.get(name)
                    if layer is None or layer.kind != "ROUTING":
                        raise Bad(0, f"{name} is no routing layer of {self.tech.path}")
                    if layer.direction != "HORIZONTAL":
                        raise Bad(0, f"{name} is not a horizontal layer")
                    if None in (layer.width, layer.spacing, layer.pitch):
                        raise Bad(0, f"{name} lacks width, spacing or pitch in the LEF")
            elif head == "DESIGN":
                self.design = words[1]
            elif head == "DIEAREA":
                points = self.points(words, 1, len(words))
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "TRACKS":
                self.track(words)
            elif head not in ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY",
                              "HISTORY", "ROW", "GCELLGRID", "COMPONENTMASKSHIFT"):
                raise Bad(0, f"unknown statement {head}")
        except (ValueError, IndexError):
            raise Bad(0, f"cannot read {' '.join(words[:12])}") from None

    def points(self, words, i, stop):
        points = []
        while i < stop:
            if words[i] != "(" or words[i + 3] != ")":
                raise Bad(i, f"expected '( x y )', found {words[i]!r}")
            x, y = words[i + 1], words[i + 2]
            x = points[-1][0] if x == "*" and points else int(x)
            y = points[-1][1] if y == "*" and points else int(y)
            points.append((x, y))
            i += 4
        return points

    def track(self, words):
        axis, start, do, number, step_word, step = words[1:7]
        if axis not in ("X", "Y") or do != "DO" or step_word != "STEP":
            raise Bad(0, "expected TRACKS X|Y start DO n STEP step")
        i = 7
        if i < len(words) and words[i] == "MASK":
            i += 2
            if i < len(words) and words[i] == "SAMEMASK":
                i += 1
        if i >= len(words) or words[i] != "LAYER":
            raise Bad(i, "TRACKS without LAYER")
        for layer in words[i + 1:]:
            if axis == "Y":
                self.tracks.setdefault(layer, []).append((int(start), int(number), int(step)))

    def via(self, words):
        if self.layers is None:
            raise Bad(0, "VIAS before UNITS")
        name = words[1]
        via = Via(name)
        parameters = {}
        i = 2
        n = len(words)
        try:
            while i < n:
                if words[i] != "+":
                    raise Bad(i, f"expected '+' in via {name}, found {words[i]!r}")
                key = words[i + 1]
                i += 2
                if key in ("RECT", "POLYGON"):
                    layer = words[i]
                    i += 1
                    if words[i] == "+" and words[i + 1] == "MASK":
                        i += 3
                    stop = i
                    while stop < n and words[stop] != "+":
                        stop += 1
                    points = self.points(words, i, stop)
                    if len(points) < 2:
                        raise Bad(i, f"{key} of via {name} needs two points or more")
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    via.add(layer, (min(xs), min(ys), max(xs), max(ys)))
                    i = stop
                elif key in VIA_PARAMETERS:
                    parameters[key] = words[i:i + VIA_PARAMETERS[key]]
                    i += VIA_PARAMETERS[key]
                else:
                    raise Bad(i - 1, f"unknown via keyword {key}")
            if parameters:
                via = generated_via(name, parameters)
        except (ValueError, IndexError) as error:
            raise Bad(min(i, n - 1), f"cannot read via {name}: {error}") from None
        via.settle(self.layers)
        self.vias[name] = via

    def rule(self, words):
        name = words[1]
        layers = {}
        i = 2
        n = len(words)
        try:
            while i < n:
                if words[i] != "+":
                    raise Bad(i, f"expected '+' in rule {name}, found {words[i]!r}")
                key = words[i + 1]
                i += 2
                if key == "LAYER":
                    layer = words[i]
                    i += 1
                    values = {}
                    while i < n and words[i] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                        values[words[i]] = int(words[i + 1])
                        i += 2
                    if "WIDTH" not in values:
                        raise Bad(i, f"rule {name} layer {layer} has no WIDTH")
                    layers[layer] = (values["WIDTH"], values.get("SPACING"))
                elif key in ("VIA", "VIARULE"):
                    i += 1
                elif key == "MINCUTS":
                    i += 2
                elif key == "PROPERTY":
                    while i < n and words[i] != "+":
                        i += 1
                elif key != "HARDSPACING":
                    raise Bad(i - 1, f"unknown rule keyword {key}")
        except (ValueError, IndexError):
            raise Bad(min(i, n - 1), f"cannot read rule {name}") from None
        self.rules[name] = layers

    def component(self, words):
        if len(words) < 3:
            raise Bad(0, "component without a master")
        if words[2] != self.tile_master:
            return
        for i in range(3, len(words) - 1):
            if words[i] == "+" and words[i + 1] in ("PLACED", "FIXED", "COVER"):
                try:
                    if words[i + 2] != "(" or words[i + 5] != ")" or words[i + 6] not in ORIENTATIONS:
                        raise ValueError
                    self.tiles.append((words[1], int(words[i + 3]), int(words[i + 4]), words[i + 6]))
                    return
                except (ValueError, IndexError):
                    raise Bad(i, f"cannot read the placement of {words[1]}") from None
        raise Bad(0, f"tile {words[1]} is not placed")

    # Cut lines

    def place_cuts(self):
        if self.cuts is not None:
            return
        if self.scale is None or self.die is None:
            raise ParseError(f"{self.path}: nets come before UNITS or DIEAREA, or neither is given")
        cuts = [Cut(round(x * self.scale), None) for x in self.cuts_um]
        if self.tile_width_um is not None:
            half = round(self.tile_width_um * self.scale / 2)
            for name, x, _, _ in sorted(self.tiles, key=lambda tile: tile[1]):
                cuts.append(Cut(x + half, name.replace("\\", "")))
            if not self.tiles:
                raise ParseError(f"{self.path}: no {self.tile_master} components for --cut-auto")
        for cut in cuts:
            if not self.die[0] < cut.x < self.die[2]:
                raise ParseError(f"{self.path}: cut x = {cut.x / self.scale:.3f} um lies outside the die")
            for layer in self.report_layers:
                cut.shapes[layer] = []
                cut.nets[layer] = {}
        self.cuts = cuts
        self.cut_positions = sorted({cut.x for cut in cuts})
        self.cuts_at = {x: [cut for cut in cuts if cut.x == x] for x in self.cut_positions}

    def crossed(self, low, high, closed):
        if closed:
            first, last = bisect.bisect_left(self.cut_positions, low), bisect.bisect_right(self.cut_positions, high)
        else:
            first, last = bisect.bisect_right(self.cut_positions, low), bisect.bisect_left(self.cut_positions, high)
        for x in self.cut_positions[first:last]:
            yield from self.cuts_at[x]

    # Special wiring

    def special_shape(self, layer, rect):
        if layer not in self.report_layers:
            return
        x1, y1, x2, y2 = rect
        for cut in self.crossed(x1, x2, True):
            cut.shapes[layer].append((y1, y2, min(x2 - x1, y2 - y1), x2 - x1))

    def special_via(self, via, x, y, orient):
        for layer, rects in via.rects.items():
            if layer in self.report_layers:
                for rect in rects:
                    x1, y1, x2, y2 = turned(rect, orient)
                    self.special_shape(layer, (x + x1, y + y1, x + x2, y + y2))

    def special_net(self, words):
        i = 2
        n = len(words)
        try:
            while i < n and words[i] == "(":
                i = words.index(")", i) + 1
            while i < n:
                if words[i] != "+":
                    raise Bad(i, f"expected '+', found {words[i]!r}")
                key = words[i + 1]
                i += 2
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    if key == "SHIELD":
                        i += 1
                    i = self.special_wiring(words, i)
                elif key in ("RECT", "POLYGON"):
                    layer = words[i]
                    if layer not in self.layers:
                        raise Bad(i, f"unknown layer {layer!r}")
                    i += 1
                    while words[i] == "+" and words[i + 1] in ("MASK", "SHAPE", "DESIGNRULEWIDTH"):
                        i += 3
                    stop = i
                    while stop < n and words[stop] != "+":
                        stop += 1
                    points = self.points(words, i, stop)
                    if len(points) < 2:
                        raise Bad(i, f"{key} needs two points or more")
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    self.special_shape(layer, (min(xs), min(ys), max(xs), max(ys)))
                    i = stop
                elif key == "VIA":
                    via = self.known_via(words, i)
                    i += 1
                    orient = "N"
                    while words[i] == "+" and words[i + 1] in ("MASK", "SHAPE"):
                        i += 3
                    if words[i] in ORIENTATIONS:
                        orient = words[i]
                        i += 1
                    while words[i] == "+" and words[i + 1] == "SHAPE":
                        i += 3
                    stop = i
                    while stop < n and words[stop] != "+":
                        stop += 1
                    for x, y in self.points(words, i, stop):
                        self.special_via(via, x, y, orient)
                    i = stop
                elif key in ("SOURCE", "USE", "PATTERN", "ESTCAP", "WEIGHT", "ORIGINAL", "VOLTAGE"):
                    i += 1
                elif key == "WIDTH":
                    i += 2
                elif key == "PROPERTY":
                    while i < n and words[i] != "+":
                        i += 1
                elif key != "FIXEDBUMP":
                    raise Bad(i - 1, f"unknown special net keyword {key}")
        except (ValueError, IndexError):
            raise Bad(min(i, n - 1), f"cannot read special net {words[1]} near {words[min(i, n - 1)]!r}") from None

    def special_wiring(self, words, i):
        n = len(words)
        while True:
            layer = self.known_layer(words, i)
            width = int(words[i + 1])
            i += 2
            while i + 1 < n and words[i] == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
            if words[i] != "(":
                raise Bad(i, f"wire on {layer} does not start with a point")
            previous = None
            while i < n:
                word = words[i]
                if word == "(":
                    if words[i + 3] == ")":
                        x, y, extension = words[i + 1], words[i + 2], 0
                        i += 4
                    elif words[i + 4] == ")":
                        x, y, extension = words[i + 1], words[i + 2], int(words[i + 3])
                        i += 5
                    else:
                        raise Bad(i, "expected '( x y [extension] )'")
                    if previous is None and "*" in (x, y):
                        raise Bad(i, "'*' in the first point of a wire")
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y), extension)
                    if previous is not None:
                        self.special_segment(layer, width, previous, point, i)
                    previous = point
                elif word == "MASK":
                    i += 2
                elif word in ("NEW", "+"):
                    break
                else:
                    via = self.known_via(words, i)
                    if previous is None:
                        raise Bad(i, f"via {word} before any point")
                    i += 1
                    orient = "N"
                    if i < n and words[i] in ORIENTATIONS:
                        orient = words[i]
                        i += 1
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if i < n and words[i] == "DO":
                        if words[i + 2] != "BY" or words[i + 4] != "STEP":
                            raise Bad(i, "expected DO n BY m STEP dx dy")
                        columns, rows = int(words[i + 1]), int(words[i + 3])
                        step_x, step_y = int(words[i + 5]), int(words[i + 6])
                        i += 7
                    for column in range(columns):
                        for row in range(rows):
                            self.special_via(via, previous[0] + column * step_x, previous[1] + row * step_y, orient)
                    layer = self.next_layer(via, layer, i - 1)
            if i < n and words[i] == "NEW":
                i += 1
                continue
            return i

    def special_segment(self, layer, width, start, end, i):
        # Special wires end flush with their points unless an extension is given, unlike signal wires
        (x1, y1, extension1), (x2, y2, extension2) = start, end
        half = width / 2
        if y1 == y2 and x1 != x2:
            if x1 > x2:
                (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
            self.special_shape(layer, (x1 - extension1, y1 - half, x2 + extension2, y1 + half))
        elif x1 == x2 and y1 != y2:
            if y1 > y2:
                (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
            self.special_shape(layer, (x1 - half, y1 - extension1, x1 + half, y2 + extension2))
        elif (x1, y1) != (x2, y2):
            raise Bad(i, f"diagonal special wire on {layer}")

    # Signal nets

    def net(self, words):
        name = words[1]
        if name == "MUSTJOIN":
            return
        # Look for the rule ahead of the wiring: it may follow the wiring and it sets the wire width
        rule = None
        use = "SIGNAL"
        plus = 1
        try:
            while True:
                plus = words.index("+", plus + 1)
                if words[plus + 1] == "NONDEFAULTRULE":
                    rule = words[plus + 2]
                elif words[plus + 1] == "USE":
                    use = words[plus + 2]
        except ValueError:
            pass
        except IndexError:
            raise Bad(plus, f"net {name} ends after '+'") from None
        if rule is not None and rule not in self.rules:
            raise Bad(0, f"net {name} uses unknown rule {rule}")

        # Connections and options
        crossings = []
        i = 2
        n = len(words)
        try:
            while i < n and words[i] == "(":
                close = words.index(")", i)
                if not 3 <= close - i <= 5:
                    raise Bad(i, f"cannot read a connection of net {name}")
                i = close + 1
            while i < n:
                if words[i] != "+":
                    raise Bad(i, f"expected '+' in net {name}, found {words[i]!r}")
                key = words[i + 1]
                i += 2
                if key in WIRING:
                    i = self.wiring(words, i, rule, crossings)
                elif key in ("USE", "NONDEFAULTRULE", "SOURCE", "PATTERN", "ESTCAP", "WEIGHT", "XTALK",
                             "FREQUENCY", "ORIGINAL", "SHIELDNET"):
                    i += 1
                elif key == "SUBNET":
                    i += 1
                    while i < n and words[i] == "(":
                        i = words.index(")", i) + 1
                    subnet_rule = rule
                    if i < n and words[i] == "NONDEFAULTRULE":
                        subnet_rule = words[i + 1]
                        if subnet_rule not in self.rules:
                            raise Bad(i + 1, f"unknown rule {subnet_rule}")
                        i += 2
                    while i < n and words[i] in WIRING:
                        i = self.wiring(words, i + 1, subnet_rule, crossings)
                elif key == "VPIN":
                    i += 1
                    if words[i] == "LAYER":
                        i += 2
                    self.points(words, i, i + 8)
                    i += 8
                    if i < n and words[i] in ("PLACED", "FIXED", "COVER"):
                        self.points(words, i + 1, i + 5)
                        i += 6
                elif key == "PROPERTY":
                    while i < n and words[i] != "+":
                        i += 1
                elif key != "FIXEDBUMP":
                    raise Bad(i - 1, f"unknown net keyword {key}")
        except (ValueError, IndexError):
            raise Bad(min(i, n - 1), f"cannot read net {name} near {words[min(i, n - 1)]!r}") from None

        # Crossings by net
        clock = use == "CLOCK"
        for cut, layer, y, wire_rule in crossings:
            entry = cut.nets[layer].get(name)
            key = wire_rule or ""
            if entry is None:
                cut.nets[layer][name] = [key, clock, {y}]
            else:
                entry[2].add(y)
                if key and not entry[0]:
                    entry[0] = key

    def wiring(self, words, i, rule, crossings):
        n = len(words)
        start = i
        try:
            while True:
                layer = self.known_layer(words, i)
                i += 1
                wire_rule = rule
                if words[i] == "TAPER":
                    wire_rule = None
                    i += 1
                elif words[i] == "TAPERRULE":
                    wire_rule = words[i + 1]
                    if wire_rule not in self.rules:
                        raise Bad(i + 1, f"unknown rule {wire_rule}")
                    i += 2
                if words[i] == "STYLE":
                    i += 2
                if words[i] != "(":
                    raise Bad(i, f"wire on {layer} does not start with a point")
                previous = None
                while i < n:
                    word = words[i]
                    if word == "(":
                        if words[i + 3] == ")":
                            x, y, extension = words[i + 1], words[i + 2], None
                            i += 4
                        elif words[i + 4] == ")":
                            x, y, extension = words[i + 1], words[i + 2], int(words[i + 3])
                            i += 5
                        else:
                            raise Bad(i, "expected '( x y [extension] )'")
                        if previous is None and "*" in (x, y):
                            raise Bad(i, "'*' in the first point of a wire")
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        if previous is not None:
                            if previous[1] == y:
                                if layer in self.report_layers and previous[0] != x:
                                    self.segment(layer, wire_rule, previous, (x, y, extension), crossings)
                            elif previous[0] != x:
                                raise Bad(i, f"diagonal wire on {layer}")
                        previous = (x, y, extension)
                    elif word in ("NEW", "+") or word in WIRING:
                        break
                    elif word == "MASK":
                        int(words[i + 1])
                        i += 2
                    elif word == "RECT":
                        if previous is None or words[i + 1] != "(" or words[i + 6] != ")":
                            raise Bad(i, "expected RECT ( dx1 dy1 dx2 dy2 ) after a point")
                        for value in words[i + 2:i + 6]:
                            int(value)
                        i += 7
                    elif word == "VIRTUAL":
                        # A virtual point ends the wire without metal up to it; the next one starts there
                        if words[i + 1] != "(" or words[i + 4] != ")":
                            raise Bad(i, "expected VIRTUAL ( x y )")
                        x, y = words[i + 2], words[i + 3]
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        previous = (x, y, None)
                        i += 5
                    else:
                        via = self.known_via(words, i)
                        if previous is None:
                            raise Bad(i, f"via {word} before any point")
                        i += 1
                        if i < n and words[i] in ORIENTATIONS:
                            i += 1
                        layer = self.next_layer(via, layer, i - 1)
                if i < n and words[i] == "NEW":
                    i += 1
                    continue
                return i
        except (ValueError, IndexError):
            raise Bad(min(i, n - 1), f"cannot read the wiring that starts at {words[start]!r}") from None

    def segment(self, layer, wire_rule, start, end, crossings):
        if start[0] > end[0]:
            start, end = end, start
        width = self.width(layer, wire_rule)
        low = start[0] - (width / 2 if start[2] is None else start[2])
        high = end[0] + (width / 2 if end[2] is None else end[2])
        for cut in self.crossed(low, high, False):
            crossings.append((cut, layer, start[1], wire_rule))

    def width(self, layer, rule):
        key = (layer, rule)
        if key not in self.widths:
            sizes = self.rules.get(rule, {}).get(layer)
            self.widths[key] = sizes[0] if sizes else self.layers[layer].width
        return self.widths[key]

    def known_layer(self, words, i):
        layer = words[i]
        if layer not in self.layers or self.layers[layer].kind != "ROUTING":
            raise Bad(i, f"unknown routing layer {layer!r}")
        return layer

    def known_via(self, words, i):
        via = self.vias.get(words[i])
        if via is None:
            raise Bad(i, f"unknown via or keyword {words[i]!r}")
        return via

    def next_layer(self, via, layer, i):
        other = via.other(layer)
        if other is None:
            raise Bad(i, f"via {via.name} does not connect {layer}")
        return other

    # Track counts

    def track_positions(self, layer):
        if layer not in self.tracks:
            raise ParseError(f"{self.path}: no 'TRACKS Y' for {layer}")
        low, high = self.die[1], self.die[3]
        positions = set()
        for start, number, step in self.tracks[layer]:
            positions.update(y for y in range(start, start + number * step, step) if low <= y <= high)
        return sorted(positions)

    def cost(self, rule, layer):
        # Track cost of one ruled wire among default wires. With the ruled wire on track 0,
        # a default wire on track k is too close when
        #   k * pitch - rule_width / 2 - min_width / 2 < max(rule_spacing, min_spacing)
        # so reach = ceil((rule_width + min_width + 2 * spacing) / (2 * pitch)) - 1 tracks on
        # each side are lost and the wire costs 1 + 2 * reach tracks.
        base = self.layers[layer]
        if not rule or layer not in self.rules[rule]:
            return 1
        width, spacing = self.rules[rule][layer]
        spacing = max(spacing if spacing is not None else base.spacing, base.spacing)
        reach = -(-(width + base.width + 2 * spacing) // (2 * base.pitch)) - 1
        return 1 + 2 * max(reach, 0)

    def summary(self, cut, wide_spacing):
        rows = {}
        for layer in self.report_layers:
            base = self.layers[layer]
            tracks = self.track_positions(layer)

            # Power-blocked tracks
            blocked = bytearray(len(tracks))
            for low, high, width, run_length in cut.shapes[layer]:
                spacing = base.wide_spacing(max(width, base.width), run_length) if wide_spacing else base.spacing
                reach = spacing + base.width / 2
                for index in range(bisect.bisect_right(tracks, low - reach), bisect.bisect_left(tracks, high + reach)):
                    blocked[index] = 1

            # Nets by rule and use
            counts = {}
            extra = 0
            for rule, clock, ys in cut.nets[layer].values():
                counts[(rule, clock)] = counts.get((rule, clock), 0) + 1
                extra += len(ys) - 1
            power = sum(blocked)
            taken = sum(number * self.cost(rule, layer) for (rule, _), number in counts.items())
            rows[layer] = {"tracks": len(tracks), "power": power, "free": len(tracks) - power,
                           "counts": counts, "taken": taken, "extra": extra}
        return rows


def print_cut(cut, rows, groups, scale):
    label = f"  {cut.label} middle" if cut.label else ""
    print(f"cut x = {cut.x / scale:.3f} um{label}")
    group_titles = "".join(f"{group or 'default':>13}" for group in groups)
    print(f"{'':5}{'tracks':>8}{'power':>7}{'free':>7}{group_titles}{'taken':>8}{'share':>8}")
    print(f"{'layer':5}{'':22}" + "".join(f"{'sig':>8}{'clk':>5}" for _ in groups))
    notes = []
    for layer, row in rows.items():
        cells = "".join(f"{row['counts'].get((group, False), 0):>8}{row['counts'].get((group, True), 0):>5}"
                        for group in groups)
        share = f"{100.0 * row['taken'] / row['free']:.1f}%" if row["free"] else "-"
        print(f"{layer:5}{row['tracks']:>8}{row['power']:>7}{row['free']:>7}{cells}{row['taken']:>8}{share:>8}")
        if row["extra"]:
            notes.append(f"{layer} {row['extra']}")
    if notes:
        print("  nets crossing again on another track, not in taken: " + ", ".join(notes))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EXAMPLES,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF", help="routed DEF")
    parser.add_argument("--cut", type=float, action="append", default=[], metavar="X",
                        help="cut line x in microns, repeatable")
    parser.add_argument("--cut-auto", action="store_true",
                        help=f"cut through the middle of every {TILE_MASTER}, most taken on the rank layer first")
    parser.add_argument("--tile-width", type=float, default=TILE_WIDTH_UM, metavar="UM",
                        help="tile width along x in microns for --cut-auto (default %(default)s)")
    parser.add_argument("--tile-master", default=TILE_MASTER, help="master of the tiles (default %(default)s)")
    parser.add_argument("--layers", default=REPORT_LAYERS, help="horizontal layers to report (default %(default)s)")
    parser.add_argument("--rank-layer", default=RANK_LAYER,
                        help="layer that orders the auto cuts (default %(default)s)")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF (default %(default)s)")
    parser.add_argument("--wide-spacing", action="store_true",
                        help="space special wires by the LEF width table instead of the minimum spacing")
    arguments = parser.parse_args()

    # Arguments
    layers = [name for name in arguments.layers.split(",") if name]
    if not arguments.cut and not arguments.cut_auto:
        parser.error("give --cut X or --cut-auto")
    if arguments.cut_auto and arguments.rank_layer not in layers:
        parser.error(f"rank layer {arguments.rank_layer} is not among --layers")
    if arguments.cut_auto and arguments.tile_width <= 0:
        parser.error("--tile-width must be positive")

    # One pass over the DEF
    try:
        tech = Tech(arguments.lef)
        top = RoutedTop(arguments.def_file, tech, layers, arguments.cut, arguments.tile_master,
                        arguments.tile_width if arguments.cut_auto else None)
    except (OSError, ParseError) as error:
        print(f"cut_tracks: error: {error}", file=sys.stderr)
        return 2

    # Tables, tile cuts by rank
    groups = [""] + list(top.rules)
    results = [(cut, top.summary(cut, arguments.wide_spacing)) for cut in top.cuts]
    explicit = [result for result in results if result[0].label is None]
    tiles = [result for result in results if result[0].label is not None]
    tiles.sort(key=lambda result: (-result[1][arguments.rank_layer]["taken"], result[0].x))

    spacing = "LEF width table" if arguments.wide_spacing else "layer minimum"
    die = top.die
    print(f"{top.design}  {arguments.def_file}")
    print(f"die ({die[0] / top.scale:g} {die[1] / top.scale:g}) ({die[2] / top.scale:g} {die[3] / top.scale:g}) um, "
          f"spacing to special wires: {spacing}")
    for rule in top.rules:
        costs = ", ".join(f"{layer} {top.cost(rule, layer)}" for layer in layers)
        print(f"tracks per {rule} wire among default wires: {costs}")
    if tiles:
        ranking = ", ".join(f"{cut.label} {rows[arguments.rank_layer]['taken']}" for cut, rows in tiles)
        print(f"taken on {arguments.rank_layer} by tile cut: {ranking}")
    print()
    for cut, rows in explicit + tiles:
        print_cut(cut, rows, groups, top.scale)
    return 0


if __name__ == "__main__":
    sys.exit(main())
