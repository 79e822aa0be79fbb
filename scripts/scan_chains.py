#!/usr/bin/env python3
# Scan chains of a netlist, as plusargs for tb/imc_scan_tb.sv

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from share_checks import BUFFER, FLOP, INVERTER, flop_domains, load  # noqa: E402

CORE_CHAINS = 8
CHAIN_DOMAINS = {**{index: "core_clk" for index in range(CORE_CHAINS)}, 8: "dfe_clk", 9: "ring_clk"}


def expected_lengths(traced):
    # Chains 0 to 7 share the core_clk flops evenly in order, and 8 and 9 take all of their domain.
    counts = {}
    for name, (domain, _) in traced.items():
        counts[domain] = counts.get(domain, 0) + 1
    core = counts.get("core_clk", 0)
    lengths = {index: (index + 1) * core // CORE_CHAINS - index * core // CORE_CHAINS for index in range(CORE_CHAINS)}
    lengths[8] = counts.get("dfe_clk", 0)
    lengths[9] = counts.get("ring_clk", 0)
    return lengths


def trace_chain(netlist, index):
    # Walk back from scan_out[i] to a scan input
    # Collect the flops in shift order, the inversions and the start.
    net = f"scan_out[{index}]"
    flops, inversions, seen = [], 0, set()
    for _ in range(100000):
        net = netlist.resolve(net)
        if net in netlist.inputs:
            return list(reversed(flops)), inversions, net
        if net not in netlist.driver or net in seen:
            return list(reversed(flops)), inversions, f"broken at {net}"
        seen.add(net)
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        if FLOP.match(master):
            flops.append(name)
            inversions += pin == "QN"
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A")
        else:
            return list(reversed(flops)), inversions, f"stopped at {name} ({master})"
        if net is None:
            return list(reversed(flops)), inversions, f"no scan input on {name}"
    return list(reversed(flops)), inversions, "too long"


def swap_scan_inputs(path, netlist, chains, into):
    # Trade the scan inputs of the middle flops of chains 2 and 5
    first = chains[2][0][len(chains[2][0]) // 2]
    second = chains[5][0][len(chains[5][0]) // 2]
    with open(path) as handle:
        text = handle.read()
    nets = {name: netlist.cells[name][1]["SI"] for name in (first, second)}
    for name, other in ((first, second), (second, first)):
        escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name + " "
        start = text.index(escaped)
        end = text.index(";", start)
        instance = text[start:end]
        pattern = re.compile(r"\.SI\(\s*\\?" + re.escape(nets[name]) + r"\s*\)")
        if not pattern.search(instance):
            raise SystemExit(f"FAIL cannot find the scan input of {name}")
        net = nets[other]
        written = ("\\" + net + " ") if re.search(r"[^\w\[\]]", net) else net
        text = text[:start] + pattern.sub(lambda _: f".SI({written})", instance, count=1) + text[end:]
    with open(into, "w") as handle:
        handle.write(text)
    print(f"scan: {into}: {first} (chain 2) and {second} (chain 5) trade scan inputs")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plusargs", help="write the testbench's plusargs here")
    parser.add_argument("--swap-into", help="write a copy with two chains broken into this file")
    args = parser.parse_args()

    netlist = load(args.netlist)
    traced, lost = flop_domains(netlist)
    expected = expected_lengths(traced)
    scan_flops = {name for name, (master, _) in netlist.cells.items() if FLOP.match(master)}
    problems = [f"{len(lost)} flops reach no clock mux"] if lost else []

    # Trace each chain and compare it with its domain
    chains = {}
    covered = {}
    for index in sorted(CHAIN_DOMAINS):
        flops, inversions, start = trace_chain(netlist, index)
        chains[index] = (flops, inversions, start)
        domains = {traced[name][0] for name in flops if name in traced}
        print(f"scan: chain {index}: {len(flops)} flops from {start}, {inversions} inversions, "
              f"domains {', '.join(sorted(domains)) or 'none'}, {expected[index]} expected")
        if start != f"scan_in[{index}]":
            problems.append(f"chain {index} starts at {start}")
        if domains != {CHAIN_DOMAINS[index]}:
            problems.append(f"chain {index} holds flops of {sorted(domains)}")
        if len(flops) != expected[index]:
            problems.append(f"chain {index} holds {len(flops)} flops, {expected[index]} expected")
        for name in flops:
            covered[name] = covered.get(name, 0) + 1
    missing = scan_flops - set(covered)
    repeated = [name for name, count in covered.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} flops on no chain, for example {sorted(missing)[:3]}")
    if repeated:
        problems.append(f"{len(repeated)} flops on two chains")

    if args.swap_into:
        swap_scan_inputs(args.netlist, netlist, chains, args.swap_into)
        return 0

    # Lengths for the shift are the expected ones, so that a broken chain fails in the simulator too
    if args.plusargs:
        words = []
        for index in sorted(CHAIN_DOMAINS):
            flops, inversions, start = chains[index]
            qn_flops = sum(netlist.cells[name][1].get("QN") is not None for name in flops)
            inverters = inversions - qn_flops
            invert = (expected[index] + inverters) % 2
            words += [f"+length{index}={expected[index]}", f"+invert{index}={invert}"]
        with open(args.plusargs, "w") as handle:
            handle.write(" ".join(words) + "\n")
        print(f"scan: plusargs written to {args.plusargs}")

    for problem in problems:
        print(f"FAIL scan chain structure: {problem}")
    if problems:
        return 1
    print(f"PASS scan chain structure: {len(covered)} flops on 10 chains, each on its own domain (limit all flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
