"""Compare a block's layout inside a top GDS with the block's own signed-off GDS.

Usage: gds_match.py TOP.gds BLOCK.gds CELL

Every layer of CELL, flattened, is XORed between the two files. Any difference,
a missing cell or an empty layout fails.
"""
import sys

import klayout.db as db


def flat_regions(layout, cell):
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            key = (info.layer, info.datatype)
            regions[key] = regions.get(key, db.Region()) + region
    return regions


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: gds_match.py TOP.gds BLOCK.gds CELL")
    top_path, block_path, name = argv[1:]

    top = db.Layout()
    top.read(top_path)
    block = db.Layout()
    block.read(block_path)
    if top.dbu != block.dbu:
        sys.exit(f"FAIL gds_match: database units differ ({top.dbu} and {block.dbu})")

    top_cell = top.cell(name)
    block_cell = block.cell(name)
    if top_cell is None or block_cell is None:
        where = top_path if top_cell is None else block_path
        sys.exit(f"FAIL gds_match: no cell {name} in {where}")
    if top_cell.parent_cells() == 0:
        sys.exit(f"FAIL gds_match: {name} is not placed in {top_path}")

    top_layers = flat_regions(top, top_cell)
    block_layers = flat_regions(block, block_cell)
    if not block_layers:
        sys.exit(f"FAIL gds_match: {name} in {block_path} is empty")

    # XOR BY LAYER
    differences = 0
    for key in sorted(set(top_layers) | set(block_layers)):
        ours = top_layers.get(key, db.Region())
        theirs = block_layers.get(key, db.Region())
        xor = (ours ^ theirs).merged()
        if not xor.is_empty():
            box = xor.bbox()
            print(f"layer {key[0]}/{key[1]}: {xor.count()} differing shapes, first at "
                  f"{box.left * top.dbu:.3f},{box.bottom * top.dbu:.3f} um")
            differences += 1

    shapes = sum(region.count() for region in block_layers.values())
    if differences:
        print(f"FAIL gds_match: {name} differs on {differences} layers")
        return 1
    print(f"PASS gds_match: {name} equal on {len(block_layers)} layers ({shapes} merged shapes)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
