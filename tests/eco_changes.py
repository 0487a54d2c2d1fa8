#!/usr/bin/env python3
"""Instances that an ECO added, removed, resized or moved, from two DEF files."""

import argparse
import gc
import re
import sys
from decimal import Decimal, InvalidOperation, ROUND_DOWN
from fractions import Fraction

PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SOURCES = {"NETLIST", "DIST", "USER", "TIMING"}
QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
ONE_LINE = re.compile(r"\s*-\s+([^\s+;#\"]\S*)\s+([^\s+;#\"]\S*)\s+(?:\+\s+SOURCE\s+(?:NETLIST|DIST|USER|TIMING)\s+)?"
                      r"\+\s+(PLACED|FIXED|COVER)\s+\(\s+(-?\d+)\s+(-?\d+)\s+\)\s+(N|S|E|W|FN|FS|FE|FW)\s+;\s*$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class DefError(Exception):
    pass


# A '#' starts a comment only at the start of a word, so escaped names keep theirs
def words(line):
    if "#" in line:
        line = re.sub(r"(^|\s)#.*", "", line)
    if '"' in line:
        tokens = QUOTED.findall(line)
    else:
        tokens = line.split()
    if tokens and tokens[-1] != ";" and tokens[-1].endswith(";") and not tokens[-1].endswith("\\;"):
        tokens[-1:] = [tokens[-1][:-1], ";"]
    return tokens


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise DefError(f"{where}: '{text}' is not an integer")


# One component, without its closing ';', as (name, master, placement)
def component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[1] in ("+", ";") or tokens[2] == "+":
        raise DefError(f"{where}: cannot read component '{' '.join(tokens[:6])}'")
    name, master = tokens[1], tokens[2]
    placement = None

    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{where}: cannot read '{' '.join(tokens[index:index + 4])}' in {name}")
        keyword = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        arguments = tokens[index + 2:end]

        if keyword in PLACEMENTS or keyword == "UNPLACED":
            if placement is not None:
                raise DefError(f"{where}: {name} has two placement statements")
            if keyword == "UNPLACED" and not arguments:
                placement = (keyword, None)
            elif len(arguments) == 5 and arguments[0] == "(" and arguments[3] == ")" and arguments[4] in ORIENTS:
                location = (integer(arguments[1], where), integer(arguments[2], where), arguments[4])
                placement = (keyword, location)
            else:
                raise DefError(f"{where}: cannot read '+ {keyword} {' '.join(arguments)}' in {name}")
        elif keyword == "SOURCE" and len(arguments) == 1 and arguments[0] in SOURCES:
            pass
        elif keyword == "WEIGHT" and len(arguments) == 1:
            integer(arguments[0], where)
        elif keyword in ("EEQMASTER", "REGION", "MASKSHIFT") and len(arguments) == 1:
            pass
        elif keyword == "HALO" and len(arguments) in (4, 5):
            pass
        elif keyword == "ROUTEHALO" and len(arguments) == 3:
            pass
        elif keyword == "PROPERTY" and arguments and len(arguments) % 2 == 0:
            pass
        else:
            raise DefError(f"{where}: cannot read '+ {keyword} {' '.join(arguments)}' in {name}")
        index = end

    return name, master, placement


# Components by name, read line by line up to END COMPONENTS
def read_components(path):
    components = {}
    declared = None
    pending = []
    pending_line = 0
    ended = False

    try:
        with open(path, encoding="latin-1") as handle:
            for number, line in enumerate(handle, 1):
                where = f"{path} line {number}"
                if declared is None:
                    if line.lstrip().startswith("COMPONENTS"):
                        tokens = words(line)
                        if tokens[0] != "COMPONENTS":
                            continue
                        if len(tokens) != 3 or tokens[2] != ";":
                            raise DefError(f"{where}: cannot read the COMPONENTS header")
                        declared = integer(tokens[1], where)
                    continue

                # Most components sit on one line in the common form
                match = None if pending or "#" in line else ONE_LINE.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    if name in components:
                        raise DefError(f"{where}: {name} appears twice")
                    components[name] = (master, (status, (int(x), int(y), orient)))
                    continue

                tokens = words(line)
                if not tokens:
                    continue

                if not pending and tokens[0] == "-" and tokens[-1] == ";" and tokens.count(";") == 1:
                    parsed = [component(tokens[:-1], where)]
                else:
                    parsed = []
                    for token in tokens:
                        if token == "END" and pending and pending != ["END"]:
                            start = " ".join(pending[:3])
                            raise DefError(f"{path} line {pending_line}: '{start}' has no closing ';'")
                        if not pending and token == "END":
                            pending = [token]
                            pending_line = number
                        elif pending == ["END"]:
                            if token != "COMPONENTS":
                                raise DefError(f"{where}: 'END {token}' inside COMPONENTS")
                            ended = True
                            break
                        elif token == ";":
                            if not pending:
                                raise DefError(f"{where}: ';' without a component")
                            parsed.append(component(pending, f"{path} line {pending_line}"))
                            pending = []
                        else:
                            if not pending:
                                pending_line = number
                            pending.append(token)

                for name, master, placement in parsed:
                    if name in components:
                        raise DefError(f"{where}: {name} appears twice")
                    components[name] = (master, placement)
                if ended:
                    break
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")

    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if not ended:
        raise DefError(f"{path}: COMPONENTS has no END, so the file may be cut short")
    if declared != len(components):
        raise DefError(f"{path}: COMPONENTS header says {declared:,}, {len(components):,} components read")
    return components


def is_fill(master):
    return master.startswith("FILLER")


def is_decap(master):
    return master.startswith("DECAP")


# Decaps fill the rows as plain fill does, and an ECO may move or remove them
def is_filling(master):
    return is_fill(master) or is_decap(master)


def is_frozen(master):
    return master.startswith("TAPCELL") or not STANDARD_CELL.search(master)


def compare(before, after, limit, listing=False):
    fill_before = sum(1 for master, _ in before.values() if is_fill(master))
    fill_after = sum(1 for master, _ in after.values() if is_fill(master))
    decap_before = sum(1 for master, _ in before.values() if is_decap(master))
    decap_after = sum(1 for master, _ in after.values() if is_decap(master))
    cells_before = {name: value for name, value in before.items() if not is_filling(value[0])}
    cells_after = {name: value for name, value in after.items() if not is_filling(value[0])}
    if not cells_before:
        raise DefError("the first DEF has no instances besides fill and decap")

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, placement) in cells_before.items():
        if name not in cells_after:
            changes["removed"].append(name)
        elif cells_after[name][0] != master:
            changes["resized"].append(name)
        elif cells_after[name][1] != placement:
            changes["moved"].append(name)
    changes["added"] = [name for name in cells_after if name not in cells_before]

    total = len(cells_before)
    changed = sum(len(names) for names in changes.values())
    share = Fraction(100 * changed, total)
    shown = (Decimal(share.numerator) / share.denominator).quantize(Decimal("0.01"), ROUND_DOWN)
    counts = ", ".join(f"{len(names):,} {kind}" for kind, names in changes.items())
    lines = [
        f"eco_changes: {changed:,} of {total:,} instances changed ({shown}%): {counts}; "
        f"fill {fill_before:,} before, {fill_after:,} after; decap {decap_before:,} before, {decap_after:,} after; "
        f"limit {limit.normalize():f}%",
        "PASS" if share < Fraction(limit) else "FAIL",
        "Fill cells (masters FILLER*) and decap cells (DECAP*) are counted apart and left out of the instance "
        "total and the percentage, because the ECO removes and places them again.",
    ]

    # Fill and decap that left their place, listed with the rest for the frozen check
    filling_after = {name: value for name, value in after.items() if is_filling(value[0])}
    fill_gone = sorted(name for name, value in before.items() if is_fill(value[0]) and filling_after.get(name) != value)
    decap_gone = sorted(name for name, value in before.items() if is_decap(value[0]) and filling_after.get(name) != value)

    # Taps and macros count as instances, and a change to any of them fails
    for kind, names in changes.items():
        for name in sorted(names):
            masters = {table[name][0] for table in (cells_before, cells_after) if name in table}
            if any(is_frozen(master) for master in masters):
                lines.append(f"tap or macro {kind}: {name} {' '.join(sorted(masters))}")
                lines[1] = "FAIL"

    # A resized cell that the legalizer also shifted is named as moved too
    if listing:
        for kind, names in changes.items():
            for name in sorted(names):
                masters = " ".join(table[name][0] for table in (cells_before, cells_after) if name in table)
                lines.append(f"{kind} {name} {masters}")
                if kind == "resized" and cells_after[name][1] != cells_before[name][1]:
                    lines.append(f"moved {name} {masters}")
        for name in fill_gone:
            lines.append(f"fill_removed {name} {before[name][0]}")
        for name in decap_gone:
            lines.append(f"decap_removed {name} {before[name][0]}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="revision A's final DEF")
    parser.add_argument("--after", required=True, help="revision B's final DEF")
    parser.add_argument("--limit-pct", default="3", help="changed share that fails, in percent")
    parser.add_argument("--out", help="file for the same text")
    parser.add_argument("--list", action="store_true", help="name every changed instance, and fill that left its place")
    arguments = parser.parse_args()

    # The tables hold no reference cycles, and the collector would only slow the reading
    gc.disable()

    try:
        try:
            limit = Decimal(arguments.limit_pct)
        except InvalidOperation:
            limit = Decimal("NaN")
        if not limit.is_finite() or limit <= 0:
            raise DefError(f"cannot read the limit '{arguments.limit_pct}'")
        before = read_components(arguments.before)
        after = read_components(arguments.after)
        lines = compare(before, after, limit, arguments.list)
    except DefError as error:
        lines = [f"eco_changes: {error}", "FAIL"]

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        try:
            with open(arguments.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"eco_changes: cannot write {arguments.out}: {error.strerror}")
            sys.exit(1)
    sys.exit(0 if lines[1] == "PASS" else 1)


if __name__ == "__main__":
    main()
