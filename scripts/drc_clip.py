#!/usr/bin/env python3
"""DRC of the layout around the nets that a metal-only change touched. A marker of the changed layout's clip
that the start layout's clip lacks fails the check. Runs under a Python with the klayout module; exit status
0 on PASS, 1 on FAIL."""
import argparse
import hashlib
import io
import math
import os
import queue
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

from compare_supply import DefError, Tokens, net, read_def, read_vias, section_statements, units, via_layers

ROTATED = {"E", "W", "FE", "FW"}
# routing layers by their GDS numbers in the deck, and those that a metal-only change may touch
LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0), "M4": (40, 0),
          "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0), "M7": (70, 0), "V7": (75, 0),
          "M8": (80, 0), "V8": (85, 0), "M9": (90, 0)}
CHANGE_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
# a via is looked for as any cut of its layer this close to its origin, since a two-cut via has none there
VIA_REACH = 0.030
SHOWN = 20
EMPTY_NET = (Counter(), {}, Counter())

# The deck's time grows faster than a clip's area, and its threads do not share the work out: on release
# 1.4's change one clip of 48.1 x 28.0 um took 750 s held to one CPU and as long with eight, while clips of
# 10 x 10 um took 26 s, 14 x 16 um 67 s and 24 x 28 um 259 s. So each region is cut into tiles of at most
# TILE_UM a side, the deck runs on each tile grown by TILE_BORDER_UM (clipped shapes near a clip's edge give
# markers of their own), one run a CPU, and a marker counts in the tile whose own box holds its centre.
# Tiles that no changed net's wire, via, cell or pin comes within the margin of are left out: their layout
# is the same in both GDS files. The rules of the deck reach no more than 0.1 um, far below the border.
TILE_UM = 10.0
TILE_BORDER_UM = 1.0
# A tile of release 1.4's change (11.6 x 11.3 um with its border) took 24 to 62 s with eight runs side by
# side on a quiet machine of the project's kind; a run past DECK_TIMEOUT_S fails the check. The time-out is
# ten times the longest, so that on a machine twice as slow a run still takes at most a fifth of it
DECK_TIMEOUT_S = 600


class CheckError(Exception):
    pass


class Report:
    def __init__(self, path):
        self.file = open(path, "w")

    def __call__(self, line):
        text = f"drc_clip: {line}"
        print(text, flush=True)
        self.file.write(text + "\n")
        self.file.flush()


class Layout:
    """What one pass over a DEF gives: units, die area, a digest of every net, the parsed nets asked
    for, and the boxes of the cells and pins asked for."""

    def __init__(self):
        self.units = None
        self.die = None
        self.digests = {}
        self.nets = {}
        self.cells = {}
        self.pins = {}
        self.vias = {}


