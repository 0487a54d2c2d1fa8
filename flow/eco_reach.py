#!/usr/bin/env python3
"""Spare cells and ties within reach of an ECO's changed cone.

The cone is every cell that the mapping reconnects, and the drivers of the
nets that its new or spare gates' inputs join. A spare group's place is the
middle of its cells' centres and a distance runs from a cone cell's centre
to that place, as the spare check measures them. Every group within the
reach is listed with its distance, and the spare cells of those groups are
counted by type, with the tie cells whose nets can be reached. A spare gate
counts as free when all its inputs sit on its group's tie net.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_patch import Netlist, read_directions  # noqa: E402
from eco_spares import read_mapping  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
GROUP_MEMBER = re.compile(r"^(spare_.+_g[0-9]+)_([a-z0-9]+)$")


class ReachError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path, encoding="latin-1"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    if not sizes:
        raise ReachError(f"no MACRO with a SIZE in {' '.join(paths)}")
    return sizes


def read_centres(path, sizes):
    """Centre of every placed component in um, read up to END COMPONENTS."""
    units = None
    declared = None
    centres = {}
    masters = {}
    for number, line in enumerate(open(path, encoding="latin-1"), 1):
        words = line.split()
        if not words:
            continue
        if declared is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if units is None:
            raise ReachError(f"{path} line {number}: a component before UNITS")
        if master not in sizes:
            raise ReachError(f"{path} line {number}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        name = name.replace("\\", "")
        centres[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
        masters[name] = master
    else:
        raise ReachError(f"{path}: no END COMPONENTS, so the file may be cut short")
    if declared != len(centres):
        raise ReachError(f"{path}: COMPONENTS header says {declared}, {len(centres)} placed components read")
    return centres, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="start level's final DEF")
    parser.add_argument("--netlist", required=True, help="start level's final netlist")
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="um")
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        netlist = Netlist(args.netlist, directions)
        centres, masters = read_centres(args.def_path, read_sizes(args.lef))
        ties, spares, moves, new = read_mapping(args.mapping)
    except (ReachError, OSError) as error:
        print(f"eco_reach: FAIL {error}")
        return 1

    cone = {name for name, _, _ in ties} | {name for name, _, _ in moves}
    for _, master, pins in spares + new:
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "INPUT" and net in netlist.driver:
                cone.add(netlist.driver[net][0])
    missing = sorted(name for name in cone if name not in centres)
    if not cone or missing:
        print(f"eco_reach: FAIL cone of {len(cone)} cells, not placed: {' '.join(missing) or '-'}")
        return 1

    groups = defaultdict(list)
    for name in centres:
        match = GROUP_MEMBER.match(name)
        if match:
            groups[match.group(1)].append(name)
    if not groups:
        print(f"eco_reach: FAIL no spare group in {args.def_path}")
        return 1
    places = {group: (sum(centres[name][0] for name in names) / len(names),
                      sum(centres[name][1] for name in names) / len(names)) for group, names in groups.items()}

    print(f"eco_reach: cone of {len(cone)} cells: {' '.join(sorted(cone))}")
    within = []
    for group, (gx, gy) in sorted(places.items()):
        distance = min(math.hypot(centres[name][0] - gx, centres[name][1] - gy) for name in cone)
        if distance <= args.reach:
            within.append((distance, group))
    spare_total = Counter()
    free_total = 0
    tie_count = 0
    for distance, group in sorted(within):
        tie_net = None
        tie_name = f"{group}_tie"
        if tie_name in netlist.cells:
            tie_net = next((net for pin, net in netlist.cells[tie_name][1].items()
                            if directions[netlist.cells[tie_name][0]].get(pin) == "OUTPUT"), None)
        if tie_net is not None:
            tie_count += 1
        kinds = Counter()
        free_here = 0
        for name in groups[group]:
            if name == tie_name or name not in netlist.cells:
                continue
            master, pins = netlist.cells[name]
            kinds[master] += 1
            inputs = [net for pin, net in pins.items() if directions[master].get(pin) == "INPUT"]
            if tie_net is not None and inputs and all(net == tie_net for net in inputs):
                free_here += 1
        spare_total.update(kinds)
        free_total += free_here
        print(f"group {group} {distance:.1f} um, tie net {tie_net or '-'}, {sum(kinds.values())} spares, "
              f"{free_here} of them gates with every input tied")
    if not within:
        print(f"eco_reach: no group within {args.reach:g} um of the cone")
        return 0
    print(f"eco_reach: {len(within)} groups within {args.reach:g} um, {tie_count} tie cells, "
          f"{free_total} free gates; spares by type: "
          + ", ".join(f"{master.split('_')[0]} {count}" for master, count in sorted(spare_total.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
