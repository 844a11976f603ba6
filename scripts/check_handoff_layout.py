#!/usr/bin/env python3
# Hand-off layout check

import argparse
import os
import re
import sys
import traceback

import klayout.db as db


class Unreadable(Exception):
    pass


findings = []


def report(text):
    print(f"handoff check: {text}", flush=True)


def fail(text):
    print(f"handoff check FAIL: {text}", flush=True)
    findings.append(text)


def statements(path, stop=()):
    """DEF statements as token lists with their first line number, up to a
    section named in stop."""
    tokens = []
    first = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if not tokens and words[0] in stop:
                return
            if first is None:
                first = number
            for word in words:
                tokens.append(word)
                if word == ";":
                    yield first, tokens
                    tokens = []
                    first = None
            if tokens and tokens[0] == "END":
                yield first, tokens
                tokens = []
                first = None
    if tokens:
        raise Unreadable(f"{path}:{first}: statement without an end: {' '.join(tokens[:8])}")


def read_def(path, blocks):
    """Die, placement blockages, tracks and block placements of a DEF."""
    layout = {"units": None, "die": None, "blockages": [], "tracks": {}, "placed": []}
    section = None
    for line, words in statements(path, stop=("SPECIALNETS", "NETS")):
        try:
            keyword = words[0]
            if keyword == "END":
                section = None
            elif section == "COMPONENTS" and keyword == "-":
                if words[2] in blocks:
                    where = words.index("(")
                    x, y = int(words[where + 1]), int(words[where + 2])
                    layout["placed"].append((words[1], words[2], x, y, words[where + 4]))
            elif section == "BLOCKAGES" and keyword == "-":
                if words[1] == "PLACEMENT":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise ValueError("placement blockage is not a rectangle")
                    layout["blockages"].append(tuple(numbers))
            elif section in ("COMPONENTS", "BLOCKAGES"):
                raise ValueError(f"unexpected {keyword}")
            elif keyword == "UNITS":
                layout["units"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
                layout["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif keyword == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                positions = layout["tracks"].setdefault((layer, axis), set())
                positions.update(start + step * index for index in range(count))
            elif keyword in ("COMPONENTS", "BLOCKAGES"):
                section = keyword
        except (IndexError, ValueError) as error:
            raise Unreadable(f"{path}:{line}: cannot read '{' '.join(words[:12])}': {error}")
    if layout["units"] is None or layout["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA before the nets")
    return layout


def lef_tokens(path):
    with open(path) as handle:
        text = handle.read()
    for number, line in enumerate(text.splitlines(), 1):
        for word in line.split("#", 1)[0].split():
            yield number, word


def read_lef(path):
    """The one macro of an abstract: size, pins and obstructions by layer,
    each shape a list of points in microns."""
    tokens = list(lef_tokens(path))
    macro = None
    index = 0

    def statement():
        nonlocal index
        start = index
        while tokens[index][1] != ";":
            index += 1
        index += 1
        return [word for _, word in tokens[start:index - 1]]

    def geometry(shapes, where):
        nonlocal index
        layer = None
        while True:
            line, word = tokens[index]
            if word == "END":
                index += 1
                return
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
                extra = words[2:]
                while extra:
                    if extra[0] == "EXCEPTPGNET":
                        extra = extra[1:]
                    elif extra[0] in ("SPACING", "DESIGNRULEWIDTH"):
                        extra = extra[2:]
                    else:
                        raise Unreadable(f"{path}:{line}: cannot read LAYER option {extra[0]}")
                shapes.setdefault(layer, [])
            elif words[0] in ("RECT", "POLYGON") and layer is not None:
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                numbers = [float(value) for value in values]
                if words[0] == "RECT":
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}:{line}: RECT needs four numbers")
                    x1, y1, x2, y2 = numbers
                    numbers = [x1, y1, x2, y1, x2, y2, x1, y2]
                elif len(numbers) < 6 or len(numbers) % 2:
                    raise Unreadable(f"{path}:{line}: POLYGON needs pairs of numbers")
                shapes[layer].append(list(zip(numbers[0::2], numbers[1::2])))
            elif words[0] == "CLASS" and where == "PORT":
                pass
            else:
                raise Unreadable(f"{path}:{line}: cannot judge '{' '.join(words[:6])}' in {where}")

    try:
        while index < len(tokens):
            line, word = tokens[index]
            if word == "MACRO":
                if macro is not None:
                    raise Unreadable(f"{path}:{line}: a second macro")
                macro = {"name": tokens[index + 1][1], "size": None, "origin": (0.0, 0.0),
                         "pins": {}, "obs": {}}
                index += 2
                while tokens[index][1] != "END":
                    line, word = tokens[index]
                    if word == "PIN":
                        name = tokens[index + 1][1]
                        index += 2
                        while not (tokens[index][1] == "END" and tokens[index + 1][1] == name):
                            if tokens[index][1] == "PORT":
                                index += 1
                                geometry(macro["pins"].setdefault(name, {}), "PORT")
                            else:
                                words = statement()
                                if words[0] not in ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY") \
                                        and not words[0].startswith("ANTENNA"):
                                    raise Unreadable(f"{path}:{tokens[index - 1][0]}: cannot read '{words[0]}' in pin {name}")
                        index += 2
                    elif word == "OBS":
                        index += 1
                        geometry(macro["obs"], "OBS")
                    else:
                        words = statement()
                        if words[0] == "SIZE":
                            macro["size"] = (float(words[1]), float(words[3]))
                        elif words[0] == "ORIGIN":
                            macro["origin"] = (float(words[1]), float(words[2]))
                        elif words[0] == "FOREIGN":
                            if [float(value) for value in words[2:4]] not in ([], [0.0, 0.0]):
                                raise Unreadable(f"{path}:{line}: FOREIGN with an offset")
                        elif words[0] not in ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                            raise Unreadable(f"{path}:{line}: cannot read '{words[0]}' in the macro")
                if tokens[index + 1][1] != macro["name"]:
                    raise Unreadable(f"{path}:{tokens[index][0]}: macro {macro['name']} ends as {tokens[index + 1][1]}")
                index += 2
            elif word == "PROPERTYDEFINITIONS":
                while not (tokens[index][1] == "END" and tokens[index + 1][1] == "PROPERTYDEFINITIONS"):
                    index += 1
                index += 2
            elif word == "UNITS":
                index += 1
                while tokens[index][1] != "END":
                    words = statement()
                    if words[0] not in ("DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT",
                                        "VOLTAGE", "FREQUENCY"):
                        raise Unreadable(f"{path}:{line}: cannot read '{words[0]}' in UNITS")
                index += 2
            elif word == "END" and tokens[index + 1][1] == "LIBRARY":
                break
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
                statement()
            else:
                raise Unreadable(f"{path}:{line}: cannot read '{word}'")
        else:
            raise Unreadable(f"{path}: no END LIBRARY")
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path}: cut short or malformed near line {tokens[min(index, len(tokens) - 1)][0]}: {error}")
    if macro is None or macro["size"] is None:
        raise Unreadable(f"{path}: no macro with a SIZE")
    return macro


