#!/usr/bin/env python3
"""GDS of a routed block"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' layouts into one GDS.")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Read the routed design
    # The LEF files are named here, because the technology's own paths are
    # relative and would be looked up beside the DEF.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: {top.name} from {arguments.def_file}, dbu {layout.dbu} um")

    # Empty the abstracts
    # The DEF reader draws each placed master from its LEF. Those shapes
    # are dropped, so that the cells' own layouts take their place. Via
    # cells stay as the reader drew them.
    masters = set()
    for path in arguments.lef:
        with open(path) as lef:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    for index in top.called_cells():
        if layout.cell(index).name in masters:
            layout.cell(index).clear()

    # Read the cells' layouts into the same cells
    for path in arguments.gds:
        layout.read(path)
        print(f"merge_gds: read {path}")

    # Keep only what the design places
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.cell_index() not in top.called_cells():
            layout.delete_cell(cell.cell_index())

    # Stop on a placed cell without layout
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = [layout.cell(index).name for index in top.called_cells()
             if layout.cell(index).is_empty() and layout.cell(index).name in masters]
    unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if unexpected:
        sys.exit(f"merge_gds: no layout for {len(unexpected)} cells, such as {', '.join(sorted(unexpected)[:5])}")
    if empty:
        print(f"merge_gds: left without layout: {', '.join(sorted(empty))}")

    layout.write(arguments.output)
    print(f"merge_gds: wrote {arguments.output} with {len(top.called_cells())} cells below {top.name}")


if __name__ == "__main__":
    main()
