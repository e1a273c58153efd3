#!/usr/bin/env python3
"""Check a level's hand-off folder against its final database."""

import argparse
import filecmp
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins",
    "get_ports", "group_path",
}


class CannotRun(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}") from error


# DEF
def def_facts(path):
    """Die size in um, pins as {name: (direction, use)} and the metal layers of every routed shape."""
    scale, die, pins, layers = None, None, {}, set()
    section, pin = None, None
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale)
            elif words[0] in ("PINS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    pins[pin] = ["INOUT", "SIGNAL"]
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pins[pin][0 if key == "DIRECTION" else 1] = words[words.index(key) + 1]
            elif section in ("NETS", "SPECIALNETS"):
                layers.update(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\b", line))
                layers.update(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(M\d+)\b", line))
    if die is None:
        raise CannotRun(f"{path} has no DIEAREA")
    return die, {name: tuple(value) for name, value in pins.items()}, layers


# LEF
def lef_facts(path, top):
    text = read(path)
    macro = re.search(rf"^MACRO {re.escape(top)}\b(.*?)^END {re.escape(top)}\b", text, re.M | re.S)
    if not macro:
        raise CannotRun(f"{path} has no macro {top}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", match.group(2))
        use = re.search(r"USE (\w+)", match.group(2))
        pins[match.group(1)] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S)
    layers = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))), pins, layers


# LIBERTY
def liberty_facts(path, top):
    text = read(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)", text, re.M)
    cell = re.search(rf"cell\s*\(\s*\"?{re.escape(top)}\"?\s*\)", text)
    if not library or not cell:
        raise CannotRun(f"{path} has no library or no cell {top}")
    body = text[cell.end():]
    supplies = set(re.findall(r"pg_pin\s*\(\s*\"?([^\")]+)", body))
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", body):
        pins[match.group(1)] = match.group(2).upper()
    return library.group(1), pins, supplies


# VERILOG
def verilog_facts(path, top):
    text = read(path)
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CannotRun(f"{path} has no module {top}")
    body = module.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (part.strip().lstrip("\\") for part in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    physical = sum(1 for line in body.splitlines() if PHYSICAL_CELLS.match(line.strip()))
    return ports, physical


# SPEF
def spef_facts(path):
    """Design name and the ports of the *PORTS section, names mapped back."""
    design, names, ports, section = None, {}, {}, None
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*D_NET"):
                break
            elif section == "*NAME_MAP" and len(words) > 1:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) > 1:
                name = names.get(words[0], words[0])
                ports[name.replace("\\", "")] = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}.get(words[1], words[1])
    return design, ports


# SDC
def sdc_commands(path):
    """First word of every command, with continued lines joined."""
    commands, pending = [], ""
    for line in read(path).splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((pending + line).split()[0])
        pending = ""
    return commands


def compare(found, expected, what, misses):
    if found != expected:
        extra = sorted(set(found) - set(expected))[:5]
        missing = sorted(set(expected) - set(found))[:5]
        turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])[:5]
        misses.append(f"{what}: {len(found)} pins against {len(expected)}"
                      f" (extra {extra}, missing {missing}, other direction {turned})")


def by_use(pins):
    """Signal pins with their direction, and the names of supply pins."""
    signals = {name: direction for name, (direction, use) in pins.items() if use == "SIGNAL"}
    supplies = {name for name, (direction, use) in pins.items() if use in ("POWER", "GROUND")}
    return signals, supplies


def compare_supplies(found, expected, what, misses):
    if found != expected:
        misses.append(f"{what}: supply pins {sorted(found)}, database {sorted(expected)}")


def check(config_path, folder, def_path):
    config = tomllib.loads(read(config_path))
    variables = config.get("vars", {})
    judged = config["files"]["gds"]
    for name, value in variables.items():
        judged = judged.replace(f"${name}", value)
    die, def_pins, routed_layers = def_facts(def_path)
    top = re.search(r"^DESIGN (\S+)", read(def_path), re.M).group(1)
    folder = Path(folder)
    misses = []
    signals, supplies = by_use(def_pins)

    gds = folder / f"{top}.gds"
    if not Path(judged).exists() or not gds.exists():
        raise CannotRun(f"{judged} or {gds} is missing")
    if not filecmp.cmp(judged, gds, shallow=False):
        misses.append(f"GDS: {gds} differs from {judged}, which sign-off judges")

    size, lef_pins, obstructed = lef_facts(folder / f"{top}.lef", top)
    if any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        misses.append(f"LEF: outline {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
    lef_signals, lef_supplies = by_use(lef_pins)
    compare(lef_signals, signals, "LEF signal pins", misses)
    compare_supplies(lef_supplies, supplies, "LEF", misses)
    if routed_layers - obstructed:
        misses.append(f"LEF: no obstruction on {sorted(routed_layers - obstructed)}, which the layout routes")

    for corner in CORNERS:
        library, lib_pins, lib_supplies = liberty_facts(folder / f"{top}_{corner}.lib", top)
        if library != f"{top}_{corner}":
            misses.append(f"Liberty {corner}: library {library}")
        compare(lib_pins, signals, f"Liberty {corner}", misses)
        compare_supplies(lib_supplies, supplies, f"Liberty {corner}", misses)
        design, spef_ports = spef_facts(folder / f"{top}_{corner}.spef")
        if design != top:
            misses.append(f"SPEF {corner}: design {design}")
        compare(spef_ports, signals, f"SPEF {corner} ports", misses)

    ports, physical = verilog_facts(folder / f"{top}.v", top)
    compare(ports, signals, "netlist", misses)
    if physical:
        misses.append(f"netlist: {physical} physical cells in {top}.v")
    ports, physical = verilog_facts(folder / f"{top}_physical.v", top)
    compare({name: direction for name, direction in ports.items() if name not in supplies}, signals,
            "physical netlist", misses)
    if not supplies <= set(ports):
        misses.append(f"physical netlist: supply ports {sorted(supplies - set(ports))} missing")
    if not physical:
        misses.append("physical netlist: no tap or fill cell")

    for mode in MODES:
        commands = sdc_commands(folder / f"{top}_{mode}.sdc")
        foreign = sorted({word for word in commands if word not in SDC_COMMANDS and not word.startswith("set_")})
        if foreign:
            misses.append(f"SDC {mode}: not plain SDC ({', '.join(foreign)})")
        if "create_clock" not in commands:
            misses.append(f"SDC {mode}: no clock")
    return top, misses, len(signals), supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the level's sign-off configuration, which names the judged GDS")
    parser.add_argument("folder", help="the level's hand-off folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    arguments = parser.parse_args()
    try:
        top, misses, signals, supplies = check(arguments.config, arguments.folder, arguments.def_path)
    except (CannotRun, KeyError, AttributeError, ValueError) as error:
        print(f"handoff_views: FAIL cannot run: {error}")
        return 2
    for miss in misses:
        print(f"handoff_views: {top}: {miss}")
    if misses:
        print(f"handoff_views: FAIL {top}: {len(misses)} views disagree with the database")
        return 1
    print(f"handoff_views: PASS {top}: {signals} signal pins and {', '.join(sorted(supplies))} agree in DEF, LEF,"
          f" Liberty, netlists and SPEF; outline, obstructions, GDS and SDC as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
