# ----------------------------------------------------------------------------
# gds_merge.py: final DEF merged with cell and SRAM GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--map", required=True, help="DEF to GDS layer map")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # The technology's LEF and map paths would count from the DEF's folder,
    # where a missing LEF only loses the vias with a warning. Both are given
    # here with full paths instead.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(arguments.map)
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds_merge: no cell {arguments.top} in {arguments.def_file}")
        return 1

    # LEF views of the cells give way to their GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"gds_merge: cell {cell.name} has no GDS")
            errors += 1
        if cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"gds_merge: cell {cell.name} is not placed")
            errors += 1

    # Every top-level pin needs its shape and label on the pin layers
    pin_layers = [info for info in (merged.get_info(index) for index in merged.layer_indexes())
                  if info.datatype in (2, 25)]
    texts = 0
    shapes = 0
    for info in pin_layers:
        iterator = merged.top_cell().shapes(merged.layer(info))
        for shape in iterator.each():
            if shape.is_text():
                texts += 1
            else:
                shapes += 1
    print(f"gds_merge: top pins {shapes} shapes, {texts} labels on "
          + " ".join(f"{info.layer}/{info.datatype}" for info in pin_layers))
    if not shapes or not texts:
        print("gds_merge: top cell has no pin shapes or labels")
        errors += 1

    merged.write(arguments.out)
    print(f"gds_merge: wrote {arguments.out} with {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
