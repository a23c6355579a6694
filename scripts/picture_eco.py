import re

import pya

# Layout picture of the ECO, from its GDS and DEF, in KLayout: the spare clusters faint, the spare
# gates that the ECO uses and the wires of the nets that it changed bright. The nets come from the
# ECO's mapping report.
gds_path = globals()["gds"]
def_path = globals()["def"]
report_path = globals()["report"]
png_path = globals()["png"]
area = globals().get("area", "")

# CHANGED NETS AND USED GATES
report = open(report_path).read()
nets = set(name.replace("\\", "") for name in re.findall(r"^  (\S+)\s+(?:routed anew|wire kept, branches added)$", report, re.M))
gates = set(re.findall(r"^  (spare_\S+)\s+sg13g2_", report, re.M))


# KLayout does not print the message of SystemExit, so failures print first.
def fail(message):
    print("PICTURE FAIL: " + message)
    raise SystemExit(1)


if not nets or not gates:
    fail("no changed nets or used spares in " + report_path)

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {}
for name, x, y in re.findall(r"- (spare_\S+) \S+ .*?\+ (?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)", components):
    places[name] = (int(x) / units, int(y) / units)
missing = sorted(gate for gate in gates if gate not in places)
if missing:
    fail("used spares not in the DEF: " + " ".join(missing))

# Wire segments of the changed nets, as centre lines
segments = []
found = set()
routing = text[text.index("\nNETS"):text.index("END NETS")]
for block in re.split(r"\n\s*- ", routing)[1:]:
    name = block.split()[0].replace("\\", "")
    if name not in nets:
        continue
    found.add(name)
    for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0]):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        segments += list(zip(points, points[1:]))
missing = sorted(nets - found)
if missing:
    fail("changed nets not in the DEF: " + " ".join(missing))

# VIEW
# Markers are drawn wide enough to show at the picture's scale: 6 um for wires, 30 um around gates.
view = pya.LayoutView()
view.load_layout(gds_path)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
wires = layout.layer(pya.LayerInfo(998, 0, "eco wires"))
used = layout.layer(pya.LayerInfo(999, 0, "eco spares"))
for (x0, y0), (x1, y1) in segments:
    top.shapes(wires).insert(pya.DBox(min(x0, x1) - 3, min(y0, y1) - 3, max(x0, x1) + 3, max(y0, y1) + 3))
for gate in gates:
    x, y = places[gate]
    top.shapes(used).insert(pya.DBox(x - 30, y - 30, x + 32, y + 34))
for source, color in (("998/0", 0x00FFFF), ("999/0", 0xFF00FF)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
if area:
    view.zoom_box(pya.DBox(*[float(value) for value in area.split(",")]))
else:
    view.zoom_fit()
view.save_image(png_path, 640, 456)
print("PICTURE PASS: %d used spares and %d wire segments of %d changed nets marked in %s" % (len(gates), len(segments), len(nets), png_path))
