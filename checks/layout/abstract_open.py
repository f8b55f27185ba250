# ----------------------------------------------------------------------------
# abstract_open.py
# Abstract's obstructions against the drawn layout
# ----------------------------------------------------------------------------

# Every drawn shape must lie under an obstruction or pin of its layer. Where
# the abstract leaves room for a wire of minimum width at minimum spacing,
# that room must lie in the keep-out or on one phase of five of the tracks
# (in the die's frame for M7, in each partition's frame for M6). The
# script prints the length of reserved track open at the deck's spacing
# and at the router's wide-wire spacing.

import argparse
import re
import sys

import klayout.db as db

ROUTING = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
SHOWN = 10


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_abstract(path, scale):
    """Outline and, by layer, the obstruction and pin rectangles in GDS units."""
    try:
        with open(path) as lef_file:
            lines = lef_file.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    size = None
    shapes = {name: db.Region() for name in ROUTING}
    section = layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif words[0] in ("OBS", "PORT"):
            section, layer = words[0], None
        elif section and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif section and words[0] == "RECT":
            if len(words) != 5:
                raise InputError(f"{path} line {number}: not understood: {line.strip()}")
            if layer in shapes:
                shapes[layer].insert(db.Box(*[round(float(value) * scale) for value in words[1:]]))
        elif section and words[0] in ("POLYGON", "VIA", "PATH"):
            raise InputError(f"{path} line {number}: {words[0]} is not read by this script")
        elif section and words == ["END"]:
            section = layer = None
    if size is None:
        raise InputError(f"{path} has no SIZE")
    return db.Box(0, 0, round(size[0] * scale), round(size[1] * scale)), {name: region.merged() for name, region in shapes.items()}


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


def drawn(layout, cell, layer_map, name, window):
    """Drawn and pin shapes of a layer that touch the window, flattened."""
    region = db.Region()
    for role in ("", ".PIN"):
        if name + role not in layer_map:
            raise InputError(f"the kit's map has no layer {name}{role}")
        index = layout.find_layer(*layer_map[name + role])
        if index is not None:
            region.insert(cell.begin_shapes_rec_touching(index, window))
    return region


# ----------------------------------------------------------------------------
# Room for a wire
# ----------------------------------------------------------------------------

def wire_room(free, half_width, spacing):
    """Where the centre line of a wire of minimum width can run at minimum spacing."""
    return free.sized(-(half_width + spacing - 1))