def scan_def(path, digests=False, reference=None, wanted_nets=(), wanted_cells=(), wanted_pins=(), macros=None):
    """One pass over a DEF. With digests, every net's digest is kept; with reference (the digests of the
    other DEF), the nets whose digest differs are parsed, as are the nets named in wanted_nets. NETS is read
    line by line, and only the nets kept are split into tokens."""
    result = Layout()
    vias = {}
    digests = digests or reference is not None
    wanted_nets = set(wanted_nets)

    def read_nets(tokens):
        if not digests and not wanted_nets:
            tokens.skip_section("NETS")
            return
        if tokens.position < len(tokens.buffer):
            tokens.fail("text after the NETS header")
        layers = via_layers(vias)
        seen = set()
        name = None
        for line in tokens.file:
            tokens.line_number += 1
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[:2] == ["END", "NETS"]:
                    tokens.buffer, tokens.position = [], 0
                    return
                if words[0] != "-" or len(words) < 2:
                    tokens.fail(f"expected a net, found {line.strip()[:60]!r}")
                name = words[1]
                if name in seen:
                    tokens.fail(f"net {name} is given twice")
                seen.add(name)
                first_line = tokens.line_number
                hasher = hashlib.blake2b(digest_size=16) if digests else None
                keep = digests or name in wanted_nets
                lines = []
            if ";" in words and (words[-1] != ";" or words.count(";") > 1):
                tokens.fail("a net statement must end its line")
            if hasher:
                hasher.update(" ".join(words).encode())
                hasher.update(b"\n")
            if keep:
                lines.append(line)
            if words[-1] == ";":
                parse = name in wanted_nets
                if hasher:
                    result.digests[name] = hasher.digest()
                    parse = parse or (reference is not None and reference.get(name) != result.digests[name])
                if parse:
                    statement = Tokens(tokens.path, io.StringIO("".join(lines)), first_line - 1)
                    statement.expect("-")
                    result.nets[name] = net(statement, False, layers)[1:]
                name = None
        tokens.fail("no END NETS")

    def read_components(tokens):
        for _ in section_statements(tokens, "COMPONENTS"):
            name = tokens.next()
            macro = tokens.next()
            body = tokens.statement()
            if name not in wanted_cells:
                continue
            for index, token in enumerate(body):
                if token in ("PLACED", "FIXED", "COVER") and body[index + 1] == "(":
                    x, y, orient = int(body[index + 2]), int(body[index + 3]), body[index + 5]
                    break
            else:
                tokens.fail(f"cell {name} is not placed")
            if macro not in macros:
                tokens.fail(f"cell {name}: no size of {macro} in the LEF files")
            width, height = macros[macro]
            if orient in ROTATED:
                width, height = height, width
            result.cells[name] = (x, y, width, height)

    def read_pins(tokens):
        for _ in section_statements(tokens, "PINS"):
            name = tokens.next()
            body = tokens.statement()
            if name not in wanted_pins:
                continue
            reach = 0
            boxes = []
            for index, token in enumerate(body):
                if token == "LAYER":
                    corner = body.index("(", index)
                    numbers = [body[corner + offset] for offset in (1, 2, 5, 6)]
                    reach = max(reach, *(abs(int(value)) for value in numbers))
                elif token in ("PLACED", "FIXED", "COVER") and body[index + 1] == "(":
                    x, y = int(body[index + 2]), int(body[index + 3])
                    boxes.append((x - reach, y - reach, x + reach, y + reach))
            if not boxes:
                tokens.fail(f"pin {name} is not placed")
            result.pins[name] = merge_boxes(boxes)

    def read_vias_section(tokens):
        read_vias(tokens, vias)
        result.vias = vias

    readers = {"VIAS": read_vias_section, "NETS": read_nets}
    if wanted_cells:
        readers["COMPONENTS"] = read_components
    if wanted_pins:
        readers["PINS"] = read_pins
    header, sections = read_def(path, readers)
    result.units = units(header, path)
    for section in ["NETS"] + (["COMPONENTS"] if wanted_cells else []) + (["PINS"] if wanted_pins else []):
        if section not in sections:
            raise DefError(f"{path}: no {section} section")
    missing = sorted(set(wanted_cells) - set(result.cells)) + sorted(set(wanted_pins) - set(result.pins))
    if missing:
        raise DefError(f"{path}: no cell or pin named {' '.join(missing[:5])}")
    for name, (x, y, width, height) in result.cells.items():
        result.cells[name] = (x, y, x + round(width * result.units), y + round(height * result.units))
    area = header.get("DIEAREA", [[]])[0]
    if len(area) != 8 or area[0] != "(" or area[4] != "(":
        raise DefError(f"{path}: no rectangular DIEAREA")
    result.die = (int(area[1]), int(area[2]), int(area[5]), int(area[6]))
    return result


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        macro = words[1]
                    elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    elif macro and words == ["END", macro]:
                        macro = None
        except OSError as error:
            raise DefError(f"can't read {path}: {error.strerror}")
    return sizes


