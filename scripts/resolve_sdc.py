#!/usr/bin/env python3
import argparse
import re
import sys

SIGNOFF_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
AT_MEAN = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
MARK = "\0arrivals"
LEFT_OVER = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_tree_built|/signoff/")


def read_arrivals(path):
    """{clock: (mean, {pin: arrival})} from a port timing table."""
    sinks, means = {}, {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "sink":
            sinks.setdefault(words[1], {})[words[2]] = float(words[3])
        elif words[0] == "mean":
            means[words[1]] = float(words[2])
    if not means:
        raise ValueError(f"{path} holds no clock arrivals")
    return {clock: (means[clock], sinks.get(clock, {})) for clock in means}


def nearest(clock, arrivals):
    """The register nearest the mean at one corner, as sign-off's at_mean_arrival picks it."""
    mean, pins = arrivals[clock]
    return min(sorted(pins), key=lambda pin: abs(pins[pin] - mean))


def reference_register(clock, corners):
    """A register that runs the same time ahead of each corner's nearest register, and that time."""
    targets = {corner: arrivals[clock][1][nearest(clock, arrivals)] for corner, arrivals in corners.items()}
    pins = set.intersection(*(set(arrivals[clock][1]) for arrivals in corners.values()))
    if not pins:
        raise ValueError(f"no register of {clock} is measured at every corner")
    ranked = []
    for pin in sorted(pins):
        offsets = [targets[corner] - arrivals[clock][1][pin] for corner, arrivals in corners.items()]
        ranked.append((round(max(offsets) - min(offsets), 4), round(max(abs(offset) for offset in offsets), 4), pin, offsets))
    spread, _, pin, offsets = min(ranked)
    return pin, sum(offsets) / len(offsets), spread, targets


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints without sign-off's sdc.tcl, from clock arrivals measured on the layout.")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=TABLE")
    parser.add_argument("--numbers", metavar="CORNER", help="write that corner's mean arrival into the delays instead")
    parser.add_argument("--no-drivers", action="store_true", help="leave out set_driving_cell")
    parser.add_argument("--stamp", action="append", default=[], help="a line for the file's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = {}
    for item in args.arrivals:
        corner, path = item.split("=", 1)
        corners[corner] = read_arrivals(path)

    lines = open(args.sdc).read().splitlines()
    budgets = {}
    body = []
    for line in lines:
        if SIGNOFF_SOURCE.match(line):
            continue
        match = AT_MEAN.match(line)
        if match:
            if not budgets:
                body.append(MARK)
            budgets[match[1]] = match[2]
            continue
        body.append(line)
    if not budgets:
        raise ValueError(f"{args.sdc} takes no clock arrival from sign-off's sdc.tcl")

    # REFERENCE REGISTERS
    # No register sits at the mean at every corner, so the budgets count from one that runs a fixed
    # time ahead of it at each, and the delays carry that time.
    chosen = {}
    notes = []
    for variable, clock in budgets.items():
        pin, offset, spread, targets = reference_register(clock, corners)
        chosen[variable] = (clock, pin, offset)
        means = ", ".join(f"{corners[corner][clock][0]:.4f} ns {corner}" for corner in corners)
        at_target = ", ".join(f"{targets[corner]:.4f} ns {corner}" for corner in corners)
        at_pin = ", ".join(f"{corners[corner][clock][1][pin]:.4f} ns {corner}" for corner in corners)
        notes += [f"# {clock}: mean arrival {means}; sign-off counts from the register nearest it ({at_target}).",
                  f"# The budgets count from {pin} ({at_pin}), which is {abs(offset) * 1000:.1f} ps",
                  f"# {'earlier' if offset >= 0 else 'later'} at both corners (within {spread * 500:.1f} ps), so input delays carry "
                  f"{offset * 1000:+.1f} ps and output delays {-offset * 1000:+.1f} ps."]

    # SUBSTITUTION
    out = []
    clocks_done = False
    last_clock = max(index for index, line in enumerate(body) if line.startswith("create_clock"))
    for index, line in enumerate(body):
        if line == MARK and args.numbers:
            out += [f"# Delays hold the {args.numbers} corner's mean arrival: {', '.join(f'{clock} {corners[args.numbers][clock][0]:.4f} ns' for clock in budgets.values())}."]
            continue
        if line == MARK:
            out += ["# The tree's latency differs between the corners, so one number cannot serve both. Each",
                    "# budget counts from a register's clock pin, whose arrival the timer finds at each corner."] + notes
            continue
        for variable, (clock, pin, offset) in chosen.items():
            # A later arrival delays an input's data and brings an output's required time forward.
            sign = -1 if line.startswith("set_output_delay") else 1
            if args.numbers:
                shift, reference = corners[args.numbers][clock][0], ""
            else:
                shift, reference = offset, f" -reference_pin [get_pins {{{pin}}}]"
            line = re.sub(r"\{\*\}\$" + variable + r"\s+-(max|min)\s+([-\d.]+)",
                          lambda match: f"-clock {clock}{reference} -{match[1]} {float(match[2]) + sign * shift:.4f}", line)
        if args.no_drivers and line.startswith("set_driving_cell"):
            continue
        if LEFT_OVER.search(line):
            raise ValueError(f"{args.sdc}: line still needs sign-off's sdc.tcl: {line.strip()}")
        if re.search(r"\$(" + "|".join(budgets) + r")\b", line):
            raise ValueError(f"{args.sdc}: unresolved budget variable: {line.strip()}")
        out.append(line)
        if index == last_clock and not clocks_done:
            out.append("set_propagated_clock [all_clocks]")
            clocks_done = True

    header = [f"# Generated by scripts/resolve_sdc.py from {args.sdc}. Do not edit."] + [f"# {line}" for line in args.stamp]
    with open(args.out, "w") as file:
        file.write("\n".join(header + out) + "\n")
    for variable, (clock, pin, offset) in chosen.items():
        print(f"RESOLVED {clock}: {pin} {offset * 1000:+.1f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"RESOLVE FAIL: {error}")
        sys.exit(1)
