import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts into one GDS file.")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--cells", action="append", default=[], help="GDS file of the cells")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--pin-layers", default="", help="GDS layer numbers whose pin shapes get drawn metal")
    parser.add_argument("--output", required=True)
    parser.add_argument("def_file")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    errors = 0

    # READER SETTINGS
    # The LEF/DEF reader resolves LEF paths from the DEF's folder, and a file it can't find
    # only costs the vias with a warning. The paths are therefore given relative to that
    # folder, and each is checked here first.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    def_folder = os.path.dirname(os.path.realpath(arguments.def_file))
    lef_files = []
    for lef in arguments.lef:
        relative = os.path.relpath(os.path.realpath(lef), def_folder)
        if not os.path.isfile(os.path.join(def_folder, relative)):
            print(f"def_to_gds: ERROR missing LEF {lef}")
            return 1
        lef_files.append(relative)
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    options.lefdef_config = config

    # DEF
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"def_to_gds: ERROR no cell {arguments.top} in {arguments.def_file}")
        return 1

    # A via that the reader did not know is dropped with a warning only, so every via name
    # in the routing must have become a cell.
    used = set()
    via_at_end = re.compile(r"\)\s+([A-Za-z_][\w]*)\s*;?\s*$")
    in_nets = False
    with open(arguments.def_file) as channel:
        for line in channel:
            if line.startswith(("NETS", "SPECIALNETS")):
                in_nets = True
            elif line.startswith("END "):
                in_nets = False
            found = via_at_end.search(line) if in_nets else None
            if found:
                used.add(found.group(1))
    for via in sorted(used):
        if layout.cell("VIA_" + via) is None:
            print(f"def_to_gds: ERROR via {via} of the routing was not read")
            errors += 1
    if errors:
        return 1

    # CELL LAYOUTS
    # Cells made from the LEF abstracts are emptied, so the GDS views replace them whole.
    # Vias made by the DEF reader stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for cells in arguments.cells:
        layout.read(cells)

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(arguments.top)
    result_top.copy_tree(top)

    for cell in result.each_cell():
        if cell.is_empty() and cell.name != arguments.top:
            print(f"def_to_gds: ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"def_to_gds: ERROR orphan cell {cell.name}")
            errors += 1

    # PIN SHAPES
    # The top level's router may stop its wires at a pin shape that is not drawn metal, so the
    # partition's own pins are copied onto the drawing datatype.
    copied = 0
    for number in [int(text) for text in arguments.pin_layers.split()]:
        pins = result.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = result.layer(number, DRAWING_DATATYPE)
        region = db.Region(result_top.shapes(pins))
        region.merge()
        result_top.shapes(drawing).insert(region)
        copied += region.count()
    print(f"def_to_gds: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")

    result.write(arguments.output)
    print(f"def_to_gds: wrote {arguments.output} with {result.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