def merge_boxes(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def via_cuts(lef_paths, definitions):
    """The cut layer of every via of the LEF files and of the DEF's VIAS."""
    cuts = {}
    for path in lef_paths:
        via = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) > 1:
                    via = words[1]
                elif via and words[:1] == ["LAYER"] and len(words) > 1:
                    layer = words[1].rstrip(";")
                    if layer.startswith("V") and layer in LAYERS:
                        cuts[via] = layer
                elif via and words == ["END", via]:
                    via = None
    for name, text in definitions.items():
        for word in text.split():
            if word.startswith("V") and word in LAYERS:
                cuts[name] = word
    return cuts


def probes(shapes, cuts, units):
    """A small box for each wire and via of a net, in um, on the layer where the GDS must show it: the
    middle of each wire and the cuts around each via."""
    for key in shapes:
        fields = key.split()
        kind, layer = fields[0], fields[2]
        if kind == "W" and layer in LAYERS:
            x = (int(fields[7]) + int(fields[10])) / 2 / units
            y = (int(fields[8]) + int(fields[11])) / 2 / units
            yield layer, (x - 0.001, y - 0.001, x + 0.001, y + 0.001), key
        elif kind == "V":
            if fields[6] not in cuts:
                raise CheckError(f"via {fields[6]} has no cut layer in the LEF files or the DEF's VIAS")
            x, y = int(fields[9]) / units, int(fields[10]) / units
            yield cuts[fields[6]], (x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH), key


def shape_points(shapes):
    """Corners of every wire, via, rectangle and polygon of a net, in DEF units."""
    for key in shapes:
        fields = key.split()
        kind = fields[0]
        if kind == "W":
            yield int(fields[7]), int(fields[8])
            yield int(fields[10]), int(fields[11])
        elif kind == "V":
            yield int(fields[9]), int(fields[10])
        elif kind == "R":
            yield int(fields[4]), int(fields[5])
            yield int(fields[6]), int(fields[7])
        elif kind == "P":
            values = fields[4:]
            for index in range(0, len(values), 2):
                yield int(values[index]), int(values[index + 1])
        else:
            yield int(fields[3]), int(fields[4])


def shape_boxes(shapes):
    """A box of each wire, via, rectangle and polygon of a net, in DEF units."""
    for key in shapes:
        fields = key.split()
        kind = fields[0]
        if kind == "W":
            xs, ys = (int(fields[7]), int(fields[10])), (int(fields[8]), int(fields[11]))
            yield min(xs), min(ys), max(xs), max(ys)
        elif kind == "P":
            values = [int(value) for value in fields[4:]]
            yield min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])
        else:
            points = list(shape_points([key]))
            yield (min(x for x, _ in points), min(y for _, y in points),
                   max(x for x, _ in points), max(y for _, y in points))


def site_boxes(statement, places):
    """Where a net's layout can differ: a box of each of its shapes, and of each cell and pin that it
    connects, in DEF units."""
    connections, _, shapes = statement
    boxes = list(shape_boxes(shapes))
    for connection in connections:
        parts = connection.split()
        if parts[0] == "PIN":
            boxes.append(places.pins[parts[1]])
        elif parts[0] != "*":
            boxes.append(places.cells[parts[0]])
    return boxes


def net_box(statement, places):
    """Box of a net's routing and of the cells and pins that it connects, or None when it has neither."""
    connections, _, shapes = statement
    boxes = []
    points = list(shape_points(shapes))
    if points:
        boxes.append((min(x for x, _ in points), min(y for _, y in points),
                      max(x for x, _ in points), max(y for _, y in points)))
    for connection in connections:
        parts = connection.split()
        if parts[0] == "PIN":
            boxes.append(places.pins[parts[1]])
        elif parts[0] != "*":
            boxes.append(places.cells[parts[0]])
    return merge_boxes(boxes) if boxes else None


