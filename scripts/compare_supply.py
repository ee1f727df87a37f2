#!/usr/bin/env python3
"""Compare the supply nets of two DEF files shape for shape. Exit status 0 when both hold the same supply
shapes, 1 when they differ or a file can't be read."""
import argparse
import re
import sys
from collections import Counter

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "FIXEDMASK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHAPE_KEYS = {"SHAPE", "STYLE"}
NET_VALUES = {"VOLTAGE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "USE", "NONDEFAULTRULE", "XTALK",
              "FREQUENCY"}
QUOTED = re.compile(r'"[^"]*"|\S+')
SHOWN = 8


class DefError(Exception):
    pass


def split_line(line):
    return QUOTED.findall(line) if '"' in line else line.split()


class Tokens:
    """Tokens of a DEF file, pulled one at a time so that a long net never sits in memory whole."""

    def __init__(self, path, file=None, line_number=0):
        self.path = path
        self.file = file
        if file is None:
            try:
                self.file = open(path, buffering=1 << 20)
            except OSError as error:
                raise DefError(f"can't read {path}: {error.strerror}")
        self.line_number = line_number
        self.buffer = []
        self.position = 0

    def close(self):
        self.file.close()

    def fail(self, message):
        raise DefError(f"{self.path}:{self.line_number}: {message}")

    def fill(self):
        while self.position >= len(self.buffer):
            line = self.file.readline()
            if not line:
                return False
            self.line_number += 1
            self.buffer = split_line(line)
            self.position = 0
        return True

    def next(self):
        if self.position < len(self.buffer):
            self.position += 1
            return self.buffer[self.position - 1]
        if not self.fill():
            self.fail("unexpected end of file")
        token = self.buffer[self.position]
        self.position += 1
        return token

    def peek(self, ahead=0):
        if self.position + ahead < len(self.buffer):
            return self.buffer[self.position + ahead]
        if not self.fill():
            return None
        if self.position + ahead < len(self.buffer):
            return self.buffer[self.position + ahead]
        # looking past the end of the line is rare, and keeps the tokens in hand
        rest = self.buffer[self.position:]
        while len(rest) <= ahead:
            line = self.file.readline()
            if not line:
                return None
            self.line_number += 1
            rest += split_line(line)
        self.buffer, self.position = rest, 0
        return rest[ahead]

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            self.fail(f"expected {wanted!r}, found {token!r}")

    def integer(self):
        token = self.next()
        try:
            return int(token)
        except ValueError:
            self.fail(f"expected a number, found {token!r}")

    def statement(self):
        """The tokens up to the closing semicolon."""
        tokens = []
        while True:
            token = self.next()
            if token == ";":
                return tokens
            tokens.append(token)

    def skip_section(self, name):
        """Lines of a section that is not read, up to its END line, without splitting them."""
        if self.position < len(self.buffer):
            self.fail(f"text after the {name} header")
        for line in self.file:
            self.line_number += 1
            stripped = line.lstrip()
            if stripped.startswith("END") and stripped.split()[:2] == ["END", name]:
                self.buffer, self.position = [], 0
                return
        self.fail(f"no END {name}")


def read_def(path, readers):
    """Walks the top level of a DEF file. Each section named in readers is handed to its reader, which
    reads up to and including the section's END; other sections are skipped line by line. Returns the
    header statements by keyword and the names of the sections seen."""
    tokens = Tokens(path)
    header = {}
    sections = set()
    try:
        while True:
            keyword = tokens.peek()
            if keyword is None:
                tokens.fail("no END DESIGN")
            tokens.next()
            if keyword == "END":
                name = tokens.next()
                if name != "DESIGN":
                    tokens.fail(f"END {name} outside its section")
                break
            if keyword == "BEGINEXT":
                tokens.next()
                while tokens.next() != "ENDEXT":
                    pass
            elif keyword in SECTIONS:
                if keyword != "PROPERTYDEFINITIONS":
                    tokens.statement()
                sections.add(keyword)
                if keyword in readers:
                    readers[keyword](tokens)
                else:
                    tokens.skip_section(keyword)
            elif keyword in STATEMENTS:
                header.setdefault(keyword, []).append(tokens.statement())
            else:
                tokens.fail(f"unknown statement {keyword!r}")
    finally:
        tokens.close()
    return header, sections


def section_statements(tokens, name):
    """Yields the tokens of each '- ...' statement of a section, and reads its END."""
    while True:
        token = tokens.next()
        if token == "END":
            tokens.expect(name)
            return
        if token != "-":
            tokens.fail(f"expected '-' or END {name} in {name}, found {token!r}")
        yield tokens


