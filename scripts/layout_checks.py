#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# The floorplan check's readers are reused. Its folder is frozen, so no bytecode is written there.
FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
sys.path.insert(0, FLOW)
sys.dont_write_bytecode = True
import check_floorplan as floorplan  # noqa: E402

FILLER = re.compile(r"sg13g2_(fill|decap)_\d+")

# The floorplan check's utilization window belongs to the placed design, the pins and wires to
# the routed one. The spare and revision cells are judged as the routed design leaves them.
ITEMS = [("utilization", "placed"), ("pin sides", "final"), ("routing layers", "final"),
         ("spare cells", "final"), ("spare ties", "final"), ("tie fanout", "final"), ("spare outputs", "final"),
         ("spare keep-outs", "final"), ("spare reach", "final"), ("revision cells", "final")]

# An ECO's spares no longer sit on their ties, so the floorplan check sees these two items on a
# copy without them, and the used spares are judged here.
USED_ITEMS = ("spare ties", "spare outputs")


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


def floorplan_check(def_path, config, package=None):
    command = [sys.executable, os.path.join(FLOW, "check_floorplan.py"), "--def", def_path, "--config", config]
    if package:
        command += ["--package", package]
    run = subprocess.run(command, capture_output=True, text=True)
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) ([^:]+): (.*)", line)
        if match:
            results[match[2]] = (match[1], match[3])
    if not results:
        print(run.stdout[-2000:] + run.stderr[-2000:])
    return results


# SPARES IN USE
def spare_use(def_path):
    """Spare gates of a routed design, those in use, and the faults of the used ones by item.

    A gate is in use when an input is off its own cluster's tie nets or its output reaches
    another pin. A used gate takes each input from its cluster's ties or from a net with one
    driver that is not a tie cell, and drives at least one load from an output of its own."""
    design = floorplan.read_def(def_path)
    text = open(def_path).read()
    start = text.index("\nPINS ")
    ports = dict(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)",
                            text[start:text.index("\nEND PINS", start)], re.M))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                            floorplan.SRAM + ".lef")
    _, _, directions = floorplan.read_lef([os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef])
    components = design["components"]
    nets = {net: [terminal for terminal in terminals if terminal[0] != "+layers"] for net, terminals in design["nets"].items()}
    pins_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            pins_of.setdefault(terminal, []).append(net)

    def master_of(instance):
        return components.get(instance, ("",))[0]

    def direction(terminal):
        instance, pin = terminal
        if instance == "PIN":
            return {"INPUT": "output", "OUTPUT": "input"}.get(ports.get(pin))
        return directions.get(master_of(instance), {}).get(pin)

    def drivers(net):
        return [terminal for terminal in nets.get(net, []) if direction(terminal) == "output"]

    def is_tie(terminal):
        return floorplan.TIE_OUTPUT.get(master_of(terminal[0])) == terminal[1]

    # Tie nets of each cluster
    cluster_ties = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            match = floorplan.SPARE.match(instance)
            if match and is_tie((instance, pin)) and instance.startswith(match[1] + "_tie_"):
                cluster_ties.setdefault(match[1], set()).add(net)

    gates = sorted(name for name, (master, _, _) in components.items()
                   if floorplan.SPARE.match(name) and master not in floorplan.TIE_OUTPUT)
    used, faults, counts = [], {item: [] for item in USED_ITEMS}, {"driven": 0, "tied": 0, "outputs": 0, "loaded": 0}
    for name in gates:
        master, prefix = master_of(name), floorplan.SPARE.match(name)[1]
        ties = cluster_ties.get(prefix, set())
        inputs = [pin for pin, way in directions.get(master, {}).items() if way == "input"]
        outputs = [pin for pin, way in directions.get(master, {}).items() if way == "output"]
        off_ties = [pin for pin in inputs if len(pins_of.get((name, pin), [])) != 1 or pins_of[(name, pin)][0] not in ties]
        connected = [pin for pin in outputs
                     if any(terminal != (name, pin) for net in pins_of.get((name, pin), []) for terminal in nets[net])]
        if not off_ties and not connected:
            continue
        used.append(name)

        for pin in inputs:
            on = pins_of.get((name, pin), [])
            sources = drivers(on[0]) if len(on) == 1 else []
            if len(on) == 1 and on[0] in ties:
                counts["tied"] += 1
            elif len(sources) == 1 and not is_tie(sources[0]):
                counts["driven"] += 1
            else:
                held = "no net" if not on else " ".join(on) if len(on) > 1 else (
                    f"{on[0]}, a tie net of {sources[0][0]}" if len(sources) == 1 else f"{on[0]}, {len(sources)} drivers")
                faults["spare ties"].append(f"{name}/{pin} on {held}")
        for pin in outputs:
            counts["outputs"] += 1
            on = pins_of.get((name, pin), [])
            loads = [terminal for net in on for terminal in nets[net] if terminal != (name, pin)
                     and direction(terminal) == "input" and not floorplan.DIODE.fullmatch(master_of(terminal[0]))]
            others = [terminal for net in on for terminal in drivers(net) if terminal != (name, pin)]
            if loads and len(on) == 1 and not others:
                counts["loaded"] += 1
            else:
                faults["spare outputs"].append(f"{name}/{pin} " + ("open" if not loads else f"on {len(on)} nets" if len(on) != 1
                                                                    else f"against {others[0][0]}/{others[0][1]}"))
    return gates, used, faults, counts


def without_instances(source, target, names):
    """A copy of the DEF without the named cells and their pins on the nets."""
    text = open(source).read()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    kept = [entry for entry in re.findall(r"\s*-.*?;\n", match[1], re.S) if entry.split()[1] not in names]
    text = text[:match.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + text[match.end(1):]
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    pattern = re.compile(r"\(\s*(?:" + "|".join(re.escape(name) for name in names) + r")\s+\S+\s*\)\s*")
    with open(target, "w") as file:
        file.write(text[:start] + pattern.sub("", text[start:end]) + text[end:])


def main():
    parser = argparse.ArgumentParser(
        description="Utilization, pin sides, routing layers, spare and revision cells, by the floorplan check.")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--package", help="RTL package with the revision field, the floorplan check's own if not given")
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

    results = {"placed": floorplan_check(args.placed, args.config, args.package),
               "final": floorplan_check(copy, args.config, args.package)}

    # USED SPARES
    # The free spares are judged by the floorplan check on a copy without the used ones, which
    # keeps its rules whole. The other spare items take the whole design.
    try:
        gates, used, faults, counts = spare_use(copy)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"LAYOUT CHECK FAIL: spare cells not read ({error!r})")
        return 1
    print(f"spares: {len(gates) - len(used)} free, {len(used)} used ({', '.join(used) or 'none'})")
    if used:
        free_copy = os.path.join(args.work, "free_spares.def")
        without_instances(copy, free_copy, set(used))
        free = floorplan_check(free_copy, args.config, args.package)
        used_detail = {
            "spare ties": f"{counts['driven']} inputs on driven nets and {counts['tied']} on their cluster's ties",
            "spare outputs": f"{counts['loaded']} of {counts['outputs']} outputs driving loads"}
        for item in USED_ITEMS:
            verdict, detail = free.get(item, ("FAIL", "not reported by the floorplan check"))
            passed = verdict == "PASS" and not faults[item]
            results["final"][item] = ("PASS" if passed else "FAIL", f"free, {detail}; used, {used_detail[item]}, "
                                                                   f"wrong {faults[item][:3] or 'none'}")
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