def merge_regions(regions):
    """Merges boxes that overlap or touch until none do; each keeps the names of its nets."""
    regions = [(box, sorted(names)) for box, names in regions]
    merged = True
    while merged:
        merged = False
        for first in range(len(regions)):
            for second in range(first + 1, len(regions)):
                (a, names_a), (b, names_b) = regions[first], regions[second]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    regions[first] = (merge_boxes([a, b]), sorted(names_a + names_b))
                    del regions[second]
                    merged = True
                    break
            if merged:
                break
    return sorted(regions)


def write_clip(layout, top, box, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(layout.clip(top.cell_index(), db.DBox(*box)))
    layout.write(path, options)


def clip_layout(gds, regions, tiles, folder, side, looked_for):
    """Writes one GDS per region, clipped from the top cell, and reads it back, and one GDS per tile that
    the deck reads. Returns for each region the path, the number of shapes, the merged geometry of the
    layers a metal-only change may touch, the probes of looked_for (one list a region) that find no
    shape, and the paths of its tiles' clips."""
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{gds} has {len(tops)} top cells")
    clips = []
    for number, (box, _) in enumerate(regions, 1):
        path = os.path.join(folder, f"region{number}_{side}.gds")
        write_clip(layout, tops[0], box, path)
        tile_paths = []
        for index, (_, clip_box) in enumerate(tiles[number - 1], 1):
            tile_paths.append(os.path.join(folder, f"region{number}_tile{index}_{side}.gds"))
            write_clip(layout, tops[0], clip_box, tile_paths[-1])

        # counted from the file that the deck reads: the clip cell in memory iterates far more shapes
        clip = db.Layout()
        clip.read(path)
        top = clip.top_cell()
        count = sum(db.Region(top.begin_shapes_rec(layer)).count() for layer in clip.layer_indexes())
        metal = {}
        for name in CHANGE_LAYERS:
            layer = clip.find_layer(*LAYERS[name])
            metal[name] = db.Region(top.begin_shapes_rec(layer)).merged() if layer is not None else db.Region()
        missing = []
        for name, probe, key in looked_for[number - 1]:
            layer = clip.find_layer(*LAYERS[name])
            if layer is None or top.begin_shapes_rec_overlapping(layer, db.DBox(*probe)).at_end():
                missing.append(key)
        clips.append((path, count, metal, missing, tile_paths))
    return clips


def run_deck(deck, gds, report, cpu, timeout):
    """Returns an error or None, the markers, and the run time."""
    if os.path.exists(report):
        os.remove(report)
    log = os.path.splitext(report)[0] + ".log"
    # the deck asks for eight threads itself and is run unchanged from where it lies, but its work does not
    # spread over them, so taskset holds each run to one CPU and the tiles run side by side
    command = ["taskset", "-c", str(cpu), "klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(gds)}",
               "-rd", f"report_file={os.path.abspath(report)}"]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return f"the deck ran past {timeout} s on {gds}", None, time.monotonic() - start
    except OSError as error:
        return f"can't run the deck: {error}", None, time.monotonic() - start
    seconds = time.monotonic() - start
    if status != 0:
        return f"the deck failed on {gds} with status {status} (see {log})", None, seconds
    try:
        markers = read_markers(report)
    except Exception as error:
        return f"can't read the deck's report {report}: {error}", None, seconds
    return None, markers, seconds


def rule_name(category):
    """The rule of a category: a few of the deck's outputs run name and description together, and one
    has a blank name, so the rule is taken from the text before ' : ', and a doubled name is halved."""
    text = category.description or category.name()
    if not text.strip():
        text = category.name()
    rule = text.split(" : ")[0].strip()
    half = len(rule) // 2
    if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
        rule = rule[:half]
    return rule or "(unnamed)"


def read_markers(path):
    if not os.path.exists(path):
        raise ValueError("no report was written")
    database = rdb.ReportDatabase("clip")
    database.load(path)
    categories = {}

    def walk(items):
        for category in items:
            categories[category.rdb_id()] = category
            walk(category.each_sub_category())

    walk(database.each_category())
    if not categories:
        raise ValueError("the report has no rule categories")
    markers = Counter()
    for item in database.each_item():
        rule = rule_name(categories[item.category_id()])
        boxes = []
        for value in item.each_value():
            if value.is_box():
                boxes.append(value.box())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_path():
                boxes.append(value.path().bbox())
            else:
                raise ValueError(f"marker of {rule} without geometry: {value.to_s()}")
        if not boxes:
            raise ValueError(f"marker of {rule} without a value")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        markers[(rule, round(box.left, 5), round(box.bottom, 5), round(box.right, 5), round(box.top, 5))] += 1
    return markers


def changed_nets(arguments):
    start = scan_def(arguments.start_def, digests=True)
    changed = scan_def(arguments.changed_def, reference=start.digests)
    if start.units != changed.units:
        raise CheckError(f"DEF units differ: {start.units} and {changed.units}")
    candidates = sorted(set(changed.nets) | (set(start.digests) - set(changed.digests)))
    start.nets = scan_def(arguments.start_def, wanted_nets=candidates).nets
    names = [name for name in candidates if start.nets.get(name, EMPTY_NET) != changed.nets.get(name, EMPTY_NET)]
    return start, changed, names


def find_regions(arguments, start, changed, names, report):
    """Boxes around the changed nets, in um, merged where they overlap and kept inside the die."""
    macros = macro_sizes(arguments.lef)
    margin = round(arguments.margin * start.units)
    regions = []
    places = []
    for path, layout in ((arguments.start_def, start), (arguments.changed_def, changed)):
        cells, pins = set(), set()
        for name in names:
            for connection in layout.nets.get(name, EMPTY_NET)[0]:
                parts = connection.split()
                if parts[0] == "PIN":
                    pins.add(parts[1])
                elif parts[0] != "*":
                    cells.add(parts[0])
        places.append(scan_def(path, wanted_cells=cells, wanted_pins=pins, macros=macros))
    sites = []
    for name in names:
        boxes = [net_box(layout.nets[name], placed) for layout, placed in zip((start, changed), places)
                 if name in layout.nets]
        boxes = [box for box in boxes if box]
        if not boxes:
            report(f"net {name} has no routing and no connection in either DEF, and gives no region")
            continue
        box = merge_boxes(boxes)
        regions.append(((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), [name]))
        for layout, placed in zip((start, changed), places):
            if name in layout.nets:
                sites += [tuple((value + grow) / start.units for value, grow in zip(site, (-margin, -margin, margin, margin)))
                          for site in site_boxes(layout.nets[name], placed)]
    die = start.die
    regions = [((max(box[0], die[0]) / start.units, max(box[1], die[1]) / start.units,
                 min(box[2], die[2]) / start.units, min(box[3], die[3]) / start.units), members)
               for box, members in merge_regions(regions)]
    return regions, sites, tuple(value / start.units for value in die)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def find_tiles(box, sites, die):
    """The tiles of a region: equal parts of at most TILE_UM a side, each with its own box and the box of
    its clip (grown by TILE_BORDER_UM, inside the die). Returns the tiles that a site overlaps, and how
    many tiles the region has."""
    columns = max(1, math.ceil((box[2] - box[0]) / TILE_UM - 1e-9))
    rows = max(1, math.ceil((box[3] - box[1]) / TILE_UM - 1e-9))
    step_x, step_y = (box[2] - box[0]) / columns, (box[3] - box[1]) / rows
    tiles = []
    for row in range(rows):
        for column in range(columns):
            own = (box[0] + column * step_x, box[1] + row * step_y,
                   box[0] + (column + 1) * step_x, box[1] + (row + 1) * step_y)
            if not any(overlaps(own, site) for site in sites):
                continue
            clip = (max(own[0] - TILE_BORDER_UM, die[0]), max(own[1] - TILE_BORDER_UM, die[1]),
                    min(own[2] + TILE_BORDER_UM, die[2]), min(own[3] + TILE_BORDER_UM, die[3]))
            tiles.append((own, clip))
    return tiles, columns * rows


def run_decks(arguments, regions, tiles, start_clips, changed_clips, report):
    """The deck on every tile's clip, --jobs runs at a time, one CPU each. Returns the markers of each region
    and side, each counted in the tile whose own box holds its centre."""
    free = queue.Queue()
    for cpu in sorted(os.sched_getaffinity(0))[-arguments.jobs:]:
        free.put(cpu)

    def run(path):
        cpu = free.get()
        try:
            return run_deck(arguments.deck, path, os.path.splitext(path)[0] + ".lyrdb", cpu, arguments.timeout)
        finally:
            free.put(cpu)

    jobs = []
    for number, (before, after) in enumerate(zip(start_clips, changed_clips), 1):
        for index, own_clip in enumerate(tiles[number - 1]):
            jobs += [(number, index, "start", before[4][index]), (number, index, "changed", after[4][index])]
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=free.qsize()) as pool:
        results = list(pool.map(run, [path for *_, path in jobs]))
    wall = time.monotonic() - started
    markers = {(number, side): Counter() for number in range(1, len(regions) + 1) for side in ("start", "changed")}
    failed = 0
    longest = 0.0
    for (number, index, side, _), (error, found, seconds) in zip(jobs, results):
        longest = max(longest, seconds)
        if error:
            report(f"error: region {number} tile {index + 1} {side}: {error}")
            failed += 1
            continue
        own = tiles[number - 1][index][0]
        kept = Counter({key: times for key, times in found.items()
                        if own[0] <= (key[1] + key[3]) / 2 < own[2] and own[1] <= (key[2] + key[4]) / 2 < own[3]})
        report(f"region {number} tile {index + 1} {side}: {sum(kept.values())} markers in the tile "
               f"({sum(found.values())} in its clip), deck {seconds:.0f} s")
        markers[(number, side)] += kept
    report(f"deck: {len(jobs)} runs on {free.qsize()} CPUs in {wall:.0f} s, the longest {longest:.0f} s of its "
           f"{arguments.timeout} s time-out")
    if failed:
        raise CheckError(f"the deck gave no markers for {failed} of {len(jobs)} clips")
    for number in range(1, len(regions) + 1):
        for side in ("start", "changed"):
            report(f"region {number} {side}: {sum(markers[(number, side)].values())} markers")
    return markers


