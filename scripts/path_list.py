#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ("slack startpoint endpoint launch_clock capture_clock check launch_latency capture_latency skew arrival "
           "cells logic_cells cell_delay launch_delay net_delay worst_cell worst_master worst_delay worst_transition "
           "worst_load worst_span worst_net worst_net_delay worst_net_fanout worst_net_load start_sram_pin "
           "end_sram_pin stages").split()
NUMBERS = ("slack launch_latency capture_latency skew arrival cell_delay launch_delay net_delay worst_delay "
           "worst_transition worst_load worst_span worst_net_delay worst_net_load").split()
CAUSES = ("SRAM access", "clock", "wire", "driver", "logic depth", "none")

# RULES
SKEW = -0.2            # ns, capture tree arrival less launch, derates left out
TRANSITION = 0.6       # ns at a stage output
LOAD_PER_DRIVE = 60.0  # fF for each unit of the master's drive (_1 is one unit)
LONG_NET = 500.0       # um, half perimeter of the net's pins
NET_SHARE = 0.35       # of the data path after the launch clock
NET_DELAY = 0.3        # ns on one net
SLOW_SHARE = 0.2       # of the data path taken by slow stages together
DEPTH = 20             # logic cells, buffers and inverters not counted

RULE_TEXT = f"""Cause, the first rule that holds:
  SRAM access  the path starts or ends at a macro pin
  clock        capture clock arrival less launch clock arrival below {SKEW} ns (midpoints of early and late)
  wire         nets take over {NET_SHARE:.0%} of the data path, or one net over {NET_DELAY} ns, or slow stages
               take over {SLOW_SHARE:.0%} of it and the slowest of them drives a net over {LONG_NET:.0f} um
  driver       slow stages take over {SLOW_SHARE:.0%} of the data path and the slowest drives a shorter net
  logic depth  more than {DEPTH} logic cells (buffers and inverters not counted)
  none         none of these
A slow stage has an output transition over {TRANSITION} ns or a load over {LOAD_PER_DRIVE:.0f} fF per unit of drive
(the _N of its master). The data path runs from the launch clock pin to the endpoint. Launch and capture
latency are the late and early clock arrivals that the path uses; the skew is taken between midpoints."""


def unit(name):
    """First component of an instance name (g_bank[6].u_bank/x gives g_bank[6]); a port is "port"."""
    if "/" not in name:
        return "port"
    return name.split("/")[0].split(".")[0]


def drive(master):
    found = re.search(r"_(\d+)$", master)
    return int(found.group(1)) if found else 1


