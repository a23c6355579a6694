#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+")
CLOCK_GATE = "sg13g2_slgcp_1"
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)")
FIRST_STAGE = re.compile(r"(_sync|_reset)\.stage(\\?\[\d+\\?\])?\$")
PLAIN_GATE = "sg13g2_lgcp_1"
PIN_SIDES = [
    ("trk_*", "west"), ("res_*", "east"), ("reg_*", "north"), ("bist_*", "north"),
    ("scan_*", "north"), ("test_mode", "north"), ("clk_*", "north"), ("rst_*", "north"),
]
SUPPLY_NETS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ROW_HEIGHT = 3.78
FILLER = re.compile(r"sg13g2_(fill|decap)_\d+")
DIODE = re.compile(r"sg13g2_antenna\w*")
SPARE = re.compile(r"(spare_\d+_\d+)_")
SPARE_FLOP = "sg13g2_sdfrbpq_1"
SPARE_CLEAR = "RESET_B"  # the one spare input on the tie-high net
TIE_OUTPUT = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_LOW, TIE_HIGH = TIE_OUTPUT
TIE_FANOUT = 8  # Liberty fanout limit of the tie cells
REVISION = re.compile(r".*g_revision\\?\[(\d+)\\?\]\.u_revision_bit/u_(high|low)")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


# READERS
def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_lef(paths):
    """Sizes and signal pin directions of every macro, and the Metal4 supply pin rectangles of the SRAM."""
    sizes, supply, pins = {}, defaultdict(list), defaultdict(dict)
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and macro == SRAM and pin in SUPPLY_NETS and layer == "Metal4":
                supply[pin].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, supply, pins


def read_spare_kinds(path):
    """Kind and master of each gate of a spare cluster, in the order of the flow's list."""
    match = re.search(r"^set gates \{(.*?)\}", open(path).read(), re.S | re.M)
    words = match[1].split() if match else []
    return list(zip(words[0::2], words[1::2]))


