#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from geometry import area, clip, union_area

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def layer_rank(name):
    return LAYER_ORDER.index(name)


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL {message}")


def load(args, rules):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    tech = Tech()
    tech.readLef(os.path.join(platform, "asap7_tech_1x_201209.lef"))
    for vt in ("R", "L", "SL"):
        tech.readLef(os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for name in rules.get("lefs", []):
        tech.readLef(os.path.join(platform, name))
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.defin)
    return tech, design


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def netlist_area(path, masters):
    total = 0
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", line)
            if match and match.group(1) in masters:
                total += masters[match.group(1)]
    return total


def check_utilization(check, block, rules, args):
    dbu = block.getDbUnitsPerMicron()
    core = rect(block.getCoreArea())
    halo = round(rules["halo_um"] * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    blocked = union_area([clip(tuple(v + d for v, d in zip(rect(inst.getBBox()), (-halo, -halo, halo, halo))), core)
                          for inst in macros])
    free = (area(core) - blocked) / dbu**2
    masters = {}
    for lib in block.getDb().getLibs():
        for master in lib.getMasters():
            if not master.isBlock():
                masters[master.getName()] = master.getWidth() * master.getHeight() / dbu**2
    synthesized = netlist_area(args.netlist, masters) / free
    if "utilization" in rules:
        target = rules["utilization"]
        check.expect(abs(synthesized - target) <= rules["utilization_tolerance"],
                     f"utilization of the synthesized cells is {synthesized:.3f}, planned {target}")
    if "die_um" in rules:
        die = rect(block.getDieArea())
        size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
        check.expect(all(abs(got - want) < 0.0005 for got, want in zip(size, rules["die_um"])),
                     f"die is {size[0]:.3f} x {size[1]:.3f} um, fixed at {rules['die_um'][0]} x {rules['die_um'][1]}")
    # Fill of a routed layout is not placed logic
    placed = sum(masters[inst.getMaster().getName()] for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")
                 and not inst.getMaster().getName().startswith("TAPCELL")) / free
    check.expect(placed <= rules["placed_utilization_max"],
                 f"placed utilization is {placed:.3f}, over {rules['placed_utilization_max']}")
    print(f"utilization synthesized {synthesized:.3f} placed {placed:.3f} over {free:.1f} um2")


def pin_edge(inst):
    return set(block_pin_sides(inst))


def track_centre(box, horizontal):
    return (box[1] + box[3]) // 2 if horizontal else (box[0] + box[2]) // 2


def facing(inst, rule, group, centre, host=None):
    box = rect(inst.getBBox())
    inward = "east" if (box[0] + box[2]) / 2 < centre else "west"
    if rule == "centre":
        return inward
    if rule == "outward":
        return {"east": "west", "west": "east"}[inward]
    if rule == "pair":
        others = [rect(other.getBBox()) for other in group if other != inst]
        if host is not None:
            others = [other for other in others if host[0] <= other[0] and other[2] <= host[2]]
        partner = min(others, key=lambda other: abs(other[0] + other[2] - box[0] - box[2])
                      + abs(other[1] + other[3] - box[1] - box[3]))
        return "east" if partner[0] > box[0] else "west"
    return rule


def in_corner(box, corner, die, macros, inst):
    vertical, horizontal = corner.split("-")
    across = (die[0], box[0]) if horizontal == "west" else (box[2], die[2])
    along = (die[1], box[1]) if vertical == "south" else (box[3], die[3])
    for other in macros:
        if other == inst:
            continue
        shape = rect(other.getBBox())
        if overlaps(shape, (across[0], box[1], across[1], box[3])) or overlaps(shape, (box[0], along[0], box[2], along[1])):
            return False
    return True


def check_row(check, block, spec):
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    insts = [block.findInst(name) for name in spec["instances"]]
    check.expect(all(insts), f"the row misses some of {spec['instances']}")
    if not all(insts):
        return
    boxes = [rect(inst.getBBox()) for inst in insts]
    for inst, box in zip(insts, boxes):
        check.expect(inst.getMaster().getName() == spec["master"], f"{inst.getName()} is no {spec['master']}")
        check.expect(inst.getOrient() in spec.get("orientations", [inst.getOrient()]),
                     f"{inst.getName()} is turned {inst.getOrient()}")
        gap = {"north": die[3] - box[3], "south": box[1] - die[1]}[spec["edge"]]
        check.expect(gap <= spec["max_edge_gap_um"] * dbu, f"{inst.getName()} stands {gap / dbu:.2f} um off the {spec['edge']} edge")
        if "pins_face" in spec:
            counts = {}
            for side in block_pin_sides(inst):
                counts[side] = counts.get(side, 0) + 1
            busiest = max(counts, key=counts.get) if counts else None
            check.expect(busiest == spec["pins_face"], f"{inst.getName()} has most pins facing {busiest}")
    for (left, right) in zip(boxes, boxes[1:]):
        channel = right[0] - left[2]
        check.expect(0 <= channel <= spec["max_channel_um"] * dbu, f"a channel of the row is {channel / dbu:.2f} um")
    first = (boxes[0][0] - die[0]) / dbu
    check.expect(abs(first - spec["first_west_um"]) <= spec["first_west_tolerance_um"],
                 f"the row starts {first:.2f} um from the west edge")


def block_pin_sides(inst):
    box = rect(inst.getBBox())
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        pin = rect(iterm.getBBox())
        distances = {"west": pin[0] - box[0], "east": box[2] - pin[2],
                     "south": pin[1] - box[1], "north": box[3] - pin[3]}
        yield min(distances, key=distances.get)


def check_near(check, block, spec):
    dbu = block.getDbUnitsPerMicron()
    port = block.findBTerm(spec["port"])
    inst = block.findInst(spec["instance"])
    check.expect(port is not None and inst is not None, f"{spec['port']} or {spec['instance']} is missing")
    if port is None or inst is None:
        return
    pin = rect(port.getBBox())
    box = rect(inst.getBBox())
    dx = max(box[0] - pin[2], pin[0] - box[2], 0)
    dy = max(box[1] - pin[3], pin[1] - box[3], 0)
    check.expect(max(dx, dy) <= spec["max_um"] * dbu,
                 f"{spec['port']} lies {max(dx, dy) / dbu:.2f} um from {spec['instance']}")


def check_macros(check, block, rules):
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    core = rect(block.getCoreArea())
    centre = (die[0] + die[2]) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for spec in rules.get("macro", []):
        group = [inst for inst in macros if inst.getMaster().getName() == spec["master"]]
        check.expect(len(group) == spec["count"], f"{len(group)} {spec['master']} placed, planned {spec['count']}")
        for inst in group:
            name = inst.getName()
            box = rect(inst.getBBox())
            check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
            check.expect(inst.getOrient() in spec.get("orientations", [inst.getOrient()]),
                         f"{name} is turned {inst.getOrient()}")
            check.expect(all(box[i] >= core[i] for i in (0, 1)) and all(box[i] <= core[i] for i in (2, 3)),
                         f"{name} lies outside the core")
            host = None
            if "under" in spec:
                hosts = [rect(other.getBBox()) for other in macros if other.getMaster().getName() == spec["under"]]
                host = next((other for other in hosts
                             if other[0] <= box[0] and box[2] <= other[2] and box[3] <= other[1]), None)
                check.expect(host is not None, f"{name} does not lie under a {spec['under']}")
            if "pins_face" in spec:
                wanted = facing(inst, spec["pins_face"], group, centre, host)
                sides = pin_edge(inst)
                check.expect(sides == {wanted}, f"{name} has pins facing {sorted(sides)}, planned {wanted}")
            if "corner" in spec:
                check.expect(in_corner(box, spec["corner"], die, macros, inst), f"{name} is not in the {spec['corner']} corner")
            if "pin_layer" in spec:
                layer = block.getTech().findLayer(spec["pin_layer"])
                horizontal = layer.getDirection() == "HORIZONTAL"
                grid = block.findTrackGrid(layer)
                tracks = set(grid.getGridY() if horizontal else grid.getGridX())
                off_track = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                             if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()
                             and track_centre(rect(iterm.getBBox()), horizontal) not in tracks]
                check.expect(not off_track, f"{name} has {len(off_track)} pins off the {spec['pin_layer']} tracks")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            check.expect(not overlaps(rect(first.getBBox()), rect(second.getBBox())),
                         f"{first.getName()} overlaps {second.getName()}")
    short = [row.getName() for row in block.getRows()
             if (rect(row.getBBox())[2] - rect(row.getBBox())[0]) < rules["min_row_um"] * dbu]
    check.expect(not short, f"{len(short)} rows are shorter than {rules['min_row_um']} um, such as {short[:3]}")