def compare_markers(markers, count, report):
    """Markers of the changed clips that the start clips lack. Returns how many there are."""
    start_counts = Counter()
    changed_counts = Counter()
    new = []
    for number in range(1, count + 1):
        before, after = markers[(number, "start")], markers[(number, "changed")]
        for key, times in before.items():
            start_counts[key[0]] += times
        for key, times in after.items():
            changed_counts[key[0]] += times
        new += [(key, times, number) for key, times in (after - before).items()]
    new_counts = Counter()
    for key, times, _ in new:
        new_counts[key[0]] += times
    report("markers by rule, start and changed clips:")
    for rule in sorted(set(start_counts) | set(changed_counts)):
        report(f"  {rule}: {start_counts[rule]} start, {changed_counts[rule]} changed, {new_counts[rule]} new")
    for rule in sorted(new_counts):
        report(f"new markers of rule {rule}: {new_counts[rule]}")
    for (rule, left, bottom, right, top), times, number in sorted(new)[:SHOWN]:
        repeat = f" (x{times})" if times > 1 else ""
        report(f"  new {rule} in region {number} at ({left:.4f}, {bottom:.4f}) to ({right:.4f}, {top:.4f}){repeat}")
    if len(new) > SHOWN:
        report(f"  {len(new) - SHOWN} more new markers not shown")
    return sum(new_counts.values())


