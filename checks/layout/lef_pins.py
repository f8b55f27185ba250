# ----------------------------------------------------------------------------
# lef_pins.py
# Abstract's pins against the pin shapes and labels of the GDS
# ----------------------------------------------------------------------------

import re
import sys

import klayout.db as db

SHOWN = 10


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def read_layer_map(path):
    """GDS layer and datatype of each 'NAME.PIN' and 'NAME.LABEL' of the kit's map."""
    try:
        with open(path) as tech_file:
            text = tech_file.read()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    if not any(name.endswith(".PIN") for name in layers):
        raise InputError(f"{path} maps no pin layers")
    return layers


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_lef(path):
    """Macro name and, for each pin, its (layer, rectangle in um) list."""
    try:
        with open(path) as lef_file:
            lines = lef_file.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")

    macro = None
    pins = {}
    state = "library"
    pin = layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        where = f"{path} line {number}"
        if state == "library":
            if key == "MACRO" and len(words) == 2 and macro is None:
                macro, state = words[1], "macro"
            elif key == "UNITS":
                state = "units"
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or line.strip() == "END LIBRARY":
                pass
            else:
                raise InputError(f"{where}: not understood: {line.strip()}")
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "library"
            elif key != "DATABASE":
                raise InputError(f"{where}: not understood: {line.strip()}")
        elif state == "macro":
            if key == "PIN" and len(words) == 2:
                pin, state = words[1], "pin"
                pins.setdefault(pin, [])
            elif key == "OBS":
                state = "obstruction"
            elif words == ["END", macro]:
                state = "library"
            elif key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                pass
            else:
                raise InputError(f"{where}: not understood: {line.strip()}")
        elif state == "pin":
            if key == "PORT":
                state, layer = "port", None
            elif words == ["END", pin]:
                state = "macro"
            elif key in ("DIRECTION", "USE", "SHAPE") or key.startswith("ANTENNA"):
                pass
            else:
                raise InputError(f"{where}: not understood: {line.strip()}")
        elif state == "port":
            if key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "RECT" and len(words) == 5 and layer:
                pins[pin].append((layer, tuple(float(value) for value in words[1:])))
            elif words == ["END"]:
                state = "pin"
            else:
                raise InputError(f"{where}: not understood in a port: {line.strip()}")
        elif state == "obstruction":
            if words == ["END"]:
                state = "macro"

    if macro is None or state != "library":
        raise InputError(f"{path} holds no complete macro")
    empty = [name for name, shapes in pins.items() if not shapes]
    if not pins or empty:
        raise InputError(f"{path}: {len(pins)} pins, {len(empty)} without a rectangle")
    return macro, pins


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_gds(path, macro, layer_names, layer_map):
    """Pin boxes and labels of the macro's own cell, by layer name, in GDS units."""
    wanted = {}
    for name in layer_names:
        for role in ("PIN", "LABEL"):
            if f"{name}.{role}" not in layer_map:
                raise InputError(f"the kit's map has no layer {name}.{role}")
            wanted[(name, role)] = layer_map[f"{name}.{role}"]

    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(sorted(set(wanted.values()))):
        options.layer_map.map(db.LayerInfo(layer, datatype), index)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise InputError(f"cannot read {path} ({error})")
    cell = layout.cell(macro)
    if cell is None:
        raise InputError(f"{path} has no cell {macro}")

    boxes = {name: set() for name in layer_names}
    labels = {}
    for (name, role), (layer, datatype) in wanted.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                labels.setdefault(shape.text_string, []).append((name, point.x, point.y))
            elif role == "PIN":
                box = shape.bbox()
                boxes[name].add((box.left, box.bottom, box.right, box.top))
    return layout.dbu, boxes, labels


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(pins, dbu, boxes, labels):
    faults = []
    for pin, shapes in sorted(pins.items()):
        placed = []
        for layer, rect in shapes:
            units = tuple(round(value / dbu) for value in rect)
            placed.append((layer, units))
            if units not in boxes.get(layer, ()):
                faults.append(f"{pin}: no {layer} pin shape at ({rect[0]}, {rect[1]})-({rect[2]}, {rect[3]}) um")
        found = any(label_layer == layer and left <= x <= right and bottom <= y <= top
                    for label_layer, x, y in labels.get(pin, ())
                    for layer, (left, bottom, right, top) in placed)
        if not found:
            faults.append(f"{pin}: no label of that name on one of its shapes")
    return faults


def main(argv):
    if len(argv) != 4:
        print("usage: lef_pins.py KIT_TECH.lyt ABSTRACT.lef LAYOUT.gds")
        return 2
    tech, lef, gds = argv[1:]
    try:
        layer_map = read_layer_map(tech)
        macro, pins = read_lef(lef)
        layer_names = sorted({layer for shapes in pins.values() for layer, _ in shapes})
        dbu, boxes, labels = read_gds(gds, macro, layer_names, layer_map)
    except InputError as error:
        print(f"Pin check of {lef} failed: {error}.")
        return 1

    faults = compare(pins, dbu, boxes, labels)
    rectangles = sum(len(shapes) for shapes in pins.values())
    print(f"{macro}: {len(pins):,} pins with {rectangles:,} rectangles on {' '.join(layer_names)}; "
          f"GDS cell {macro} has {sum(len(found) for found in boxes.values()):,} pin shapes "
          f"and {len(labels):,} labelled names on these layers")
    if faults:
        for fault in faults[:SHOWN]:
            print(f"  {fault}")
        if len(faults) > SHOWN:
            print(f"  ... {len(faults) - SHOWN} more")
        print(f"Pin check of {macro} failed: {len(faults)} faults.")
        return 1
    print(f"Pin check of {macro}: every pin's shapes and label are in the GDS.")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
