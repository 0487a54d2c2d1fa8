#!/usr/bin/env python3
"""Stitched netlists with faulty scan links, for the scan shift check."""

import argparse
import re
import sys


def fail(message):
    print(f"scan_faults: {message}", file=sys.stderr)
    sys.exit(1)


# Chains as lists of (flop name in the netlist, line as the stitcher wrote it)
def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path} line {number}: expected chain, step and flop")
            chains.setdefault(int(fields[0]), []).append((re.sub(r"\\(.)", r"\1", fields[2]), fields[2]))
    return chains


def write_chains(path, chains):
    with open(path, "w") as handle:
        for chain in sorted(chains):
            for step, (_, written) in enumerate(chains[chain]):
                handle.write(f"{chain} {step} {written}\n")


# The span of one instance's connections and of one pin's net within them
def pin_span(netlist, flop, pin_name="SI"):
    pattern = re.compile(r"(?:\\" + re.escape(flop) + r"\s|\b" + re.escape(flop) + r")\s*\(")
    found = [match for match in pattern.finditer(netlist)]
    if len(found) != 1:
        fail(f"flop {flop} found {len(found)} times in the netlist")
    end = netlist.index(");", found[0].end())
    pin = re.compile(r"\." + pin_name + r"\(\s*([^()]*?)\s*\)").search(netlist, found[0].end(), end)
    if not pin:
        fail(f"flop {flop} has no {pin_name} connection")
    return pin.start(1), pin.end(1)


def scan_input(netlist, flop):
    return pin_span(netlist, flop)


def replace_spans(text, changes):
    for (start, end), value in sorted(changes, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--crossed", required=True, help="output: chains 2 and 9 swap their links at mid-length")
    parser.add_argument("--broken", required=True, help="output: chain 5 loses one link")
    parser.add_argument("--unchained", required=True, help="output: chain 5 passes by its step 200")
    parser.add_argument("--unchained-chains", required=True, help="output: the chain list without that flop")
    parser.add_argument("--spare-stitched", help="output: a spare flop ahead of chain 3's step 100")
    parser.add_argument("--spare-listed-chains", help="output: the chain list with that spare flop in it")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist = handle.read()
    chains = read_chains(arguments.chains)
    for chain in (2, 5, 9):
        if len(chains.get(chain, [])) < 200:
            fail(f"chain {chain} is too short for the faults")

    # Links crossed at the same step, so that both chains keep their lengths
    step = min(len(chains[2]), len(chains[9])) // 2
    first = scan_input(netlist, chains[2][step][0])
    second = scan_input(netlist, chains[9][step][0])
    crossed = replace_spans(netlist, [(first, netlist[slice(*second)]), (second, netlist[slice(*first)])])
    with open(arguments.crossed, "w") as handle:
        handle.write(crossed)
    print(f"crossed: chain 2 step {step} and chain 9 step {step} swap their scan inputs")

    cut = scan_input(netlist, chains[5][100][0])
    with open(arguments.broken, "w") as handle:
        handle.write(replace_spans(netlist, [(cut, "")]))
    print("broken: chain 5 step 100 has its scan input open")

    # A design flop off every chain with SI and SE tied low, as a spare's
    # look, and a chain list that agrees with it
    lost, written = chains[5][200]
    lost_input = scan_input(netlist, lost)
    lost_enable = pin_span(netlist, lost, "SE")
    follower = scan_input(netlist, chains[5][201][0])
    unchained = replace_spans(netlist, [(follower, netlist[slice(*lost_input)]), (lost_input, "1'b0"),
                                        (lost_enable, "1'b0")])
    with open(arguments.unchained, "w") as handle:
        handle.write(unchained)
    chains[5].pop(200)
    write_chains(arguments.unchained_chains, chains)
    chains[5].insert(200, (lost, written))
    print(f"unchained: {written} on no chain, SI and SE tied low, and left out of the chain list")

    if not arguments.spare_stitched:
        return

    # A spare flop ahead of step 100 of chain 3, its SE still tied
    spares = re.findall(r"^\s*SDF\S*\s+(spare_\S+_g\d+_flop\d+)\s*\(", netlist, re.M)
    if not spares:
        fail("no spare flop in the netlist")
    spare = spares[0]
    step_flop = chains[3][100][0]
    spare_input = pin_span(netlist, spare)
    step_input = scan_input(netlist, step_flop)
    spare_end = netlist.index(");", spare_input[1])
    link = "spare_stitch_link"
    stitched = replace_spans(netlist, [(spare_input, netlist[slice(*step_input)]), (step_input, link),
                                       ((spare_end, spare_end), f",\n    .QN({link})")])
    declaration = re.search(r"^\s*wire\s", stitched, re.M)
    if not declaration:
        fail("no wire declaration in the netlist")
    stitched = stitched[:declaration.start()] + f" wire {link};\n" + stitched[declaration.start():]
    with open(arguments.spare_stitched, "w") as handle:
        handle.write(stitched)
    print(f"spare_stitched: {spare} ahead of chain 3 step 100, SE tied")

    chains[3].insert(100, (spare, spare))
    write_chains(arguments.spare_listed_chains, chains)
    print(f"spare_listed: {spare} at chain 3 step 100 of the chain list")


if __name__ == "__main__":
    main()
