#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

FILLER = re.compile(r"sg13g2_(fill|decap)_\d+")

# The floorplan check's utilization window belongs to the placed design, the pins and wires to
# the routed one. The spare and revision cells are judged as the routed design leaves them.
ITEMS = [("utilization", "placed"), ("pin sides", "final"), ("routing layers", "final"),
         ("spare cells", "final"), ("spare ties", "final"), ("tie fanout", "final"), ("spare outputs", "final"),
         ("spare keep-outs", "final"), ("spare reach", "final"), ("revision cells", "final")]


def without_filler(source, target):
    """A copy of the DEF without filler and decap cells, which the utilization target leaves out."""
    text = open(source).read()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{source}: no COMPONENTS section")
    kept, dropped = [], 0
    for entry in re.findall(r"\s*-.*?;\n", match[1], re.S):
        if FILLER.fullmatch(entry.split()[2]):
            dropped += 1
        else:
            kept.append(entry)
    body = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
    with open(target, "w") as file:
        file.write(text[:match.start()] + body + text[match.end(1):])
    return dropped


def floorplan_check(def_path, config):
    run = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "check_floorplan.py"),
                          "--def", def_path, "--config", config], capture_output=True, text=True)
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) ([^:]+): (.*)", line)
        if match:
            results[match[2]] = (match[1], match[3])
    if not results:
        print(run.stdout[-2000:] + run.stderr[-2000:])
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Utilization, pin sides, routing layers, spare and revision cells, by the floorplan check.")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    copy = os.path.join(args.work, "without_filler.def")
    try:
        if not os.path.isfile(args.placed):
            raise OSError(f"no placed design at {args.placed}")
        dropped = without_filler(args.def_path, copy)
    except (OSError, ValueError) as error:
        print(f"LAYOUT CHECK FAIL: {error}")
        return 1
    print(f"{dropped} filler and decap cells left out of the routed design")

    results = {"placed": floorplan_check(args.placed, args.config), "final": floorplan_check(copy, args.config)}
    failed = 0
    for item, stage in ITEMS:
        verdict, detail = results[stage].get(item, ("FAIL", "not reported by the floorplan check"))
        print(f"{verdict} {item} ({stage}): {detail}")
        failed += verdict != "PASS"
    if "utilization" in results["final"]:
        print(f"note: routed utilization {results['final']['utilization'][1].split(' (')[0]}")
    print(f"LAYOUT CHECK {'FAIL' if failed else 'PASS'}: {len(ITEMS) - failed} of {len(ITEMS)} items")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