def units(header, path):
    for statement in header.get("UNITS", []):
        if statement[:2] == ["DISTANCE", "MICRONS"] and len(statement) == 3:
            return int(statement[2])
    raise DefError(f"{path}: no UNITS DISTANCE MICRONS")


# shapes are text keys of kind, status and layer, then the rest, with points in DEF units

def point(tokens, last):
    x = tokens.next()
    y = tokens.next()
    ext = "-"
    if tokens.peek() != ")":
        ext = tokens.next()
    tokens.expect(")")
    if x == "*":
        x = last[0] if last else tokens.fail("'*' in the first point of a path")
    if y == "*":
        y = last[1] if last else tokens.fail("'*' in the first point of a path")
    try:
        return (int(x), int(y), ext)
    except ValueError:
        tokens.fail(f"bad point ( {x} {y} )")


def routing_points(tokens, status, layer, width, shape, style, vias, shapes):
    """One path: its segments and vias go into shapes. After a via the path goes on in the via's other
    layer, when the DEF defines it; a LEF via keeps the layer name with the via's name beside it."""
    tokens.expect("(")
    last = point(tokens, None)
    mask = "-"
    alone = True
    while True:
        token = tokens.peek()
        if token == "(":
            tokens.next()
            here = point(tokens, last)
            low, high = (last, here) if last <= here else (here, last)
            shapes[f"W {status} {layer} {width} {shape} {style} {mask} {low[0]} {low[1]} {low[2]} "
                   f"{high[0]} {high[1]} {high[2]}"] += 1
            last, mask, alone = here, "-", False
        elif token == "MASK":
            tokens.next()
            mask = tokens.next()
        elif token == "RECT":
            tokens.next()
            tokens.expect("(")
            deltas = [tokens.integer() for _ in range(4)]
            tokens.expect(")")
            x, y = last[0], last[1]
            shapes[f"R {status} {layer} {mask} {x + deltas[0]} {y + deltas[1]} {x + deltas[2]} {y + deltas[3]}"] += 1
            mask, alone = "-", False
        elif token == "VIRTUAL":
            tokens.next()
            tokens.expect("(")
            last = point(tokens, last)
            shapes[f"X {status} {layer} {last[0]} {last[1]}"] += 1
            alone = False
        elif token in ("NEW", "+", ";", None):
            break
        else:
            name = tokens.next()
            orient = tokens.next() if tokens.peek() in ORIENTS else "-"
            array = "-"
            if tokens.peek() == "DO":
                tokens.next()
                columns = tokens.integer()
                tokens.expect("BY")
                rows = tokens.integer()
                tokens.expect("STEP")
                array = f"{columns},{rows},{tokens.integer()},{tokens.integer()}"
            shapes[f"V {status} {layer} {shape} {style} {mask} {name} {orient} {array} {last[0]} {last[1]}"] += 1
            layer = vias.get(name, {}).get(layer, f"{layer}/{name}")
            mask, alone = "-", False
    if alone:
        shapes[f"W {status} {layer} {width} {shape} {style} {mask} {last[0]} {last[1]} {last[2]} "
               f"{last[0]} {last[1]} {last[2]}"] += 1


def wiring(tokens, status, special, vias, shapes):
    """A ROUTED, FIXED, COVER or SHIELD statement with its NEW paths."""
    while True:
        layer = tokens.next()
        width = tokens.next() if special else "-"
        shape = style = "-"
        while True:
            token = tokens.peek()
            if special and token == "+" and tokens.peek(1) in SHAPE_KEYS:
                tokens.next()
                if tokens.next() == "SHAPE":
                    shape = tokens.next()
                else:
                    style = tokens.next()
            elif not special and token in ("TAPER", "STYLE", "TAPERRULE"):
                tokens.next()
                if token == "TAPERRULE":
                    shape = f"TAPERRULE:{tokens.next()}"
                elif token == "STYLE":
                    style = tokens.next()
                else:
                    shape = "TAPER"
            else:
                break
        routing_points(tokens, status, layer, width, shape, style, vias, shapes)
        if tokens.peek() != "NEW":
            return
        tokens.next()


def mask_option(tokens):
    if tokens.peek() == "+" and tokens.peek(1) == "MASK":
        tokens.next()
        tokens.next()
        return tokens.next()
    return "-"


