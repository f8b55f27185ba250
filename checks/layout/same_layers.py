#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# same_layers.py
# Layers outside an ECO unchanged in the GDS
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        sys.exit(f"{path}: no top cell")
    return layout


def standard_cells(layout):
    return [cell.cell_index() for cell in layout.each_cell() if "_ASAP7_75t_" in cell.name]


def mask(layout, layer_index, skipped):
    """A layer as drawn, merged: the top cell's shapes with every via, macro
    and partition below it, standard cells left out. A via moved within its
    wire or its partition's pin then does not count, but metal beyond it
    does."""
    shapes = layout.top_cell().begin_shapes_rec(layer_index)
    shapes.unselect_cells(skipped)
    return db.Region(shapes).merged()


def instances(layout, changed):
    """Instances of the top cell as sorted text: cells and other vias, and
    the supply vias with a cut on a changed layer, apart. The router's vias
    are the kit's (VIA_VIA67 and the like) and are always compared."""
    cut_layers = {}
    kept = []
    eco = []
    for instance in layout.top_cell().each_inst():
        cell = instance.cell
        name = cell.name
        text = f"{name} {instance.dcplx_trans}"
        if not name.startswith("VIA_") or re.fullmatch(r"VIA_VIA\d+", name):
            kept.append(text)
            continue
        if name not in cut_layers:
            cut_layers[name] = {layout.get_info(index).layer for index in layout.layer_indexes()
                                if not cell.shapes(index).is_empty()}
        (eco if cut_layers[name] & changed else kept).append(text)
    return sorted(kept), len(eco)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--changed", type=int, nargs="+", required=True,
                        help="GDS layer numbers of the layers and cuts that the ECO may change")
    arguments = parser.parse_args()

    start = load(arguments.start)
    eco = load(arguments.eco)
    changed = set(arguments.changed)
    failed = False

    before, before_eco = instances(start, changed)
    after, after_eco = instances(eco, changed)
    same = before == after
    print(f"cells and vias {len(before):>9} before, {len(after):>9} after: {'same' if same else 'CHANGED'}")
    print(f"vias with a cut on a changed layer: {before_eco} before, {after_eco} after")
    failed |= not same

    layers = {(info.layer, info.datatype) for info in start.layer_infos()}
    layers |= {(info.layer, info.datatype) for info in eco.layer_infos()}
    start_skipped = standard_cells(start)
    eco_skipped = standard_cells(eco)
    compared = 0
    for layer, datatype in sorted(layers):
        if layer in changed:
            continue
        old = mask(start, start.layer(layer, datatype), start_skipped)
        new = mask(eco, eco.layer(layer, datatype), eco_skipped)
        area = (old ^ new).area() * start.dbu ** 2
        compared += 1
        print(f"layer {layer:>3}/{datatype:<3} {old.count():>9} polygons before, {new.count():>9} after, "
              f"difference {area:.6f} um2")
        if area:
            failed = True
    if not compared:
        sys.exit("No layer was compared.")
    if failed:
        sys.exit("Layers outside the ECO differ from the start layout.")
    print(f"{compared} layers outside the ECO and every cell and other via are the start layout's.")


if __name__ == "__main__":
    main()
