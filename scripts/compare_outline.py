#!/usr/bin/env python3
import argparse
import hashlib
import sys
from decimal import Decimal

# Every component whose master is not a standard cell of the kit counts as a macro.
CELL_PREFIX = "sg13g2_"

# Pin shape transforms by DEF orientation, about the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
KINDS = ("design", "die", "rows", "macro", "pin")


def micron(value):
    """Shortest exact text of a Decimal in microns, without a negative zero."""
    return format((value + 0).normalize(), "f")


def statements(lines):
    """DEF statements of one section as token lists, from the line after its header to its END."""
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []
    raise ValueError("section without END")


def read_def(path):
    """Outline lines of a DEF: design, die, rows, macros and pins, in microns."""
    design = units = die = None
    rows, macros, pins = [], [], []
    seen = set()
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                design = words[1]
            elif keyword == "UNITS":
                units = Decimal(words[3])
            elif keyword == "DIEAREA":
                numbers = [Decimal(word) / units for word in words[1:] if word not in ("(", ")", ";")]
                die = " ".join(micron(number) for number in numbers)
            elif keyword == "ROW":
                x, y = Decimal(words[3]) / units, Decimal(words[4]) / units
                count, step = int(words[7]), Decimal(words[11]) / units
                if words[9] != "1":
                    raise ValueError(f"{path}: row {words[1]} is not a single row of sites")
                rows.append((words[2], x, y, x + count * step))
            elif keyword == "COMPONENTS":
                macros = read_macros(lines, units)
                seen.add(keyword)
            elif keyword == "PINS":
                pins = read_pins(lines, units)
                seen.add(keyword)

            # The nets follow the pins, so the reading stops there.
            if seen == {"COMPONENTS", "PINS"}:
                break

    if units is None or die is None or design is None:
        raise ValueError(f"{path}: no DESIGN, UNITS or DIEAREA")
    outline = [f"design {design}", f"die {die}"]
    if rows:
        sites = ",".join(sorted({row[0] for row in rows}))
        left, right = min(row[1] for row in rows), max(row[3] for row in rows)
        bottom, top = min(row[2] for row in rows), max(row[2] for row in rows)
        outline.append(f"rows {len(rows)} {sites} {micron(left)} {micron(bottom)} {micron(right)} {micron(top)}")
    return outline + sorted(macros) + sorted(pins)


def read_macros(lines, units):
    macros = []
    skipping = False
    words = []
    for line in lines:
        if line.startswith("END COMPONENTS"):
            return macros

        # Standard cells are dropped on their first line.
        head = line.split(None, 3)
        if skipping or (head[:1] == ["-"] and head[2].startswith(CELL_PREFIX)):
            skipping = not line.rstrip().endswith(";")
            continue
        words += line.split()
        if not words or words[-1] != ";":
            continue
        name, master = words[1], words[2]
        place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not place:
            raise ValueError(f"macro {name} is not placed")
        at = place[0]
        x, y = Decimal(words[at + 2]) / units, Decimal(words[at + 3]) / units
        macros.append(f"macro {name} {master} {micron(x)} {micron(y)} {words[at + 5]}")
        words = []
    raise ValueError("COMPONENTS without END")


def read_pins(lines, units):
    """One line per pin rectangle: name, direction, placement, orientation, layer and rectangle relative to the placement."""
    pins = []
    for words in statements(lines):
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "NONE"
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT" or (word == "LAYER" and words[index - 1] == "+" and not ports):
                ports.append({"shapes": [], "place": None})
            if word == "LAYER" and words[index - 1] == "+":
                start = words.index("(", index)
                corner = [Decimal(words[start + offset]) / units for offset in (1, 2, 5, 6)]
                ports[-1]["shapes"].append((words[index + 1], corner))
                index = start + 8
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                point = (Decimal(words[index + 2]) / units, Decimal(words[index + 3]) / units)
                ports[-1]["place"] = (point, words[index + 5])
                index += 6
                continue
            if word in ("POLYGON", "VIA"):
                raise ValueError(f"pin {name}: only rectangles are read, found {word}")
            index += 1
        if not ports:
            raise ValueError(f"pin {name} has no shape")
        for port in ports:
            if port["place"] is None or not port["shapes"]:
                raise ValueError(f"pin {name} has a port without placement or shape")
            (x, y), orientation = port["place"]
            for layer, corner in port["shapes"]:
                box = " ".join(micron(value) for value in corner)
                pins.append(f"pin {name} {direction} {micron(x)} {micron(y)} {orientation} {layer} {box}")
    return pins