def points_list(tokens):
    values = []
    last = None
    while tokens.peek() == "(":
        tokens.next()
        last = point(tokens, last)
        values.append(last)
    if not values:
        tokens.fail("expected a point")
    return values


def net(tokens, special, vias):
    """One net of NETS or SPECIALNETS, after its '-'. Returns name, connections, other values and shapes."""
    name = tokens.next()
    connections = Counter()
    values = {}
    shapes = Counter()
    while True:
        token = tokens.next()
        if token == ";":
            return name, connections, values, shapes
        if token == "(":
            parts = []
            while (part := tokens.next()) != ")":
                parts.append(part)
            connections[" ".join(parts)] += 1
        elif token == "+":
            key = tokens.next()
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wiring(tokens, key, special, vias, shapes)
            elif key == "SHIELD":
                wiring(tokens, f"SHIELD:{tokens.next()}", special, vias, shapes)
            elif key == "RECT":
                layer = tokens.next()
                mask = mask_option(tokens)
                corners = points_list(tokens)
                if len(corners) != 2:
                    tokens.fail("RECT needs two points")
                xs = sorted(corner[0] for corner in corners)
                ys = sorted(corner[1] for corner in corners)
                shapes[f"R RECT {layer} {mask} {xs[0]} {ys[0]} {xs[1]} {ys[1]}"] += 1
            elif key == "POLYGON":
                layer = tokens.next()
                mask = mask_option(tokens)
                corners = points_list(tokens)
                shapes[f"P POLYGON {layer} {mask} " + " ".join(f"{x} {y}" for x, y, _ in corners)] += 1
            elif key == "VIA":
                via = tokens.next()
                mask = mask_option(tokens)
                orient = tokens.next() if tokens.peek() in ORIENTS else "-"
                for x, y, _ in points_list(tokens):
                    shapes[f"V VIA - - - {mask} {via} {orient} - {x} {y}"] += 1
            elif key in NET_VALUES:
                values[key] = tokens.next()
            elif key == "FIXEDBUMP":
                values[key] = ""
            elif key == "PROPERTY":
                while tokens.peek() not in ("+", ";", None):
                    values.setdefault("PROPERTY", []).append(tokens.next())
            else:
                tokens.fail(f"net {name}: unknown keyword + {key}")
        else:
            tokens.fail(f"net {name}: unexpected {token!r}")


def read_vias(tokens, into):
    """VIAS definitions as their text, by name."""
    for _ in section_statements(tokens, "VIAS"):
        name = tokens.next()
        body = tokens.statement()
        into[name] = " ".join(body)


def via_layers(definitions):
    """For each via of VIAS with two metal layers, the layer it leads to from either of them."""
    layers = {}
    for name, text in definitions.items():
        body = text.split()
        metals = []
        if "LAYERS" in body:
            index = body.index("LAYERS")
            metals = [body[index + 1], body[index + 3]]
        else:
            for index, token in enumerate(body):
                if token in ("RECT", "POLYGON") and index + 1 < len(body) and body[index + 1] not in metals:
                    metals.append(body[index + 1])
            metals = [layer for layer in metals if not layer.startswith("V")][:2]
        if len(metals) == 2:
            layers[name] = {metals[0]: metals[1], metals[1]: metals[0]}
    return layers


def read_supply(path):
    vias = {}
    nets = {}

    def special(tokens):
        layers = via_layers(vias)
        for _ in section_statements(tokens, "SPECIALNETS"):
            name, connections, values, shapes = net(tokens, True, layers)
            if values.get("USE") in ("POWER", "GROUND"):
                if name in nets:
                    raise DefError(f"{path}: supply net {name} is given twice")
                nets[name] = (connections, values, shapes)

    def vias_reader(tokens):
        read_vias(tokens, vias)

    header, sections = read_def(path, {"VIAS": vias_reader, "SPECIALNETS": special})
    for section in ("VIAS", "SPECIALNETS"):
        if section not in sections:
            raise DefError(f"{path}: no {section} section")
    return units(header, path), vias, nets


def microns(value, scale):
    return f"{int(value) / scale:.3f}"


