#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
STATIC_PORTS = ["scan_en", "test_mode"]
SCAN_PORTS = ["scan_in*", "scan_out*"]
BANKS = 8
LANES = 4
ROW_HEIGHT = 3.78


# READERS
def read_lef(paths):
    """Size, class and signal pins of every master, with the pin centres of block macros."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "block": False, "pins": {}, "centre": {}}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                rects = []
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1].lower()
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                master["pins"].pop(pin, None)
                pin = None
            elif words[0] == "RECT" and pin:
                rects.append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if rects and master["block"]:
                    master["centre"][pin] = (sum(r[0] + r[2] for r in rects) / 2 / len(rects),
                                             sum(r[1] + r[3] for r in rects) / 2 / len(rects))
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                master = None
    return masters


def read_liberty(paths):
    """Kind of every cell: sequential or not, pin directions and functions, clock and clear pins."""
    cells = {}
    cell_start = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_start = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)')
    attribute = re.compile(r'^\s*(direction|function|clock|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*"?([^";]*?)"?\s*;')
    clear = re.compile(r'^\s*(clear|preset)\s*:\s*"([^"]*)"')
    for path in paths:
        cell = pin = None
        in_test_cell = False
        for line in open(path):
            match = cell_start.match(line)
            if match:
                cell = {"sequential": False, "direction": {}, "function": {}, "clock": set(), "clear": set(), "scan": set()}
                cells[match[1]] = cell
                pin, in_test_cell = None, False
                continue
            if cell is None:
                continue
            if in_test_cell:
                # Only the scan data input is taken from the test cell.
                if pin_start.match(line):
                    pin = pin_start.match(line)[1]
                elif re.match(r"^\s*signal_type\s*:\s*test_scan_in\s*;", line):
                    cell["scan"].add(pin)
                continue
            if re.match(r"^\s*test_cell\s*\(", line):
                in_test_cell = True
            elif re.match(r"^\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", line):
                cell["sequential"] = True
            elif pin_start.match(line):
                pin = pin_start.match(line)[1]
            elif attribute.match(line) and pin:
                key, value = attribute.match(line).groups()
                if key == "direction":
                    cell["direction"][pin] = value.strip().lower()
                elif key == "function":
                    cell["function"][pin] = value.strip()
                elif value.strip().lower() == "true" and key in ("clock", "clock_gate_clock_pin"):
                    cell["clock"].add(pin)
                elif value.strip().lower() == "true" and key == "clock_gate_out_pin":
                    cell["clock_out"] = pin
            elif clear.match(line):
                cell["clear"].update(re.findall(r"[A-Za-z_]\w*", clear.match(line)[2]))
    return cells


def read_def(path):
    """Placed components, ports and net connections of a DEF, in microns."""
    design = {"components": {}, "ports": {}, "nets": {}, "regions": {}, "groups": {}}
    section = None
    entry = []
    scale = 0.001
    for line in open(path):
        stripped = line.strip()
        if section is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
            if match:
                scale = 1.0 / int(match[1])
            for name in ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS"):
                if re.match(rf"{name} \d+ ;", stripped):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        if stripped.startswith("- "):
            entry = [stripped]
        elif entry:
            if section == "NETS" and any(word.startswith("+") for word in entry[-1].split()):
                if stripped.endswith(";"):
                    entry.append(";")
            else:
                entry.append(stripped)
        if not entry or not entry[-1].endswith(";"):
            continue
        text = " ".join(entry)
        entry = []
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][name] = (master, int(x) * scale, int(y) * scale, orient)
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if match and "SPECIAL" not in text:
                design["ports"][match[1]] = (direction[1].lower() if direction else "input",
                                             (int(placed[1]) * scale, int(placed[2]) * scale) if placed else None)
        elif section == "REGIONS":
            match = re.match(r"-\s+(\S+)", text)
            points = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            design["regions"][match[1]] = [points[i] + points[i + 1] for i in range(0, len(points) - 1, 2)]
        elif section == "GROUPS":
            match = re.match(r"-\s+(\S+)(.*?)\+\s*REGION\s+(\S+)", text)
            if match:
                for member in match[2].split():
                    design["groups"][member] = match[3]
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)(.*)", text)
            body = match[2].split("+")[0]
            design["nets"][match[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


def plain(name):
    return name.replace("\\", "")


# NETLIST
class Netlist:
    def __init__(self, design, masters, cells):
        self.components = design["components"]
        self.ports = design["ports"]
        self.masters = masters
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        self.undirected = Counter()
        for net, connections in design["nets"].items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net
                direction = self.direction(component, pin)
                if direction == "output":
                    self.driver[net] = (component, pin)
                elif direction == "input":
                    self.loads[net].append((component, pin))
                else:
                    self.undirected[direction] += 1
        self.kind = {name: self.classify(master) for name, (master, *_) in self.components.items()}

    def direction(self, component, pin):
        if component == "PIN":
            port = self.ports.get(pin)
            if not port:
                return "unknown"
            # An input port drives its net, an output port loads it.
            return {"input": "output", "output": "input"}.get(port[0], port[0])
        master = self.components[component][0]
        if master in self.cells and pin in self.cells[master]["direction"]:
            return self.cells[master]["direction"][pin]
        return self.masters.get(master, {}).get("pins", {}).get(pin, "unknown")

    def classify(self, master):
        if self.masters.get(master, {}).get("block"):
            return "register"
        cell = self.cells.get(master)
        if cell is None:
            return "physical"
        outputs = [pin for pin, direction in cell["direction"].items() if direction == "output"]
        inputs = [pin for pin, direction in cell["direction"].items() if direction == "input"]
        if cell["sequential"]:
            return "register"
        if not outputs:
            return "physical"
        if not inputs:
            return "tie"
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", cell["function"].get(outputs[0], ""))
            if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                return "buffer"
        return "logic"

    def outputs(self, component):
        master = self.components[component][0]
        return [pin for pin, direction in self.cells[master]["direction"].items() if direction == "output"]

    def inputs(self, component):
        master = self.components[component][0]
        return [pin for pin, direction in self.cells[master]["direction"].items() if direction == "input"]

    def position(self, component, pin=None):
        if component == "PIN":
            return self.ports[pin][1]
        master, x, y, orient = self.components[component]
        width, height = self.masters[master]["size"]
        centre = self.masters[master]["centre"].get(pin) if pin else None
        if centre is None:
            return (x + width / 2, y + height / 2)
        if orient not in ("N", "S", "FN", "FS"):
            raise ValueError(f"{component}: orientation {orient} is not handled")
        px, py = centre
        if orient in ("S", "FN"):
            px = width - px
        if orient in ("S", "FS"):
            py = height - py
        return (x + px, y + py)

    def logical_nets(self):
        """Nets joined through buffer and inverter trees, from a non-buffer driver to non-buffer loads."""
        self.root = {}
        self.logical = {}
        for net in set(self.loads) | set(self.driver):
            driver = self.driver.get(net)
            if driver and driver[0] != "PIN" and self.kind[driver[0]] == "buffer":
                continue
            members, leaves, buffers, stack = [], [], [], [net]
            while stack:
                current = stack.pop()
                members.append(current)
                self.root[current] = net
                for component, pin in self.loads.get(current, []):
                    if component != "PIN" and self.kind[component] == "buffer":
                        buffers.append(component)
                        output = self.pin_net.get((component, self.outputs(component)[0]))
                        if output:
                            stack.append(output)
                    elif component == "PIN" or self.kind[component] != "physical":
                        leaves.append((component, pin))
            self.logical[net] = {"driver": driver, "members": members, "leaves": leaves, "buffers": buffers}
        return self.logical

    def source(self, component, pin):
        """Driver of an input pin, through buffers and inverters."""
        net = self.pin_net.get((component, pin))
        return self.logical[self.root[net]]["driver"] if net in self.root else None

    def fanin_cone(self, starts):
        """Logic cells in the combinational fan-in of the given input pins, up to registers and ports."""
        cone, stack = set(), list(starts)
        while stack:
            driver = self.source(*stack.pop())
            if driver is None or driver[0] == "PIN" or driver[0] in cone:
                continue
            if self.kind[driver[0]] != "logic":
                continue
            cone.add(driver[0])
            stack.extend((driver[0], pin) for pin in self.inputs(driver[0]))
        return cone


# CHANNEL
def find_channel(netlist):
    """The two macro rows and the channel between their pin edges."""
    rows = defaultdict(list)
    for name, (master, x, y, orient) in netlist.components.items():
        if netlist.masters.get(master, {}).get("block"):
            rows[round(y, 2)].append(name)
    if len(rows) != 2:
        raise ValueError(f"expected two macro rows, found {len(rows)}")
    bottom, top = (rows[y] for y in sorted(rows))
    master = netlist.components[bottom[0]][0]
    height = netlist.masters[master]["size"][1]
    low = min(netlist.components[name][2] for name in bottom) + height
    high = min(netlist.components[name][2] for name in top)
    if high <= low:
        raise ValueError("the macro rows overlap")
    return sorted(top), sorted(bottom), low, high


# GROUPS
def unit_of(name):
    name = plain(name)
    if "/" in name:
        return name.split("/")[0]
    return name.split(".")[0] if name.startswith("u_") else "top"


def build_groups(netlist):
    names = {plain(name): name for name in netlist.components}

    def registers(pattern):
        return {raw for name, raw in names.items() if netlist.kind[raw] == "register" and re.match(pattern, name)}

    def prefixed(prefix):
        return {raw for name, raw in names.items() if name.startswith(prefix) and netlist.kind[raw] != "physical"}

    def data_inputs(group):
        return [(name, "D") for name in group]

    def cone_of(pattern, prefix):
        return {name for name in netlist.fanin_cone(data_inputs(registers(pattern))) if plain(name).startswith(prefix)}

    groups, banks = [], {}

    # FFT ENGINE
    fft = prefixed("u_fft/")
    multipliers = []
    for lane in range(1, LANES):
        products = registers(rf"u_fft/g_four_lanes\.g_multiplier\[{lane}\]\.u_multiplier\.product_")
        cone = {name for name in netlist.fanin_cone(data_inputs(products)) if name in fft}
        multipliers.append((f"multiplier {lane}", products | cone))
    claimed = Counter(name for _, group in multipliers for name in group)
    multipliers = [(label, {name for name in group if claimed[name] == 1}) for label, group in multipliers]
    groups.append(("fft butterfly", fft - set().union(*(group for _, group in multipliers))))
    groups.extend(("fft " + label, group) for label, group in multipliers)
    groups.append(("fft input registers", registers(r"u_fft/g_four_lanes\.shift_(real|imag)")))
    groups.append(("fft output registers", registers(r"u_fft/out_data")))

    # BANKS
    owners = defaultdict(set)
    for bank in range(BANKS):
        prefix = rf"g_bank\[{bank}\]\.u_bank/"
        entry = {
            "read registers": registers(prefix + r"read_data\["),
            "write registers": registers(prefix + r"pin_data\["),
            "address registers": registers(prefix + r"pin_address\["),
            "enable registers": registers(prefix + r"pin_(memory_enable|write|read)\$"),
        }
        for name in netlist.fanin_cone(data_inputs(entry["write registers"] | entry["address registers"])):
            if plain(name).startswith("u_network/"):
                owners[name].add(bank)
        banks[bank] = entry
    for bank in range(BANKS):
        banks[bank]["source select"] = {name for name, owner in owners.items() if owner == {bank}}
    columns = [{name for name, owner in owners.items() if owner == {bank, bank + 4}} for bank in range(BANKS // 2)]
    wider = {name for name, owner in owners.items() if len(owner) > 1} - set().union(*columns)

    # NETWORK AND OTHER UNITS
    groups.append(("network, all", prefixed("u_network/")))
    groups.append(("network lane selects", cone_of(r"u_fft/g_four_lanes\.shift_(real|imag)", "u_network/")))
    groups.append(("network peak read select", cone_of(r"u_network/peak_data", "u_network/")))
    groups.append(("bist read select", cone_of(r"u_bist/bist_dout", "u_bist/")))
    for bank, group in enumerate(columns):
        groups.append((f"network column {bank} selects", group))
    groups.append(("network selects of more banks", wider))
    for label, prefix in [("loader", "u_loader/"), ("peak search", "u_peak/"), ("fit", "u_fit/"),
                          ("register file", "u_regs/"), ("sequencer", "u_ctrl/"), ("results", "u_results/"),
                          ("bist port", "u_bist/")]:
        groups.append((label, prefixed(prefix)))
    return groups, banks


def place_summary(netlist, group, low, high):
    points = [netlist.position(name) for name in group]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))
    return (min(xs), min(ys), max(xs), max(ys)), centre, (centre[1] - low) / (high - low)


def pin_distance(netlist, register):
    """Distance from a register to the nearest macro pin on its input or output net."""
    best = None
    cell = netlist.cells[netlist.components[register][0]]
    for pin in netlist.inputs(register) + netlist.outputs(register):
        if pin in cell["clock"] or pin in cell["clear"]:
            continue
        net = netlist.pin_net.get((register, pin))
        if net not in netlist.root:
            continue
        logical = netlist.logical[netlist.root[net]]
        for component, other in logical["leaves"] + [logical["driver"] or ("PIN", "")]:
            if component != "PIN" and netlist.masters[netlist.components[component][0]]["block"]:
                x, y = netlist.position(component, other)
                rx, ry = netlist.position(register)
                distance = abs(x - rx) + abs(y - ry)
                best = distance if best is None else min(best, distance)
    return best


# CHECKS
def is_scan_pin(netlist, component, pin, scan_ports):
    if component == "PIN":
        return any(fnmatch.fnmatch(pin, pattern) for pattern in scan_ports)
    return pin in netlist.cells.get(netlist.components[component][0], {}).get("scan", ())


# Scan connections are stitched by place and timed in shift mode, so they count neither for a net's
# span nor as its loads.
def functional_leaves(netlist, logical, scan_ports):
    return [leaf for leaf in logical["leaves"] if not is_scan_pin(netlist, *leaf, scan_ports)]


def span(netlist, logical, low, high, scan_ports):
    """Vertical extent within the channel of a net's driver and functional loads."""
    ys = []
    for component, pin in functional_leaves(netlist, logical, scan_ports) + ([logical["driver"]] if logical["driver"] else []):
        position = netlist.position(component, pin)
        if position:
            ys.append(position[1])
    if not ys:
        return 0.0, (0.0, 0.0)
    bottom, top = max(min(ys), low), min(max(ys), high)
    return max(0.0, top - bottom), (min(ys), max(ys))


