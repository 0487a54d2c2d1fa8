#!/usr/bin/env python3
"""[frozen] table of a functional ECO level, written from its change list."""

import argparse

BACKSLASH = "\\"

REASONS = {
    "removed": "drove only the released limit's comparators and was left with no load",
    "moved": "shifted by the legalizer beside a new cell, or when the repair resized it",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="eco_changes.py --list output")
    parser.add_argument("--start", required=True, help="start DEF, as the sign-off configuration names it")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {kind: [] for kind in REASONS}
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in names:
                names[words[0]].append(words[1])

    lines = [
        f"# Written by signoff/frozen_except.py from the change list of {args.level}",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]',
        "except = [",
    ]
    for kind, reason in REASONS.items():
        if names[kind]:
            lines.append(f"  # {kind.replace('_', ' ')}: {reason}")
            lines.extend(f'  "{name.replace(BACKSLASH, "")}",' for name in names[kind])
    lines.append("]")
    counts = ", ".join(f"{len(names[kind])} {kind.replace('_', ' ')}" for kind in REASONS)
    lines.append(f'reason = "the functional ECO takes out the released comparator gates that drive nothing once '
                 f'their loads move to the new ones, and the legalizer shifts cells beside new and resized ones ({counts}); '
                 f'fill that left its place is in the change list, since the check leaves fill out"')
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