def read_lef(path, top):
    """(size, {pin: ["DIRECTION LAYER x1 y1 x2 y2", ...]}) of one macro, in microns."""
    size = None
    pins = {}
    macro = pin = layer = None
    direction = "NONE"
    with open(path) as lines:
        for line in lines:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif words[0] == "SIZE":
                size = (Decimal(words[1]), Decimal(words[3]))
            elif words[0] == "PIN":
                pin, layer, direction = words[1], None, "NONE"
                pins[pin] = []
            elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == pin):
                pin = None
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                numbers = [Decimal(word) for word in words[1:] if word != "MASK"][-4:]
                pins[pin].append(f"{direction} {box_text(layer, *numbers)}")
            elif pin and words[0] in ("POLYGON", "VIA"):
                raise ValueError(f"{path}: pin {pin}: only rectangles are read, found {words[0]}")
    if size is None:
        raise ValueError(f"{path} has no macro {top} with a SIZE")
    return size, pins


def box_text(layer, x1, y1, x2, y2):
    return f"{layer} {micron(min(x1, x2))} {micron(min(y1, y2))} {micron(max(x1, x2))} {micron(max(y1, y2))}"


def grouped(lines, source):
    """{kind: {name: [rest of line, ...]}}, named by instance or pin, else by the kind itself."""
    groups = {kind: {} for kind in KINDS}
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in KINDS:
            raise ValueError(f"{source}: unknown line: {line.strip()}")
        named = words[0] in ("macro", "pin")
        key = words[1] if named else words[0]
        groups[words[0]].setdefault(key, []).append(" ".join(words[2 if named else 1:]))
    return groups


def differences(reference, found):
    problems = []
    for key in sorted(set(reference) | set(found)):
        if key not in found:
            problems.append(f"{key} missing")
            continue
        if key not in reference:
            problems.append(f"{key} not in the reference")
            continue
        if sorted(found[key]) == sorted(reference[key]):
            continue
        extra = sorted(set(found[key]) - set(reference[key]))
        wanted = sorted(set(reference[key]) - set(found[key]))
        if extra and wanted:
            problems.append(f"{key}: '{extra[0]}', reference '{wanted[0]}'")
        elif extra:
            problems.append(f"{key}: '{extra[0]}' not in the reference")
        elif wanted:
            problems.append(f"{key}: reference '{wanted[0]}' missing")
        else:
            problems.append(f"{key}: {len(found[key])} shapes with repeats, reference {len(reference[key])}")
    return problems


def write(args):
    outline = read_def(args.def_path)
    kinds = {line.split()[0] for line in outline}
    if kinds != set(KINDS):
        raise ValueError(f"{args.def_path}: found no {', '.join(sorted(set(KINDS) - kinds))}")
    digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/compare_outline.py. Do not edit.\n")
        out.write(f"# Command: python3 scripts/compare_outline.py write --def {args.def_path} --out {args.out}\n")
        out.write(f"# DEF: {args.def_path}, sha256 {digest}\n")
        out.write("# Microns. Rows: count, site, left end, lowest row origin, right end, highest row origin.\n")
        out.write("# Pins: direction, placement point, orientation, layer, rectangle relative to the placement point.\n")
        for line in outline:
            out.write(line + "\n")
    print(f"{args.out}: {len(outline)} lines from {args.def_path}")
    return 0


