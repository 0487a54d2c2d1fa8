#!/usr/bin/env python3
"""Metal-only patch for an ECO on a routed database with spare cells.

We simulate the start level's routed netlist and the synthesis of the fixed
sources on the same random register and port values, then look for input
pins of the routed netlist that, rewired to a tie or to a net that already
exists, give every register, macro and port input the fixed netlist's value.
The solver then proves the rewired cone equal to the fixed one, and any
counterexample joins the vectors for another round.
"""

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from itertools import combinations

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_patch import (Netlist, Simulation, endpoints, is_sequential, read_directions,  # noqa: E402
                       read_functions, smt_function, tcl_word, TEXTS)

import gzip  # noqa: E402


def lef_masters(lef_files):
    names = set()
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def read_mapping(path):
    """Ties, spare gates and moved pins, one to a line."""
    ties, spares, moves, new = [], [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "tie" and len(words) == 4 and words[3] in ("low", "high"):
            ties.append((words[1], words[2], words[3]))
        elif kind in ("spare", "new") and len(words) >= 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            (spares if kind == "spare" else new).append((words[1], words[2], pins))
        elif kind == "move" and len(words) == 4:
            moves.append((words[1], words[2], words[3]))
        else:
            raise SystemExit(f"eco_spares: {path}:{number} is not a tie, spare, new or move line: {line.strip()}")
    return ties, spares, moves, new


def apply_mapping(netlist, directions, ties, spares, moves):
    """The mapping applied to the netlist in memory; returns the cells it touched."""
    touched = set()

    def reconnect(name, pin, net):
        if name not in netlist.cells:
            raise SystemExit(f"eco_spares: the mapping names {name}, which the start netlist lacks")
        master, pins = netlist.cells[name]
        if pin not in pins or directions[master][pin] == "OUTPUT":
            raise SystemExit(f"eco_spares: {name}/{pin} is no connected input of {master}")
        netlist.loads[pins[pin]].remove((name, pin))
        pins[pin] = net
        netlist.loads[net].append((name, pin))
        touched.add(name)

    for name, pin, level in ties:
        reconnect(name, pin, "1'b1" if level == "high" else "1'b0")
    for name, master, pins in spares:
        if master not in directions:
            raise SystemExit(f"eco_spares: no cell {master} for spare {name}")
        if set(pins) != set(directions[master]) - {"VDD", "VSS"}:
            raise SystemExit(f"eco_spares: spare {name} must connect every pin of {master}")
        netlist.cells[name] = (master, dict(pins))
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                if net in netlist.driver:
                    raise SystemExit(f"eco_spares: spare {name} drives {net}, which has a driver")
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
        touched.add(name)
    for name, pin, net in moves:
        reconnect(name, pin, net)
    return touched


def prove_mapping(args, start, fixed, start_ends, fixed_ends, common, directions, functions):
    """The mapped start netlist against the fixed one: every input on random
    vectors, then the solver on every input that differed or that the mapping
    reaches."""
    random.seed(1)
    mask = (1 << args.vectors) - 1
    before = Simulation(start, directions, functions, {}, mask)
    fixed_values = Simulation(fixed, directions, functions, before.leaves, mask)
    differed = [key for key in common if before.value[start_ends[key]] != fixed_values.value[fixed_ends[key]]]
    print(f"eco_spares: {len(differed)} inputs differ before the mapping on {args.vectors} vectors", flush=True)

    ties, spares, moves, new = read_mapping(args.mapping)
    touched = apply_mapping(start, directions, ties, spares + new, moves)
    after = Simulation(start, directions, functions, before.leaves, mask)
    wrong = [key for key in common if after.value[start_ends[key]] != fixed_values.value[fixed_ends[key]]]
    print(f"eco_spares: {len(wrong)} inputs differ after the mapping ({len(ties)} ties, {len(spares)} spare gates, "
          f"{len(new)} new cells, {len(moves)} moved pins)", flush=True)
    for key in wrong[:10]:
        print(f"eco_spares: still differs {key[0]}/{key[1]}")

    # Inputs that the touched cells reach, and every one that differed
    fanout = defaultdict(set)
    for net, load_pins in start.loads.items():
        for name, _ in load_pins:
            master, pins = start.cells[name]
            if not is_sequential(master):
                fanout[net].update(n for p, n in pins.items() if directions[master][p] == "OUTPUT")
    endpoint_keys = defaultdict(list)
    for key in common:
        endpoint_keys[start_ends[key]].append(key)
    reached = set(differed)
    work = [n for name in touched for p, n in start.cells[name][1].items()
            if directions[start.cells[name][0]][p] == "OUTPUT"]
    work += [n for name in touched for p, n in start.cells[name][1].items() if n in start_ends.values()]
    seen = set(work)
    while work:
        net = work.pop()
        reached.update(endpoint_keys.get(net, []))
        for load in fanout[net]:
            if load not in seen:
                seen.add(load)
                work.append(load)
    for name in touched:
        master, pins = start.cells[name]
        if is_sequential(master):
            reached.update(key for key in common if key[0] == name)

    verdict = solve(start, fixed, start_ends, fixed_ends, sorted(reached), directions, args.proof_seconds)
    print(f"eco_spares: the solver compared {len(reached)} inputs, {len(differed)} of which differed before: "
          f"{verdict}", flush=True)
    for key in sorted(differed):
        print(f"eco_spares: mended {key[0]}/{key[1]}")
    if wrong or verdict != "unsat":
        raise SystemExit("eco_spares: FAIL the mapping does not give the fixed netlist's next state")
    print(f"eco_spares: PASS the mapping is proved on all {len(reached)} inputs that it reaches or that differed")

    with open(args.plan, "w") as handle:
        handle.write(f"# Written by flow/eco_spares.py from {args.mapping}, proved against {args.fixed}\n")
        handle.write("set plan_ties {}\nset plan_spares {}\nset plan_new {}\nset plan_moves {}\n")
        for name, pin, level in ties:
            handle.write(f"lappend plan_ties [list {tcl_word(name)} {tcl_word(pin)} {level}]\n")
        for name, master, pins in spares:
            words = " ".join(f"{tcl_word(p)} {tcl_word(n)}" for p, n in sorted(pins.items()))
            handle.write(f"lappend plan_spares [list {tcl_word(name)} {tcl_word(master)} [list {words}]]\n")
        for name, master, pins in new:
            words = " ".join(f"{tcl_word(p)} {tcl_word(n)}" for p, n in sorted(pins.items()))
            handle.write(f"lappend plan_new [list {tcl_word(name)} {tcl_word(master)} [list {words}]]\n")
        for name, pin, net in moves:
            handle.write(f"lappend plan_moves [list {tcl_word(name)} {tcl_word(pin)} {tcl_word(net)}]\n")


def solve(start, fixed, start_ends, fixed_ends, keys, directions, seconds):
    """unsat when no register and port values make any of the inputs differ."""
    lines = []
    leaf_names = {}
    terms = {}

    def leaf(key):
        if key not in leaf_names:
            leaf_names[key] = f"l{len(leaf_names)}"
            lines.append(f"(declare-const {leaf_names[key]} Bool)")
        return leaf_names[key]

    def net_term(netlist, side, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in terms:
                stack.pop()
                continue
            kind = netlist.kind_of(current)
            if kind == "const":
                terms[(side, current)] = "true" if current.endswith("1") else "false"
            elif kind != "cell":
                terms[(side, current)] = leaf(("port", current))
            else:
                name, pin = netlist.driver[current]
                master, pins = netlist.cells[name]
                if is_sequential(master):
                    terms[(side, current)] = leaf((name, pin))
                else:
                    inputs = {p: n for p, n in pins.items() if directions[master][p] != "OUTPUT"}
                    pending = [n for n in inputs.values() if (side, n) not in terms]
                    if pending:
                        stack.extend(pending)
                        continue
                    term_name = f"n{len(terms)}"
                    env = {p: terms[(side, n)] for p, n in inputs.items()}
                    lines.append(f"(define-fun {term_name} () Bool {smt_function(TEXTS[(master, pin)], env)})")
                    terms[(side, current)] = term_name
            stack.pop()
        return terms[(side, net)]

    differences = [f"(xor {net_term(start, 'old', start_ends[key])} {net_term(fixed, 'new', fixed_ends[key])})"
                   for key in keys]
    lines.append(f"(assert (or false {' '.join(differences)}))")
    lines.append("(check-sat)")
    result = subprocess.run(["z3", "-smt2", f"-T:{seconds}", "-in"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True)
    verdict = result.stdout.split("\n", 1)[0].strip()
    if verdict not in ("sat", "unsat"):
        raise SystemExit(f"eco_spares: FAIL the solver gave no answer ({verdict or result.stderr.strip()[:200]})")
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist of the start level")
    parser.add_argument("--fixed", required=True, help="synthesis of the fixed sources")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--most-loads", type=int, default=6, help="largest fan-out whose loads are tried in groups")
    parser.add_argument("--ignore", action="append", default=[],
                        help="output ports that scan insertion drives, left out of the comparison")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--rounds", type=int, default=20, help="most counterexamples before giving up")
    parser.add_argument("--proof-seconds", type=int, default=900)
    parser.add_argument("--mapping", help="the change to check and prove instead of searching for one")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    for master in lef_masters(args.lef):
        directions.setdefault(master, {})
    functions = read_functions(args.liberty)
    start = Netlist(args.start, directions)
    fixed = Netlist(args.fixed, directions)
    start_ends = endpoints(start, directions)
    fixed_ends = endpoints(fixed, directions)
    common = sorted(key for key in fixed_ends if key in start_ends
                    and not (key[0] == "port" and any(re.fullmatch(p, key[1]) for p in args.ignore)))
    print(f"eco_spares: {len(start.cells)} start and {len(fixed.cells)} fixed instances, "
          f"{len(common)} register, macro and port inputs in both", flush=True)

    if args.mapping:
        prove_mapping(args, start, fixed, start_ends, fixed_ends, common, directions, functions)
        return

    def simulate(counterexamples):
        random.seed(1)
        extra = len(counterexamples)
        mask = (1 << (args.vectors + extra)) - 1
        leaves = {}
        old = Simulation(start, directions, functions, leaves, mask)
        for position, example in enumerate(counterexamples):
            for key, bit in example.items():
                if key in leaves:
                    leaves[key] = (leaves[key] & ~(1 << position)) | (bit << position)
        if counterexamples:
            old = Simulation(start, directions, functions, leaves, mask)
        new = Simulation(fixed, directions, functions, old.leaves, mask)
        return old, new, mask

    # Fan-out of each net among the start netlist's gates
    fanout = defaultdict(list)
    for net, load_pins in start.loads.items():
        for name, pin in load_pins:
            master, pins = start.cells[name]
            if is_sequential(master):
                continue
            for out_pin, out_net in pins.items():
                if directions[master][out_pin] == "OUTPUT":
                    fanout[net].append(out_net)
    endpoint_keys = defaultdict(list)
    for key in common:
        endpoint_keys[start_ends[key]].append(key)

    def search(old, new, mask):
        changed = [key for key in common if old.value[start_ends[key]] != new.value[fixed_ends[key]]]
        if not changed:
            raise SystemExit("eco_spares: no register sees another next state; the fix changes nothing")

        # Nets in the changed inputs' fan-in, register outputs first, and
        # their loads there
        cone_loads = defaultdict(set)
        seen = set()
        work = [start_ends[key] for key in changed]
        while work:
            net = work.pop()
            if net in seen or start.kind_of(net) != "cell":
                continue
            seen.add(net)
            name, _ = start.driver[net]
            master, pins = start.cells[name]
            if is_sequential(master):
                continue
            for pin, source in sorted(pins.items()):
                if directions[master][pin] != "OUTPUT":
                    work.append(source)
                    cone_loads[source].add((name, pin))

        def driven_by_register(net):
            return start.kind_of(net) == "cell" and is_sequential(start.cells[start.driver[net][0]][0])

        groups = []
        for net, loads in sorted(cone_loads.items()):
            loads = sorted(loads)
            if len(loads) > args.most_loads:
                continue
            for size in range(1, len(loads) + 1):
                for subset in combinations(loads, size):
                    groups.append((0 if driven_by_register(net) else 1, size, net, subset))
        groups.sort()
        print(f"eco_spares: {len(changed)} inputs change on {mask.bit_length()} vectors; "
              f"{len(seen)} nets in their fan-in, {len(groups)} groups of their loads", flush=True)
        position = {net: i for i, net in enumerate(old.order)}

        def rewired(base, moves):
            values = dict(base)
            starts = set()
            for (name, pin), value in moves.items():
                master, pins = start.cells[name]
                for out_pin, out_net in pins.items():
                    if directions[master][out_pin] == "OUTPUT":
                        starts.add(out_net)
            cone = set(starts)
            work = list(starts)
            while work:
                for load in fanout[work.pop()]:
                    if load not in cone:
                        cone.add(load)
                        work.append(load)
            for net in sorted(cone, key=lambda n: position.get(n, -1)):
                name, pin = start.driver[net]
                master, pins = start.cells[name]
                inputs = {p: n for p, n in pins.items() if directions[master][p] != "OUTPUT"}
                merged = {}
                for p, n in inputs.items():
                    merged[p] = moves[(name, p)] if (name, p) in moves else values.get(n, old.value[n])
                values[net] = eval(functions[(master, pin)], {}, merged) & mask
            return values, cone

        def mismatches(values, cone):
            count = 0
            for net in cone | {start_ends[key] for key in changed}:
                for key in endpoint_keys.get(net, []):
                    if values.get(net, old.value[net]) != new.value[fixed_ends[key]]:
                        count += 1
            return count

        moves = {}
        values, cone = {}, set()
        remaining = len(changed)
        while remaining:
            best = None
            for rank, size, net, subset in groups:
                if best is not None and rank > best[0][0]:
                    break
                if any(pin in moves for pin in subset):
                    continue
                for constant in (0, 1):
                    trial = dict(moves)
                    for pin in subset:
                        trial[pin] = mask if constant else 0
                    trial_values, trial_cone = rewired({}, trial)
                    count = mismatches(trial_values, trial_cone | cone)
                    score = (rank, count, size)
                    if count < remaining and (best is None or score < best[0]):
                        best = (score, net, subset, constant, trial, trial_values, trial_cone)
            if best is None:
                raise SystemExit(f"eco_spares: no tie on the loads of one net mends the {remaining} inputs left")
            (_, remaining, _), net, subset, constant, moves, values, cone = best
            pins = ", ".join(f"{name}/{pin}" for name, pin in subset)
            print(f"eco_spares: {pins} leave {net} for a tie {'high' if constant else 'low'}, "
                  f"{remaining} inputs left", flush=True)
        return {target: (0 if value == 0 else 1) for target, value in moves.items()}, changed

    def prove(moves, changed):
        lines = ["(set-option :produce-models true)"]
        leaf_names = {}
        terms = {}

        def leaf(key):
            if key not in leaf_names:
                leaf_names[key] = f"l{len(leaf_names)}"
                lines.append(f"(declare-const {leaf_names[key]} Bool)")
            return leaf_names[key]

        def net_term(netlist, side, net):
            stack = [net]
            while stack:
                current = stack[-1]
                if (side, current) in terms:
                    stack.pop()
                    continue
                kind = netlist.kind_of(current)
                if kind == "const":
                    terms[(side, current)] = "true" if current.endswith("1") else "false"
                elif kind != "cell":
                    terms[(side, current)] = leaf(("port", current))
                else:
                    name, pin = netlist.driver[current]
                    master, pins = netlist.cells[name]
                    if is_sequential(master):
                        terms[(side, current)] = leaf((name, pin))
                    else:
                        inputs = {p: n for p, n in pins.items() if directions[master][p] != "OUTPUT"}
                        pending = [n for p, n in inputs.items()
                                   if (side, n) not in terms and not (side == "old" and (name, p) in moves)]
                        if pending:
                            stack.extend(pending)
                            continue
                        env = {}
                        for p, n in inputs.items():
                            if side == "old" and (name, p) in moves:
                                env[p] = "true" if moves[(name, p)] else "false"
                            else:
                                env[p] = terms[(side, n)]
                        term_name = f"n{len(terms)}"
                        lines.append(f"(define-fun {term_name} () Bool {smt_function(TEXTS[(master, pin)], env)})")
                        terms[(side, current)] = term_name
                stack.pop()
            return terms[(side, net)]

        # Every input that the rewired pins reach, and every changed one
        reached = set(changed)
        work = []
        for name, _ in moves:
            master, pins = start.cells[name]
            work.extend(n for p, n in pins.items() if directions[master][p] == "OUTPUT")
        seen = set(work)
        while work:
            net = work.pop()
            reached.update(endpoint_keys.get(net, []))
            for load in fanout[net]:
                if load not in seen:
                    seen.add(load)
                    work.append(load)
        differences = []
        for key in sorted(reached):
            differences.append(f"(xor {net_term(start, 'old', start_ends[key])} "
                               f"{net_term(fixed, 'new', fixed_ends[key])})")
        lines.append(f"(assert (or false {' '.join(differences)}))")
        lines.append("(check-sat)")
        lines.append(f"(get-value ({' '.join(leaf_names.values())}))")
        result = subprocess.run(["z3", "-smt2", f"-T:{args.proof_seconds}", "-in"],
                                input="\n".join(lines) + "\n", capture_output=True, text=True)
        verdict = result.stdout.split("\n", 1)[0].strip()
        print(f"eco_spares: the solver compared {len(reached)} inputs: {verdict or 'no answer'}", flush=True)
        if verdict == "unsat":
            return None, reached
        if verdict != "sat":
            raise SystemExit(f"eco_spares: the solver gave no answer ({verdict or result.stderr.strip()[:200]})")
        values = dict(re.findall(r"\((l\d+) (true|false)\)", result.stdout))
        names = {name: key for key, name in leaf_names.items()}
        return {names[name]: int(value == "true") for name, value in values.items()}, reached

    counterexamples = []
    while True:
        old, new, mask = simulate(counterexamples)
        moves, changed = search(old, new, mask)
        example, reached = prove(moves, changed)
        if example is None:
            break
        counterexamples.append(example)
        print(f"eco_spares: counterexample {len(counterexamples)} joins the vectors", flush=True)
        if len(counterexamples) > args.rounds:
            raise SystemExit(f"eco_spares: no proved patch after {args.rounds} counterexamples")
    print(f"eco_spares: the solver proves all {len(reached)} inputs that the rewired pins reach equal to the "
          f"fixed netlist's, after {len(counterexamples)} counterexamples")

    with open(args.plan, "w") as handle:
        handle.write(f"# Written by flow/eco_spares.py from {args.start} and {args.fixed}\n")
        handle.write("set plan_ties {}\n")
        for (name, pin), value in sorted(moves.items()):
            handle.write(f"lappend plan_ties [list {tcl_word(name)} {tcl_word(pin)} {value}]\n")
    for key in changed:
        print(f"eco_spares: changed {key[0]}/{key[1]}")
    for (name, pin), value in sorted(moves.items()):
        master = start.cells[name][0]
        print(f"eco_spares: {name}/{pin} ({master}) to a tie {'high' if value else 'low'}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
