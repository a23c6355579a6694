#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# The floorplan check's names of the revision cells are reused. Its folder is frozen, so no
# bytecode is written there.
FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
sys.path.insert(0, FLOW)
sys.dont_write_bytecode = True
import check_floorplan as floorplan  # noqa: E402

LAYER = "Metal2"
RAIL_LAYER = "Metal1"
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# LEF
def read_lef(paths):
    """Layer widths, the rectangles of every via on each layer, and the sizes and pin rectangles of the cells."""
    widths, vias, sizes, pins = {}, defaultdict(lambda: defaultdict(list)), {}, defaultdict(lambda: defaultdict(list))
    for path in paths:
        layer = via = macro = pin = shape_layer = None
        routing = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and len(words) > 1 and not (via or macro):
                layer, routing = words[1], False
            elif keyword == "TYPE" and layer:
                routing = words[1].upper() == "ROUTING"
            elif keyword == "WIDTH" and layer and routing and len(words) == 2:
                widths.setdefault(layer, float(words[1]))
            elif keyword == "VIA" and len(words) > 1 and not macro:
                via, layer = words[1], None
            elif keyword == "MACRO":
                macro, layer = words[1], None
            elif keyword == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and macro:
                pin = words[1]
            elif keyword == "LAYER" and (via or macro):
                shape_layer = words[1]
            elif keyword == "RECT" and via:
                vias[via][shape_layer].append(tuple(float(value) for value in words[1:5]))
            elif keyword == "RECT" and macro and pin:
                pins[macro][pin].append(tuple(float(value) for value in words[1:5]))
            elif keyword == "END" and len(words) > 1:
                if words[1] == via:
                    via = None
                elif words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == layer:
                    layer = None
    return widths, vias, sizes, pins


# DEF
def generated_via(text, scale):
    """Layer rectangles of a DEF via given by a via rule's parameters or by rectangles."""
    shapes = defaultdict(list)
    for layer, box in re.findall(r"\+\s+RECT\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", text):
        (x1, y1), (x2, y2) = [(int(x) * scale, int(y) * scale) for x, y, _ in POINT.findall(box)]
        shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    rule = {key: [int(value) * scale if re.fullmatch(r"-?\d+", value) else value for value in values.split()]
            for key, values in re.findall(r"\+\s+(CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+([^+;]+)", text)}
    if "LAYERS" in rule:
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        rows, columns = [round(value / scale) for value in rule["ROWCOL"]]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        origin_x, origin_y = rule.get("ORIGIN", [0, 0])
        offsets = rule.get("OFFSET", [0, 0, 0, 0])
        enclosure = rule["ENCLOSURE"]
        bottom, _, top = rule["LAYERS"]
        for layer, (extra_x, extra_y), (shift_x, shift_y) in [
                (bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])]:
            centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
            shapes[layer].append((centre_x - half_x - extra_x, centre_y - half_y - extra_y,
                                  centre_x + half_x + extra_x, centre_y + half_y + extra_y))
    return shapes


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match[1] if match else ""