def check(arguments, report):
    for path in (arguments.start_def, arguments.changed_def, arguments.start_gds, arguments.gds, arguments.deck):
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")

    # changed nets
    start, changed, names = changed_nets(arguments)
    with open(os.path.join(arguments.out, "changed_nets.txt"), "w") as file:
        file.write("".join(f"{name}\n" for name in names))
    report(f"changed nets: {len(names)} of {len(changed.digests)} ({' '.join(names)})")
    if not names:
        raise CheckError("no changed net, so there is nothing to check")
    if arguments.nets_only:
        return None

    # regions
    regions, sites, die = find_regions(arguments, start, changed, names, report)
    if not regions:
        raise CheckError("the changed nets give no region")
    report(f"margin {arguments.margin:g} um, {len(regions)} regions")
    tiles = []
    for number, (box, members) in enumerate(regions, 1):
        report(f"region {number}: ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, "
               f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, nets {' '.join(members)}")
        kept, count = find_tiles(box, sites, die)
        if not kept:
            raise CheckError(f"no tile of region {number} holds a changed net's wire, via, cell or pin")
        tiles.append(kept)
        own = kept[0][0]
        report(f"region {number}: {len(kept)} of {count} tiles of {own[2] - own[0]:.1f} x {own[3] - own[1]:.1f} um "
               f"hold changed nets' wires, vias, cells or pins within the margin; clips grown by {TILE_BORDER_UM:g} um")

    # clips, each held to its DEF: a GDS merged without the LEF's vias, or from another DEF, fails here
    clips = []
    for layout, gds, side in ((start, arguments.start_gds, "start"), (changed, arguments.gds, "changed")):
        cuts = via_cuts(arguments.lef, layout.vias)
        looked_for = []
        for box, members in regions:
            looked_for.append([probe for name in members if name in layout.nets
                               for probe in probes(layout.nets[name][2], cuts, layout.units)])
        clips.append(clip_layout(gds, regions, tiles, arguments.out, side, looked_for))
        for number, clip in enumerate(clips[-1], 1):
            total = len(looked_for[number - 1])
            report(f"region {number} {side}: {clip[1]} shapes, {total - len(clip[3])} of {total} wires and vias "
                   f"of the changed nets found")
            if clip[1] == 0:
                raise CheckError(f"the {side} clip of region {number} is empty")
            for key in clip[3][:5]:
                report(f"error: not in the {side} GDS: {key}")
            if clip[3]:
                raise CheckError(f"the {side} GDS lacks {len(clip[3])} wires and vias of its DEF in region {number}")
    start_clips, changed_clips = clips
    shown = False
    for number, (before, after) in enumerate(zip(start_clips, changed_clips), 1):
        layers = [name for name in CHANGE_LAYERS if not (before[2][name] ^ after[2][name]).is_empty()]
        shown = shown or bool(layers)
        report(f"region {number}: changed in {' '.join(layers) if layers else 'no layer'}")
    if not shown:
        raise CheckError("no clip of the changed GDS differs from the start in M1 to M5, so that GDS does "
                         "not show the change")

    # markers
    markers = run_decks(arguments, regions, tiles, start_clips, changed_clips, report)
    return compare_markers(markers, len(regions), report) > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--def", dest="changed_def", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files, for cell sizes")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--margin", type=float, default=2.0, help="um around each changed net")
    parser.add_argument("--out", required=True, help="folder for the clips, the deck's reports and report.txt")
    parser.add_argument("--timeout", type=int, default=DECK_TIMEOUT_S, help="seconds for one run of the deck")
    parser.add_argument("--jobs", type=int, default=2, help="runs of the deck side by side, one CPU each")
    parser.add_argument("--nets-only", action="store_true", help="stop after writing changed_nets.txt")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    report = Report(os.path.join(arguments.out, "report.txt"))
    started = time.monotonic()
    report(f"start {arguments.start_def}, {arguments.start_gds}")
    report(f"changed {arguments.changed_def}, {arguments.gds}")
    try:
        failed = check(arguments, report)
    except (CheckError, DefError, OSError, RuntimeError) as error:
        report(f"error: {error}")
        failed = True
    if failed is None:
        return 0
    report(f"{time.monotonic() - started:.0f} s in all")
    report("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
