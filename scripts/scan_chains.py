#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist, read_directions

CORE_CHAINS = 7
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+")
CLOCK_GATE = re.compile(r"sg13g2_(s)?lgcp_\d+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\d+")
FIRST_STAGE = re.compile(r"(sync|reset)\.stage\b")
SPARE_FLOP = re.compile(r"spare_\d+_\d+_flop")


def transparent(master):
    if BUFFER.fullmatch(master):
        return 0
    if INVERTER.fullmatch(master):
        return 1
    return None


def clock_domains(netlist, loads):
    """Clock of every flop, traced from the clock ports through buffers and clock gates."""
    domain = {}
    for clock in ("clk_core", "clk_reg"):
        frontier, seen = [netlist.resolve(clock)], set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PORT":
                    continue
                master, pins = netlist.instances[instance]
                if SCAN_FLOP.fullmatch(master) or PLAIN_FLOP.fullmatch(master):
                    if pin == "CLK":
                        domain.setdefault(instance, set()).add(clock)
                elif CLOCK_GATE.fullmatch(master) and pin == "CLK":
                    frontier.append(netlist.resolve(pins["GCLK"]))
                elif transparent(master) is not None:
                    frontier += [netlist.resolve(net) for pin, net in pins.items() if pin in ("X", "Y")]
    return domain


def follow(netlist, loads, net, index):
    """Scan inputs and the chain's own output reached from a net through buffers and inverters."""
    found, frontier, seen = [], [(net, 0)], set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance == "PORT":
                if pin == f"scan_out[{index}]":
                    found.append(("END", inverted))
                continue
            master, pins = netlist.instances[instance]
            if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                found.append((instance, inverted))
            elif transparent(master) is not None:
                frontier += [(netlist.resolve(out), inverted ^ transparent(master)) for name, out in pins.items() if name in ("X", "Y")]
    return found


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="swd")
    parser.add_argument("--plusargs", help="file for the shift bench's chain lengths")
    parser.add_argument("--spare-flops", type=int, default=55, help="spare flops expected, one in each cluster")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"SCAN CHAINS FAIL: cannot read the netlist ({error})")
        return 1
    loads = netlist.loads(read_directions())
    domain = clock_domains(netlist, loads)
    # Spare flops are tied off and stay off the chains until an ECO uses them.
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.fullmatch(master)}
    spare_flops = sorted(name for name in scan_flops if SPARE_FLOP.fullmatch(name))
    flops = scan_flops - set(spare_flops)
    plain_flops = sorted(name for name, (master, _) in netlist.instances.items() if PLAIN_FLOP.fullmatch(master))
    faults = []

    # CHAINS
    chained, lengths, inversions = {}, [], []
    for index in range(CORE_CHAINS + 1):
        clock = "clk_reg" if index == CORE_CHAINS else "clk_core"
        net, inverted, chain = netlist.resolve(f"scan_in[{index}]"), 0, []
        while True:
            found = follow(netlist, loads, net, index)
            if len(found) != 1:
                what = "ends nowhere" if not found else "forks to " + ", ".join(name for name, _ in found[:3])
                faults.append(f"chain {index} {what} after {len(chain)} flops")
                break
            instance, flip = found[0]
            inverted ^= flip
            if instance == "END":
                break
            if instance in chained:
                faults.append(f"chain {index} reaches {instance} of chain {chained[instance]}")
                break
            chained[instance] = index
            chain.append(instance)
            net = netlist.resolve(netlist.instances[instance][1].get("Q", ""))
        clocks = set().union(*(domain.get(flop, {"none"}) for flop in chain)) if chain else set()
        if chain and clocks != {clock}:
            faults.append(f"chain {index} clocked by {' '.join(sorted(clocks))}, not {clock} alone")
        if chain and FIRST_STAGE.search(chain[-1]):
            faults.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        lengths.append(len(chain))
        inversions.append(inverted)
        print(f"chain {index}: {len(chain)} flops on {clock}{', inverted' if inverted else ''}"
              + (f", {chain[0]} to {chain[-1]}" if chain else ""))

    # COVERAGE
    left = sorted(flops - set(chained))
    if left:
        faults.append(f"{len(left)} scan flops on no chain, {' '.join(left[:3])}")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, {' '.join(plain_flops[:3])}")

    # SPARE FLOPS
    spliced = [name for name in spare_flops if name in chained]
    print(f"spare flops: {len(spare_flops)} of {args.spare_flops}, on a chain: {' '.join(spliced[:3]) or 'none'}")
    if spliced:
        faults.append(f"{len(spliced)} spare flops on chains, {' '.join(spliced[:3])}")
    if len(spare_flops) != args.spare_flops:
        faults.append(f"{len(spare_flops)} spare flops, not {args.spare_flops}")

    for fault in faults:
        print(f"fault: {fault}")

    if args.plusargs:
        with open(args.plusargs, "w") as file:
            file.write(" ".join(f"+length{i}={n} +invert{i}={v}" for i, (n, v) in enumerate(zip(lengths, inversions))) + "\n")
    verdict = "FAIL" if faults or not flops else "PASS"
    print(f"SCAN CHAINS {verdict}: {len(set(chained) & flops)} of {len(flops)} scan flops on {CORE_CHAINS + 1} chains, "
          f"lengths {' '.join(map(str, lengths))}, {len(spare_flops) - len(spliced)} spare flops off the chains")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
