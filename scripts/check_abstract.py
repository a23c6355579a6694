#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# GDS layer numbers of the kit's map, with pins on datatype 2 and their labels on 25
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
PIN, LABEL = 2, 25


def read_lef(path, top):
    """({pin: {layer: [(x1, y1, x2, y2)]}}, {layer: [...]}, (width, height)) in microns."""
    pins, obstructions = {}, {}
    size = None
    macro = pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = {}
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin, section = None, None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and section and layer:
            if words[0] != "RECT":
                raise ValueError(f"{path}: only rectangles are read, found {words[0]} on {layer}")
            box = tuple(float(value) for value in words[1:5])
            target = pins[pin] if section == "pin" else obstructions
            target.setdefault(layer, []).append(box)
    if size is None:
        raise ValueError(f"{path} has no macro {top}")
    return pins, obstructions, size


def region_of(boxes, unit):
    region = db.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(db.Box(round(x1 / unit), round(y1 / unit), round(x2 / unit), round(y2 / unit)))
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description="The block's LEF abstract against its GDS: pin shapes and labels, obstructions, the chip's layer.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="swd")
    args = parser.parse_args()

    results = []

    def record(name, problems, detail=""):
        results.append(bool(problems))
        print(f"{'FAIL' if problems else 'PASS'} {name}: {'; '.join(problems[:8]) if problems else detail}")
        if len(problems) > 8:
            print(f"    and {len(problems) - 8} more")

    pins, obstructions, size = read_lef(args.lef, args.top)
    layout = db.Layout()
    layout.read(args.gds)
    unit = layout.dbu
    tops = [cell for cell in layout.top_cells() if cell.name == args.top]
    if not tops:
        record("GDS top cell", [f"no cell {args.top}"])
        return 1
    top = tops[0]

    # OUTLINE
    expected = db.Box(0, 0, round(size[0] / unit), round(size[1] / unit))
    record("LEF size against the GDS", [] if top.bbox().inside(expected) else [f"GDS extent {top.bbox()} leaves {expected}"],
           f"{size[0]} x {size[1]} um")

    # PINS
    # Each LEF pin's rectangles must be exactly the GDS pin shapes that carry its label, on the same
    # layer. The block's own pins lie in its top cell; those of the cells below are not read.
    # A supply's label stands on one of its straps only, so a shape takes its net from the
    # shape's own net property where the label is elsewhere.
    gds_pins, labelled = {}, {}
    for name, number in LAYERS.items():
        shapes = top.shapes(layout.layer(number, PIN))
        labels = list(db.Texts(top.shapes(layout.layer(number, LABEL))).each())
        for shape in shapes.each():
            polygon = shape.polygon
            inside = {text.string for text in labels if polygon.inside(text.position())}
            for label in inside:
                labelled.setdefault(label, set()).add(name)
            nets = inside or ({str(shape.property(1))} if shape.property(1) is not None else {"(no label)"})
            if len(nets) > 1:
                nets = {"(several labels)"}
            for net in nets:
                gds_pins.setdefault(net, {}).setdefault(name, db.Region()).insert(polygon)
    problems = []
    for pin, layers in sorted(pins.items()):
        found = gds_pins.get(pin, {})
        if set(layers) != set(found):
            problems.append(f"{pin} on {sorted(layers)} in the LEF, {sorted(found)} in the GDS")
            continue
        if set(layers) - labelled.get(pin, set()):
            problems.append(f"{pin} has no label on {sorted(set(layers) - labelled.get(pin, set()))}")
        for layer, boxes in layers.items():
            difference = region_of(boxes, unit) ^ found[layer].merged()
            if not difference.is_empty():
                problems.append(f"{pin} on {layer} differs at {difference.bbox()}")
    for label in sorted(set(gds_pins) - set(pins)):
        problems.append(f"GDS pin {label} on {sorted(gds_pins[label])} has no LEF pin")
    record("LEF pins against GDS pin shapes and labels", problems, f"{len(pins)} pins, each equal in shape, layer and label")

    # OBSTRUCTIONS
    # Everything that the block draws on its own layers must lie under an obstruction or a pin.
    problems = []
    store = db.DeepShapeStore()
    for layer in BLOCK_LAYERS:
        drawn = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == LAYERS[layer]:
                drawn += db.Region(top.begin_shapes_rec(index), store)
        if drawn.is_empty():
            continue
        covered = region_of(obstructions.get(layer, []), unit)
        for pin_layers in pins.values():
            covered += region_of(pin_layers.get(layer, []), unit)
        bare = drawn - covered
        if not bare.is_empty():
            problems.append(f"{layer}: {bare.count()} shapes uncovered, first at {next(bare.each()).bbox()}")
    record("obstructions cover Metal1 to TopMetal1", problems, ", ".join(sorted(obstructions)))

    # CHIP LAYER
    problems = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == LAYERS[CHIP_LAYER] and not db.Region(top.begin_shapes_rec(index)).is_empty():
            problems.append(f"GDS has shapes on {CHIP_LAYER} ({info.layer}/{info.datatype})")
    if CHIP_LAYER in obstructions or any(CHIP_LAYER in layers for layers in pins.values()):
        problems.append(f"LEF names {CHIP_LAYER}")
    record(f"{CHIP_LAYER} empty", problems, "no shape in the GDS or the LEF")

    failed = sum(results)
    print(f"ABSTRACT CHECK {'FAIL' if failed else 'PASS'}: {failed} of {len(results)} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"ABSTRACT CHECK FAIL: {error}")
        sys.exit(1)
