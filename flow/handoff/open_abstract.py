# ----------------------------------------------------------------------------
# open_abstract.py
# Top abstract with the keep-out and reserved tracks open
# ----------------------------------------------------------------------------

# The router writes an abstract that obstructs each layer over the whole
# outline. This one leaves the keep-out open from M1 to M7, and on M7 over
# the die and on M6 over each partition it obstructs every track but the
# reserved ones with a strip of minimum width, so that a router sees the
# spacing that a wire on a reserved track really has. Every drawn shape of
# those two layers is added to the obstruction as it is, so that a wide
# strap beside a reserved track keeps the wide-wire spacing.

import argparse
import os
import re
import sys

import klayout.db as db

KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def_plan(path):
    """Units, die box, TRACKS statements by layer, and layer blockages."""
    units = die = None
    tracks = {}
    blockages = {}
    in_blockages = False
    try:
        with open(path) as def_file:
            for line in def_file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA" and len(numbers) == 4:
                    die = tuple(numbers)
                elif words[0] == "TRACKS" and words[-2] == "LAYER":
                    tracks.setdefault(words[-1], []).append((words[1], *numbers))
                elif words[0] == "BLOCKAGES":
                    in_blockages = True
                elif words[:2] == ["END", "BLOCKAGES"]:
                    break
                elif in_blockages and words[:2] == ["-", "LAYER"] and len(numbers) == 4:
                    blockages.setdefault(words[2], []).append(tuple(numbers))
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    if units is None or die is None:
        raise InputError(f"{path} has no units or no rectangular die area")
    return units, die, tracks, blockages


