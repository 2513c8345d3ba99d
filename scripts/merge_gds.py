#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def signature(layout, cell):
    counts = tuple(
        (str(layout.get_info(layer)), cell.shapes(layer).size())
        for layer in layout.layer_indexes()
        if cell.shapes(layer).size()
    )
    return str(cell.bbox()), tuple(sorted(counts)), cell.child_instances()


def shape_set(layout, cell):
    found = set()
    for layer in layout.layer_indexes():
        info = str(layout.get_info(layer))
        for shape in cell.shapes(layer).each():
            found.add((info, f"text {shape.text}" if shape.is_text() else str(shape.polygon)))
    return found


def placements(cell):
    return sum(1 for _ in cell.each_parent_inst())


def copy_cell(source_layout, source, target_layout, target, mapping):
    for layer in source_layout.layer_indexes():
        if source.shapes(layer).size():
            target.shapes(target_layout.layer(source_layout.get_info(layer))).insert(source.shapes(layer))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[array.cell_index]
        if instance.prop_id:
            target.insert(array, target_layout.properties_id(source_layout.properties(instance.prop_id)))
        else:
            target.insert(array)


def source_bottom_up(layout, called):
    return [index for index in layout.each_cell_bottom_up() if index in called]


def merge_block(top, name, path):
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - top.dbu) > 1e-12:
        raise SystemExit(f"merge_gds: {path} has a unit of {block.dbu} um, the top {top.dbu} um")
    source = block.cell(name)
    target = top.cell(name)
    if source is None:
        raise SystemExit(f"merge_gds: {path} has no cell {name}")
    if target is None:
        raise SystemExit(f"merge_gds: the top has no cell {name}")
    placed = placements(target)
    if not placed:
        raise SystemExit(f"merge_gds: the top places no {name}")

    # Every cell below the block is held to the top's cell of the same name,
    # and the block itself by its counts.
    called = set(source.called_cells())
    same = signature(top, target) == signature(block, source)
    for index in called:
        cell = block.cell(index)
        existing = top.cell(cell.name)
        same = same and existing is not None and shape_set(top, existing) == shape_set(block, cell)

    # The layout tool streams a kit cell that the block uses twice, once from
    # the kit and once from the block's GDS, and such a cell then holds every
    # shape twice. It is written again from the block's copy. A cell of the
    # block's own (its vias) that shares a name with one of the top's but not
    # its layout is renamed after the block.
    target.prune_subcells()
    target.clear()
    mapping = {source.cell_index(): target.cell_index()}
    shared = rewritten = added = renamed = 0
    for index in source_bottom_up(block, called):
        cell = block.cell(index)
        existing = top.cell(cell.name)
        if existing is not None and existing.child_instances() == 0 and cell.child_instances() == 0 \
                and shape_set(top, existing) == shape_set(block, cell):
            mapping[index] = existing.cell_index()
            if signature(top, existing) != signature(block, cell):
                existing.clear_shapes()
                copy_cell(block, cell, top, existing, mapping)
                rewritten += 1
            shared += 1
            continue
        new_name = cell.name
        if existing is not None:
            new_name = f"{name}_{cell.name}"
            renamed += 1
        added += 1
        copy = top.create_cell(new_name)
        mapping[index] = copy.cell_index()
        copy_cell(block, cell, top, copy, mapping)
    copy_cell(block, source, top, target, mapping)

    for index, top_index in mapping.items():
        if signature(top, top.cell(top_index)) != signature(block, block.cell(index)):
            raise SystemExit(f"merge_gds: {top.cell(top_index).name} in the merged layout differs from {path}")
    state = "had the same shapes" if same else "differed"
    print(f"merge_gds: {name} from {path}, {placed} placements, {len(called)} cells below it: "
          f"{shared} shared with the top ({rewritten} of them held each shape twice and were written once), "
          f"{added} added ({renamed} renamed); the top's own copy {state}")


def main():
    parser = argparse.ArgumentParser(description="Merge hardened blocks' GDS into a top's GDS.")
    parser.add_argument("top_gds")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS")
    parser.add_argument("--abstract", action="append", default=[], metavar="CELL",
                        help="macro cell that must stay an empty abstract")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top_gds)
    if len(top.top_cells()) != 1:
        raise SystemExit(f"merge_gds: {args.top_gds} has {len(top.top_cells())} top cells")
    top_cell = top.top_cells()[0]

    for entry in args.block:
        name, _, path = entry.partition("=")
        merge_block(top, name, path)

    # SRAMS
    for name in args.abstract:
        cell = top.cell(name)
        if cell is None:
            raise SystemExit(f"merge_gds: the top has no cell {name}")
        if not cell.is_empty():
            raise SystemExit(f"merge_gds: {name} has layout, but the kit's macro is an abstract")
        print(f"merge_gds: {name} stays an empty abstract, {placements(cell)} placements")

    if len(top.top_cells()) != 1:
        names = [cell.name for cell in top.top_cells()]
        raise SystemExit(f"merge_gds: the merge left several top cells: {names[:5]}")
    top.write(args.output)
    print(f"merge_gds: wrote {args.output}, top cell {top_cell.name} over {len(list(top_cell.called_cells()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
