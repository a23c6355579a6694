#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

VIEWS = ["swd_views.txt", "SHA256SUMS", "swd.gds", "swd.lef", "swd.v", "swd_func.sdc", "swd_shift.sdc",
         "swd_slow.lib", "swd_fast.lib", "swd_slow.spef", "swd_fast.spef"]
SIGNAL_LAYERS = {"Metal2", "Metal3"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
VOLTAGES = {"slow": 1.08, "fast": 1.32}


def netlist_ports(path, top):
    """Bit names and directions of the top module's ports."""
    text = open(path).read()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_pins(path):
    """{pin: (direction, use, layers)} and the obstruction layers of the one macro in the file."""
    pins, obstructions = {}, set()
    pin = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL", set()]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER" and in_obstruction:
            obstructions.add(words[1])
        elif pin and words[0] == "DIRECTION":
            pins[pin][0] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin][1] = words[1]
        elif pin and words[0] == "LAYER":
            pins[pin][2].add(words[1])
    return pins, obstructions


def liberty_pins(path):
    """Signal pins with their directions, the nominal voltage and each output's least clock-to-output."""
    text = open(path).read()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    pins, clock_to_output = {}, {}
    heads = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        group = text[head.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", group)
        pins[head[1]] = direction[1] if direction else ""
        delays = [float(value) for arc in re.finditer(r"timing_type\s*:\s*rising_edge;.*?values\(\"([^\"]+)\"", group, re.S)
                  for value in arc[1].split(",")[:1]]
        if delays:
            clock_to_output[head[1]] = min(delays)
    return pins, float(voltage[1]) if voltage else None, clock_to_output


def spef_ports(path):
    """Port names of the SPEF's *PORTS section, through its name map."""
    names, ports = {}, set()
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                break
            elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1].replace("\\", "")
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports.add(names.get(words[0], words[0].replace("\\", "")))
            else:
                section = None
    return ports