def net_class(netlist, logical, static_ports, scan_ports):
    driver = logical["driver"]
    if driver and driver[0] == "PIN" and driver[1] in static_ports:
        return "static"
    if not functional_leaves(netlist, logical, scan_ports):
        return "scan"
    if driver and driver[0] != "PIN":
        kind = netlist.kind[driver[0]]
        cell = netlist.cells.get(netlist.components[driver[0]][0], {})
        if kind == "tie":
            return "static"
        if cell.get("clock_out") == driver[1]:
            return "clock"
    for component, pin in logical["leaves"]:
        if component == "PIN":
            continue
        cell = netlist.cells.get(netlist.components[component][0], {})
        if pin in cell.get("clock", ()):
            return "clock"
        if pin in cell.get("clear", ()):
            return "reset"
    return "checked"


def is_register_pin(netlist, component, pin):
    return component != "PIN" and netlist.kind[component] == "register"


def describe(netlist, component, pin):
    if component == "PIN":
        return f"port {pin}"
    return f"{plain(component)} ({netlist.components[component][0]} {pin})"


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    sram = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    parser = argparse.ArgumentParser(description="Where the units of a placed design stand, and whether its channel crossings go register to register.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="*", default=[os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                                                     os.path.join(sram, "lef", SRAM + ".lef")])
    parser.add_argument("--liberty", nargs="*", default=[os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
                                                         os.path.join(sram, "lib", SRAM + "_slow_1p08V_125C.lib")])
    parser.add_argument("--span", type=float, default=0.5,
                        help="a net is long when its pins span more than this share of the channel height")
    parser.add_argument("--static", nargs="*", default=STATIC_PORTS,
                        help="input ports held constant in functional mode")
    parser.add_argument("--regions", action="store_true",
                        help="also hold every net with an end off a register to its cells' regions")
    parser.add_argument("--scan", nargs="*", default=SCAN_PORTS,
                        help="scan chain ports, as patterns")
    args = parser.parse_args()

    for path in [args.def_path] + args.lef + args.liberty:
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
    design = read_def(args.def_path)
    unplaced = sorted({component for connections in design["nets"].values() for component, _ in connections
                       if component != "PIN" and component not in design["components"]})
    if unplaced:
        print(f"FAIL inputs: {len(unplaced)} components without a place, such as {plain(unplaced[0])}")
        return 1
    netlist = Netlist(design, read_lef(args.lef), read_liberty(args.liberty))
    unknown = sorted({master for name, (master, *_) in netlist.components.items() if master not in netlist.masters})
    if unknown or netlist.undirected.get("unknown"):
        print(f"FAIL inputs: masters without LEF {unknown[:5]}, pins without direction {netlist.undirected.get('unknown', 0)}")
        return 1
    try:
        top, bottom, low, high = find_channel(netlist)
    except ValueError as error:
        print(f"FAIL inputs: {error}")
        return 1
    height = high - low
    limit = args.span * height
    netlist.logical_nets()

    # CHANNEL
    print(f"Channel: y {low:.2f} to {high:.2f} um between the pin edges, {height:.2f} um, middle at {(low + high) / 2:.2f} um")
    print(f"Top row {', '.join(plain(name).split('.')[0] for name in top)}; bottom row {', '.join(plain(name).split('.')[0] for name in bottom)}")
    print(f"A net is long when its pins span more than {limit:.2f} um of the channel ({args.span:.2f} of its height).")
    print("Position: share of the channel height from the bottom row's pin edge (below 0 or above 1: outside the channel).")

    # UNITS
    groups, banks = build_groups(netlist)
    print("\nUNITS AND GROUPS")
    print(f"{'group':32} {'cells':>6} {'x1':>8} {'y1':>8} {'x2':>8} {'y2':>8} {'cx':>8} {'cy':>8} {'position':>8}")
    missing = []
    for label, group in groups:
        if not group:
            missing.append(label)
            print(f"{label:32} {0:>6}")
            continue
        box, centre, share = place_summary(netlist, group, low, high)
        print(f"{label:32} {len(group):>6} {box[0]:8.1f} {box[1]:8.1f} {box[2]:8.1f} {box[3]:8.1f} "
              f"{centre[0]:8.1f} {centre[1]:8.1f} {share:8.2f}")

    print("\nBANK GROUPS (pin distance: Manhattan distance from each register to the macro pin on its net)")
    print(f"{'bank':>4} {'group':18} {'cells':>6} {'x1':>8} {'y1':>8} {'x2':>8} {'y2':>8} {'cx':>8} {'cy':>8} {'position':>8} {'pin mean':>8} {'pin max':>8}")
    for bank, entry in banks.items():
        for label, group in entry.items():
            if not group:
                missing.append(f"bank {bank} {label}")
                print(f"{bank:>4} {label:18} {0:>6}")
                continue
            box, centre, share = place_summary(netlist, group, low, high)
            distances = [d for d in (pin_distance(netlist, name) for name in group if netlist.kind[name] == "register") if d is not None]
            mean = f"{sum(distances) / len(distances):8.1f}" if distances else f"{'-':>8}"
            worst = f"{max(distances):8.1f}" if distances else f"{'-':>8}"
            print(f"{bank:>4} {label:18} {len(group):>6} {box[0]:8.1f} {box[1]:8.1f} {box[2]:8.1f} {box[3]:8.1f} "
                  f"{centre[0]:8.1f} {centre[1]:8.1f} {share:8.2f} {mean} {worst}")

    # CROSSINGS
    classes = Counter()
    long_nets = {}
    for root, logical in netlist.logical.items():
        kind = net_class(netlist, logical, set(args.static), args.scan)
        classes[kind] += 1
        if kind != "checked":
            continue
        extent, ys = span(netlist, logical, low, high, args.scan)
        if extent > limit:
            long_nets[root] = (extent, ys)
    print(f"\nLogical nets: {sum(classes.values())}, of which {classes['clock']} clock, {classes['reset']} reset, "
          f"{classes['scan']} scan only and {classes['static']} static (ports {' '.join(args.static)}, ties) are left out; "
          f"{classes['checked']} checked, {len(long_nets)} long. Scan data pins and ports count neither for a net's span nor as its loads.")

    ends = {}
    for root in long_nets:
        logical = netlist.logical[root]
        driver = logical["driver"]
        bad_driver = driver is None or not is_register_pin(netlist, *driver)
        bad_loads = [leaf for leaf in functional_leaves(netlist, logical, args.scan) if not is_register_pin(netlist, *leaf)]
        if bad_driver or bad_loads:
            ends[root] = (bad_driver, bad_loads)

    # A path crosses twice when a long net reaches another long net through logic alone.
    successors = {}
    for root in netlist.logical:
        following = set()
        for component, _ in netlist.logical[root]["leaves"]:
            if component != "PIN" and netlist.kind[component] == "logic":
                for pin in netlist.outputs(component):
                    net = netlist.pin_net.get((component, pin))
                    if net in netlist.root:
                        following.add(netlist.root[net])
        successors[root] = following
    reach = {}
    for start in long_nets:
        stack = [(start, iter(successors[start]))]
        visiting = {start}
        while stack:
            node, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                visiting.discard(node)
                if node not in reach:
                    reach[node] = None
                    for following in successors[node]:
                        if following in long_nets:
                            reach[node] = (following, following)
                            break
                        if reach.get(following):
                            reach[node] = (reach[following][0], following)
                            break
                continue
            if child in reach or child in visiting:
                continue
            visiting.add(child)
            stack.append((child, iter(successors[child])))
    twice = {root: reach[root] for root in long_nets if reach.get(root)}

    crossing = Counter()
    for root in long_nets:
        logical = netlist.logical[root]
        source = unit_of(logical["driver"][0]) if logical["driver"] and logical["driver"][0] != "PIN" else "port"
        targets = sorted({unit_of(component) if component != "PIN" else "port"
                          for component, _ in functional_leaves(netlist, logical, args.scan)})
        crossing[(source, " ".join(targets))] += 1
    print("\nLong nets by driving unit and loading units:")
    for (source, targets), count in sorted(crossing.items()):
        print(f"  {count:5}  {source} -> {targets}")
    print()

    # BY REGIONS
    # A cell in a region may stand anywhere in it, so a net with an end off a register passes only
    # when every cell on it is in a region and the regions' rows stay within the limit.
    # Cell centres stand half a row inside a region's boxes.
    def rows_of(component, pin):
        region = design["groups"].get(component)
        if region is None:
            return None
        boxes = design["regions"][region]
        return min(box[1] for box in boxes) + ROW_HEIGHT / 2, max(box[3] for box in boxes) - ROW_HEIGHT / 2

    loose, wide = {}, {}
    for root, logical in netlist.logical.items():
        if net_class(netlist, logical, set(args.static), args.scan) != "checked":
            continue
        pins = functional_leaves(netlist, logical, args.scan) + ([logical["driver"]] if logical["driver"] else [])
        if all(is_register_pin(netlist, *pin) for pin in pins):
            continue
        ys, outside = [], []
        for component, pin in pins:
            fixed = component == "PIN" or netlist.masters.get(netlist.components[component][0], {}).get("block")
            rows = None if fixed else rows_of(component, pin)
            if rows:
                ys.extend(rows)
            elif fixed:
                ys.append(netlist.position(component, pin)[1])
            else:
                outside.append(component)
        if outside:
            loose[root] = outside
        elif ys and min(max(ys), high) - max(min(ys), low) > limit:
            wide[root] = (max(min(ys), low), min(max(ys), high))
    if not args.regions:
        wide, loose = {}, {}
    elif design["regions"]:
        print(f"{'PASS' if not wide and not loose else 'FAIL'} crossings by regions: {len(wide)} nets with an end off a register "
              f"may span more than the limit within their cells' regions, {len(loose)} have a cell in no region")
        outside_units = Counter(unit_of(component) for cells in loose.values() for component in set(cells))
        for unit, count in outside_units.most_common(10):
            print(f"  {count:5}  cells of {unit} in no region on such nets")
        for root, (y1, y2) in sorted(wide.items())[:10]:
            print(f"  {plain(root)}  regions span y {y1:.1f}..{y2:.1f}")
    else:
        print("FAIL crossings by regions: the DEF has no regions")

    print(f"{'PASS' if not ends else 'FAIL'} crossings register to register: {len(ends)} of {len(long_nets)} long nets "
          f"have a driver or load that is no register")
    print(f"{'PASS' if not twice else 'FAIL'} one crossing per cycle: {len(twice)} long nets reach another long net through logic")
    if missing:
        print(f"FAIL groups found: no cells for {', '.join(missing)}")
    failed = bool(ends) + bool(twice) + bool(missing) + bool(args.regions and (wide or loose or not design["regions"]))

    if ends:
        tally = Counter()
        for root, (bad_driver, bad_loads) in ends.items():
            logical = netlist.logical[root]
            source = unit_of(logical["driver"][0]) if logical["driver"] and logical["driver"][0] != "PIN" else "port"
            targets = sorted({unit_of(component) if component != "PIN" else "port"
                              for component, _ in functional_leaves(netlist, logical, args.scan)})
            tally[(source, " ".join(targets))] += 1
        print("\nLong nets with an end off a register, by driving unit and loading units:")
        for (source, targets), count in tally.most_common():
            print(f"  {count:5}  {source} -> {targets}")
        print("\nLong nets with an end off a register (span in the channel, y range, ends off a register, driver, first such load):")
        for root, (bad_driver, bad_loads) in sorted(ends.items(), key=lambda item: -long_nets[item[0]][0]):
            logical = netlist.logical[root]
            extent, (y1, y2) = long_nets[root]
            driver = describe(netlist, *logical["driver"]) if logical["driver"] else "undriven"
            load = describe(netlist, *bad_loads[0]) if bad_loads else "-"
            marks = ", ".join((["driver"] if bad_driver else []) + ([f"{len(bad_loads)} loads"] if bad_loads else []))
            print(f"  {plain(root)}  {extent:6.1f} um  y {y1:.1f}..{y2:.1f}  {marks}  from {driver}  to {load}")
    if twice:
        print("\nLong nets that reach another long net through logic (first net and its driver, nets on the way, second net):")
        for root, (target, _) in sorted(twice.items()):
            hops, node = 0, root
            while node != target:
                node = reach[node][1]
                hops += 1
            driver = netlist.logical[root]["driver"]
            print(f"  {plain(root)} ({describe(netlist, *driver) if driver else 'undriven'})  {hops}  {plain(target)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
