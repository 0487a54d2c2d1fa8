#!/usr/bin/env python3
"""Functional patch for an ECO on a routed database, from two syntheses."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

CELL_NAME = re.compile(r"^(?P<base>.+?)x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
TRANSPARENT = ("BUF", "HB1", "HB2", "HB3", "HB4")


def base_of(master):
    match = CELL_NAME.match(master)
    return match.group("base") if match else master


def is_sequential(master):
    return master.startswith("fake") or base_of(master).startswith(SEQUENTIAL)


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    """A flat gate netlist: instances, ports and the nets between them."""

    STATEMENT = re.compile(r"^\s*(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[\w$\[\].]+)\s*\((?P<body>.*)\)\s*$", re.S)
    CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")

    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = text[text.index(";") + 1:text.index("endmodule")]
        for statement in module.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                self._declare(words[0], words[1])
                continue
            if words[0] == "assign":
                raise SystemExit(f"eco_patch: {path} has an assign, which this reader does not take: {statement[:80]}")
            match = self.STATEMENT.match(statement)
            if not match:
                raise SystemExit(f"eco_patch: unparsed statement in {path}: {statement[:80]}")
            name = match.group("name").strip().lstrip("\\")
            master = match.group("master")
            pins = {}
            for pin, net in self.CONNECTION.findall(match.group("body")):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net.lstrip("\\")
            if master not in directions:
                raise SystemExit(f"eco_patch: no pin directions for {master}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def _declare(self, kind, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = [f"[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        else:
            names, bits = text, [""]
        if kind == "wire":
            return
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            for bit in bits:
                self.ports[name + bit] = kind

    def kind_of(self, net):
        if re.fullmatch(r"1'b[01]", net):
            return "const"
        if net in self.driver:
            return "cell"
        if self.ports.get(net) == "input":
            return "port"
        return "undriven"


def read_functions(liberty_files):
    """Output functions of every cell, as Python expressions on its pins."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    TEXTS[(cell, pin)] = match.group(1)
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


TEXTS = {}


def smt_function(text, env):
    """A Liberty function as an SMT-LIB term, with the pins' terms from env."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        term = parse_xor()
        while peek() in ("+", "|"):
            take()
            term = f"(or {term} {parse_xor()})"
        return term

    def parse_xor():
        term = parse_and()
        while peek() == "^":
            take()
            term = f"(xor {term} {parse_and()})"
        return term

    def parse_and():
        term = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            term = f"(and {term} {parse_not()})"
        return term

    def parse_not():
        token = take()
        if token == "!":
            term = f"(not {parse_not()})"
        elif token == "(":
            term = parse_or()
            if take() != ")":
                raise SystemExit(f"eco_patch: cannot read the function {text}")
        else:
            term = env[token]
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    term = parse_or()
    if position != len(tokens):
        raise SystemExit(f"eco_patch: cannot read the function {text}")
    return term


class Simulation:
    """Bit-parallel values of every net for one set of random leaf values."""

    def __init__(self, netlist, directions, functions, leaves, mask):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.leaves = leaves
        self.mask = mask
        self.value = {}
        self.order = []
        for net in list(netlist.driver) + list(netlist.loads):
            self.evaluate(net)

    def leaf_value(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(self.mask.bit_length())
        return self.leaves[key]

    def inputs(self, net):
        name, _ = self.netlist.driver[net]
        master, pins = self.netlist.cells[name]
        return {p: n for p, n in pins.items() if self.directions[master][p] != "OUTPUT"}

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            kind = self.netlist.kind_of(current)
            if kind == "const":
                self.value[current] = self.mask if current.endswith("1") else 0
            elif kind in ("port", "undriven"):
                self.value[current] = self.leaf_value(("port", current))
            else:
                name, pin = self.netlist.driver[current]
                master = self.netlist.cells[name][0]
                if is_sequential(master):
                    self.value[current] = self.leaf_value((name, pin))
                else:
                    inputs = self.inputs(current)
                    pending = [n for n in inputs.values() if n not in self.value]
                    if pending:
                        stack.extend(pending)
                        continue
                    self.value[current] = self.compute(master, pin, inputs, self.value)
                    self.order.append(current)
            stack.pop()

    def compute(self, master, pin, inputs, values):
        code = self.functions.get((master, pin))
        if code is None:
            raise SystemExit(f"eco_patch: no function for {master}/{pin}")
        return eval(code, {}, {p: values[n] for p, n in inputs.items()}) & self.mask


def endpoints(netlist, directions):
    """Every register, macro and output-port input: (instance, pin) -> net."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if is_sequential(master):
            for pin, net in pins.items():
                if directions[master][pin] != "OUTPUT":
                    found[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            found[("port", port)] = port
    return found


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"eco_patch: name {text!r} does not fit a Tcl word")
    return "{" + text + "}"


