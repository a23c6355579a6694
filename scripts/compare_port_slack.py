#!/usr/bin/env python3
import argparse
import os
import sys


def is_port(name):
    return "/" not in name


def read_table(path):
    """({(side, endpoint): (startpoint, slack)}, {(port, side): slack or None}) from a port timing table."""
    ends, ports = {}, {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "end":
            ends[(words[1], words[2])] = (words[3], float(words[4]))
        elif words[0] == "port":
            ports[(words[1], words[3])] = None if words[4] == "none" else float(words[4])
    if not ports:
        raise ValueError(f"{path} holds no port rows")
    return ends, ports


def read_signoff(path):
    """{(side, endpoint): [(startpoint, slack), ...]} of every endpoint in sign-off's timing table.

    An endpoint can have one row for each group of paths, such as a path under a reset bound
    beside a plain clock path, so every row is kept."""
    ends = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack":
            ends.setdefault((words[1], words[5]), []).append((words[6], float(words[4])))
    if not ends:
        raise ValueError(f"{path} holds no slack rows")
    return ends


def main():
    parser = argparse.ArgumentParser(description="Port slack under the stand-alone constraints against sign-off's and against a session of the original constraints.")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder")
    parser.add_argument("--work", required=True, help="folder of check_MODE_CORNER.tsv and reference_MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow=slow_1p08V_125C", "fast=fast_1p32V_m40C"])
    parser.add_argument("--tolerance", type=float, default=0.010)
    args = parser.parse_args()

    failed = 0
    for mode in args.modes:
        for item in args.corners:
            corner, folder = item.split("=", 1)
            label = f"{mode} {corner}"
            try:
                check_ends, check_ports = read_table(os.path.join(args.work, f"check_{mode}_{corner}.tsv"))
                _, reference_ports = read_table(os.path.join(args.work, f"reference_{mode}_{corner}.tsv"))
                signoff = read_signoff(os.path.join(args.signoff, mode, folder, "sta.tsv"))
            except (OSError, ValueError, IndexError) as error:
                print(f"FAIL {label}: {error}")
                failed += 1
                continue

            # AGAINST SIGN-OFF
            # Sign-off lists each endpoint's worst path: at output ports that is the port's own
            # slack, at inputs it is every endpoint whose worst path starts at the port.
            problems, worst, compared = [], 0.0, 0
            wanted = {key for key, rows in signoff.items() if is_port(key[1]) or any(is_port(start) for start, _ in rows)}
            for key in sorted(wanted | set(check_ends)):
                if key not in check_ends or key not in signoff:
                    problems.append(f"{key[0]} {key[1]}: {'not timed here' if key not in check_ends else 'not in sign-off'}")
                    continue
                # The row of the same startpoint, or else the endpoint's worst.
                rows = signoff[key]
                same = [slack for start, slack in rows if start == check_ends[key][0]]
                theirs = same[0] if same else min(slack for _, slack in rows)
                difference = check_ends[key][1] - theirs
                compared += 1
                worst = max(worst, abs(difference))
                if abs(difference) > args.tolerance:
                    problems.append(f"{key[0]} {key[1]} from {check_ends[key][0]}: {check_ends[key][1]:.4f} against {theirs:.4f}")
            verdict = "FAIL" if problems else "PASS"
            print(f"{verdict} {label} against sign-off: {compared} port paths, largest difference {worst * 1000:.1f} ps")
            for problem in problems[:10]:
                print(f"    {problem}")
            failed += bool(problems)

            # AGAINST THE ORIGINAL CONSTRAINTS
            problems, worst, compared = [], 0.0, 0
            for key in sorted(set(check_ports) | set(reference_ports)):
                ours, theirs = check_ports.get(key, "missing"), reference_ports.get(key, "missing")
                if ours is None and theirs is None:
                    continue
                if not isinstance(ours, float) or not isinstance(theirs, float):
                    problems.append(f"{key[0]} {key[1]}: {ours} against {theirs}")
                    continue
                compared += 1
                worst = max(worst, abs(ours - theirs))
                if abs(ours - theirs) > args.tolerance:
                    problems.append(f"{key[0]} {key[1]}: {ours:.4f} against {theirs:.4f}")
            verdict = "FAIL" if problems else "PASS"
            print(f"{verdict} {label} against the original constraints: {compared} port slacks, largest difference {worst * 1000:.1f} ps")
            for problem in problems[:10]:
                print(f"    {problem}")
            failed += bool(problems)

    print(f"SDC CHECK {'FAIL' if failed else 'PASS'}: {failed} comparisons failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
