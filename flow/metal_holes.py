import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the enclosed holes of one metal layer of a routed DEF.")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--layer", required=True, help="layer name, as in the LEF")
    parser.add_argument("--gds-layer", required=True, help="its drawing layer, number/datatype")
    parser.add_argument("--max-area", type=float, required=True, help="holes below this area in um2 are listed")
    parser.add_argument("def_file")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # READER SETTINGS
    # The reader resolves LEF paths from the DEF's folder, as in the GDS merge.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    def_folder = os.path.dirname(os.path.realpath(arguments.def_file))
    lef_files = []
    for lef in arguments.lef:
        relative = os.path.relpath(os.path.realpath(lef), def_folder)
        if not os.path.isfile(os.path.join(def_folder, relative)):
            print(f"metal_holes: ERROR missing LEF {lef}")
            return 2
        lef_files.append(relative)
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    number, datatype = (int(part) for part in arguments.gds_layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"metal_holes: ERROR no layer {arguments.gds_layer} ({arguments.layer}) in {arguments.def_file}")
        return 2

    # HOLES
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        print(f"metal_holes: ERROR layer {arguments.layer} is empty")
        return 2
    scale = layout.dbu * layout.dbu
    count = 0
    for hole in region.holes().each():
        area = hole.area() * scale
        if area >= arguments.max_area:
            continue
        box = hole.bbox()
        print(f"hole {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
              f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f} {area:.4f}")
        count += 1
    print(f"metal_holes: {count} holes under {arguments.max_area} um2 on {arguments.layer}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"metal_holes: ERROR {type(error).__name__}: {error}")
        sys.exit(2)