def check(args):
    results = []

    def record(name, problems, detail):
        results.append(bool(problems))
        print(f"{'FAIL' if problems else 'PASS'} {name}: {'; '.join(problems[:8]) if problems else detail}")
        if len(problems) > 8:
            print(f"    and {len(problems) - 8} more")

    if not args.def_path and not args.lef:
        raise ValueError("nothing to check, give --def, --lef or both")
    with open(args.reference) as lines:
        reference = grouped(lines, args.reference)
    empty = [kind for kind in KINDS if not reference[kind]]
    if empty:
        raise ValueError(f"{args.reference} has no {', '.join(empty)}")
    design = reference["design"]["design"][0]
    die = [Decimal(word) for word in reference["die"]["die"][0].split()]
    left, bottom = min(die[0::2]), min(die[1::2])
    width, height = max(die[0::2]) - left, max(die[1::2]) - bottom

    # DEF
    if args.def_path:
        found = grouped(read_def(args.def_path), args.def_path)
        problems = differences(reference["design"], found["design"]) + differences(reference["die"], found["die"])
        record("DEF design and die", problems, f"{design}, {micron(width)} x {micron(height)} um")
        count, site, *extent = reference["rows"]["rows"][0].split()
        expected_rows = reference["rows"]
        if args.rows_added:
            # A layout that puts rows back inside the reference's extent: the same site and extent,
            # with the given number of rows more.
            expected_rows = {"rows": [" ".join([str(int(count) + args.rows_added), site, *extent])]}
        record("DEF core rows", differences(expected_rows, found["rows"]),
               f"{int(count) + args.rows_added} rows of {site} from ({extent[0]}, {extent[1]}) to ({extent[2]}, {extent[3]}) um"
               + (f", {count} as the reference and {args.rows_added} added within its extent" if args.rows_added else ""))
        problems = differences(reference["macro"], found["macro"]) + ([] if found["macro"] else ["no macro found"])
        record("DEF macros", problems, f"{len(found['macro'])} macros, each at its reference position and orientation")
        problems = differences(reference["pin"], found["pin"]) + ([] if found["pin"] else ["no pin found"])
        record("DEF pins", problems, f"{len(found['pin'])} pins, each with its reference direction, placement, layer and rectangles")

    # LEF
    if args.lef:
        size, lef_pins = read_lef(args.lef, design)
        problems = [] if size == (width, height) else [f"SIZE {micron(size[0])} x {micron(size[1])}, die {micron(width)} x {micron(height)}"]
        record("LEF size", problems, f"{micron(size[0])} x {micron(size[1])} um")

        # Reference rectangles are turned by the pin's orientation and moved to the LEF origin,
        # which is the die's lower-left corner.
        expected = {}
        for name, shapes in reference["pin"].items():
            for shape in shapes:
                direction, x, y, orientation, layer, *corner = shape.split()
                x, y = Decimal(x) - left, Decimal(y) - bottom
                x1, y1, x2, y2 = [Decimal(value) for value in corner]
                (x1, y1), (x2, y2) = ORIENTATIONS[orientation](x1, y1), ORIENTATIONS[orientation](x2, y2)
                expected.setdefault(name, []).append(f"{direction} {box_text(layer, x + x1, y + y1, x + x2, y + y2)}")
        problems = differences(expected, lef_pins) + ([] if lef_pins else [f"no pin in macro {design}"])
        record("LEF pins", problems, f"{len(lef_pins)} pins, each with its reference direction, layers and rectangles")

    failed = sum(results)
    print(f"OUTLINE CHECK {'FAIL' if failed else 'PASS'}: {failed} of {len(results)} items failed against {args.reference}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Die, core rows, macros and pins of a DEF, and the block's LEF, against a reference outline.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the reference outline of a DEF")
    writer.add_argument("--def", dest="def_path", required=True)
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("check", help="compare a DEF, a LEF or both with a reference outline")
    checker.add_argument("--reference", required=True)
    checker.add_argument("--def", dest="def_path")
    checker.add_argument("--lef")
    checker.add_argument("--rows-added", type=int, default=0,
                         help="rows that the layout adds within the reference's row extent")
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"OUTLINE CHECK FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