def track_phases(room, vertical, frame, span, pitch):
    """Open length of the room on each track phase of five, tracks centred half a pitch off the frame's origin."""
    phases = {}
    low, high = span
    for phase in range(5):
        corridors = db.Region()
        for index in range(phase, (high - low) // pitch + 1, 5):
            start = low + index * pitch
            if vertical:
                corridors.insert(db.Box(start, -10 ** 9, start + pitch, 10 ** 9))
            else:
                corridors.insert(db.Box(-10 ** 9, start, 10 ** 9, start + pitch))
        found = room & corridors.transformed(frame)
        length = sum(polygon.bbox().height() if vertical else polygon.bbox().width() for polygon in found.each())
        if length:
            phases[phase] = length
    return phases


def main():
    parser = argparse.ArgumentParser(description="Check an abstract's obstructions against the drawn layout.")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--part-cell", default="dsa_part")
    parser.add_argument("--pitch", type=float, default=0.064, help="M6 and M7 track pitch in um")
    parser.add_argument("--width", type=float, default=0.032, help="M6 and M7 minimum width in um")
    parser.add_argument("--spacing", type=float, default=0.032, help="minimum spacing in um")
    parser.add_argument("--wide-spacing", type=float, default=0.072, help="spacing beside a wide wire in um")
    arguments = parser.parse_args()

    failures = []
    try:
        layer_map = read_layer_map(arguments.layer_map)
        layout = db.Layout()
        try:
            layout.read(arguments.gds)
        except RuntimeError as error:
            raise InputError(f"cannot read {arguments.gds} ({error})")
        top = layout.top_cell()
        scale = 1 / layout.dbu
        outline, abstract = read_abstract(arguments.lef, scale)
        if top.name not in open(arguments.lef).read():
            raise InputError(f"{arguments.lef} does not name the GDS's top cell {top.name}")
    except (InputError, OSError) as error:
        print(f"FAIL abstract: {error}")
        return 1

    pitch = round(arguments.pitch * scale)
    half_width = round(arguments.width * scale / 2)
    spacing = round(arguments.spacing * scale)
    wide_spacing = round(arguments.wide_spacing * scale)
    partitions = [instance.cplx_trans for instance in top.each_inst() if instance.cell.name == arguments.part_cell]
    part_cell = layout.cell(arguments.part_cell)
    if not partitions or part_cell is None:
        print(f"FAIL abstract: {arguments.gds} places no {arguments.part_cell}")
        return 1
    footprints = db.Region()
    for trans in partitions:
        footprints.insert(part_cell.bbox().transformed(trans))

    # Drawn shapes under the abstract, and the room that it leaves
    rooms = {}
    for name in ROUTING:
        covered = abstract[name]
        free = db.Region(outline) - covered
        if free.is_empty():
            rooms[name] = db.Region()
            continue
        metal = drawn(layout, top, layer_map, name, free.bbox())
        uncovered = (metal & free).merged()
        if not uncovered.is_empty():
            examples = ", ".join(str(polygon.bbox().to_dtype(layout.dbu)) for polygon in list(uncovered.each())[:SHOWN])
            failures.append(f"{name}: {uncovered.count()} pieces of drawn metal lie outside the abstract, such as {examples}")
        rooms[name] = wire_room(free, half_width, spacing)
        print(f"{name}: {free.area() * layout.dbu ** 2:.1f} um2 free, drawn metal outside the abstract "
              f"{uncovered.area() * layout.dbu ** 2:.4f} um2")

    # Keep-out: open on M1 to M7 when the abstract opens it at all
    keepout = rooms["M1"]
    if keepout.is_empty():
        failures.append("the abstract leaves no room on M1, so the keep-out is not open")
    else:
        box = keepout.bbox().enlarged(half_width + spacing - 1)
        print(f"Keep-out open on M1: {box.to_dtype(layout.dbu)}")
        for name in ROUTING[1:7]:
            if not (db.Region(box) - rooms[name].sized(half_width + spacing - 1)).is_empty():
                failures.append(f"{name} is not open over the keep-out {box.to_dtype(layout.dbu)}")
        keepout = db.Region(box)

    # Reserved tracks: M7 in the die's frame, M6 in each partition's
    for name, vertical, frames in (("M7", True, [db.ICplxTrans()]), ("M6", False, partitions)):
        room = rooms[name] - keepout
        covered = abstract[name]
        # Shapes wider than the minimum width keep the wide-wire spacing
        wide = covered.sized(-(half_width + 1)).sized(half_width + 1)
        router_room = room - wide.sized(wide_spacing + half_width - 1)
        if name == "M6":
            outside = room - footprints
            if not outside.is_empty():
                failures.append(f"M6 leaves room for a wire outside the partitions and the keep-out, "
                                f"such as {list(outside.each())[0].bbox().to_dtype(layout.dbu)}")
        for frame in frames:
            if name == "M7":
                window, span, where = room, (outline.left, outline.right), "die"
            else:
                window = room & db.Region(part_cell.bbox().transformed(frame))
                span = (part_cell.bbox().bottom, part_cell.bbox().top)
                where = f"partition at ({frame.disp.x * layout.dbu:.2f}, {frame.disp.y * layout.dbu:.2f})"
            phases = track_phases(window, vertical, frame, span, pitch)
            router = track_phases(router_room & window, vertical, frame, span, pitch)
            if not phases:
                failures.append(f"{name}: no reserved track is open in the {where}")
                continue
            if len(phases) != 1:
                shown = ", ".join(f"phase {phase}: {length * layout.dbu:.1f} um" for phase, length in sorted(phases.items()))
                failures.append(f"{name}: room for a wire on more than one track phase in the {where} ({shown})")
            for phase, length in sorted(phases.items()):
                print(f"{name} {where}: phase {phase} of 5 open over {length * layout.dbu:.1f} um "
                      f"at {arguments.spacing} um spacing, {router.get(phase, 0) * layout.dbu:.1f} um "
                      f"at {arguments.wide_spacing} um beside wide shapes")

    for failure in failures:
        print(f"FAIL abstract: {failure}")
    if failures:
        return 1
    print(f"PASS abstract: {arguments.lef} covers every drawn shape and leaves room only in the keep-out "
          f"and on one track phase")
    return 0


if __name__ == "__main__":
    sys.exit(main())