def compare(expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    text = []
    if missing:
        text.append(f"missing {len(missing)} ({', '.join(missing[:4])})")
    if extra:
        text.append(f"extra {len(extra)} ({', '.join(extra[:4])})")
    return "; ".join(text)


def main():
    parser = argparse.ArgumentParser(description="Presence, ports and corners of the hand-off views.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", default="swd")
    args = parser.parse_args()

    results = []

    def record(name, problem, detail=""):
        results.append((name, problem))
        print(f"{'FAIL' if problem else 'PASS'} {name}: {problem or detail}")

    # FILES
    present = set()
    for view in VIEWS:
        path = os.path.join(args.views, view)
        if not os.path.isfile(path):
            record(view, "missing")
        elif os.path.getsize(path) == 0:
            record(view, "empty")
        else:
            present.add(view)
            record(view, "", f"{os.path.getsize(path):,} bytes")

    # PROVENANCE
    # Every view is listed with its hash, and swd_views.txt names the commit and the sign-off run.
    if "SHA256SUMS" in present:
        listed, problems = set(), []
        for line in open(os.path.join(args.views, "SHA256SUMS")):
            digest, name = line.split(None, 1)
            name = name.strip().lstrip("*")
            listed.add(name)
            path = os.path.join(args.views, name)
            if not os.path.isfile(path) or hashlib.sha256(open(path, "rb").read()).hexdigest() != digest:
                problems.append(name)
        missing = sorted(set(VIEWS) - listed - {"SHA256SUMS"})
        record("SHA256SUMS", ", ".join(([f"differs for {', '.join(problems)}"] if problems else []) +
                                       ([f"leaves out {', '.join(missing)}"] if missing else [])), f"{len(listed)} views")
    if "swd_views.txt" in present:
        facts = dict(line.rstrip("\n").split(": ", 1) for line in open(os.path.join(args.views, "swd_views.txt")) if ": " in line)
        problems = []
        if not re.fullmatch(r"[0-9a-f]{40}( with uncommitted changes)?", facts.get("commit", "")):
            problems.append("no commit")
        if facts.get("sign-off verdict") != "PASS":
            problems.append(f"sign-off verdict {facts.get('sign-off verdict')}")
        layouts = [key for key in facts if key.startswith("sign-off input") and re.fullmatch(r"sha256 [0-9a-f]{64}", facts[key])]
        if len(layouts) != 2:
            problems.append("the sign-off run's hashes of the DEF and GDS are missing")
        record("provenance", "; ".join(problems), facts.get("commit", ""))

    # NETLIST PORTS
    if "swd.v" not in present:
        record("netlist ports", "no netlist to compare with")
        ports = None
    else:
        try:
            ports = netlist_ports(os.path.join(args.views, "swd.v"), args.top)
            record("netlist ports", "" if ports else "no ports", f"{len(ports)} bits")
        except (OSError, ValueError) as error:
            record("netlist ports", str(error))
            ports = None

    # LEF
    if ports is not None and "swd.lef" in present:
        pins, obstructions = lef_pins(os.path.join(args.views, "swd.lef"))
        signals = {name: value for name, value in pins.items() if value[1] not in ("POWER", "GROUND")}
        problem = compare(ports, signals)
        wrong = [name for name in set(ports) & set(signals) if signals[name][0] != ports[name]]
        if wrong:
            problem += f" direction differs on {len(wrong)} ({', '.join(sorted(wrong)[:4])})"
        record("LEF pins against netlist ports", problem.strip(), f"{len(signals)} signal pins")
        layers = set().union(*(value[2] for value in signals.values())) if signals else set()
        record("LEF signal pin layers", "" if layers and layers <= SIGNAL_LAYERS else f"on {sorted(layers)}", ", ".join(sorted(layers)))
        supplies_good = all(name in pins and pins[name][1] == use and pins[name][2] == {SUPPLY_LAYER}
                            for name, use in (("VDD", "POWER"), ("VSS", "GROUND")))
        record("LEF supply pins", "" if supplies_good else f"VDD (POWER) and VSS (GROUND) must be on {SUPPLY_LAYER} alone",
               f"VDD and VSS on {SUPPLY_LAYER}")
        if not obstructions:
            problem = "none"
        elif CHIP_LAYER in obstructions:
            problem = f"{CHIP_LAYER} belongs to the chip"
        else:
            problem = ""
        record("LEF obstructions", problem, ", ".join(sorted(obstructions)))
    else:
        record("LEF pins against netlist ports", "LEF or netlist missing")

    # LIBERTY
    models = {}
    for corner in ("slow", "fast"):
        view = f"swd_{corner}.lib"
        if ports is None or view not in present:
            record(f"{view} pins against netlist ports", "Liberty or netlist missing")
            continue
        pins, voltage, clock_to_output = liberty_pins(os.path.join(args.views, view))
        problem = compare(ports, pins)
        wrong = [name for name in set(ports) & set(pins) if pins[name] != ports[name]]
        if wrong:
            problem += f" direction differs on {len(wrong)}"
        record(f"{view} pins against netlist ports", problem.strip(), f"{len(pins)} pins")
        record(f"{view} voltage", "" if voltage == VOLTAGES[corner] else f"nom_voltage {voltage}, expected {VOLTAGES[corner]}",
               f"{voltage} V")
        models[corner] = clock_to_output

    # Each session loads one corner, so every fast clock-to-output must lie below the slow one.
    if len(models) == 2:
        outputs = sorted(set(models["slow"]) & set(models["fast"]))
        slower = [name for name in outputs if models["fast"][name] >= models["slow"][name]]
        if not outputs:
            record("fast against slow clock-to-output", "no clock-to-output arcs")
        else:
            worst = max(outputs, key=lambda name: models["fast"][name] / models["slow"][name])
            record("fast against slow clock-to-output", f"{len(slower)} outputs not faster ({', '.join(slower[:4])})" if slower else "",
                   f"{len(outputs)} outputs, largest ratio {models['fast'][worst] / models['slow'][worst]:.2f} ({worst})")
    else:
        record("fast against slow clock-to-output", "both models are needed")

    # SPEF
    for corner in ("slow", "fast"):
        view = f"swd_{corner}.spef"
        if ports is None or view not in present:
            record(f"{view} ports against netlist ports", "SPEF or netlist missing")
            continue
        found = spef_ports(os.path.join(args.views, view))
        record(f"{view} ports against netlist ports", compare(ports, found), f"{len(found)} ports")

    # GDS
    if "swd.gds" in present:
        try:
            import klayout.db
            layout = klayout.db.Layout()
            layout.read(os.path.join(args.views, "swd.gds"))
            tops = [cell.name for cell in layout.top_cells()]
            record("GDS top cell", "" if tops == [args.top] else f"top cells {tops}", args.top)
        except Exception as error:
            record("GDS top cell", f"can't be read: {error}")

    failed = sum(1 for _, problem in results if problem)
    print(f"VIEWS CHECK {'FAIL' if failed else 'PASS'}: {failed} of {len(results)} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