def read(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != list(COLUMNS):
            raise ValueError(f"{path}: header is not that of path_list.tcl")
        for number, line in enumerate(table, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(words)} fields, {len(COLUMNS)} expected")
            row = dict(zip(COLUMNS, words))
            try:
                for column in NUMBERS:
                    row[column] = float(row[column])
                for column in ("cells", "logic_cells", "worst_net_fanout"):
                    row[column] = int(row[column])
                row["stages"] = [stage(text) for text in row["stages"].split(" ") if text]
            except ValueError as error:
                raise ValueError(f"{path}:{number}: {error}") from None
            rows.append(row)
    if not rows:
        raise ValueError(f"{path} holds no path")
    return rows


def stage(text):
    instance, rest = text.split("=", 1)
    master, delay, transition, load, span = rest.split(":")
    return {"instance": instance, "master": master, "delay": float(delay), "transition": float(transition),
            "load": float(load), "span": float(span)}


def is_slow(item):
    return item["transition"] > TRANSITION or item["load"] > LOAD_PER_DRIVE * drive(item["master"])


def classify(row):
    """Every cause whose rule holds, in rule order; the first is the path's cause."""
    causes = []
    if row["start_sram_pin"] or row["end_sram_pin"]:
        causes.append("SRAM access")
    if row["skew"] < SKEW:
        causes.append("clock")
    data_path = row["arrival"] - row["launch_latency"]
    slow = [item for item in row["stages"] if is_slow(item)]
    slowest = max(slow, key=lambda item: item["delay"]) if slow else None
    if sum(item["delay"] for item in slow) <= SLOW_SHARE * data_path:
        slowest = None
    if (row["net_delay"] > NET_SHARE * data_path or row["worst_net_delay"] > NET_DELAY
            or (slowest and slowest["span"] > LONG_NET)):
        causes.append("wire")
    if slowest and slowest["span"] <= LONG_NET:
        causes.append("driver")
    if row["logic_cells"] > DEPTH:
        causes.append("logic depth")
    return causes or ["none"], slowest


def main():
    parser = argparse.ArgumentParser(description="Near-critical setup paths grouped by unit and by cause.")
    parser.add_argument("table", help="path table written by path_list.tcl")
    parser.add_argument("--clock", default="clk_core", help="clock whose period changes")
    parser.add_argument("--period", type=float, default=8.68, help="period of the table, ns")
    parser.add_argument("--target", type=float, default=7.8125, help="period to project to, ns")
    parser.add_argument("--detail", type=int, default=30, help="worst paths shown in full")
    arguments = parser.parse_args()

    rows = read(arguments.table)
    shift = arguments.period - arguments.target
    for row in rows:
        row["causes"], row["slowest"] = classify(row)
        row["group"] = (unit(row["startpoint"]), unit(row["endpoint"]))
        same_clock = row["launch_clock"] == row["capture_clock"] == arguments.clock
        row["target_slack"] = row["slack"] - shift if same_clock else row["slack"]

    # SUMMARY
    print(f"{len(rows)} endpoints from {arguments.table}, worst {min(row['slack'] for row in rows):+.3f} ns "
          f"at {arguments.period} ns; {arguments.clock} paths projected to {arguments.target} ns "
          f"by {-shift:+.4f} ns")
    print(RULE_TEXT)
    print()
    groups = defaultdict(list)
    for row in rows:
        groups[(row["group"], row["causes"][0])].append(row)
    units = sorted({row["group"] for row in rows}, key=lambda key: min(r["slack"] for r in rows if r["group"] == key))
    width = max(len(label(key)) for key in units)
    print(f"{'start > end':<{width}}  " + "  ".join(f"{cause:>16}" for cause in CAUSES) + f"  {'all':>16}")
    for key in units:
        cells = []
        for cause in CAUSES:
            found = groups.get((key, cause), [])
            cells.append(f"{len(found)} ({min(r['slack'] for r in found):+.3f})" if found else "-")
        mine = [row for row in rows if row["group"] == key]
        cells.append(f"{len(mine)} ({min(r['slack'] for r in mine):+.3f})")
        print(f"{label(key):<{width}}  " + "  ".join(f"{cell:>16}" for cell in cells))
    totals = []
    for cause in CAUSES:
        found = [row for row in rows if row["causes"][0] == cause]
        totals.append(f"{len(found)} ({min(r['slack'] for r in found):+.3f})" if found else "-")
    totals.append(f"{len(rows)} ({min(r['slack'] for r in rows):+.3f})")
    print(f"{'all':<{width}}  " + "  ".join(f"{cell:>16}" for cell in totals))
    print()
    failing = [row for row in rows if row["target_slack"] < 0]
    print(f"below 0 at {arguments.target} ns: {len(failing)}; below +0.2 ns: "
          f"{sum(row['target_slack'] < 0.2 for row in rows)}")
    print()

    # GROUPS
    print("Groups, worst first (count, worst slack, worst endpoint and its slowest stage):")
    for (key, cause), found in sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(found, key=lambda row: row["slack"])
        starts = len({row["startpoint"] for row in found})
        print(f"  {label(key)} / {cause}: {len(found)} endpoints from {starts} startpoints, "
              f"worst {worst['slack']:+.3f} ns ({worst['target_slack']:+.3f} at {arguments.target}), "
              f"{worst['endpoint']}; {describe_stage(worst)}")
    print()

    # WORST PATHS
    print(f"The {min(arguments.detail, len(rows))} worst paths:")
    for rank, row in enumerate(sorted(rows, key=lambda row: row["slack"])[:arguments.detail], start=1):
        extra = f" (also {', '.join(row['causes'][1:])})" if len(row["causes"]) > 1 else ""
        print(f"{rank:3d} {row['slack']:+.3f} ns ({row['target_slack']:+.3f} at {arguments.target}) "
              f"{row['startpoint']} > {row['endpoint']}")
        print(f"      cause {row['causes'][0]}{extra}; {row['cells']} cells, {row['logic_cells']} of them logic; "
              f"cells {row['cell_delay']:.3f} ns, nets {row['net_delay']:.3f} ns; clock {row['launch_latency']:.3f} "
              f"launch, {row['capture_latency']:.3f} capture, skew {row['skew']:+.3f}")
        print(f"      worst stage {row['worst_cell']} ({row['worst_master']}) {row['worst_delay']:.3f} ns, "
              f"{row['worst_transition']:.3f} ns out, {row['worst_load']:.1f} fF over {row['worst_span']:.0f} um; "
              f"worst net {row['worst_net']} {row['worst_net_delay']:.3f} ns, fanout {row['worst_net_fanout']}, "
              f"{row['worst_net_load']:.1f} fF")
        if row["start_sram_pin"] or row["end_sram_pin"]:
            print(f"      SRAM pins {row['start_sram_pin'] or '-'} > {row['end_sram_pin'] or '-'}")
    return 0


def label(key):
    start, end = key
    return start if start == end else f"{start} > {end}"


def describe_stage(row):
    item = row["slowest"]
    if not item:
        return f"{row['logic_cells']} logic cells, no slow stage"
    return (f"{item['instance']} ({item['master']}) {item['delay']:.3f} ns, {item['transition']:.3f} ns out, "
            f"{item['load']:.1f} fF over {item['span']:.0f} um")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"path_list: {error}", file=sys.stderr)
        sys.exit(1)