def track_grid(path, tracks, layer, direction, low, high):
    """Reserved and other track positions of a layer in low..high: the grid leaves one phase of five out."""
    kept = [statement for statement in tracks.get(layer, []) if statement[0] == direction]
    steps = {statement[3] for statement in kept}
    if len(kept) != 4 or len(steps) != 1 or next(iter(steps)) % 5:
        raise InputError(f"{path}: {layer} has {len(kept)} {direction} track statements, not four of one step")
    step = steps.pop()
    pitch = step // 5
    starts = sorted(statement[1] for statement in kept)
    phases = {(start - starts[0]) // pitch for start in starts}
    if any((start - starts[0]) % pitch for start in starts) or len(phases) != 4 or max(phases) > 4:
        raise InputError(f"{path}: {layer} tracks start at {starts}, not at four phases of pitch {pitch}")
    missing = starts[0] + min(set(range(5)) - phases) * pitch
    first = low + (starts[0] - low) % pitch
    reserved, others = [], []
    for line in range(first, high + 1, pitch):
        (reserved if (line - missing) % step == 0 else others).append(line)
    return reserved, others


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def split_obstruction(path, lines):
    """Lines before and after the OBS block, its layer order and rectangles by layer."""
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    end = start is not None and next((index for index in range(start + 1, len(lines))
                                      if lines[index].strip() == "END"), None)
    if start is None or not end:
        raise InputError(f"{path} has no complete OBS block")
    order = []
    rectangles = {}
    for number in range(start + 1, end):
        words = lines[number].replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            order.append(words[1])
            rectangles[words[1]] = []
        elif words[:1] == ["RECT"] and len(words) == 5 and order:
            rectangles[order[-1]].append(tuple(float(value) for value in words[1:]))
        else:
            raise InputError(f"{path} line {number + 1}: not understood in OBS: {lines[number].strip()}")
    for name in KEEPOUT_LAYERS:
        if len(rectangles.get(name, [])) != 1:
            raise InputError(f"{path}: {name} has {len(rectangles.get(name, []))} obstruction rectangles, "
                             f"not one over the outline")
    return lines[:start], order, rectangles, lines[end + 1:]


def lef_rectangles(region, dbu, grid, slicing):
    """RECT lines of a region, each rectangle widened to the abstract's grid."""
    lines = []
    for polygon in region.decompose_trapezoids_to_region(slicing).each():
        box = polygon.bbox()
        if polygon.area() != box.area():
            raise InputError(f"obstruction piece {polygon} is not a rectangle")
        edges = (box.left // grid * grid, box.bottom // grid * grid,
                 -(-box.right // grid) * grid, -(-box.top // grid) * grid)
        lines.append((edges[1], edges[0], "     RECT  " + " ".join(
            format(value * dbu, ".4f").rstrip("0").rstrip(".") for value in edges) + " ;"))
    return [line for _, _, line in sorted(lines)]


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_layer_map(path):
    try:
        with open(path) as tech_file:
            text = tech_file.read()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def drawn(layout, cell, layer_map, name):
    """Drawn and pin shapes of one layer, flattened and merged."""
    region = db.Region()
    for role in ("", ".PIN"):
        if name + role not in layer_map:
            raise InputError(f"the kit's map has no layer {name}{role}")
        index = layout.find_layer(*layer_map[name + role])
        if index is not None:
            region.insert(cell.begin_shapes_rec(index))
    if region.is_empty():
        raise InputError(f"the GDS holds no {name} shapes")
    return region.merged()


def strips(direction, tracks, width, span):
    """Strips of the given width along each track position, across the span."""
    region = db.Region()
    low, high = span
    for line in tracks:
        if direction == "X":
            region.insert(db.Box(line - width // 2, low, line + width // 2, high))
        else:
            region.insert(db.Box(low, line - width // 2, high, line + width // 2))
    return region


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def open_abstract(arguments):
    with open(arguments.lef) as lef_file:
        lines = lef_file.read().splitlines()
    head, order, outline, tail = split_obstruction(arguments.lef, lines)
    units, die, top_tracks, blockages = read_def_plan(arguments.top_def)
    part_units, part_die, part_tracks, _ = read_def_plan(arguments.part_def)
    if part_units != units:
        raise InputError("the top's and the partition's DEF units differ")

    layer_map = read_layer_map(arguments.layer_map)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise InputError(f"cannot read {arguments.gds} ({error})")
    top = layout.top_cell()
    scale = round(1 / (layout.dbu * units))
    if abs(scale * layout.dbu * units - 1) > 1e-9:
        raise InputError(f"the GDS unit of {layout.dbu} um does not divide the DEF unit")

    # Keep-out: the box that the top's layer blockages give on M1 to M7
    boxes = {box for name in KEEPOUT_LAYERS for box in blockages.get(name, [])}
    if len(boxes) != 1 or any(len(blockages.get(name, [])) != 1 for name in KEEPOUT_LAYERS):
        raise InputError(f"{arguments.top_def} has no single keep-out box on {', '.join(KEEPOUT_LAYERS)}")
    keepout = db.Region(db.Box(*[value * scale for value in boxes.pop()]))

    obstruction = {}
    for name in KEEPOUT_LAYERS:
        box = db.Box(*[round(value * units) * scale for value in outline[name][0]])
        obstruction[name] = db.Region(box) - keepout

    # M7: strips on every track but the reserved ones, over the whole die
    reserved, others = track_grid(arguments.top_def, top_tracks, "M7", "X", die[0], die[2])
    width = arguments.width * scale
    others = [line * scale for line in others]
    m7_metal = drawn(layout, top, layer_map, "M7")
    m7 = strips("X", others, width, (die[1] * scale, die[3] * scale)) & obstruction["M7"]
    obstruction["M7"] = (m7 + (m7_metal - keepout)).merged()
    m7_count = len(reserved)

    # M6: the same inside each partition, from the partition's own grid
    reserved, others = track_grid(arguments.part_def, part_tracks, "M6", "Y", part_die[1], part_die[3])
    others = [line * scale for line in others]
    part_strips = strips("Y", others, width, (part_die[0] * scale, part_die[2] * scale))
    footprint = db.Region(db.Box(*[value * scale for value in part_die]))
    m6_metal = drawn(layout, top, layer_map, "M6")
    placed = 0
    for instance in top.each_inst():
        if instance.cell.name != arguments.part_cell:
            continue
        trans = instance.cplx_trans
        inside = footprint.transformed(trans) & obstruction["M6"]
        obstruction["M6"] = (obstruction["M6"] - inside) + (part_strips.transformed(trans) & inside)
        placed += 1
    if not placed:
        raise InputError(f"{arguments.gds} places no {arguments.part_cell}")
    obstruction["M6"] = (obstruction["M6"] + (m6_metal - keepout)).merged()

    # Rectangles cut across the strips, so that a strap and the strips that
    # it touches stay one wide rectangle, as the router must see them
    slicing = {"M6": db.Polygon.TD_vtrapezoids}
    body = ["  OBS"]
    for name in order:
        body.append(f"    LAYER {name} ;")
        if name in obstruction:
            body += lef_rectangles(obstruction[name], layout.dbu, scale,
                                   slicing.get(name, db.Polygon.TD_htrapezoids))
        else:
            body += ["     RECT  " + " ".join(format(value, "g") for value in box) + " ;" for box in outline[name]]
    body.append("  END")

    note = ["# OBS of M1 to M7 rewritten by flow/handoff/open_abstract.py: keep-out and reserved tracks open"]
    head = head[:1] + note + head[1:] if head and head[0].startswith("#") else note + head
    with open(arguments.output + ".new", "w") as output:
        output.write("\n".join(head + body + tail) + "\n")
    os.replace(arguments.output + ".new", arguments.output)
    print(f"open_abstract: keep-out open on M1 to M7; {m7_count} reserved M7 tracks over the die; "
          f"reserved M6 tracks of {placed} partitions; "
          f"{len(body) - len(order) - 2} obstruction rectangles")


def main():
    parser = argparse.ArgumentParser(description="Open the keep-out and the reserved tracks of the top's abstract.")
    parser.add_argument("--lef", required=True, help="abstract obstructed over the whole outline")
    parser.add_argument("--gds", required=True, help="the top's GDS with its partitions")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-cell", default="dsa_part")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--width", type=int, default=32, help="strip width in DEF units")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        open_abstract(arguments)
    except (InputError, OSError) as error:
        print(f"open_abstract: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