def describe(key, scale):
    """A shape key in words, with coordinates in um."""
    fields = key.split()
    kind, status, layer = fields[:3]
    if kind == "W":
        width, shape, style, mask = fields[3:7]
        x1, y1, e1, x2, y2, e2 = fields[7:13]
        text = f"wire {status} width {microns(width, scale)}"
        if shape != "-":
            text += f" {shape}"
        text += f" ({microns(x1, scale)}, {microns(y1, scale)}) to ({microns(x2, scale)}, {microns(y2, scale)})"
        if e1 != "-" or e2 != "-":
            text += f" extensions {e1} {e2}"
        if style != "-":
            text += f" style {style}"
    elif kind == "V":
        shape, style, mask, name, orient, array, x, y = fields[3:11]
        text = f"via {name} {status} at ({microns(x, scale)}, {microns(y, scale)})"
        if orient != "-":
            text += f" {orient}"
        if array != "-":
            text += f" array {array}"
        if shape != "-":
            text += f" {shape}"
    elif kind == "R":
        mask = fields[3]
        x1, y1, x2, y2 = fields[4:8]
        text = (f"rectangle {status} ({microns(x1, scale)}, {microns(y1, scale)}) to "
                f"({microns(x2, scale)}, {microns(y2, scale)})")
    elif kind == "P":
        mask = fields[3]
        values = fields[4:]
        corners = [f"({microns(values[index], scale)}, {microns(values[index + 1], scale)})"
                   for index in range(0, len(values), 2)]
        text = "polygon " + " ".join(corners)
    else:
        mask = "-"
        text = f"virtual point ({microns(fields[3], scale)}, {microns(fields[4], scale)})"
    if mask != "-":
        text += f" mask {mask}"
    return layer, text


def compare_net(name, start, changed, scale):
    start_connections, start_values, start_shapes = start
    changed_connections, changed_values, changed_shapes = changed
    lines = []
    missing = start_shapes - changed_shapes
    added = changed_shapes - start_shapes
    differences = sum(missing.values()) + sum(added.values())
    listed = sorted([(*describe(key, scale), "start", count) for key, count in missing.items()] +
                    [(*describe(key, scale), "changed", count) for key, count in added.items()])
    for layer, text, side, count in listed[:SHOWN]:
        times = f" (x{count})" if count > 1 else ""
        lines.append(f"compare_supply:   {name} {layer} only in {side}: {text}{times}")
    if len(listed) > SHOWN:
        lines.append(f"compare_supply:   {name}: {len(listed) - SHOWN} more differing shapes not shown")
    if start_connections != changed_connections:
        differences += 1
        lines.append(f"compare_supply:   {name} connections differ: "
                     f"{sorted(start_connections.elements())} against {sorted(changed_connections.elements())}")
    if start_values != changed_values:
        differences += 1
        lines.append(f"compare_supply:   {name} net values differ: {start_values} against {changed_values}")
    count = sum(start_shapes.values())
    return differences, [f"compare_supply: {name}: {count} shapes, {differences} differences"] + lines


def used_vias(nets):
    names = set()
    for _, _, shapes in nets.values():
        for key in shapes:
            if key[0] == "V":
                names.add(key.split()[6])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the release that is changed")
    parser.add_argument("changed", help="DEF after the change")
    arguments = parser.parse_args()

    try:
        start_units, start_vias, start_nets = read_supply(arguments.start)
        changed_units, changed_vias, changed_nets = read_supply(arguments.changed)
    except DefError as error:
        print(f"compare_supply: error: {error}")
        print("compare_supply: FAIL")
        return 1

    failed = False
    if start_units != changed_units:
        print(f"compare_supply: DEF units differ: {start_units} in {arguments.start}, "
              f"{changed_units} in {arguments.changed}")
        print("compare_supply: FAIL")
        return 1
    if not start_nets:
        print(f"compare_supply: {arguments.start} has no supply net in SPECIALNETS")
        failed = True
    if set(start_nets) != set(changed_nets):
        print(f"compare_supply: supply nets differ: {' '.join(sorted(start_nets))} in the start, "
              f"{' '.join(sorted(changed_nets))} in the changed DEF")
        failed = True

    for name in sorted(set(start_nets) & set(changed_nets)):
        differences, lines = compare_net(name, start_nets[name], changed_nets[name], start_units)
        print("\n".join(lines))
        failed = failed or differences > 0

    names = used_vias(start_nets) | used_vias(changed_nets)
    defined = sorted(name for name in names if name in start_vias or name in changed_vias)
    via_differences = 0
    for name in defined:
        if start_vias.get(name) != changed_vias.get(name):
            via_differences += 1
            print(f"compare_supply:   via {name}: {start_vias.get(name, 'not defined')} in the start, "
                  f"{changed_vias.get(name, 'not defined')} in the changed DEF")
    print(f"compare_supply: vias: {len(defined)} definitions used, {via_differences} differences")
    failed = failed or via_differences > 0

    print("compare_supply: FAIL" if failed else "compare_supply: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
