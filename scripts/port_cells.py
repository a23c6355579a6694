#!/usr/bin/env python3
"""Cells at the pins: every cell on an input pin's net and the driver of every output pin's net
stand within a distance of the pin, so that the wire that the timing models hold as a lumped pin
capacitance stays short. Reads a DEF; prints the farthest cells and a verdict."""
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()

    def section(name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        end = text.find(f"END {name}", start.end() if start else 0)
        if not start or end < 0:
            raise ValueError(f"{path} has no {name} section")
        return text[start.end():end]

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{path} has no UNITS line")
    scale = float(units[1])
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             section("COMPONENTS"), re.M):
        components[match[1]] = (match[2], int(match[3]) / scale, int(match[4]) / scale)
    pins = {}
    for block in re.split(r"\n\s*- ", section("PINS"))[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not place or not direction:
            raise ValueError(f"pin {name} has no place or direction")
        pins[name] = (direction[1], use[1] if use else "SIGNAL", int(place[1]) / scale, int(place[2]) / scale)
    nets = {}
    for block in re.split(r"\n\s*- ", section("NETS"))[1:]:
        head = block.split("+")[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        for component, pin in connections:
            if component == "PIN":
                nets[pin] = [(c, p) for c, p in connections if c != "PIN"]
    return components, pins, nets


def read_sizes(lefs):
    sizes, outputs = {}, {}
    for path in lefs:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                outputs[master] = set()
            elif master and words[0] == "SIZE" and pin is None:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest distance in um from a pin to its cell's centre")
    parser.add_argument("--show", type=int, default=8)
    args = parser.parse_args()
    components, pins, nets = read_def(args.def_path)
    sizes, outputs = read_sizes(args.lef)

    found, missing = [], []
    for name, (direction, use, px, py) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        cells = []
        for component, pin in nets.get(name, []):
            if component not in components:
                missing.append(f"{name}: {component} not placed")
                continue
            master, x, y = components[component]
            if master not in sizes:
                missing.append(f"{name}: no LEF size for {master}")
                continue
            driving = pin in outputs.get(master, set())
            if direction == "INPUT" or driving:
                width, height = sizes[master]
                centre = (x + width / 2, y + height / 2)
                cells.append((abs(centre[0] - px) + abs(centre[1] - py), component, master, pin))
        if not cells:
            missing.append(f"{name}: no {'cell on its net' if direction == 'INPUT' else 'driver'}")
            continue
        distance, component, master, pin = max(cells)
        found.append((distance, name, direction, component, master, pin))

    found.sort(reverse=True)
    far = [entry for entry in found if entry[0] > args.limit]
    print(f"Cells at the pins of {args.def_path}: {len(found)} signal pins, the farthest cell "
          f"{found[0][0]:.1f} um from its pin ({found[0][1]}), limit {args.limit:.1f} um" if found else "no signal pins")
    for distance, name, direction, component, master, pin in found[:args.show]:
        print(f"  {distance:8.1f} um  {name:18} {direction:6} {component} ({master} {pin})")
    for problem in missing[:8]:
        print(f"  {problem}")
    failed = bool(far) or bool(missing) or not found
    print(f"PORT CELLS {'FAIL' if failed else 'PASS'}: {len(far)} of {len(found)} pins have a cell farther than "
          f"{args.limit:.1f} um, {len(missing)} unread")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"PORT CELLS FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