def routed_shapes(body, layer, widths, rule, vias, scale, special):
    """Rectangles on layer of one net's wires, vias and patches. Regular wires extend by half
    their width past their points unless a point gives its own extension, special wires do not.
    A tapered wire has the layer's own width, the others the net's rule where it has one."""
    shapes = []
    for statement in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body)[1:]:
        statement = re.sub(r"\+\s+(?:SHAPE|MASK|STYLE)\s+\S+", " ", statement)
        statement = re.split(r"\+\s+(?:USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|VOLTAGE)\b", statement)[0]
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        if not tokens:
            continue
        current, tokens = tokens[0], tokens[1:]
        own = widths
        if tokens and tokens[0] in ("TAPER", "TAPERRULE"):
            tokens = tokens[1:] if tokens[0] == "TAPER" else tokens[2:]
        else:
            own = dict(widths, **rule)
        width = own.get(current, 0.0)
        if special and tokens and re.fullmatch(r"\d+", tokens[0]):
            width, tokens = int(tokens[0]) * scale, tokens[1:]
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token.startswith("("):
                x, y, extension = POINT.fullmatch(token).groups()
                x = previous[0] if x == "*" else int(x) * scale
                y = previous[1] if y == "*" else int(y) * scale
                extension = (int(extension) * scale if extension is not None else (0.0 if special else width / 2))
                if previous is not None and current == layer and width > 0:
                    (x1, y1, end1), (x2, y2, end2) = previous, (x, y, extension)
                    half = width / 2
                    if y1 == y2:
                        low, high = (x1, end1), (x2, end2)
                        if x2 < x1:
                            low, high = high, low
                        shapes.append((low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
                    else:
                        low, high = (y1, end1), (y2, end2)
                        if y2 < y1:
                            low, high = high, low
                        shapes.append((x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
                previous = (x, y, extension)
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = [int(value) * scale for value in tokens[index].strip("()").split()]
                index += 1
                if current == layer and previous is not None:
                    shapes.append((previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
            elif token == "VIRTUAL":
                index += 1
                previous = None
            elif token in vias:
                if index < len(tokens) and tokens[index] in ORIENTS:
                    if tokens[index] != "N":
                        raise ValueError(f"via {token} turned {tokens[index]}, which this check does not read")
                    index += 1
                for box in vias[token].get(layer, []):
                    shapes.append((previous[0] + box[0], previous[1] + box[1], previous[0] + box[2], previous[1] + box[3]))
                others = [name for name in vias[token] if name != current and name in widths]
                if others:
                    current = others[-1]
                    width = own.get(current, width)
            else:
                raise ValueError(f"unread routing word {token!r} in {statement[:80]!r}")
    return shapes


def placed_rect(rect, place, orient, size):
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"cell orientation {orient}, which this check does not read")
    return floorplan.transform(rect, place, orient, size)


def main():
    parser = argparse.ArgumentParser(description="Check that no other net's Metal2 lies on a revision pair, between its output pins or over its open pin.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and cell LEF")
    parser.add_argument("--package", required=True, help="RTL package with the revision field")
    args = parser.parse_args()

    widths, vias, sizes, cell_pins = read_lef(args.lef)
    text = open(args.def_path).read()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    for entry in sections(text, "VIAS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            vias[match[1]] = generated_via(match[2], scale)
    rules = {}
    for entry in sections(text, "NONDEFAULTRULES").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            rules[match[1]] = {layer: int(width) * scale for layer, width in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", match[2])}

    # PAIRS
    cells = {}
    for entry in sections(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match and floorplan.REVISION.fullmatch(match[1]):
            cells[match[1]] = (match[2], (int(match[3]) * scale, int(match[4]) * scale), match[5])
    pairs = defaultdict(dict)
    for name in cells:
        match = floorplan.REVISION.fullmatch(name)
        pairs[int(match[1])][match[2]] = name

    # Nets on the pairs' output pins are the bits' own and may lie over the pair. The pin whose
    # net has loads carries the bit, and the other is open.
    owners, loaded = defaultdict(set), set()
    for entry in sections(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match[2].split("+")[0])
            for instance, pin in terminals:
                if instance in cells and pin == floorplan.TIE_OUTPUT.get(cells[instance][0]):
                    owners[int(floorplan.REVISION.fullmatch(instance)[1])].add(match[1])
                    if len(terminals) > 1:
                        loaded.add(instance)

    # The reserved area runs from the carrying pin's inner edge across the open pin, between the
    # rails of the pair's row.
    rail = 0.0
    for width, shape in re.findall(rf"(?:ROUTED|NEW)\s+{RAIL_LAYER}\s+(\d+)\s+\+\s+SHAPE\s+(\S+)", sections(text, "SPECIALNETS")):
        if shape == "FOLLOWPIN":
            rail = max(rail, int(width) * scale)
    width_field, _ = floorplan.read_revision(args.package)
    faults, areas = [], {}
    if rail == 0:
        faults.append(f"no {RAIL_LAYER} rails in the DEF")
    if width_field == 0:
        faults.append(f"no revision field in {args.package}")
    for bit in range(width_field):
        high, low = pairs[bit].get("high"), pairs[bit].get("low")
        if high is None or low is None:
            faults.append(f"bit {bit} without both cells")
            continue
        spans = []
        for name in (high, low):
            master, place, orient = cells[name]
            output = floorplan.TIE_OUTPUT[master]
            boxes = [placed_rect(rect, place, orient, sizes[master]) for rect in cell_pins[master][output]]
            spans.append((min(box[0] for box in boxes), max(box[2] for box in boxes), place, sizes[master], name in loaded))
        (left_min, left_max, left_place, left_size, left_used), (right_min, right_max, right_place, _, right_used) = sorted(spans)
        if abs(left_place[1] - right_place[1]) > 1e-6 or abs(left_place[0] + left_size[0] - right_place[0]) > 1e-6:
            faults.append(f"bit {bit} not on adjacent sites of one row")
            continue
        if left_used == right_used:
            faults.append(f"bit {bit} with loads on {'both' if left_used else 'neither'} of its pins")
            continue
        low_x, high_x = (left_max, right_max) if left_used else (left_min, right_min)
        areas[bit] = (low_x, left_place[1] + rail / 2, high_x, left_place[1] + left_size[1] - rail / 2)

    # WIRES AND VIAS
    intruders = defaultdict(dict)
    counted = []

    def enter(net, shapes):
        for bit, area in areas.items():
            if net in owners[bit]:
                continue
            for box in shapes:
                if box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]:
                    intruders[bit].setdefault(net, box)

    for name in ("NETS", "SPECIALNETS"):
        special = name == "SPECIALNETS"
        for entry in sections(text, name).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", match[2])
            shapes = routed_shapes(match[2], LAYER, widths, rules.get(rule[1], {}) if rule else {}, vias, scale, special)
            enter(match[1], shapes)
            if not special:
                counted.append(len(shapes))
    for box in re.findall(rf"-\s+LAYER\s+{LAYER}\b[^;]*?RECT\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){{2}})", sections(text, "FILLS")):
        (x1, y1), (x2, y2) = [(int(x) * scale, int(y) * scale) for x, y, _ in POINT.findall(box)]
        enter("metal fill", [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))])

    if not sum(counted):
        faults.append(f"no signal wires or vias on {LAYER} in the DEF")

    # REPORT
    for bit, area in sorted(areas.items()):
        nets = [f"{net} at x {(box[0] + box[2]) / 2:.3f}" for net, box in sorted(intruders[bit].items())]
        print(f"{'FAIL' if nets else 'PASS'} bit {bit}: x {area[0]:.3f} to {area[2]:.3f} um, y {area[1]:.3f} to {area[3]:.3f} um, "
              f"bit nets {' '.join(sorted(owners[bit]))}, "
              f"{LAYER} of other nets {nets[:3] or 'none'}")
        if nets:
            faults.append(f"bit {bit} crossed by {len(nets)} nets")
    for fault in faults:
        print(f"FAIL {fault}")
    print("REVISION TRACKS " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
