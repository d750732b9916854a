import argparse
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def subtree(cell):
    layout = cell.layout()
    return [layout.cell(index) for index in [cell.cell_index()] + list(cell.called_cells())]


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def drop_layers_outside(layout, cell, keep):
    """Deletes the layers that the other layout lacks, as long as the block holds no shape on them."""
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) in keep:
            continue
        if not cell.begin_shapes_rec(index).at_end():
            return f"{info.layer}/{info.datatype}"
        layout.delete_layer(index)
    return None


def compare_block(merged, block_path, name):
    """The block's own shapes and instances must equal its GDS, and nothing of that GDS may be missing below it."""
    block = read(block_path)
    ours = merged.cell(name)
    theirs = block.cell(name)
    if theirs is None or len(block.top_cells()) != 1 or block.top_cell().name != name:
        return [f"{block_path} does not have {name} as its one top cell"], 0
    extra = drop_layers_outside(merged, ours, layer_keys(block))
    if extra:
        return [f"{name} in the merged GDS has shapes on {extra}, which {block_path} lacks"], 0
    extra = drop_layers_outside(block, theirs, layer_keys(merged))
    if extra:
        return [f"{block_path} has shapes on {extra}, which the merged GDS lacks"], 0

    faults = []
    extras = []
    current = {"cell": None, "layer": None}
    diff = db.LayoutDiff()

    # Shapes that only the merged GDS has are allowed in library cells if
    # they repeat a shape of the block's GDS: the merge adds the kit's cells
    # on top of the copies that the block's GDS brings.
    def ours_only(kind):
        def record(item, *rest):
            if current["cell"] == name or kind == "instance":
                faults.append(f"{current['cell']}: {kind} only in the merged GDS: {str(item)[:80]}")
            else:
                extras.append((current["cell"], current["layer"], str(item)))
        return record

    def theirs_only(kind):
        def record(item, *rest):
            faults.append(f"{current['cell']}: {kind} of {block_path} missing from the merged GDS: {str(item)[:80]}")
        return record

    def begin_layer(info, index_ours, index_theirs):
        current["layer"] = index_theirs

    diff.on_begin_cell = lambda a, b: current.update(cell=a.name if a else b.name)
    diff.on_begin_layer = begin_layer
    diff.on_cell_in_a_only = lambda cell: faults.append(f"cell {cell.name} only in the merged GDS")
    diff.on_cell_in_b_only = lambda cell: faults.append(f"cell {cell.name} missing from the merged GDS")
    for kind in ("box", "polygon", "path", "text", "edge"):
        setattr(diff, f"on_{kind}_in_a_only", ours_only(kind))
        setattr(diff, f"on_{kind}_in_b_only", theirs_only(kind))
    diff.on_instance_in_a_only = ours_only("instance")
    diff.on_instance_in_b_only = theirs_only("instance")
    diff.compare(ours, theirs, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)

    known = {}
    for cell_name, layer, item in extras:
        key = (cell_name, layer)
        if key not in known:
            shapes = block.cell(cell_name).shapes(layer) if layer is not None and layer >= 0 else []
            known[key] = {str(shape.box if shape.is_box() else shape.polygon if shape.is_polygon()
                              else shape.path if shape.is_path() else shape.text if shape.is_text()
                              else shape.edge) for shape in shapes}
        if item not in known[key]:
            faults.append(f"{cell_name}: a shape only in the merged GDS: {item[:80]}")
    return faults, len(extras)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--block", nargs=2, metavar=("NAME", "GDS"))
    parser.add_argument("--abstract", nargs="*", default=[])
    args = parser.parse_args()

    layout = read(args.gds)
    faults = []

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        for fault in faults:
            print(f"FAIL: {args.gds}: {fault}")
        return 1
    below = {cell.name: cell for cell in subtree(top)}

    # MEMORIES
    # The kit has no layout for its fake memories, so each stays an empty
    # cell that its LEF abstract stands for.
    for name in args.abstract:
        cell = below.get(name)
        if cell is None:
            faults.append(f"memory {name} is not placed")
        elif not cell.is_empty() or cell.child_cells():
            faults.append(f"memory {name} is not an empty cell")

    # MERGED BLOCK
    note = ""
    if args.block:
        name, block_path = args.block
        cell = below.get(name)
        if cell is None or cell.is_empty():
            faults.append(f"{name} is missing or empty")
        else:
            found, duplicates = compare_block(layout, block_path, name)
            faults += found
            if duplicates:
                note = f", {duplicates} library shapes held twice"

    for fault in faults[:20]:
        print(f"FAIL: {args.gds}: {fault}")
    if len(faults) > 20:
        print(f"FAIL: {args.gds}: {len(faults) - 20} more")
    if faults:
        return 1
    merged = f", {args.block[0]} equal to {args.block[1]}{note}" if args.block else ""
    print(f"PASS: {args.gds}: top {args.top}{merged}, {len(args.abstract)} memories as empty abstracts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
