import re
import sys

import pya

PIN_DATATYPE = 251


def main():
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    # The technology file names its LEF relative to the DEF, so the list is
    # given in full here, or the vias would be lost.
    options.lefdef_config.lef_files = lef_files.split(",")

    layout = pya.Layout()
    layout.read(def_file, options)
    design = layout.cell(top)
    if design is None:
        sys.exit(f"{def_file} has no cell {top}")

    # CELL VIEWS
    # The DEF reader makes each cell from its LEF. Those views are emptied and
    # the kit's GDS is read over them, except the vias of the DEF.
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in gds_files.split(","):
        layout.read(path)

    errors = 0
    allowed = re.compile(allow_empty)
    for cell in layout.each_cell():
        if cell.is_empty() and cell.cell_index() != design.cell_index():
            if allowed.fullmatch(cell.name):
                print(f"empty by intent: {cell.name}")
            else:
                print(f"ERROR no layout for {cell.name}")
                errors += 1

    # PIN METAL
    # Block pins come out of the DEF on the pin datatype alone. They are drawn
    # on the metal too, so that the top's wires end on metal.
    for info in list(layout.layer_infos()):
        if info.datatype == PIN_DATATYPE:
            metal = layout.layer(info.layer, 0)
            design.shapes(metal).insert(design.shapes(layout.layer(info)))

    # OUTPUT
    output = pya.Layout()
    output.dbu = layout.dbu
    output.create_cell(top).copy_tree(design)
    for cell in output.each_cell():
        if cell.name != top and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1
    # No time stamps, so that an unchanged DEF gives the same file and the
    # cluster's GDS merge is not rerun.
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    output.write(out_file, save)
    print(f"wrote {out_file}")
    if errors:
        sys.exit(1)


main()