def read_revision(path):
    """Width and value of the revision field in the RTL package."""
    match = re.search(r"\bREVISION\s*=\s*(\d+)'h([0-9a-fA-F_]+)", open(path).read())
    return (int(match[1]), int(match[2].replace("_", ""), 16)) if match else (0, 0)


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "status": {}, "pins": {}, "blockages": [], "nets": {}, "special": []}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    scale = 1.0 / units
    die = [int(value) * scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = [(float(x) * scale, float(y) * scale, int(count), float(step) * scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["rows"] = rows

    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    for entry in section("COMPONENTS")[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            place = (int(x) * scale, int(y) * scale) if x is not None else None
            design["components"][name] = (master, place, orient)
            design["status"][name] = status
    for entry in section("PINS")[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        where = (int(placed[1]) * scale, int(placed[2]) * scale) if placed else None
        design["pins"][match[1]] = (where, layers, "SPECIAL" in entry)
    blockages = section("BLOCKAGES")
    if blockages:
        for entry in blockages[1].split(";"):
            if "PLACEMENT" in entry:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if box:
                    design["blockages"].append(([int(value) * scale for value in box.groups()], "COMPONENT" in entry))
    for entry in section("NETS")[1].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            body = match[2].split("+")[0]
            design["nets"][match[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", match[2]))
            design["nets"][match[1]].append(("+layers", " ".join(sorted(layers))))
    specials = section("SPECIALNETS")
    if specials:
        for entry in specials[1].split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            for layer, width, shape, points in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", match[2]):
                coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
                design["special"].append((match[1], layer, int(width) * scale, shape, coords, scale))
    return design


def wire_boxes(special):
    """Rectangles of the special wires, with their nets and layers."""
    boxes = []
    for net, layer, width, _, coords, scale in special:
        if width == 0 or len(coords) < 2:
            continue
        points, previous = [], None
        for x, y in coords:
            x = previous[0] if x == "*" else int(x) * scale
            y = previous[1] if y == "*" else int(y) * scale
            points.append((x, y))
            previous = (x, y)
        half = width / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                boxes.append((net, layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
            else:
                boxes.append((net, layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
    return boxes


def transform(rect, origin, orient, size):
    """A rectangle of the LEF master, placed at origin in the DEF orientation."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "FS":
        y1, y2 = height - y2, height - y1
    elif orient == "FN":
        x1, x2 = width - x2, width - x1
    elif orient == "S":
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF and the flow settings against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--package", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "swd_pkg.sv"),
                        help="RTL package with the revision field")
    args = parser.parse_args()
    report = Report()

    spares_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spares.tcl")
    for path in [args.def_path, args.config, args.package, spares_script]:
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
    config = read_config(args.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", SRAM + ".lef")
    sizes, supply, pins = read_lef(args.lef or [os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef])
    design = read_def(args.def_path)
    die = design["die"]
    rows = design["rows"]
    # The rows beside the macro rows are removed, so the lowest row need not mark the core edge,
    # which is the first row position inside the margin.
    core_bottom = die[1] + math.ceil(float(config.get("CORE_MARGIN", "0")) / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
    core = (min(r[0] for r in rows), min(core_bottom, min(r[1] for r in rows)),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT)
    components = design["components"]

    # UTILIZATION
    # Placement adds buffers, so the placed figure may stand a little above the starting one. The
    # spare clusters come after the outline is set, so the window holds the design's own cells and
    # the spares are given beside it.
    target = float(config.get("SWD_UTILIZATION", "nan"))
    missing = sorted({master for master, _, _ in components.values() if master not in sizes})
    area = sum(sizes[master][0] * sizes[master][1] for name, (master, _, _) in components.items()
               if master in sizes and not SPARE.match(name))
    spare_area = sum(sizes[master][0] * sizes[master][1] for name, (master, _, _) in components.items()
                     if master in sizes and SPARE.match(name))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    report.check("utilization", target == 0.46 and not missing and target - 0.02 <= utilization <= target + 0.04,
                 f"cells and macros {area:.0f} um2 over core {core_area:.0f} um2 = {utilization:.3f}, "
                 f"{(area + spare_area) / core_area:.3f} with the spare clusters' {spare_area:.0f} um2 "
                 f"(starting target {target}, placed 0.44 to 0.50)" + (f", masters without size {missing[:3]}" if missing else ""))

    # MACROS
    macros = sorted(((name, place, orient) for name, (master, place, orient) in components.items() if master == SRAM),
                    key=lambda item: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])])
    width, height = sizes.get(SRAM, (0, 0))
    set_a, set_b = macros[:4], macros[4:]
    rows_ok = (len(macros) == 8 and all(place for _, place, _ in macros)
               and all(orient == "N" for _, _, orient in set_a) and all(orient == "FS" for _, _, orient in set_b)
               and len({place[1] for _, place, _ in set_a}) == 1 and len({place[1] for _, place, _ in set_b}) == 1)
    report.check("macro orientation", rows_ok,
                 "set A " + " ".join(f"{orient}" for _, _, orient in set_a) + ", set B " + " ".join(f"{orient}" for _, _, orient in set_b)
                 + " (A pins down as N, B pins up as FS)")
    if rows_ok:
        a_y, b_y = set_a[0][1][1], set_b[0][1][1]
        stacked = all(abs(a[1][0] - b[1][0]) < 0.01 for a, b in zip(set_a, set_b))
        edges = [core[0]] + [x for _, place, _ in set_b for x in (place[0], place[0] + width)] + [core[2]]
        gaps = [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
        report.check("macro rows", abs(b_y - core[1]) < 0.01 and a_y > b_y + height and stacked
                     and all(50 <= gap <= 70 for gap in gaps),
                     f"set B at y {b_y:.2f} (core edge {core[1]:.2f}), set A at y {a_y:.2f}, bank k above bank k {stacked}, "
                     f"gaps {' '.join(f'{gap:.1f}' for gap in gaps)} um")

        # KEEP-OUTS
        missing_keepouts = []
        for row_y in (a_y, b_y):
            for left, right in zip(edges[0::2], edges[1::2]):
                center = ((left + right) / 2, row_y + height / 2)
                if not any(box[0] <= center[0] <= box[2] and box[1] <= center[1] <= box[3] and not halo
                           for box, halo in design["blockages"]):
                    missing_keepouts.append(f"({center[0]:.0f}, {center[1]:.0f})")
        report.check("keep-outs", not missing_keepouts,
                     f"{len(design['blockages'])} placement blockages; gaps without one: {' '.join(missing_keepouts) or 'none'}")
    else:
        report.check("macro rows", False, f"{len(macros)} macros of {SRAM}, rows not as planned")
        report.check("keep-outs", False, "not judged without the macro rows")

    # PIN SIDES
    def side(point):
        x, y = point
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    wrong, unplaced = [], []
    for name, (where, _, special) in design["pins"].items():
        if special:
            continue
        rule = next((edge for pattern, edge in PIN_SIDES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if where is None:
            unplaced.append(name)
        elif rule is None or side(where) != rule:
            wrong.append(f"{name} {side(where) if where else '-'}")
    if rows_ok:
        channel = (set_b[0][1][1] + height, set_a[0][1][1])
        for name, (where, _, _) in design["pins"].items():
            if where and (name.startswith("trk_") or name.startswith("res_")) and not channel[0] < where[1] < channel[1]:
                wrong.append(f"{name} beside a macro row")
    signal_pins = sum(1 for _, _, special in design["pins"].values() if not special)
    report.check("pin sides", not wrong and not unplaced and signal_pins > 0,
                 f"{signal_pins} signal pins; misplaced {wrong[:4] or 'none'}; unplaced {unplaced[:4] or 'none'}")

    # CLOCK GATES AND SCAN FLOPS
    pins_of = defaultdict(list)
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            pins_of[(instance, pin)].append(net)
    # The scan_en tree passes buffers and inverters; a test pin must see it upright.
    start = [(net, 0) for net, terminals in design["nets"].items() if ("PIN", "scan_en") in terminals]
    tree, frontier, sinks = set(), list(start), set()
    while frontier:
        net, inverted = frontier.pop()
        if (net, inverted) in tree:
            continue
        tree.add((net, inverted))
        for instance, pin in design["nets"][net]:
            master = components.get(instance, ("",))[0]
            if pin == "A" and re.fullmatch(r"sg13g2_buf_\d+", master):
                frontier += [(next_net, inverted) for next_net in pins_of[(instance, "X")]]
            elif pin == "A" and re.fullmatch(r"sg13g2_inv_\d+", master):
                frontier += [(next_net, 1 - inverted) for next_net in pins_of[(instance, "Y")]]
            elif not inverted:
                sinks.add((instance, pin))
    gates = [name for name, (master, _, _) in components.items() if master == CLOCK_GATE]
    plain_gates = [name for name, (master, _, _) in components.items() if master == PLAIN_GATE]
    loose = [name for name in gates if (name, "SCE") not in sinks]
    report.check("clock gate test pins", gates and not loose and not plain_gates,
                 f"{len(gates)} {CLOCK_GATE} with SCE on the scan_en tree of {len(tree)} nets, upright; "
                 f"off it {loose[:3] or 'none'}; {PLAIN_GATE}: {len(plain_gates)}")
    # Spare flops are tied off and on no chain until an ECO uses them.
    flops = [name for name, (master, _, _) in components.items() if SCAN_FLOP.fullmatch(master) and not SPARE.match(name)]
    spare_flops = {name for name, (master, _, _) in components.items() if SCAN_FLOP.fullmatch(master) and SPARE.match(name)}
    plain = [name for name, (master, _, _) in components.items() if PLAIN_FLOP.fullmatch(master)]
    unshifted = [name for name in flops if (name, "SCE") not in sinks]
    report.check("scan flops", flops and not plain and not unshifted,
                 f"{len(flops)} scan flops and {len(spare_flops)} spare flops apart, {len(plain)} plain flops {plain[:3]}; "
                 f"SCE off the scan_en tree: {unshifted[:3] or 'none'}")

    # SCAN CHAINS
    def through_buffers(net):
        """Sinks reached upright from net through buffers, delay cells and inverter pairs."""
        nets, frontier, sinks = set(), [(net, 0)], []
        while frontier:
            net, inverted = frontier.pop()
            if (net, inverted) in nets:
                continue
            nets.add((net, inverted))
            for instance, pin in design["nets"].get(net, []):
                master = components.get(instance, ("",))[0]
                if pin == "A" and BUFFER.fullmatch(master):
                    frontier += [(next_net, inverted) for next_net in pins_of[(instance, "X")]]
                elif pin == "A" and re.fullmatch(r"sg13g2_inv_\d+", master):
                    frontier += [(next_net, 1 - inverted) for next_net in pins_of[(instance, "Y")]]
                elif not inverted:
                    sinks.append((instance, pin))
        return sinks

    def clock_of(flop):
        """The clock port behind a flop's clock pin, through gates, buffers and inverters."""
        nets = list(pins_of[(flop, "CLK")])
        for _ in range(64):
            if not nets:
                return None
            terminals = design["nets"].get(nets[0], [])
            port = next((pin for instance, pin in terminals if instance == "PIN"), None)
            if port:
                return port
            source = None
            for instance, pin in terminals:
                master = components.get(instance, ("",))[0]
                if pin == "GCLK" and master == CLOCK_GATE:
                    source = (instance, "CLK")
                elif pin == "X" and BUFFER.fullmatch(master) or pin == "Y" and re.fullmatch(r"sg13g2_inv_\d+", master):
                    source = (instance, "A")
            if source is None:
                return None
            nets = list(pins_of[source])
        return None

    chains, problems = [], []
    flop_set = set(flops) | spare_flops
    for index in range(8):
        start = [net for net, terminals in design["nets"].items() if ("PIN", f"scan_in[{index}]") in terminals]
        chain, seen, net, end = [], set(), start[0] if start else None, False
        while net is not None:
            sinks = through_buffers(net)
            if ("PIN", f"scan_out[{index}]") in sinks:
                end = True
            shift = [instance for instance, pin in sinks if pin == "SCD" and instance in flop_set]
            if end or len(shift) != 1 or shift[0] in seen:
                if not end:
                    problems.append(f"chain {index} breaks after {len(chain)} flops ({len(shift)} shift inputs)")
                break
            chain.append(shift[0])
            seen.add(shift[0])
            net = (pins_of[(shift[0], "Q")] or [None])[0]
        chains.append(chain)
    clocks = [sorted({clock_of(flop) for flop in chain}, key=str) for chain in chains]
    expected = ["clk_core"] * 7 + ["clk_reg"]
    for index, chain in enumerate(chains):
        if chain and clocks[index] != [expected[index]]:
            problems.append(f"chain {index} on {clocks[index]}, not {expected[index]}")
        if chain and FIRST_STAGE.search(chain[-1]):
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
    spliced = [name for chain in chains for name in chain if name in spare_flops]
    if spliced:
        problems.append(f"spare flops on chains {spliced[:3]}")
    covered = sum(len(chain) for chain in chains)
    core_lengths = [len(chain) for chain in chains[:7]]
    if core_lengths and min(core_lengths) and max(core_lengths) > 1.01 * min(core_lengths):
        problems.append(f"clk_core chains unbalanced ({min(core_lengths)} to {max(core_lengths)} flops)")
    report.check("scan chains", not problems and covered == len(flops),
                 f"{covered} of {len(flops)} flops on chains of {' '.join(str(len(chain)) for chain in chains)}; "
                 f"problems {problems[:3] or 'none'}")

    # ROUTING LAYERS
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    routed = {layer for terminals in design["nets"].values() for key, value in terminals if key == "+layers" for layer in value.split()}
    pin_layers = {layer for where, layers, special in design["pins"].values() if not special for layer in layers}
    above = sorted(layer for layer in routed | pin_layers if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("Metal5"))
    report.check("routing layers", low in LAYERS[:5] and high == "Metal5" and not above,
                 f"signals on {low} to {high}; pins on {' '.join(sorted(pin_layers))}; above Metal5: {above or 'none'}")

    # POWER GRID
    grid_layers = {layer for _, layer, _, _, _, _ in design["special"]}
    supply_pins = {layer for name in ("VDD", "VSS") if name in design["pins"] for layer in design["pins"][name][1]}
    report.check("grid layers", {"Metal5", "TopMetal1"} <= grid_layers and "TopMetal2" not in grid_layers
                 and supply_pins == {"TopMetal1"},
                 f"special wires on {' '.join(sorted(grid_layers))}; supply pins on {' '.join(sorted(supply_pins)) or 'none'}")

    # SRAM SUPPLY PINS
    straps = [(net, box) for net, layer, box in wire_boxes(design["special"]) if layer == "Metal5"]
    uncovered, total = [], 0
    for name, place, orient in macros:
        if not place:
            continue
        for pin, rects in supply.items():
            for rect in rects:
                total += 1
                x1, y1, x2, y2 = transform(rect, place, orient, (width, height))
                if not any(net == SUPPLY_NETS[pin] and box[0] <= x1 + 0.001 and box[2] >= x2 - 0.001
                           and y1 <= box[1] and box[3] <= y2
                           for net, box in straps):
                    uncovered.append(f"{name}/{pin}@{x1:.1f},{y1:.1f}")
    report.check("SRAM supply pins", total > 0 and not uncovered,
                 f"{total - len(uncovered)} of {total} VDD!, VDDARRAY! and VSS! pins crossed by a Metal5 strap of their net; "
                 f"missed {uncovered[:3] or 'none'}")

    # SPARE CELLS
    # The expected grid is the flow's own: columns over the core width and rows over each band
    # outside the macro rows and their halos, at the spare pitch.
    def terminals(net):
        return [(instance, pin) for instance, pin in design["nets"].get(net, []) if instance != "+layers"]

    def master_of(instance):
        return components.get(instance, ("",))[0]

    def loads(instance, pin):
        """Pins on the nets of an instance's pin other than its own, antenna diodes left out."""
        return [(other, other_pin) for net in pins_of.get((instance, pin), []) for other, other_pin in terminals(net)
                if (other, other_pin) != (instance, pin) and not DIODE.fullmatch(master_of(other))]

    row_sites = {round(y, 3): (x, count, step) for x, y, count, step in rows}

    def on_site(name):
        """A fixed cell on a site of a row, within the row."""
        master, place, _ = components[name]
        row = row_sites.get(round(place[1], 3)) if place else None
        if row is None or design["status"].get(name) not in ("FIXED", "FIRM"):
            return False
        left, count, step = row
        site = (place[0] - left) / step
        right = place[0] + sizes.get(master, (0, 0))[0]
        return abs(site - round(site)) < 1e-6 and site >= 0 and right <= left + count * step + 1e-6

    # The gate kinds are read from the flow's own list, so that there is only one.
    kinds = read_spare_kinds(spares_script)
    pitch = float(config.get("SWD_SPARE_PITCH", "nan"))
    halo = float(config.get("SWD_HALO", "nan"))
    macro_spans = sorted({(place[1] - halo, place[1] + height + halo) for _, place, _ in macros if place})
    bands, bottom = [], core[1]
    for low, high in macro_spans:
        if low > bottom:
            bands.append((bottom, low))
        bottom = max(bottom, high)
    if core[3] > bottom:
        bands.append((bottom, core[3]))
    # The flow rounds halves up, as Tcl does, where Python would round them to even.
    half_up = lambda value: math.floor(value + 0.5)
    columns = max(1, half_up((core[2] - core[0]) / pitch)) if pitch > 0 else 0
    grid_rows = sum(max(1, half_up((high - low) / pitch)) for low, high in bands) if pitch > 0 else 0

    flop_inputs = [pin for pin, direction in pins[SPARE_FLOP].items() if direction == "input"]
    inputs = sum(1 for _, master in kinds for direction in pins[master].values() if direction == "input") + len(flop_inputs)
    low_ties = math.ceil((inputs - 1) / TIE_FANOUT)
    expected = {}
    for row in range(grid_rows):
        for column in range(columns):
            prefix = f"spare_{row}_{column}"
            expected.update({f"{prefix}_{kind}_{index}": master for index, (kind, master) in enumerate(kinds)})
            expected[f"{prefix}_flop"] = SPARE_FLOP
            expected.update({f"{prefix}_tie_{index}": TIE_LOW for index in range(low_ties)})
            expected[f"{prefix}_tie_{low_ties}"] = TIE_HIGH
    present = [name for name, master in expected.items() if master_of(name) == master]
    missing = [name for name in expected if name not in components]
    wrong = [f"{name} {master_of(name)}" for name in expected if name in components and name not in present]
    extra = sorted(name for name in components if SPARE.match(name) and name not in expected)
    clusters = defaultdict(list)
    for name in present:
        clusters[SPARE.match(name)[1]].append(name)
    loose = [name for name in present if not on_site(name)]
    for prefix, names in clusters.items():
        heights = sorted({components[name][1][1] for name in names if components[name][1]})
        if len(heights) != 2 or abs(heights[1] - heights[0] - ROW_HEIGHT) > 0.001:
            loose.append(f"{prefix} in {len(heights)} rows")
    counts = Counter(re.sub(r"_\d+$", "", name[SPARE.match(name).end():]) for name in present)
    tie_count = counts.pop("tie", 0)
    report.check("spare cells", expected and not missing and not wrong and not extra and not loose,
                 f"{len(clusters)} of {grid_rows * columns} clusters ({grid_rows} rows by {columns} columns at {pitch:g} um), "
                 f"{sum(counts.values())} spare cells ({', '.join(f'{kind} {count}' for kind, count in counts.items())}) "
                 f"and {tie_count} tie cells, expected {grid_rows * columns * (len(kinds) + 1)} and {grid_rows * columns * (low_ties + 1)}; "
                 f"missing {missing[:3] or 'none'}; wrong master {wrong[:3] or 'none'}; extra {extra[:3] or 'none'}; "
                 f"off a row site or two abutting rows {loose[:3] or 'none'}")

    # Every input on a tie net of its own cluster, the clear on the tie-high and the rest on a tie-low.
    tied, tie_faults = Counter(), []
    for name in present:
        master, prefix = master_of(name), SPARE.match(name)[1]
        if master in TIE_OUTPUT:
            strangers = [other for other, _ in loads(name, TIE_OUTPUT[master]) if not other.startswith(prefix + "_")]
            if strangers:
                tie_faults.append(f"{name} drives {strangers[0]}")
            continue
        for pin, direction in pins[master].items():
            if direction != "input":
                continue
            polarity = TIE_HIGH if master == SPARE_FLOP and pin == SPARE_CLEAR else TIE_LOW
            drivers = [other for other, other_pin in loads(name, pin) if TIE_OUTPUT.get(master_of(other)) == other_pin]
            if len(pins_of.get((name, pin), [])) == 1 and drivers and all(
                    other.startswith(prefix + "_tie_") and master_of(other) == polarity for other in drivers):
                tied[polarity] += 1
            else:
                tie_faults.append(f"{name}/{pin} on {' '.join(pins_of.get((name, pin), [])) or 'no net'}")
    report.check("spare ties", tied and not tie_faults,
                 f"{tied[TIE_LOW]} spare inputs on tie-low and {tied[TIE_HIGH]} on tie-high nets of their own cluster; "
                 f"wrong {tie_faults[:3] or 'none'}")

    # Antenna diodes that the router adds are no fanout load.
    fanout = []
    for net in design["nets"]:
        ends = terminals(net)
        if any(TIE_OUTPUT.get(master_of(instance)) == pin for instance, pin in ends):
            fanout.append((sum(1 for instance, pin in ends if TIE_OUTPUT.get(master_of(instance)) != pin
                               and not DIODE.fullmatch(master_of(instance))), net))
    worst = max(fanout, default=(0, "none"))
    over = [net for count, net in fanout if count > TIE_FANOUT]
    report.check("tie fanout", fanout and not over,
                 f"{len(fanout)} tie nets, at most {worst[0]} loads ({worst[1]}), limit {TIE_FANOUT}; over it {over[:3] or 'none'}")

    outputs, connected = 0, []
    for name in present:
        master = master_of(name)
        if master in TIE_OUTPUT:
            continue
        for pin, direction in pins[master].items():
            if direction == "output":
                outputs += 1
                if any(terminal != (name, pin) for net in pins_of.get((name, pin), []) for terminal in terminals(net)):
                    connected.append(f"{name}/{pin}")
    report.check("spare outputs", outputs and not connected,
                 f"{outputs - len(connected)} of {outputs} spare outputs open; connected {connected[:3] or 'none'}")

    regions = [box for box, _ in design["blockages"]] + [(core[0], low, core[2], high) for low, high in macro_spans]
    inside, placed = [], 0
    for name, (master, place, _) in components.items():
        if not SPARE.match(name) or place is None or master not in sizes:
            continue
        placed += 1
        box = (place[0], place[1], place[0] + sizes[master][0], place[1] + sizes[master][1])
        if any(box[0] < region[2] and region[0] < box[2] and box[1] < region[3] and region[1] < box[3] for region in regions):
            inside.append(name)
    report.check("spare keep-outs", placed and not inside,
                 f"{placed} spare and tie cells against {len(design['blockages'])} placement blockages and "
                 f"{len(macro_spans)} macro rows with their {halo:g} um halos; inside {inside[:3] or 'none'}")

    # Distances run from a cell's centre to the centre of the nearest cluster's outline.
    centres = {}
    for prefix, names in clusters.items():
        boxes = [(place[0], place[1], place[0] + sizes[master][0], place[1] + sizes[master][1])
                 for master, place, _ in (components[name] for name in names) if place]
        if boxes:
            centres[prefix] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                               (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    reach = float(config.get("SWD_SPARE_REACH", "nan"))  # not set fails
    farthest, logic = (0.0, "none", "none"), 0
    for name, (master, place, _) in components.items():
        if (not centres or place is None or master == SRAM or master not in sizes or SPARE.match(name)
                or FILLER.fullmatch(master) or DIODE.fullmatch(master)):
            continue
        logic += 1
        x, y = place[0] + sizes[master][0] / 2, place[1] + sizes[master][1] / 2
        distance, nearest = min((math.hypot(x - centre[0], y - centre[1]), prefix) for prefix, centre in centres.items())
        farthest = max(farthest, (distance, name, nearest))
    report.check("spare reach", logic and farthest[0] <= reach,
                 f"{logic} logic cells within {farthest[0]:.1f} um of a cluster centre, farthest {farthest[1]} "
                 f"from {farthest[2]} (SWD_SPARE_REACH {config.get('SWD_SPARE_REACH', 'not set')})")

    # REVISION CELLS
    # Each bit reads high when its net is on the pair's tie-high cell. The other cell stays open.
    width, revision = read_revision(args.package)
    pairs = defaultdict(dict)
    for name in components:
        match = REVISION.fullmatch(name)
        if match:
            pairs[int(match[1])][match[2]] = name
    value, revision_faults = 0, [f"bit {bit} beyond the field" for bit in sorted(pairs) if bit >= width]
    for bit in range(width):
        high, low = pairs[bit].get("high"), pairs[bit].get("low")
        if master_of(high) != TIE_HIGH or master_of(low) != TIE_LOW:
            revision_faults.append(f"bit {bit} without its {TIE_HIGH} and {TIE_LOW}")
            continue
        left, right = sorted((high, low), key=lambda name: components[name][1] or (0, 0))
        if not (on_site(left) and on_site(right) and components[left][1][1] == components[right][1][1]
                and abs(components[left][1][0] + sizes[master_of(left)][0] - components[right][1][0]) < 0.001):
            revision_faults.append(f"bit {bit} not on adjacent sites of one row")
        driving = [name for name in (high, low) if loads(name, TIE_OUTPUT[master_of(name)])]
        if len(driving) != 1:
            revision_faults.append(f"bit {bit} net on {len(driving)} cells of the pair")
        elif driving[0] == high:
            value |= 1 << bit
    report.check("revision cells", width and not revision_faults and value == revision,
                 f"{sum(1 for bit in range(width) if len(pairs[bit]) == 2)} of {width} pairs, the layout reads 0x{value:X} "
                 f"against 0x{revision:X} in the package; faults {revision_faults[:3] or 'none'}")

    print("FLOORPLAN CHECK " + ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
