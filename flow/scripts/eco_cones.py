#!/usr/bin/env python3
"""Finds what a functional ECO changes between the released routed netlist and a patched synthesis netlist."""
import argparse
import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

SCAN_OUTPUTS = re.compile(r"^scan_out\[\d+\]$")
SCAN_PINS = ("SE", "SI")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
CLOCK_PINS = {"CLK", "rclk", "wclk"}
PATTERN_BITS = 2048
PROOF_SECONDS = 600
REUSE_EXTRA_LEVELS = 1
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
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            state = None
            if flop:
                next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", flop.group(3))
                clocked_on = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", flop.group(3))
                state = (flop.group(1), flop.group(2), next_state.group(1) if next_state else None,
                         clocked_on.group(1) if clocked_on else None)
            cells[name] = {"pins": pins, "sequential": sequential, "trees": trees, "state": state}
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


# The flow swaps plain flops for scan flops after the floorplan, on the same D, CLK and QN
# nets. Two masters of different kinds are taken as one register only where Liberty gives
# them the same outputs and, with SE low and SI either way, the same next state.
SCAN_HELD = {"SE": 0}


def same_register(library, old_master, new_master):
    if old_master.split("x")[0] == new_master.split("x")[0]:
        return True
    old = library[old_master]
    new = library[new_master]
    if not (old["state"] and new["state"] and old["state"][2] and new["state"][2]):
        return False
    if old["state"][3] != new["state"][3]:
        return False
    rename = {old["state"][0]: new["state"][0], old["state"][1]: new["state"][1]}

    def outputs(cell, names):
        result = {}
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output":
                result[pin] = re.sub(r"\w+", lambda word: names.get(word.group(0), word.group(0)), function or "")
        return result

    if outputs(old, rename) != outputs(new, {}):
        return False
    old_inputs = {pin for pin, (direction, _) in old["pins"].items() if direction == "input"}
    new_inputs = {pin for pin, (direction, _) in new["pins"].items() if direction == "input"}
    if not new_inputs <= old_inputs or not set(SCAN_HELD) <= old_inputs - new_inputs:
        return False
    free = sorted(old_inputs - set(SCAN_HELD))
    old_tree = parse_function(old["state"][2])
    new_tree = parse_function(new["state"][2])
    for number in range(1 << len(free)):
        values = {pin: (number >> index) & 1 for index, pin in enumerate(free)}
        values.update(SCAN_HELD)
        if evaluate(old_tree, values, 1) != evaluate(new_tree, values, 1):
            return False
    return True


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
    net_names = {port: port for port in ports}

    def net_name(token):
        name = plain(token)
        stored = database_name(token)
        if net_names.setdefault(name, stored) != stored:
            raise Failure(f"{path}: nets {net_names[name]} and {stored} read alike")
        return name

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
                bits = [net_name(net) for net in nets[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin_name}[{index}]"] = net
            elif nets:
                pins[pin_name] = net_name(nets)
        instances[name] = {"master": master, "pins": pins}
    return ports, instances, net_names


def clone_base(name):
    return re.sub(r"_clone\d+$", "", name)


def plain(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    return net


# The router keeps a bus bit of a port as name[3] and an escaped Verilog name with its
# brackets escaped, so both spellings are kept for the nets of the database.
def database_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return token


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
        self.ports, self.instances, self.net_names = parsed if parsed else read_netlist(path, library)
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

    def clock_source(self, net):
        """The port or clock gate behind a clock pin, through the tree's buffers and inverters."""
        inverted = False
        while True:
            leaf = self.leaf(net)
            if leaf is not None:
                if leaf[0] == "gate":
                    return ("gate", clone_base(leaf[1]), leaf[2]), inverted
                return leaf, inverted
            name, pin = self.driver[net]
            inputs = self.inputs(name)
            tree = self.library[self.instances[name]["master"]]["trees"][pin]
            if len(inputs) != 1 or tree not in (("pin", inputs[0][0]), ("not", ("pin", inputs[0][0]))):
                raise Failure(f"{self.path}: clock net {net} is driven by logic ({name})")
            inverted ^= tree[0] == "not"
            net = inputs[0][1]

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
    def __init__(self, old, new, folder):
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
            if not same_register(old.library, old_registers[name]["master"], new_registers[name]["master"]):
                raise Failure(f"register {name} changed its kind from {old_registers[name]['master']} "
                              f"to {new_registers[name]['master']}")

        # Each endpoint of the database is compared with its partner in the patched netlist,
        # which is itself or, for a clone of a clock gate, the gate that it was cloned from.
        # The scan pins that the flow added have none.
        self.partner = {}
        vanished = []
        for point in old_points:
            kind, name, pin = point
            base = clone_base(name)
            if point in new_points:
                self.partner[point] = point
            elif kind == "gate" and base != name and (kind, base, pin) in new_points:
                self.partner[point] = (kind, base, pin)
            elif kind == "register" and name in new_registers and pin in SCAN_PINS:
                continue
            elif name not in self.removed:
                vanished.append(point)
        if vanished:
            raise Failure(f"{len(vanished)} endpoints vanished without their register, such as {vanished[0]}")
        partnered = set(self.partner.values())
        for kind, name, pin in new_points:
            if (kind, name, pin) not in partnered and not (kind == "register" and name in self.added):
                raise Failure(f"endpoint {name} {pin} is new and belongs to no new register")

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
        points = sorted(self.partner.items())
        for number, (point, partner) in enumerate(points):
            kind, name, pin = point
            old_net = old_points[point]
            net = new_points[partner]
            if pin in CLOCK_PINS:
                if old.clock_source(old_net) != new.clock_source(net):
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
            if old.leaf(net) is None:
                by_key.setdefault(old.key(net, self.ids), net)
                value = self.old_values[net]
                if value not in by_value or old_depth[net] < old_depth[by_value[value]]:
                    by_value[value] = net
        self.reuse = {}
        wanted = [new_points[self.partner[point]] for point in self.changed]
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


# PATCH
# One edit a line, fields split by tabs. A net is named as net:NAME for a new one,
# db:NAME for one of the database (as the database spells it), register:, gate: or
# macro:INSTANCE:PIN for an output pin, port:NAME or const:one and const:zero.

def reference(design, net, reuse, new_nets, names):
    if net in reuse:
        return f"db:{names[reuse[net]]}"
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


def write_patch(path, comparison):
    new = comparison.new
    names = comparison.old.net_names
    new_nets = {}
    cell_names = {}
    lines = []
    for name in comparison.added:
        instance = new.instances[name]
        clock = new.leaf(instance["pins"]["CLK"])
        if clock is None or clock[0] not in ("port", "gate"):
            raise Failure(f"new register {name} is clocked by logic")
        fields = ["register", name, instance["master"], f"{clock[0]}:{clock[1]}"]
        fields += [f"{pin}={reference(new, net, comparison.reuse, new_nets, names)}" for pin, net in new.inputs(name)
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
                fields.append(f"{pin}={reference(new, net, comparison.reuse, new_nets, names)}")
        lines.append(fields)
    points = comparison.new.endpoints()
    for point in comparison.changed:
        kind, name, pin = point
        net = points[comparison.partner[point]]
        lines.append(["connect", kind, name, pin, reference(new, net, comparison.reuse, new_nets, names)])
    for name in comparison.removed:
        lines.append(["remove", name])
    with open(path, "w") as patch:
        for fields in lines:
            patch.write("\t".join(fields) + "\n")
    return len(new_nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="released routed netlist, written from the database that the ECO edits")
    parser.add_argument("new", help="patched synthesis netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the edit list and report")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        library = read_liberty(args.liberty)
        old = Design(args.old, library)
        new = Design(args.new, library)
        comparison = Comparison(old, new, folder)
        nets = write_patch(folder / "patch.tsv", comparison)
    except (Failure, OSError) as error:
        print(f"eco_cones: FAIL {error}")
        return 1
    kinds = {}
    for kind, _, _ in comparison.changed:
        kinds[kind] = kinds.get(kind, 0) + 1
    figures = [
        ("changed_endpoints", len(comparison.changed)),
        *((f"changed_{kind}_pins", count) for kind, count in sorted(kinds.items())),
        ("new_registers", len(comparison.added)),
        ("removed_registers", len(comparison.removed)),
        ("same_structure", comparison.structural),
        ("proved_equal", comparison.proved),
        ("shown_different", comparison.refuted),
        ("reused_nets", len(comparison.reuse)),
        ("new_cells", len(comparison.cells)),
        ("new_nets", nets),
    ]
    with open(folder / "cones.rpt", "w") as report:
        for name, count in figures:
            report.write(f"{name} {count}\n")
        for kind, name, pin in comparison.changed:
            report.write(f"changed {kind} {name} {pin}\n")
        for name in comparison.added:
            report.write(f"added {name}\n")
        for name in comparison.removed:
            report.write(f"removed {name}\n")
    print("eco_cones: " + ", ".join(f"{name} {count}" for name, count in figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
