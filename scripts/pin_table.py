#!/usr/bin/env python3
"""Print the block's signal pin groups by edge, layer and span as a reStructuredText table."""
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = []
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block.split("\n")[0]:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not place:
            raise ValueError(f"{path}: pin {name} has no layer or location")
        pins.append((name, layer.group(1), int(place.group(1)), int(place.group(2))))
    return units, die, pins


INTERFACES = {
    "trk": "tracker (trk_*)",
    "res": "results (res_*)",
    "reg": "register port (reg_*)",
    "bist": "SRAM BIST (bist_*)",
    "scan": "scan (scan_*)",
    "clk": "clocks, resets, test_mode",
    "rst": "clocks, resets, test_mode",
    "test": "clocks, resets, test_mode",
}


def edge_of(x, y, die):
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    units, die, pins = read_def(args.def_path)
    if not pins:
        sys.exit("PIN TABLE FAIL: no signal pins")

    groups = {}
    for name, layer, x, y in pins:
        prefix = name.replace("\\", "").split("_")[0]
        group = INTERFACES.get(prefix, prefix)
        edge = edge_of(x, y, die)
        along = x if edge in ("north", "south") else y
        entry = groups.setdefault((edge, group), {"layers": set(), "along": [], "count": 0})
        entry["layers"].add(layer)
        entry["along"].append(along / units)
        entry["count"] += 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cell in ("edge", "pins", "count", "layers", "span (um)"):
        print(f"   {'* -' if cell == 'edge' else '  -'} {cell}")
    order = {"north": 0, "west": 1, "east": 2, "south": 3}
    for (edge, group), entry in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["along"]))):
        span = f"{min(entry['along']):.2f} to {max(entry['along']):.2f}"
        print(f"   * - {edge}")
        print(f"     - {group}")
        print(f"     - {entry['count']}")
        print(f"     - {', '.join(sorted(entry['layers']))}")
        print(f"     - {span}")


if __name__ == "__main__":
    main()
