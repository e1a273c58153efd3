#!/usr/bin/env python3
"""Finds what a functional ECO changes between two synthesis netlists of one top."""
import argparse
import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

SCAN_OUTPUTS = re.compile(r"^scan_out\[\d+\]$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
CLOCK_PINS = {"CLK", "rclk", "wclk"}
PATTERN_BITS = 2048
PROOF_SECONDS = 600
REUSE_EXTRA_LEVELS = 1
FIX_PREFIX = "eco_fix_"
FIX_NETS_TRIED = 24
FIX_ROUNDS = 8
FIX_CANDIDATES = 12
PROOF_ROUNDS = 200
LEAF_KINDS = ("port", "register", "gate", "macro", "undriven")


class Failure(Exception):
    pass


# LIBERTY

def read_liberty(paths):
    """Pin directions and output functions of each cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        starts = [(found.start(), found.group(1)) for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body))
            for index, group in enumerate(groups):
                stop = groups[index + 1].start() if index + 1 < len(groups) else len(body)
                part = body[group.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", part)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", part)
                pins[group.group(2)] = (direction.group(1) if direction else "input",
                                        function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            trees = {}
            if not sequential:
                trees = {pin: parse_function(function) for pin, (direction, function) in pins.items()
                         if direction == "output" and function}
            cells[name] = {"pins": pins, "sequential": sequential, "trees": trees}
    return cells


def parse_function(expression):
    """A Liberty function as a tree of ("and"|"or"|"xor", a, b), ("not", a), ("pin", name) and ("const", 0|1)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()^|+*&'01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise Failure(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise Failure(f"cannot read function {expression!r}")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise Failure(f"cannot read function {expression!r}")
    return tree


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return ones if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, ones) & ones
    left = evaluate(tree[1], values, ones)
    right = evaluate(tree[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLIST

def read_netlist(path, library):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Failure(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for found in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    for found in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = found.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        if master not in library:
            raise Failure(f"{path}: {name} is a {master}, which no Liberty file describes")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            pin_name, nets = pin.groups()
            if nets.startswith("{"):
                bits = [plain(net) for net in nets[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin_name}[{index}]"] = net
            elif nets:
                pins[pin_name] = plain(nets)
        instances[name] = {"master": master, "pins": pins}
    return ports, instances


def plain(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    return net


def pin_direction(library, master, pin):
    pins = library[master]["pins"]
    base = pin.split("[")[0]
    if pin in pins:
        return pins[pin][0]
    if base in pins:
        return pins[base][0]
    raise Failure(f"{master} has no pin {pin}")


class Design:
    """A flat netlist with its drivers, kinds of cells and structural keys of nets."""

    def __init__(self, path, library, parsed=None):
        self.path = path
        self.library = library
        self.ports, self.instances = parsed if parsed else read_netlist(path, library)
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, instance in self.instances.items():
            master = instance["master"]
            instance["kind"] = self.kind(master)
            for pin, net in instance["pins"].items():
                if pin_direction(library, master, pin) == "output":
                    if net in self.driver:
                        raise Failure(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.keys = {}
        self.key_ids = {}

    def kind(self, master):
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        if master.startswith("ICG"):
            return "gate"
        if REGISTER.match(master):
            return "register"
        cell = self.library[master]
        if cell["sequential"] or not any(function for _, function in cell["pins"].values()):
            return "macro"
        return "logic"

    def leaf(self, net):
        """The leaf that drives a net, or None where a logic cell does."""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        name, pin = source
        if name == "port":
            return ("port", pin)
        kind = self.instances[name]["kind"]
        if kind == "logic":
            return None
        if kind in ("one", "zero"):
            return ("const", kind)
        return (kind, name, pin)

    def key(self, net, ids):
        """Structural key of a net, as an integer shared by both designs through ids."""
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.keys[current] = ids.setdefault(leaf, len(ids))
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.instances[name]
            inputs = sorted((p, n) for p, n in instance["pins"].items()
                            if pin_direction(self.library, instance["master"], p) != "output")
            missing = [n for _, n in inputs if n not in self.keys]
            if missing:
                if len(stack) > 100000:
                    raise Failure(f"{self.path}: a combinational loop through {current}")
                stack.extend(missing)
                continue
            shape = (instance["master"], pin, tuple((p, self.keys[n]) for p, n in inputs))
            self.keys[current] = ids.setdefault(shape, len(ids))
            stack.pop()
        return self.keys[net]

    def endpoints(self):
        """Each endpoint as (kind, instance or port, pin) with the net that it reads."""
        points = {}
        for name, instance in self.instances.items():
            if instance["kind"] not in ("register", "gate", "macro"):
                continue
            for pin, net in instance["pins"].items():
                if pin_direction(self.library, instance["master"], pin) != "output":
                    points[(instance["kind"], name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not SCAN_OUTPUTS.match(port):
                points[("port", port, "")] = port
        return points

    def registers(self):
        return {name: instance for name, instance in self.instances.items() if instance["kind"] == "register"}


    def inputs(self, name):
        instance = self.instances[name]
        return [(pin, net) for pin, net in instance["pins"].items()
                if pin_direction(self.library, instance["master"], pin) != "output"]

    def order(self, nets):
        """Logic-driven nets under the given ones, each after the nets that it reads."""
        done = set()
        result = []
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if self.leaf(net) is not None:
                    done.add(net)
                    continue
                if expanded:
                    done.add(net)
                    result.append(net)
                    continue
                stack.append((net, True))
                name, _ = self.driver[net]
                stack.extend((input_net, False) for _, input_net in self.inputs(name) if input_net not in done)
        return result

    def depths(self):
        """Levels of logic from the leaves to each net."""
        if getattr(self, "depth", None) is None:
            self.depth = {}
            for net in self.order(list(self.driver)):
                name, _ = self.driver[net]
                self.depth[net] = 1 + max((self.depth.get(input_net, 0) for _, input_net in self.inputs(name)),
                                          default=0)
        return self.depth

    def signatures(self, leaf_values, ones):
        """Values of every net under random leaf values, one bit for each pattern."""
        values = {}
        nets = [net for net in self.driver]
        for net in nets:
            leaf = self.leaf(net)
            if leaf is not None:
                values[net] = leaf_values(leaf)
        for point_net in self.endpoints().values():
            leaf = self.leaf(point_net)
            if leaf is not None:
                values[point_net] = leaf_values(leaf)
        for net in self.order(nets):
            name, pin = self.driver[net]
            instance = self.instances[name]
            tree = self.library[instance["master"]]["trees"][pin]
            pins = {input_pin: values[input_net] if input_net in values else leaf_values(self.leaf(input_net))
                    for input_pin, input_net in self.inputs(name)}
            values[net] = evaluate(tree, pins, ones)
        return values

    def write_blif(self, path, outputs, leaf_names):
        """The logic under the named outputs, cut at leaves, as a BLIF model."""
        nets = self.order([net for _, net in outputs])
        signal = {}
        counter = 0
        lines = []

        def source(net):
            if net in signal:
                return signal[net]
            return leaf_names[self.leaf(net)]

        def emit(tree, pins):
            nonlocal counter
            kind = tree[0]
            if kind == "pin":
                return pins[tree[1]]
            counter += 1
            name = f"t{counter}"
            if kind == "const":
                lines.append(f".names {name}\n" + ("1\n" if tree[1] else ""))
            elif kind == "not":
                lines.append(f".names {emit(tree[1], pins)} {name}\n0 1\n")
            else:
                left = emit(tree[1], pins)
                right = emit(tree[2], pins)
                table = {"and": "11 1\n", "or": "1- 1\n-1 1\n", "xor": "10 1\n01 1\n"}[kind]
                lines.append(f".names {left} {right} {name}\n{table}")
            return name

        for net in nets:
            name, pin = self.driver[net]
            tree = self.library[self.instances[name]["master"]]["trees"][pin]
            signal[net] = emit(tree, {input_pin: source(input_net) for input_pin, input_net in self.inputs(name)})
        for output, net in outputs:
            lines.append(f".names {source(net)} {output}\n1 1\n")
        with open(path, "w") as blif:
            inputs = sorted(name for name in set(leaf_names.values()) if not name.startswith("const_"))
            blif.write(".model cones\n.inputs " + " ".join(inputs) + "\n")
            blif.write(".outputs " + " ".join(output for output, _ in outputs) + "\n")
            blif.write(".names const_one\n1\n.names const_zero\n")
            blif.write("".join(lines) + ".end\n")


# PROOF
# Pairs of nets with equal values under the patterns are proved equal by ABC's combinational
# equivalence check, with registers, ports and macros as its inputs. A difference that it
# finds comes back as a pattern, which is added to the simulation, and the pairs that this
# pattern parts leave the list before the next round.

def run_cec(old, new, pairs, leaf_names, folder, label):
    names = sorted(pairs)
    old_path = folder / f"{label}_old.blif"
    new_path = folder / f"{label}_new.blif"
    old.write_blif(old_path, [(f"p{key}", pairs[key][0]) for key in names], leaf_names)
    new.write_blif(new_path, [(f"p{key}", pairs[key][1]) for key in names], leaf_names)
    try:
        run = subprocess.run(["yosys-abc", "-c", f"cec -T {PROOF_SECONDS} -C 1000000 {old_path} {new_path}"],
                             capture_output=True, text=True, timeout=PROOF_SECONDS + 600)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise Failure(f"the equivalence proof of {label} could not run: {error}")
    (folder / f"{label}_abc.log").write_text(run.stdout + run.stderr)
    if "Networks are equivalent" in run.stdout:
        return None, []
    failed = re.search(r"Verification failed for (?:at least )?\d+ outputs?:\s*(.*)", run.stdout)
    pattern = re.search(r"Input pattern:\s*(.*)", run.stdout)
    if not failed or not pattern:
        raise Failure(f"the equivalence proof of {label} gave no answer, see {folder / (label + '_abc.log')}")
    values = {name: int(bit) for name, bit in re.findall(r"(\w+)=([01])", pattern.group(1))}
    return values, [int(key) for key in re.findall(r"\bp(\d+)\b", failed.group(1))]


# COMPARISON

class Comparison:
    def __init__(self, old, new, kept_nets, folder, cones=True):
        self.old = old
        self.new = new
        self.ids = {}
        self.folder = folder
        old.keys = {}
        new.keys = {}
        old_points = old.endpoints()
        new_points = new.endpoints()
        old_registers = old.registers()
        new_registers = new.registers()
        self.added = sorted(set(new_registers) - set(old_registers))
        self.removed = sorted(set(old_registers) - set(new_registers))
        for name in set(old_registers) & set(new_registers):
            if old_registers[name]["master"].split("x")[0] != new_registers[name]["master"].split("x")[0]:
                raise Failure(f"register {name} changed its kind from {old_registers[name]['master']} "
                              f"to {new_registers[name]['master']}")
        vanished = [point for point in old_points if point not in new_points and point[1] not in self.removed]
        if vanished:
            raise Failure(f"{len(vanished)} endpoints vanished without their register, such as {vanished[0]}")

        # Keys first, so that every leaf has its number
        for net in old_points.values():
            old.key(net, self.ids)
        for net in new_points.values():
            new.key(net, self.ids)
        for design in (old, new):
            for net in design.driver:
                design.key(net, self.ids)

        # Random patterns
        self.generator = random.Random(1)
        self.width = PATTERN_BITS
        self.leaf_values = {}
        self.leaf_names = {}
        for leaf, number in self.ids.items():
            if leaf[0] == "const":
                self.leaf_names[leaf] = f"const_{leaf[1]}"
            elif leaf[0] in LEAF_KINDS:
                self.leaf_names[leaf] = f"l{number}"
                self.leaf_values[leaf] = self.generator.getrandbits(PATTERN_BITS)
        self.simulate()

        # ENDPOINTS
        self.changed = []
        self.structural = 0
        candidates = {}
        points = sorted(new_points.items())
        for number, (point, net) in enumerate(points):
            kind, name, pin = point
            if kind == "register" and name in self.added:
                continue
            if point not in old_points:
                raise Failure(f"endpoint {name} {pin} is new and belongs to no new register")
            old_net = old_points[point]
            if pin in CLOCK_PINS:
                if old.key(old_net, self.ids) != new.key(net, self.ids):
                    raise Failure(f"the clock of {name} changed, which this flow does not handle")
                continue
            if old.key(old_net, self.ids) == new.key(net, self.ids):
                self.structural += 1
            elif self.old_values[old_net] != self.new_values[net]:
                self.changed.append(point)
            else:
                candidates[number] = (old_net, net)
        proved, refuted = self.settle(candidates, "endpoints")
        self.proved = len(proved)
        self.refuted = len(refuted)
        self.changed += [points[number][0] for number in refuted]
        self.changed.sort()
        self.cells = []
        self.reuse = {}
        if not cones:
            return

        # REUSE
        # A net of the patched netlist is taken from the database where an old net with the
        # same structure, or the same values and a proof, still stands there. A proved net
        # is taken only if it lies at most one level of logic deeper than the patched one,
        # because the released logic often computes the same signal late, off its critical
        # paths, and new cells behind it then missed setup by 330 ps.
        by_key = {}
        by_value = {}
        old_depth = old.depths()
        for net in old.driver:
            if net in kept_nets and old.leaf(net) is None:
                by_key.setdefault(old.key(net, self.ids), net)
                value = self.old_values[net]
                if value not in by_value or old_depth[net] < old_depth[by_value[value]]:
                    by_value[value] = net
        self.reuse = {}
        wanted = [new_points[point] for point in self.changed]
        wanted += [net for name in self.added for _, net in new.inputs(name)]
        reuse_candidates = {}
        new_depth = new.depths()
        cone_nets = new.order(wanted)
        for number, net in enumerate(cone_nets):
            key = new.key(net, self.ids)
            if key in by_key:
                self.reuse[net] = by_key[key]
            elif (self.new_values[net] in by_value and
                  old_depth[by_value[self.new_values[net]]] <= new_depth[net] + REUSE_EXTRA_LEVELS):
                reuse_candidates[number] = (by_value[self.new_values[net]], net)
        proved, _ = self.settle(reuse_candidates, "reuse")
        for number in proved:
            old_net, net = reuse_candidates[number]
            self.reuse[net] = old_net
        self.cells = cone(new, wanted, self.reuse)

    def simulate(self):
        ones = (1 << self.width) - 1

        def value(leaf):
            if leaf[0] == "const":
                return ones if leaf[1] == "one" else 0
            return self.leaf_values[leaf]

        self.old_values = self.old.signatures(value, ones)
        self.new_values = self.new.signatures(value, ones)

    def settle(self, pairs, label):
        """Splits pairs of (old net, new net) into those proved equal and those shown to differ."""
        remaining = dict(pairs)
        refuted = set()
        names = {name: leaf for leaf, name in self.leaf_names.items()}
        for attempt in range(PROOF_ROUNDS):
            if not remaining:
                return set(), refuted
            pattern, failed = run_cec(self.old, self.new, remaining, self.leaf_names, self.folder, label)
            if pattern is None:
                return set(remaining), refuted
            for key in failed:
                refuted.add(key)
                remaining.pop(key, None)
            for leaf in self.leaf_values:
                bit = pattern.get(self.leaf_names[leaf], self.generator.getrandbits(1))
                self.leaf_values[leaf] = (self.leaf_values[leaf] << 1) | bit
            self.width += 1
            self.simulate()
            for key, (old_net, new_net) in list(remaining.items()):
                if self.old_values[old_net] != self.new_values[new_net]:
                    refuted.add(key)
                    del remaining[key]
        raise Failure(f"the equivalence proof of {label} did not settle in {PROOF_ROUNDS} rounds")


def cone(design, nets, reuse):
    """Logic cells that compute the given nets, down to leaves and reused nets."""
    cells = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in reuse or design.leaf(net) is not None:
            continue
        name, _ = design.driver[net]
        if name in seen:
            continue
        seen.add(name)
        cells.append(name)
        stack.extend(input_net for _, input_net in design.inputs(name))
    return sorted(cells)


# REPLACEMENT
# A change in the RTL most often alters a few signals that many registers read. Rather
# than copy every changed register's cone, the net of the released logic that carried
# such a signal is given a new driver: the patched netlist's cone of the new signal.
# Nets of the patched netlist that many changed endpoints read are tried against the
# released nets whose values differ least from theirs, by simulation. A replacement is
# kept where it mends changed endpoints and spoils no other. The released design with
# the replacements is then compared again and proved in full, so a poor choice costs
# cells, never a wrong result.

def fanout_order(design, start):
    """Nets that the given net reaches through logic, in an order that evaluates each after its inputs."""
    reached = set()
    stack = [start]
    while stack:
        net = stack.pop()
        for name, _ in design.loads.get(net, []):
            instance = design.instances[name]
            if instance["kind"] != "logic":
                continue
            for pin, output in instance["pins"].items():
                if pin_direction(design.library, instance["master"], pin) == "output" and output not in reached:
                    reached.add(output)
                    stack.append(output)
    done = {start}
    order = []
    for net in design.order(sorted(reached)):
        if net in reached:
            order.append(net)
    return order


def resimulate(design, values, overrides, ones, leaf_values):
    changed = dict(values)
    changed.update(overrides)
    for start in overrides:
        for net in fanout_order(design, start):
            if net in overrides:
                continue
            name, pin = design.driver[net]
            tree = design.library[design.instances[name]["master"]]["trees"][pin]
            pins = {}
            for input_pin, input_net in design.inputs(name):
                pins[input_pin] = changed[input_net] if input_net in changed else leaf_values(design.leaf(input_net))
            changed[net] = evaluate(tree, pins, ones)
    return changed


def find_replacements(comparison, kept_nets):
    old = comparison.old
    new = comparison.new
    ones = (1 << comparison.width) - 1

    def leaf_value(leaf):
        if leaf[0] == "const":
            return ones if leaf[1] == "one" else 0
        return comparison.leaf_values[leaf]

    old_points = old.endpoints()
    new_points = new.endpoints()
    points = [point for point in new_points if point in old_points and point[2] not in CLOCK_PINS]
    wanted = {point: comparison.new_values[new_points[point]] for point in points}
    changed = set(comparison.changed)

    old_nets = [net for net in old.driver if net in kept_nets and old.leaf(net) is None]
    values = comparison.old_values
    overrides = {}
    replacements = []
    for round_number in range(FIX_ROUNDS):
        # Nets of the patched netlist by the changed endpoints that they reach
        reach = {}
        for point in changed:
            for net in new.order([new_points[point]]):
                reach[net] = reach.get(net, 0) + 1
        old_by_value = {values[net]: net for net in old_nets}
        tried = [net for net in sorted(reach, key=lambda net: -reach[net])
                 if comparison.new_values[net] not in old_by_value][:FIX_NETS_TRIED]
        found = False
        for fix in tried:
            target = comparison.new_values[fix]
            inverse = ~target & ones
            ranked = sorted(old_nets, key=lambda net: min((values[net] ^ target).bit_count(),
                                                          (values[net] ^ inverse).bit_count()))[:FIX_CANDIDATES]
            best = None
            for candidate in ranked:
                if candidate in overrides:
                    continue
                inverted = (values[candidate] ^ inverse).bit_count() < (values[candidate] ^ target).bit_count()
                value = inverse if inverted else target
                trial = resimulate(old, values, {**overrides, candidate: value}, ones, leaf_value)
                mended = 0
                spoiled = 0
                for point in points:
                    net = old_points[point]
                    now = trial[net] if net in trial else leaf_value(old.leaf(net))
                    if point in changed and now == wanted[point]:
                        mended += 1
                    elif point not in changed and now != wanted[point]:
                        spoiled += 1
                if spoiled == 0 and mended > 0 and (best is None or mended > best[1]):
                    best = (candidate, mended, trial, value, inverted)
            if best:
                candidate, mended, trial, value, inverted = best
                overrides[candidate] = value
                values = trial
                replacements.append((candidate, fix, inverted))
                found = True
                changed = {point for point in changed
                           if (values[old_points[point]] if old_points[point] in values
                               else leaf_value(old.leaf(old_points[point]))) != wanted[point]}
                if not changed:
                    return replacements, values
        if not found:
            break
    return replacements, values


def replaced_design(comparison, replacements, values):
    """The released design with the replacement cones in, as a new Design, and the names of their cells."""
    old = comparison.old
    new = comparison.new
    instances = {name: {"master": instance["master"], "pins": dict(instance["pins"])}
                 for name, instance in old.instances.items()}
    by_value = {}
    old_depth = old.depths()
    new_depth = new.depths()
    for net in old.driver:
        if old.leaf(net) is None and net in values:
            if values[net] not in by_value or old_depth[net] < old_depth[by_value[values[net]]]:
                by_value[values[net]] = net
    names = {}
    added = {}

    def mapped(net):
        """The released net, leaf or new register output that stands for a net of the patched netlist."""
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] in ("register", "gate", "macro"):
                if leaf[1] not in old.instances:
                    added.setdefault(leaf[1], f"{FIX_PREFIX}q_{len(added)}")
                    return added[leaf[1]]
                return old.instances[leaf[1]]["pins"][leaf[2]]
            if leaf[0] == "port":
                return leaf[1]
            if leaf[0] == "const":
                tie = f"{FIX_PREFIX}const_{leaf[1]}"
                instances.setdefault(tie, {"master": "TIEHIx1_ASAP7_75t_L" if leaf[1] == "one" else "TIELOx1_ASAP7_75t_L",
                                           "pins": {"H" if leaf[1] == "one" else "L": tie}})
                return tie
            raise Failure(f"net {net} of the patched netlist has no driver")
        match = by_value.get(comparison.new_values[net])
        if match is not None and old_depth[match] <= new_depth[net] + REUSE_EXTRA_LEVELS:
            return match
        return None

    for old_net, fix, inverted in replacements:
        root = f"{FIX_PREFIX}root_{old_net.strip('_')}" if inverted else old_net
        if inverted:
            names[f"{FIX_PREFIX}cell_{len(names)}"] = None
            instances[f"{FIX_PREFIX}cell_{len(names) - 1}"] = {"master": "INVx2_ASAP7_75t_L",
                                                             "pins": {"A": root, "Y": old_net}}
        cells = []
        seen = set()
        stack = [fix]
        while stack:
            net = stack.pop()
            if net != fix and (new.leaf(net) is not None or mapped(net) is not None):
                continue
            name, _ = new.driver[net]
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            stack.extend(input_net for _, input_net in new.inputs(name))
        for name in cells:
            names[f"{FIX_PREFIX}cell_{len(names)}"] = name
        local = {name: fix_name for fix_name, name in names.items() if name in seen}
        for name in cells:
            instance = new.instances[name]
            pins = {}
            for pin, net in instance["pins"].items():
                if pin_direction(new.library, instance["master"], pin) == "output":
                    pins[pin] = root if net == fix else f"{FIX_PREFIX}{net.strip('_')}"
                elif net != fix and mapped(net) is not None:
                    pins[pin] = mapped(net)
                else:
                    pins[pin] = f"{FIX_PREFIX}{net.strip('_')}"
            instances[local[name]] = {"master": instance["master"], "pins": pins}
        driver, pin = old.driver[old_net]
        instances[driver]["pins"][pin] = f"{FIX_PREFIX}released_{old_net.strip('_')}"
    for name in list(names):
        if names[name] is None:
            names[name] = name

    # New registers that the replacements read stand with open inputs, which the
    # comparison then finds changed.
    for name, output in added.items():
        instance = new.instances[name]
        pins = {}
        for pin, net in instance["pins"].items():
            if pin_direction(new.library, instance["master"], pin) == "output":
                pins[pin] = output
            elif pin == "CLK":
                pins[pin] = mapped(net)
            else:
                pins[pin] = f"{FIX_PREFIX}open_{len(pins)}_{output}"
        instances[name] = {"master": instance["master"], "pins": pins}
    design = Design(f"{old.path} with replacements", old.library, (dict(old.ports), instances))
    return design, sorted(names)


# PATCH
# One edit a line, fields split by tabs. A net is named as net:NAME for a new one,
# db:NAME for one of the database, register:, gate: or macro:INSTANCE:PIN for an output
# pin, port:NAME or const:one and const:zero.

def reference(design, net, reuse, new_nets):
    if net in reuse:
        if reuse[net].startswith(FIX_PREFIX):
            return f"net:{reuse[net]}"
        return f"db:{reuse[net]}"
    leaf = design.leaf(net)
    if leaf is None:
        return f"net:{new_nets.setdefault(net, f'eco_net_{len(new_nets)}')}"
    if leaf[0] == "port":
        return f"port:{leaf[1]}"
    if leaf[0] == "const":
        return f"const:{leaf[1]}"
    if leaf[0] == "undriven":
        raise Failure(f"net {net} of the patched netlist has no driver")
    return f"{leaf[0]}:{leaf[1]}:{leaf[2]}"


def write_patch(path, comparison, fix_cells=(), replacements=()):
    new = comparison.new
    patched = comparison.old
    new_nets = {}
    cell_names = {}
    lines = []
    for old_net, _, _ in replacements:
        lines.append(["drive", old_net])
    kept = {old_net for old_net, _, _ in replacements}
    for name in fix_cells:
        instance = patched.instances[name]
        fields = ["cell", name, instance["master"]]
        for pin, net in sorted(instance["pins"].items()):
            if pin_direction(patched.library, instance["master"], pin) == "output":
                fields.append(f"{pin}=db:{net}" if net in kept else f"{pin}=net:{net}")
                continue
            leaf = patched.leaf(net)
            if leaf is None:
                fields.append(f"{pin}=net:{net}" if net.startswith(FIX_PREFIX) else f"{pin}=db:{net}")
            elif leaf[0] in ("port", "const"):
                fields.append(f"{pin}={leaf[0]}:{leaf[1]}")
            else:
                fields.append(f"{pin}={leaf[0]}:{leaf[1]}:{leaf[2]}")
        lines.append(fields)
    for name in comparison.added:
        instance = new.instances[name]
        clock = new.leaf(instance["pins"]["CLK"])
        if clock is None or clock[0] not in ("port", "gate"):
            raise Failure(f"new register {name} is clocked by logic")
        fields = ["register", name, instance["master"], f"{clock[0]}:{clock[1]}"]
        fields += [f"{pin}={reference(new, net, comparison.reuse, new_nets)}" for pin, net in new.inputs(name)
                   if pin != "CLK"]
        lines.append(fields)
    for number, name in enumerate(comparison.cells):
        cell_names[name] = f"eco_{number}"
    for name in comparison.cells:
        instance = new.instances[name]
        fields = ["cell", cell_names[name], instance["master"]]
        for pin, net in sorted(instance["pins"].items()):
            if pin_direction(new.library, instance["master"], pin) == "output":
                if net in new.loads or net in new.ports:
                    fields.append(f"{pin}=net:{new_nets.setdefault(net, f'eco_net_{len(new_nets)}')}")
            else:
                fields.append(f"{pin}={reference(new, net, comparison.reuse, new_nets)}")
        lines.append(fields)
    points = comparison.new.endpoints()
    for point in comparison.changed:
        kind, name, pin = point
        lines.append(["connect", kind, name, pin, reference(new, points[point], comparison.reuse, new_nets)])
    for name in comparison.removed:
        lines.append(["remove", name])
    with open(path, "w") as patch:
        for fields in lines:
            patch.write("\t".join(fields) + "\n")
    return len(new_nets)


def final_nets(path):
    """Nets of the routed netlist, in the plain form of the synthesis netlists."""
    nets = set()
    with open(path) as netlist:
        for line in netlist:
            for found in re.finditer(r"\.\w+\((\\\S+|[^()\s,]+)\s*\)", line):
                nets.add(plain(found.group(1)).replace("\\[", "[").replace("\\]", "]"))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="released synthesis netlist")
    parser.add_argument("new", help="patched synthesis netlist")
    parser.add_argument("--final", required=True, help="released routed netlist, for the nets that it keeps")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the edit list and report")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        library = read_liberty(args.liberty)
        old = Design(args.old, library)
        new = Design(args.new, library)
        kept = final_nets(args.final)
        first = Comparison(old, new, kept, folder, cones=False)
        replacements, values = find_replacements(first, kept) if first.changed else ([], None)
        fix_cells = []
        if replacements:
            patched, fix_cells = replaced_design(first, replacements, values)
            kept = kept | {net for net in patched.driver if net.startswith(FIX_PREFIX)}
            comparison = Comparison(patched, new, kept, folder)
            comparison.added = sorted(set(new.registers()) - set(old.registers()))
        else:
            comparison = Comparison(old, new, kept, folder)
        nets = write_patch(folder / "patch.tsv", comparison, fix_cells, replacements)
    except (Failure, OSError) as error:
        print(f"eco_cones: FAIL {error}")
        return 1
    kinds = {}
    for kind, _, _ in first.changed:
        kinds[kind] = kinds.get(kind, 0) + 1
    figures = [
        ("changed_endpoints", len(first.changed)),
        ("replaced_nets", len(replacements)),
        ("replacement_cells", len(fix_cells)),
        ("endpoints_left_changed", len(comparison.changed)),
        *((f"changed_{kind}_pins", count) for kind, count in sorted(kinds.items())),
        ("new_registers", len(comparison.added)),
        ("removed_registers", len(comparison.removed)),
        ("same_structure", first.structural),
        ("proved_equal", first.proved),
        ("shown_different", first.refuted),
        ("reused_nets", len(comparison.reuse)),
        ("new_cells", len(comparison.cells)),
        ("new_nets", nets),
    ]
    with open(folder / "cones.rpt", "w") as report:
        for name, count in figures:
            report.write(f"{name} {count}\n")
        for kind, name, pin in first.changed:
            report.write(f"changed {kind} {name} {pin}\n")
        for old_net, fix, inverted in replacements:
            report.write(f"replaced {old_net}\n")
        for kind, name, pin in comparison.changed:
            report.write(f"rebuilt {kind} {name} {pin}\n")
        for name in comparison.added:
            report.write(f"added {name}\n")
        for name in comparison.removed:
            report.write(f"removed {name}\n")
    print("eco_cones: " + ", ".join(f"{name} {count}" for name, count in figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