def tcl_list(words):
    return "{" + " ".join(tcl_word(w) for w in words) + "}"


def tcl_ref(ref):
    if "new" in ref:
        return tcl_list(["new", ref["new"]])
    if "inst" in ref:
        return tcl_list(["inst", ref["inst"], ref["pin"]])
    if "port" in ref:
        return tcl_list(["port", ref["port"]])
    if "net" in ref:
        return tcl_list(["net", ref["net"]])
    raise SystemExit(f"eco_patch: the plan needs a constant ({ref}), which the layout stage does not place")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist the start database was built from")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--components", required=True, help="start DEF, for the instances it still holds")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--seed", action="append", required=True,
                        help="register group whose values the change turns on, as PREFIX:LOW:HIGH")
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--rounds", type=int, default=30, help="most counterexamples before giving up")
    parser.add_argument("--proof-seconds", type=int, default=900)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    random.seed(1)
    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)

    # Half the random vectors give each seed group a count in its window, so
    # that the rare values at the limit are seen often. Counterexamples of
    # the proof come first, each as a vector of its own.
    def vectors(counterexamples):
        random.seed(1)
        extra = len(counterexamples)
        mask = (1 << (args.vectors + extra)) - 1
        leaves = {}
        for seed in args.seed:
            prefix, low, high = seed.rsplit(":", 2)
            bits = sorted((int(re.search(r"\[(\d+)\]", name[len(prefix) - 1:]).group(1)), name)
                          for name in released.cells if name.startswith(prefix))
            counts = [random.randint(int(low), int(high)) if i % 2 else random.getrandbits(len(bits))
                      for i in range(args.vectors)]
            for index, name in bits:
                master, pins = released.cells[name]
                output = [p for p in pins if directions[master][p] == "OUTPUT"][0]
                value = sum(1 << i for i, count in enumerate(counts) if (count >> index) & 1) << extra
                # The register's QN pin carries the complement
                leaves[(name, output)] = (~value & mask & ~((1 << extra) - 1)) if output == "QN" else value
        for position, example in enumerate(counterexamples):
            for key, bit in example.items():
                value = leaves.get(key)
                if value is None:
                    value = random.getrandbits(args.vectors) << extra
                leaves[key] = (value & ~(1 << position)) | (bit << position)
        return leaves, mask

    start_instances = set()
    with open(args.components) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                start_instances.add(line.split()[1].replace("\\", ""))

    def search(old, new, mask):
        # Released nets by value, each once, a gate's output ahead of a buffer's
        def present(netlist, net):
            kind = netlist.kind_of(net)
            return kind == "port" or (kind == "cell" and netlist.driver[net][0] in start_instances)

        def is_buffer_output(netlist, net):
            if netlist.kind_of(net) != "cell":
                return False
            master = netlist.cells[netlist.driver[net][0]][0]
            return base_of(master).startswith(TRANSPARENT) and not is_sequential(master)

        by_value = {}
        for net, value in old.value.items():
            if not present(released, net):
                continue
            if value not in by_value or (is_buffer_output(released, by_value[value]) and not is_buffer_output(released, net)):
                by_value[value] = net
        new_values = set(new.value.values())

        old_endpoints = endpoints(released, directions)
        new_endpoints = endpoints(patched, directions)
        changed = sorted(key for key, net in new_endpoints.items()
                         if key in old_endpoints and new.value[net] != old.value[old_endpoints[key]])
        if not changed:
            raise SystemExit("eco_patch: no register sees another next state; the patch changes nothing")

        # Edge of the change: released nets whose values the patched netlist
        # lacks though it has all their inputs', and patched nets whose values
        # are new though their inputs' are not
        def inputs_known(sim, net, known):
            return all(sim.value[n] in known for n in sim.inputs(net).values())

        def cone_nets(sim, starts):
            seen = set()
            work = list(starts)
            while work:
                net = work.pop()
                if net in seen or sim.netlist.kind_of(net) != "cell":
                    continue
                seen.add(net)
                if not is_sequential(sim.netlist.cells[sim.netlist.driver[net][0]][0]):
                    work.extend(sim.inputs(net).values())
            return seen

        def seed_reach(sim):
            loads = defaultdict(list)
            for net in sim.order:
                for source in sim.inputs(net).values():
                    loads[source].append(net)
            starts = [net for net in sim.netlist.driver
                      if any(sim.netlist.driver[net][0].startswith(seed.rsplit(":", 2)[0]) for seed in args.seed)]
            seen = set()
            work = list(starts)
            while work:
                net = work.pop()
                if net not in seen:
                    seen.add(net)
                    work.extend(loads[net])
            return seen

        old_region = cone_nets(old, [old_endpoints[key] for key in changed]) & seed_reach(old)
        new_region = cone_nets(new, [new_endpoints[key] for key in changed]) & seed_reach(new)
        gone = [net for net in old.order if net in old_region and old.value[net] not in new_values
                and present(released, net) and inputs_known(old, net, new_values)]
        fresh = [net for net in new.order if net in new_region and new.value[net] not in by_value
                 and inputs_known(new, net, by_value)]

        # Where the edge alone can't mend every register, the search takes any
        # released net of the change's region and any new net of the patched one
        wider_gone = [net for net in old.order if net in old_region and present(released, net)]
        wider_fresh = [net for net in new.order if net in new_region and new.value[net] not in by_value]
        print(f"eco_patch: {len(changed)} register inputs change on {mask.bit_length()} vectors; edge of the change "
              f"{len(gone)} released and {len(fresh)} patched nets, region {len(wider_gone)} and {len(wider_fresh)}", flush=True)

        # Loads of every released net, for simulating a substitution
        fanout = defaultdict(list)
        for net in old.order:
            for source in old.inputs(net).values():
                fanout[source].append(net)
        position = {net: i for i, net in enumerate(old.order)}
        endpoint_nets = defaultdict(list)
        for key, net in old_endpoints.items():
            endpoint_nets[net].append(key)

        def mismatches(values):
            count = sum(1 for key in changed if old_endpoints[key] not in values)
            for net, value in values.items():
                for key in endpoint_nets.get(net, []):
                    if key in new_endpoints and value != new.value[new_endpoints[key]]:
                        count += 1
            return count

        def substitute(base, target, value):
            values = dict(base)
            values[target] = value
            cone = set()
            work = [target]
            while work:
                for load in fanout[work.pop()]:
                    if load not in cone:
                        cone.add(load)
                        work.append(load)
            for net in sorted(cone, key=position.get):
                name, pin = released.driver[net]
                master = released.cells[name][0]
                merged = {n: values.get(n, old.value[n]) for n in old.inputs(net).values()}
                values[net] = old.compute(master, pin, old.inputs(net), merged)
            return values

        # Cost of a patched net: the logic levels it adds to the released
        # net's place, then the new gates it needs. Levels count from the
        # registers, buffers aside.
        def old_levels():
            levels = {}
            for net in old.order:
                name, _ = released.driver[net]
                master = released.cells[name][0]
                below = [levels.get(n, 0) for n in old.inputs(net).values()]
                step = 0 if base_of(master).startswith(TRANSPARENT) else 1
                levels[net] = step + max(below, default=0)
            return levels

        released_level = old_levels()
        cost_memo = {}

        def new_logic(net):
            if net in cost_memo:
                return cost_memo[net]
            if new.value[net] in by_value:
                cost_memo[net] = (released_level.get(by_value[new.value[net]], 0), frozenset())
                return cost_memo[net]
            if patched.kind_of(net) != "cell":
                cost_memo[net] = (0, frozenset())
                return cost_memo[net]
            name, _ = patched.driver[net]
            master = patched.cells[name][0]
            inputs = list(new.inputs(net).values())
            below = [new_logic(n) for n in inputs]
            if base_of(master).startswith(TRANSPARENT) and len(inputs) == 1:
                cost_memo[net] = below[0]
            else:
                cost_memo[net] = (1 + max((level for level, _ in below), default=0),
                                  frozenset([name]).union(*(gates for _, gates in below)))
            return cost_memo[net]

        chosen = []
        current = {}
        remaining = mismatches(current)
        while remaining:
            best = None
            for targets, sources in ((gone, fresh), (wider_gone, wider_fresh)):
                for target in targets:
                    if any(target == c[0] for c in chosen):
                        continue
                    for source in sources:
                        for inverted in (False, True):
                            value = (~new.value[source] & mask) if inverted else new.value[source]
                            trial = substitute(current, target, value)
                            count = mismatches(trial)
                            if count >= remaining:
                                continue
                            level, gates = new_logic(source)
                            added = max(0, level + inverted - released_level.get(target, 0))
                            score = (added, count, len(gates) + inverted)
                            if best is None or score < best[0]:
                                best = (score, target, source, inverted, trial)
                if best is not None:
                    break
            if best is None:
                raise SystemExit(f"eco_patch: no substitution mends the {remaining} registers left")
            (added, remaining, gates), target, source, inverted, current = best
            chosen.append((target, source, inverted))
            print(f"eco_patch: released net {target} takes {'the complement of ' if inverted else ''}{source} "
                  f"({gates} new gates, {added} levels added), {remaining} registers left", flush=True)


        return chosen, by_value, changed

    def build(new, by_value, chosen):
        cells = []
        copied = {}
        nets = []

        def new_net_name():
            nets.append(f"{args.prefix}net_{len(nets)}")
            return nets[-1]

        def reference(net):
            name, pin = released.driver[net] if released.kind_of(net) == "cell" else (None, None)
            return {"inst": name, "pin": pin} if name else {"port": net}

        def resolve(net):
            value = new.value[net]
            if value in by_value:
                return reference(by_value[value])
            kind = patched.kind_of(net)
            if kind != "cell":
                raise SystemExit(f"eco_patch: {net} ({kind}) has no counterpart in the start database")
            name, pin = patched.driver[net]
            master, pins = patched.cells[name]
            if is_sequential(master):
                raise SystemExit(f"eco_patch: register {name} of the patched netlist is not in the start database")
            inputs = new.inputs(net)
            if base_of(master).startswith(TRANSPARENT) and len(inputs) == 1:
                return resolve(next(iter(inputs.values())))
            if name not in copied:
                entry = {"name": f"{args.prefix}{len(cells)}", "master": master, "from": name, "inputs": {}, "outputs": {}}
                copied[name] = entry
                cells.append(entry)
                for p in sorted(pins):
                    if directions[master][p] == "OUTPUT":
                        entry["outputs"][p] = new_net_name()
                for p, n in sorted(inputs.items()):
                    entry["inputs"][p] = resolve(n)
            return {"new": copied[name]["outputs"][pin]}

        moves = []
        for target, source, inverted in chosen:
            ref = resolve(source)
            if inverted:
                inverter = {"name": f"{args.prefix}{len(cells)}", "master": "INVx2_ASAP7_75t_R", "from": None,
                            "inputs": {"A": ref}, "outputs": {"Y": new_net_name()}}
                cells.append(inverter)
                ref = {"new": inverter["outputs"]["Y"]}
            name, pin = released.driver[target]
            moves.append({"inst": name, "pin": pin, "to": ref})
        return cells, nets, moves

    # The proof: every register, macro and port input that the seeds reach,
    # in the start netlist with the plan applied, against the patched netlist
    def reached(netlist):
        work = [net for name, (master, pins) in netlist.cells.items()
                if any(name.startswith(seed.rsplit(":", 2)[0]) for seed in args.seed)
                for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]
        seen = set(work)
        found = set()
        while work:
            net = work.pop()
            if netlist.ports.get(net) == "output":
                found.add(("port", net))
            for name, pin in netlist.loads.get(net, []):
                master, pins = netlist.cells[name]
                if is_sequential(master):
                    found.add((name, pin))
                    continue
                for out_pin, out_net in pins.items():
                    if directions[master][out_pin] == "OUTPUT" and out_net not in seen:
                        seen.add(out_net)
                        work.append(out_net)
        return found

    proof_keys = sorted(reached(released) | reached(patched))
    old_endpoints = endpoints(released, directions)
    new_endpoints = endpoints(patched, directions)

    def prove(cells, moves):
        lines = ["(set-option :produce-models true)"]
        leaf_names = {}
        terms = {}
        replaced = {(move["inst"], move["pin"]): move["to"] for move in moves}
        by_output = {net: cell for cell in cells for net in cell["outputs"].values()}

        def leaf(key):
            if key not in leaf_names:
                leaf_names[key] = f"l{len(leaf_names)}"
                lines.append(f"(declare-const {leaf_names[key]} Bool)")
            return leaf_names[key]

        def define(key, term):
            name = f"n{len(terms)}"
            lines.append(f"(define-fun {name} () Bool {term})")
            terms[key] = name
            return name

        def net_term(netlist, side, net):
            if (side, net) in terms:
                return terms[(side, net)]
            kind = netlist.kind_of(net)
            if kind == "const":
                return "true" if net.endswith("1") else "false"
            if kind != "cell":
                return leaf(("port", net))
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if is_sequential(master):
                return leaf((name, pin))
            if side == "old" and (name, pin) in replaced:
                return define((side, net), ref_term(replaced[(name, pin)]))
            env = {p: net_term(netlist, side, n) for p, n in pins.items() if directions[master][p] != "OUTPUT"}
            return define((side, net), smt_function(TEXTS[(master, pin)], env))

        def ref_term(ref):
            if "new" in ref:
                if ("plan", ref["new"]) in terms:
                    return terms[("plan", ref["new"])]
                cell = by_output[ref["new"]]
                pin = next(p for p, n in cell["outputs"].items() if n == ref["new"])
                env = {p: ref_term(r) for p, r in cell["inputs"].items()}
                return define(("plan", ref["new"]), smt_function(TEXTS[(cell["master"], pin)], env))
            if "inst" in ref:
                return net_term(released, "old", released.cells[ref["inst"]][1][ref["pin"]])
            return leaf(("port", ref["port"]))

        differences = []
        for key in proof_keys:
            if key not in old_endpoints or key not in new_endpoints:
                raise SystemExit(f"eco_patch: {key} is in one netlist only")
            old_term = net_term(released, "old", old_endpoints[key])
            new_term = net_term(patched, "new", new_endpoints[key])
            differences.append(f"(xor {old_term} {new_term})")
        lines.append(f"(assert (or false {' '.join(differences)}))")
        lines.append("(check-sat)")
        if leaf_names:
            lines.append(f"(get-value ({' '.join(leaf_names.values())}))")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
            query = handle.name
        try:
            result = subprocess.run(["z3", "-smt2", f"-T:{args.proof_seconds}", query],
                                    capture_output=True, text=True)
        finally:
            os.unlink(query)
        verdict = result.stdout.split("\n", 1)[0].strip()
        if verdict == "unsat":
            return None
        if verdict != "sat":
            raise SystemExit(f"eco_patch: the solver gave no answer ({verdict or result.stderr.strip()[:200]})")
        values = dict(re.findall(r"\((l\d+) (true|false)\)", result.stdout))
        names = {name: key for key, name in leaf_names.items()}
        return {names[name]: int(value == "true") for name, value in values.items()}
    counterexamples = []
    while True:
        leaves, mask = vectors(counterexamples)
        old = Simulation(released, directions, functions, dict(leaves), mask)
        new = Simulation(patched, directions, functions, old.leaves, mask)
        chosen, by_value, changed = search(old, new, mask)
        cells, nets, moves = build(new, by_value, chosen)
        example = prove(cells, moves)
        if example is None:
            break
        counterexamples.append(example)
        print(f"eco_patch: the proof found counterexample {len(counterexamples)}, which joins the vectors", flush=True)
        if len(counterexamples) > args.rounds:
            raise SystemExit(f"eco_patch: no proved patch after {args.rounds} counterexamples")
    print(f"eco_patch: the solver proves every register input in the seeds' fan-out equal to the patched netlist's, "
          f"after {len(counterexamples)} counterexamples")

    with open(args.plan, "w") as handle:
        handle.write(f"# Written by flow/eco_patch.py from {args.released} and {args.patched}\n")
        handle.write(f"set plan_nets {tcl_list(nets)}\n")
        handle.write("set plan_cells {}\n")
        for cell in cells:
            outputs = [x for pin, net in sorted(cell["outputs"].items()) for x in (pin, net)]
            inputs = [x for pin, ref in sorted(cell["inputs"].items()) for x in (pin, tcl_ref(ref))]
            handle.write(f"lappend plan_cells [list {tcl_word(cell['name'])} {tcl_word(cell['master'])} "
                         f"{tcl_list(outputs)} {{{' '.join(inputs)}}}]\n")
        handle.write("set plan_moves {}\n")
        for move in moves:
            handle.write(f"lappend plan_moves [list {tcl_word(move['inst'])} {tcl_word(move['pin'])} "
                         f"{tcl_ref(move['to'])}]\n")

    masters = defaultdict(int)
    for cell in cells:
        masters[base_of(cell["master"])] += 1
    for key in changed:
        print(f"eco_patch: changed {key[0]}/{key[1]}")
    print(f"eco_patch: {len(moves)} released nets replaced, {len(cells)} cells and {len(nets)} nets to add")
    print("eco_patch: new cells by function: " + ", ".join(f"{k} {v}" for k, v in sorted(masters.items())))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