def read_tech(path):
    """Direction and width of each routing layer of the technology LEF."""
    with open(path) as handle:
        text = re.sub(r'"[^"]*"', '""', handle.read())
    layers = {}
    for name, body in re.findall(r"(?ms)^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text):
        if not re.search(r"(?m)^\s*TYPE\s+ROUTING\s*;", body):
            continue
        direction = re.search(r"(?m)^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body)
        width = re.search(r"(?m)^\s*WIDTH\s+([\d.]+)\s*;", body)
        if not direction or not width:
            raise Unreadable(f"{path}: routing layer {name} without DIRECTION or WIDTH")
        layers[name] = (direction.group(1), float(width.group(1)))
    if not layers:
        raise Unreadable(f"{path}: no routing layers")
    return layers


def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    pairs = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}
    if "BOUNDARY" not in layers:
        raise Unreadable(f"{path}: no BOUNDARY layer in the layer map")
    return layers


def def_die(source):
    xs = [x for x, _ in source["die"]]
    ys = [y for _, y in source["die"]]
    return db.Box(min(xs), min(ys), max(xs), max(ys))


def orientation(name):
    table = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
             "FN": (2, True), "FE": (1, True), "FS": (0, True), "FW": (3, True)}
    if name not in table:
        raise Unreadable(f"orientation {name}")
    return table[name]


