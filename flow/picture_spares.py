# Layout picture with the spare clusters marked, from the final GDS and DEF, in KLayout. Given a
# global-route congestion report and an area, it marks the report's gcells instead and shows the area.
import re

import pya

gds_path = globals()["gds"]
def_path = globals()["def"]
lef_path = globals()["lef"]
png_path = globals()["png"]
congestion_path = globals().get("congestion", "")
area = globals().get("area", "")

# SPARE CLUSTERS
sizes = {}
for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", open(lef_path).read(), re.S):
    sizes[name] = (float(width), float(height))

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
clusters = {}
for name, master, x, y in re.findall(r"- (spare_\d+_\d+)_\S+ (\S+) .*?\+ (?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)", components):
    width, height = sizes[master]
    left, bottom = int(x) / units, int(y) / units
    box = clusters.get(name, [left, bottom, left + width, bottom + height])
    clusters[name] = [min(box[0], left), min(box[1], bottom), max(box[2], left + width), max(box[3], bottom + height)]
if len(clusters) == 0:
    raise SystemExit("PICTURE FAIL: no spare cluster in " + def_path)

# CONGESTION
congestion = []
if congestion_path:
    for box in re.findall(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", open(congestion_path).read()):
        congestion.append([float(value) for value in box])

# VIEW
# Each cluster is about 27 x 8 um, so its marker is drawn 20 um wider on every side to show at
# the picture's scale.
view = pya.LayoutView()
view.load_layout(gds_path)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marker = layout.layer(pya.LayerInfo(999, 0, "marks"))
if congestion:
    for left, bottom, right, top_edge in congestion:
        top.shapes(marker).insert(pya.DBox(left, bottom, right, top_edge))
else:
    for left, bottom, right, top_edge in clusters.values():
        top.shapes(marker).insert(pya.DBox(left - 20, bottom - 20, right + 20, top_edge + 20))
properties = pya.LayerPropertiesNode()
properties.source = "999/0"
properties.fill_color = 0xFF0000 if congestion else 0xFFFF00
properties.frame_color = 0xFF0000 if congestion else 0xFFFF00
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
if area:
    view.zoom_box(pya.DBox(*[float(value) for value in area.split(",")]))
else:
    view.zoom_fit()
view.save_image(png_path, 640, 456)
if congestion:
    print("PICTURE PASS: %d congested gcells marked in %s" % (len(congestion), png_path))
else:
    print("PICTURE PASS: %d spare clusters marked in %s" % (len(clusters), png_path))