def check_pins(check, block, rules):
    die = rect(block.getDieArea())
    top = layer_rank(rules.get("top_supply_layer", rules["top_signal_layer"]))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    check.expect(layer_rank(box.getTechLayer().getName()) <= top,
                                 f"supply pin {bterm.getName()} on {box.getTechLayer().getName()}")
            continue
        name = bterm.getName()
        sides = [side for side, patterns in rules["pins"].items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        check.expect(len(sides) == 1, f"port {name} has no single side in the rules")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                check.expect(layer.getName() in rules["pin_layers"], f"port {name} on {layer.getName()}")
                shape = rect(box)
                edges = {"west": shape[0] == die[0], "east": shape[2] == die[2],
                         "south": shape[1] == die[1], "north": shape[3] == die[3]}
                placed = [side for side, touches in edges.items() if touches]
                check.expect(bool(sides) and placed == sides[:1], f"port {name} on {placed}, planned {sides[:1]}")
                grid = block.findTrackGrid(layer)
                across = (shape[0] + shape[2]) // 2 if layer.getDirection() == "VERTICAL" else (shape[1] + shape[3]) // 2
                tracks = grid.getGridX() if layer.getDirection() == "VERTICAL" else grid.getGridY()
                check.expect(across in set(tracks), f"port {name} off the {layer.getName()} tracks")


def check_layers(check, block, rules):
    top = layer_rank(rules["top_signal_layer"])
    top_supply = layer_rank(rules.get("top_supply_layer", rules["top_signal_layer"]))
    settings = ""
    for pattern in rules["flow_scripts"]:
        for path in sorted(glob.glob(pattern)):
            with open(path) as script:
                settings += script.read()
    layers = re.findall(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)(?:\s+-clock\s+(\w+)-(\w+))?", settings)
    check.expect(bool(layers), "the flow sets no routing layers")
    for found in layers:
        for layer in filter(None, found):
            check.expect(layer_rank(layer) <= top, f"the flow routes on {layer}")
    for command in re.findall(r"^\s*(\w+)((?:.*\\\n)*.*)$", settings, re.M):
        supply = command[0].startswith(("add_pdn_", "define_pdn_grid"))
        for words in re.findall(r"-(?:layers?|pins|hor_layers|ver_layers)\s+(\{[^}]*\}|\S+)", command[1]):
            for layer in re.findall(r"M\d", words):
                check.expect(layer_rank(layer) <= (top_supply if supply else top),
                             f"{command[0]} in the flow names {layer}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        check.expect(layer_rank(box.getTechLayer().getName()) <= top_supply,
                                     f"{net.getName()} has a strap on {box.getTechLayer().getName()}")
            continue
        wire = net.getWire()
        if wire is not None:
            highest = max((shape_layer(shape) for shape in wire_shapes(wire)), key=layer_rank, default="M1")
            check.expect(layer_rank(highest) <= top, f"{net.getName()} routed on {highest}")


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def shape_layer(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return via.getBottomLayer().getName()
    return shape.getTechLayer().getName()


def follow(net, visited):
    """Loads reached from a net through buffers and inverters, with the number of inversions."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm in visited:
            continue
        visited.add(iterm)
        master = iterm.getInst().getMaster().getName()
        if re.match(r"(BUF|INV|HB)", master):
            output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()][0]
            if output.getNet() is not None:
                found += follow(output.getNet(), visited)
        else:
            found.append(iterm)
    for bterm in net.getBTerms():
        found.append(bterm)
    return found


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [other for other in inst.getITerms() if other.isInputSignal()
                  and other.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def check_scan(check, block, rules):
    scan = rules["scan"]
    first_stage = re.compile(scan["sync_first_stage"])
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(scan["flop_prefix"])}
    on_chains = set()
    for clock, indexes in scan["chains"].items():
        for index in indexes:
            port = block.findBTerm(f"{scan['in_port']}[{index}]")
            check.expect(port is not None and port.getNet() is not None, f"scan chain {index} has no input")
            if port is None or port.getNet() is None:
                continue
            net, order, ended = port.getNet(), [], False
            while net is not None:
                loads = [load for load in follow(net, set())
                         if isinstance(load, odb.dbBTerm) and load.getName().startswith(scan["out_port"])
                         or isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI"]
                if len(loads) != 1:
                    check.expect(False, f"scan chain {index} forks or breaks after {len(order)} flops")
                    break
                if isinstance(loads[0], odb.dbBTerm):
                    check.expect(loads[0].getName() == f"{scan['out_port']}[{index}]",
                                 f"scan chain {index} ends on {loads[0].getName()}")
                    ended = True
                    break
                flop = loads[0].getInst()
                if flop.getName() in on_chains or flop.getName() in order:
                    check.expect(False, f"scan chain {index} meets {flop.getName()} twice")
                    break
                order.append(flop.getName())
                check.expect(clock_root(flop.findITerm("CLK")) == clock,
                             f"{flop.getName()} on chain {index} is not clocked by {clock}")
                se = flop.findITerm("SE")
                check.expect(se.getNet() is not None and clock_root(se) == scan["enable_port"],
                             f"{flop.getName()} takes its scan enable from elsewhere than {scan['enable_port']}")
                net = flop.findITerm("QN").getNet()
            check.expect(ended, f"scan chain {index} does not reach its output")
            check.expect(0 < len(order) <= scan["max_flops"], f"scan chain {index} holds {len(order)} flops")
            check.expect(not order or not first_stage.search(order[-1]),
                         f"scan chain {index} ends on a synchronizer's first stage {order[-1] if order else ''}")
            on_chains.update(order)
            print(f"scan chain {index} {clock} {len(order)} flops")
    missing = scan_flops - on_chains
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")


def pin_boxes(owner, net):
    """Layer and placed box of each shape of the owner's pins on a net."""
    boxes = []
    for iterm in owner.getITerms():
        if iterm.getNet() is None or iterm.getNet().getId() != net.getId():
            continue
        for layer, box in iterm.getGeometries():
            boxes.append((layer.getName(), rect(box)))
    return boxes


def on_own_pin(shape, zone, pins):
    # A wire end may run onto the owner's pin of its own net. Only the part
    # inside the zone has to lie within the pin, on the pin's layer.
    if shape.isVia():
        return False
    inside = clip(rect(shape), zone)
    layer = shape.getTechLayer().getName()
    return any(pin_layer == layer and pin[0] <= inside[0] and pin[1] <= inside[1]
               and inside[2] <= pin[2] and inside[3] <= pin[3] for pin_layer, pin in pins)


def check_keepouts(check, block, rules):
    dbu = block.getDbUnitsPerMicron()
    for spec in rules.get("keepout", []):
        owner = block.findInst(spec["instance"])
        check.expect(owner is not None, f"keep-out owner {spec['instance']} is missing")
        if owner is None:
            continue
        margin = round(spec["margin_um"] * dbu)
        body = rect(owner.getBBox())
        zone = (body[0] - margin, body[1] - margin, body[2] + margin, body[3] + margin)
        intruders = [inst.getName() for inst in block.getInsts()
                     if inst != owner and overlaps(rect(inst.getBBox()), zone)]
        check.expect(not intruders, f"{len(intruders)} cells in the keep-out of {spec['instance']}, such as {intruders[:3]}")
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            pins = pin_boxes(owner, net)
            inside = [shape for shape in wire_shapes(net.getWire()) if overlaps(rect(shape), zone)
                      and layer_rank(shape_layer(shape)) <= layer_rank(spec["top_layer"])
                      and not on_own_pin(shape, zone, pins)]
            check.expect(not inside, f"net {net.getName()} has shapes in the keep-out of {spec['instance']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    for path in (args.rules, args.defin, args.netlist, *args.lef):
        if not os.path.isfile(path):
            sys.exit(f"FAIL missing {path}")

    with open(args.rules, "rb") as text:
        rules = tomllib.load(text)
    tech, design = load(args, rules)
    block = design.getBlock()
    check = Check()
    if "utilization" in rules or "die_um" in rules:
        check_utilization(check, block, rules, args)
    check_macros(check, block, rules)
    if "row" in rules:
        check_row(check, block, rules["row"])
    for spec in rules.get("near", []):
        check_near(check, block, spec)
    check_pins(check, block, rules)
    check_layers(check, block, rules)
    if "scan" in rules:
        check_scan(check, block, rules)
    check_keepouts(check, block, rules)

    print(f"{check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures or not check.passes else 0)


if __name__ == "__main__":
    main()