parser = argparse.ArgumentParser(description="Check of the hand-off LEF and GDS of a level")
parser.add_argument("--level", required=True)
parser.add_argument("--lef", required=True, help="hand-off abstract")
parser.add_argument("--gds", required=True, help="hand-off stream")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
parser.add_argument("--block-def", action="append", default=[], metavar="MASTER=DEF",
                    help="routed DEF of a hardened block placed in the level")
parser.add_argument("--free", action="append", default=[], metavar="LAYER:PERIOD:WHERE",
                    help="every PERIOD-th track of LAYER is free over the outline or over each placed block WHERE")
parser.add_argument("--notch", action="store_true", help="the outline must have a notch")
args = parser.parse_args()

try:
    # read the inputs
    for path in [args.lef, args.gds, args.def_file, args.tech_lef, args.layer_map] + \
            [item.split("=", 1)[-1] for item in args.block_def]:
        if not os.path.isfile(path):
            raise Unreadable(f"{path}: no such file")
    block_defs = dict(item.split("=", 1) for item in args.block_def)
    tech = read_tech(args.tech_lef)
    layer_map = read_layer_map(args.layer_map)
    report(f"{args.tech_lef}: {len(tech)} routing layers; {args.layer_map}: {len(layer_map)} GDS layers")
    routed = read_def(args.def_file, set(block_defs))
    report(f"{args.def_file}: die {routed['die']}, {len(routed['blockages'])} placement blockages, "
           f"{len(routed['placed'])} hardened blocks placed")
    blocks = {}
    for master, path in block_defs.items():
        blocks[master] = read_def(path, set())
        report(f"{path}: {master} die {blocks[master]['die']}")
    macro = read_lef(args.lef)
    report(f"{args.lef}: macro {macro['name']} {macro['size'][0]:g} x {macro['size'][1]:g} um, "
           f"{len(macro['pins'])} pins, obstructions on {', '.join(macro['obs']) or 'no layer'}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    report(f"{args.gds}: {layout.cells()} cells, top {', '.join(cell.name for cell in tops)}, dbu {layout.dbu:g} um")
    if macro["name"] != args.level or [cell.name for cell in tops] != [args.level]:
        raise Unreadable(f"the LEF's macro and the GDS's top cell must both be {args.level}")
    top = tops[0]
    scale = 1.0 / layout.dbu
    def_scale = scale / routed["units"]

    def polygon_um(points, shift=(0.0, 0.0)):
        return db.Polygon([db.Point(round((x + shift[0]) * scale), round((y + shift[1]) * scale)) for x, y in points])

    def region_um(shapes, shift=(0.0, 0.0)):
        region = db.Region()
        for points in shapes:
            region.insert(polygon_um(points, shift))
        return region.merged()

    def um2(region):
        return region.area() * layout.dbu * layout.dbu

    def where(region, count=3):
        boxes = [polygon.bbox() for polygon in region.each()][:count]
        return "; ".join(f"({box.left * layout.dbu:g}, {box.bottom * layout.dbu:g}) to "
                         f"({box.right * layout.dbu:g}, {box.top * layout.dbu:g})" for box in boxes)

    # outline from the routed DEF
    die_points = [(x * def_scale, y * def_scale) for x, y in routed["die"]]
    if len(die_points) == 2:
        (x1, y1), (x2, y2) = die_points
        die_points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    die = db.Region(db.Polygon([db.Point(round(x), round(y)) for x, y in die_points]))
    die_box = die.bbox()
    notch = db.Region(die_box) - die
    for x1, y1, x2, y2 in routed["blockages"]:
        box = db.Box(round(x1 * def_scale), round(y1 * def_scale), round(x2 * def_scale), round(y2 * def_scale))
        on_x = box.left == die_box.left or box.right == die_box.right
        on_y = box.bottom == die_box.bottom or box.top == die_box.top
        if on_x and on_y and notch.is_empty():
            notch = db.Region(box)
        elif on_x and on_y:
            raise Unreadable(f"{args.def_file}: more than one corner blockage")
    outline = db.Region(die_box) - notch
    if notch.is_empty():
        report("the DEF's outline has no notch")
        if args.notch:
            fail("the level must have a notch, and the DEF has none")
    else:
        report(f"notch from the DEF: {where(notch)} um, {um2(notch):.1f} um2")

    # outline of the abstract
    shift = (-macro["origin"][0], -macro["origin"][1])
    size = db.Box(0, 0, round(macro["size"][0] * scale), round(macro["size"][1] * scale))
    if size != die_box:
        fail(f"SIZE {macro['size'][0]:g} x {macro['size'][1]:g} um is not the DEF's die {where(db.Region(die_box))}")
    overlap = region_um(macro["obs"].pop("OVERLAP", []), shift)
    if overlap.is_empty():
        overlap = db.Region(size)
        report("the LEF has no OVERLAP shapes, so its outline is its SIZE")
    else:
        report(f"the LEF's OVERLAP shapes give {overlap.count()} polygon(s), {um2(overlap):.1f} um2")
    if not (overlap ^ outline).is_empty():
        fail(f"the LEF's outline differs from the DEF's by {um2(overlap ^ outline):.1f} um2 at {where(overlap ^ outline)}")

    # outline of the stream
    boundary_layer = layout.find_layer(*layer_map["BOUNDARY"])
    boundary = db.Region(top.shapes(boundary_layer)) if boundary_layer is not None else db.Region()
    report(f"the GDS's top cell has {boundary.count()} shape(s) on BOUNDARY {layer_map['BOUNDARY'][0]}/{layer_map['BOUNDARY'][1]}")
    if boundary.is_empty():
        fail("the GDS's top cell has no boundary")
    elif not (boundary.merged() ^ outline).is_empty():
        fail(f"the GDS's boundary differs from the DEF's outline by {um2(boundary.merged() ^ outline):.1f} um2 "
             f"at {where(boundary.merged() ^ outline)}")

    # shapes of the abstract
    pins = {}
    for name, layers in macro["pins"].items():
        for layer, shapes in layers.items():
            pins.setdefault(layer, db.Region()).insert(region_um(shapes, shift))
    obstructions = {layer: region_um(shapes, shift) for layer, shapes in macro["obs"].items()}
    report(f"abstract: checking pin shapes on {len(pins)} layers and obstructions on {len(obstructions)} layers "
           f"against the outline")
    for kind, regions in (("pin", pins), ("obstruction", obstructions)):
        for layer, region in sorted(regions.items()):
            outside = region - outline
            if not outside.is_empty():
                fail(f"{kind} shapes on {layer} cover {um2(outside):.3f} um2 outside the outline, "
                     f"{um2(outside & notch):.3f} um2 of it in the notch, at {where(outside)}")

    # shapes of the stream in the notch
    if not notch.is_empty():
        notch_box = notch.bbox()
        inside = notch_box.enlarged(-1, -1)
        counted = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = db.Region(top.begin_shapes_rec_overlapping(index, notch_box)) & notch
            texts = db.Texts(top.begin_shapes_rec_overlapping(index, notch_box)).interacting(db.Region(inside))
            counted += 1
            if not shapes.is_empty():
                fail(f"GDS layer {info.layer}/{info.datatype} has {um2(shapes):.3f} um2 in the notch, at {where(shapes)}")
            if not texts.is_empty():
                fail(f"GDS layer {info.layer}/{info.datatype} has {texts.count()} label(s) in the notch")
        placed = 0
        intruders = {}
        for instance in top.each_inst():
            placed += 1
            if instance.bbox().overlaps(notch_box):
                intruders.setdefault(instance.cell.name, []).append(instance.bbox() & notch_box)
        for name, boxes in sorted(intruders.items()):
            fail(f"{len(boxes)} instance(s) of {name} reach into the notch, at {where(db.Region(boxes))}")
        report(f"notch: {counted} GDS layers and {placed} instances of the top cell searched")
    empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and cell.parent_cells()]
    if empty:
        fail(f"cells without a shape are placed, so their footprint is unknown: {', '.join(empty)}")

    # free tracks
    for spec in args.free:
        layer, period, place = spec.split(":")
        period = int(period)
        if layer not in tech or layer not in layer_map:
            raise Unreadable(f"free tracks on {layer}, which is not a routing layer of the map")
        direction, width = tech[layer]
        axis = "X" if direction == "VERTICAL" else "Y"
        half = width / 2
        if place == "outline":
            areas = [(routed, db.Trans(), outline)]
        elif place in blocks:
            block = blocks[place]
            if block["units"] != routed["units"] or len(block["die"]) != 2:
                raise Unreadable(f"{place}: DEF units differ from the level's, or its die is not a rectangle")
            block_box = def_die(block)
            areas = []
            for name, master, x, y, orient in routed["placed"]:
                if master != place:
                    continue
                turn = db.Trans(*orientation(orient), 0, 0)
                turned = turn * block_box
                move = db.Trans(db.Vector(x - turned.left, y - turned.bottom)) * turn
                areas.append((block, move, db.Region(db.ICplxTrans(def_scale) * (move * block_box))))
            if not areas:
                raise Unreadable(f"no instance of {place} in {args.def_file}")
        else:
            raise Unreadable(f"free tracks over '{place}', which is neither 'outline' nor a block given by --block-def")

        # The tracks of a block are taken from its own DEF, across its whole
        # die, and carried into the level by its placement.
        track_width = round(width * scale)
        tracks = db.Region()
        for source, move, area in areas:
            positions = sorted(source["tracks"].get((layer, axis), ()))
            if not positions:
                raise Unreadable(f"no {axis} tracks of {layer} in a DEF")
            half_units = round(half * source["units"])
            span = def_die(source)
            pieces = db.Region()
            for number, position in enumerate(positions):
                if number % period:
                    continue
                if axis == "X":
                    box = db.Box(position - half_units, span.bottom, position + half_units, span.top)
                else:
                    box = db.Box(span.left, position - half_units, span.right, position + half_units)
                pieces.insert(db.ICplxTrans(def_scale) * (move * box))
            for piece in (pieces & area).each():
                if min(piece.bbox().width(), piece.bbox().height()) == track_width:
                    tracks.insert(piece)
        tracks.merge()
        metal_layer = layout.find_layer(*layer_map[layer])
        metal = db.Region(top.begin_shapes_rec_touching(metal_layer, tracks.bbox())) if metal_layer is not None else db.Region()
        used = metal & tracks
        open_tracks = tracks - metal
        obstruction = obstructions.get(layer, db.Region())
        covered = obstruction & open_tracks
        length = um2(tracks) / width
        report(f"{layer} every {period}th track over {place}: {tracks.count()} track pieces, {length:.1f} um long, "
               f"{um2(used) / width:.1f} um of it with metal in the GDS, {um2(covered) / width:.1f} um obstructed where empty")
        if not covered.is_empty():
            fail(f"{layer} obstructions cover {um2(covered) / width:.1f} um of free tracks over {place} "
                 f"that the GDS leaves empty, at {where(covered)}")

    # metal of the stream under the abstract
    # The stream is searched only outside the abstract's own shapes. For a
    # layer closed over the outline that is a few boxes around it, which
    # spares flattening millions of cell shapes.
    frame = top.bbox().enlarged(1000, 1000)
    for layer in sorted(tech):
        metal_layer = layout.find_layer(*layer_map[layer]) if layer in layer_map else None
        if metal_layer is None or top.bbox(metal_layer).empty():
            continue
        cover = obstructions.get(layer, db.Region()) + pins.get(layer, db.Region())
        search = (db.Region(frame) - cover).decompose_trapezoids_to_region()
        if search.count() <= 1000:
            bare = db.Region()
            for piece in search.each():
                bare += db.Region(top.begin_shapes_rec_overlapping(metal_layer, piece.bbox())) & db.Region(piece)
            bare.merge()
        else:
            bare = db.Region(top.begin_shapes_rec(metal_layer)) - cover
        report(f"{layer}: {um2(bare):.3f} um2 of GDS metal outside the abstract's obstructions and pins, "
               f"searched in {search.count()} pieces")
        if not bare.is_empty():
            fail(f"{layer} metal of the GDS lies outside the abstract's obstructions and pins, {um2(bare):.3f} um2 "
                 f"at {where(bare)}")

except Unreadable as error:
    print(f"handoff check FAIL: cannot read the inputs: {error}", flush=True)
    print(f"handoff check: FAIL {args.level}, unreadable input")
    sys.exit(1)
except Exception:
    traceback.print_exc()
    print(f"handoff check: FAIL {args.level}, the check stopped on an error")
    sys.exit(1)

if findings:
    print(f"handoff check: FAIL {args.level}, findings: {len(findings)}")
    sys.exit(1)
print(f"handoff check: PASS {args.level}")
