#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK", "CK"}
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC", "DHL", "DLL", "ICG")
BOUNDARY_CELLS = {"wfa_engine", "fakeram7_256x256", "pll"}
SKIPPED_WORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def read_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        kind, name, body = match.groups()
        if kind in SKIPPED_WORDS:
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells[name.strip("\\ ")] = (kind, pins)
    return cells


def cone_registers(cells, loads, root):
    bypass = root + ".g_test.u_bypass.u_select"
    if bypass not in cells:
        return None
    queue = [net for pin, net in cells[bypass][1].items() if pin in OUTPUT_PINS]
    seen_nets = set(queue)
    seen_cells = set()
    registers = set()
    while queue:
        net = queue.pop()
        for cell, pin in loads.get(net, []):
            if pin in CLOCK_PINS or cell in seen_cells:
                continue
            seen_cells.add(cell)
            kind, pins = cells[cell]
            if kind.startswith(REGISTER_PREFIXES):
                registers.add(cell)
                continue
            if kind in BOUNDARY_CELLS:
                continue
            for out_pin, out_net in pins.items():
                if out_pin in OUTPUT_PINS and out_net not in seen_nets:
                    seen_nets.add(out_net)
                    queue.append(out_net)
    return len(registers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("synchronizers", nargs="+")
    args = parser.parse_args()
    cells = read_cells(args.netlist)
    loads = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    status = 0
    for root in args.synchronizers:
        count = cone_registers(cells, loads, root)
        if count is None:
            print(f"{root}\tFAIL no bypass gate in {args.netlist}")
            status = 1
        else:
            print(f"{root}\t{count}")
    return status


if __name__ == "__main__":
    sys.exit(main())
