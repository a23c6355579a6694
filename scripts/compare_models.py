#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

GROUPS = [("tracker", r"trk_"), ("results", r"res_"), ("register port", r"reg_"), ("BIST", r"bist_"),
          ("scan", r"scan_|test_mode"), ("resets", r"rst_"), ("clocks", r"clk_")]

# Input ports give setup and hold slack, outputs their latest and earliest data arrival, which is
# the clock-to-output delay on top of the clock edge.
KINDS = {("input", "max"): "setup", ("input", "min"): "hold",
         ("output", "max"): "clock-to-output max", ("output", "min"): "clock-to-output min"}


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def ports_of(netlist, top):
    """[(direction, range or '', name)] of the top module's port declarations."""
    text = open(netlist).read()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"{netlist} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        found += [(direction, (width or "").strip(), name.strip()) for name in names.split(",")]
    if not found:
        raise ValueError(f"{netlist}: module {top} has no ports")
    return found


def write_wrapper(netlist, top, out):
    ports = ports_of(netlist, top)
    lines = [f"module {top}_chip ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")


def read_known(path):
    """[(port pattern, check, bound in ns, reason)] of the differences that the model cannot avoid."""
    known = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        port, check, bound, reason = line.rstrip("\n").split("\t")
        known.append((port, check, float(bound) / 1000, reason))
    return known


def read_ports(path):
    """{(port, direction, side): (slack, arrival)}; None where no path is timed."""
    found = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "port":
            found[(words[1], words[2], words[3])] = None if words[4] == "none" else (float(words[4]), float(words[5]))
    if not found:
        raise ValueError(f"{path} holds no port rows")
    return found


def compare(args):
    failed = 0
    table = []
    known = read_known(args.known) if args.known else []
    for corner in args.corners:
        try:
            flat = read_ports(os.path.join(args.work, f"flat_{corner}.tsv"))
            model = read_ports(os.path.join(args.work, f"model_{corner}.tsv"))
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL {corner}: {error}")
            failed += 1
            continue
        worst = {}
        outside = []
        for key in sorted(set(flat) | set(model)):
            port, direction, side = key
            kind = KINDS[(direction, side)]
            group = group_of(port)
            ours, theirs = model.get(key, "missing"), flat.get(key, "missing")
            if ours is None and theirs is None:
                continue
            if not isinstance(ours, tuple) or not isinstance(theirs, tuple):
                outside.append(f"{corner} {group} {port} {kind}: model {ours}, flat {theirs}")
                worst.setdefault((group, kind), [0.0, port, 0])[2] += 1
                continue
            # For outputs the arrival is compared; for inputs the slack.
            difference = (ours[1] - theirs[1]) if direction == "output" else (ours[0] - theirs[0])
            entry = worst.setdefault((group, kind), [0.0, port, 0])
            if abs(difference) > abs(entry[0]):
                entry[0], entry[1] = difference, port
            if abs(difference) > args.tolerance:
                entry[2] += 1
                reasons = [(bound, reason) for pattern, check, bound, reason in known
                           if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) and check == kind]
                if reasons and abs(difference) <= reasons[0][0]:
                    print(f"KNOWN {corner} {group} {port} {kind}: model {difference * 1000:+.1f} ps against flat, "
                          f"within {reasons[0][0] * 1000:.0f} ps: {reasons[0][1]}")
                else:
                    outside.append(f"{corner} {group} {port} {kind}: model {difference * 1000:+.1f} ps against flat")
        for (group, kind), (difference, port, count) in sorted(worst.items()):
            table.append((corner, group, kind, difference, port, count))
        failed += len(outside)
        for line in outside:
            print(f"OUTSIDE {line}")

    print(f"{'corner':6} {'group':14} {'check':20} {'worst (ps)':>10}  {'port':22} outside")
    for corner, group, kind, difference, port, count in table:
        print(f"{corner:6} {group:14} {kind:20} {difference * 1000:+10.1f}  {port:22} {count}")
    print(f"MODEL CHECK {'FAIL' if failed else 'PASS'}: {failed} arcs outside {args.tolerance * 1000:.0f} ps and not listed as known")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Timing models against flat timing of the block, port group by port group.")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a top that holds the block as one cell")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", default="swd")
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--work", required=True, help="folder of flat_CORNER.tsv and model_CORNER.tsv")
    check.add_argument("--corners", nargs="+", default=["slow", "fast"])
    check.add_argument("--tolerance", type=float, default=0.010)
    check.add_argument("--known", help="differences that the model cannot avoid, with their bounds")
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.netlist, args.top, args.out)
            return 0
        return compare(args)
    except (OSError, ValueError) as error:
        print(f"MODEL CHECK FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
