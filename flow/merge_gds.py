#!/usr/bin/env python3
"""GDS of a routed block"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' layouts into one GDS.")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of cells")
    parser.add_argument("--block", action="append", default=[],
                        help="GDS file of a hardened block, whose top cell is placed in the DEF")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Read the routed design
    # The LEF files are named here with absolute paths, because the reader
    # looks up a relative path beside the DEF. A master that it cannot find
    # becomes an empty cell with only a warning, and a mirrored block of no
    # size is then placed on the wrong side of its origin.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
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

    # Copy each block's layout into its placed cell
    # A block's GDS holds its own via cells, whose names can match those
    # of the top while their shapes differ, so only the cells that the LEF
    # files name are shared, and the rest come in under names of their own.
    # Copying shapes by a cell mapping creates no instances, so each cell's
    # instances are placed again afterwards, pointing at the mapped cells.
    block_names = set()
    for path in arguments.block:
        block = db.Layout()
        block.read(path)
        source = block.top_cell()
        block_names.add(source.name)
        target = layout.cell(source.name)
        if target is None or target.cell_index() not in top.called_cells():
            sys.exit(f"merge_gds: {source.name} of {path} is not placed in {top.name}")
        target.clear()
        mapping = db.CellMapping()
        mapping.for_single_cell(layout, target.cell_index(), block, source.cell_index())
        targets = {source.cell_index(): target.cell_index()}
        shared_cells = set()
        for index in source.called_cells():
            name = block.cell(index).name
            shared = layout.cell(name)
            if name in masters and shared is not None:
                mapping.map(index, db.CellMapping.DropCell)
                targets[index] = shared.cell_index()
                shared_cells.add(index)
            else:
                own = layout.create_cell(layout.unique_cell_name(name))
                mapping.map(index, own.cell_index())
                targets[index] = own.cell_index()
        target.copy_tree_shapes(source, mapping)

        placed = 0
        expected = 0
        for index, copy in targets.items():
            if index in shared_cells:
                continue
            for inst in block.cell(index).each_inst():
                array = inst.cell_inst.dup()
                array.cell_index = targets[array.cell_index]
                layout.cell(copy).insert(array)
                placed += 1
            expected += block.cell(index).child_instances()
        copied = sum(layout.cell(targets[index]).child_instances()
                     for index in targets if index not in shared_cells)
        if copied != expected or placed != expected:
            sys.exit(f"merge_gds: {source.name} has {copied} instances, its GDS {expected}")
        print(f"merge_gds: read {path} into {source.name}, "
              f"{len(targets) - len(shared_cells) - 1} cells of its own, {placed} instances")

    # Stop on overlapping blocks
    boxes = [(inst.cell.name, inst.bbox()) for inst in top.each_inst() if inst.cell.name in block_names]
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            common = boxes[first][1] & boxes[second][1]
            if not common.empty() and common.area() > 0:
                sys.exit(f"merge_gds: two placed {boxes[first][0]} overlap at {common}")
    if boxes:
        print(f"merge_gds: {len(boxes)} placed blocks, none overlapping")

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
