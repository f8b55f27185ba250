# ----------------------------------------------------------------------------
# route_over.py
# Core nets routed over the top's abstract
# ----------------------------------------------------------------------------

# Reads the routed DEF and the router's violation report of the run made by
# flow/handoff/route_over.tcl. Every net must be routed, the report must be
# empty, every M7 wire over the abstract must lie on a reserved track or in
# the keep-out, wires on M1 to M5 over the abstract only in the keep-out,
# and at least one net must cross the abstract on M7.

import argparse
import re
import sys

NETS = ["straight_100", "straight_693", "straight_1000", "straight_1250",
        "jog_a", "jog_b", "jog_c", "keepout_in", "keepout_out"]
LOWER = ("M1", "M2", "M3", "M4", "M5")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    """Units, the abstract's placement and each net's wire segments."""
    try:
        with open(path) as def_file:
            text = def_file.read()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    placed = re.search(r"^\s*- u_top dsa_top \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not placed or not nets:
        raise InputError(f"{path} has no units, no placed u_top or no NETS section")
    segments = {}
    for statement in nets.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        segments[words[1]] = read_wiring(words, path)
    return int(units.group(1)), (int(placed.group(1)), int(placed.group(2))), segments


def read_wiring(words, path):
    """Segments (layer, x1, y1, x2, y2) of one net's regular wiring."""
    segments = []
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(" and layer:
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise InputError(f"{path}: cannot read the point {' '.join(words[index:end + 1])}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                segments.append((layer, last[0], last[1], x, y))
            else:
                segments.append((layer, x, y, x, y))
            last = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            end = words.index(")", index)
            index = end + 1
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED",):
            layer = None
        index += 1
    return segments


def count_violations(path):
    try:
        with open(path) as report:
            return sum(1 for line in report if line.startswith("violation type:"))
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Judge core nets routed over the top's abstract.")
    parser.add_argument("def_file")
    parser.add_argument("drc_report")
    parser.add_argument("--size", type=float, nargs=2, default=(500.4, 339.84), help="abstract width and height in um")
    parser.add_argument("--keepout", type=float, nargs=4, default=(400.32, 239.76, 500.4, 339.84),
                        help="keep-out corners in the abstract's frame in um")
    parser.add_argument("--track-offset", type=float, default=0.032, help="first M7 track in the abstract's frame in um")
    parser.add_argument("--pitch", type=float, default=0.064, help="M7 track pitch in um")
    parser.add_argument("--phase", type=int, default=4, help="reserved phase of five")
    arguments = parser.parse_args()

    try:
        units, origin, nets = read_def(arguments.def_file)
        violations = count_violations(arguments.drc_report)
    except (InputError, ValueError) as error:
        print(f"FAIL route over: {error}")
        return 1

    def scaled(value):
        return round(value * units)

    width, height = (scaled(value) for value in arguments.size)
    keepout = [scaled(value) for value in arguments.keepout]
    offset = scaled(arguments.track_offset)
    pitch = scaled(arguments.pitch)

    def inside(x1, y1, x2, y2, box):
        return min(x1, x2) < box[2] and max(x1, x2) > box[0] and min(y1, y2) < box[3] and max(y1, y2) > box[1]

    # The part of a wire that lies over the abstract, inside the keep-out
    def in_keepout(x1, y1, x2, y2):
        low_x, high_x = max(min(x1, x2), 0), min(max(x1, x2), width)
        low_y, high_y = max(min(y1, y2), 0), min(max(y1, y2), height)
        return low_x >= keepout[0] and high_x <= keepout[2] and low_y >= keepout[1] and high_y <= keepout[3]

    failures = []
    if violations:
        failures.append(f"the router left {violations} violations")
    crossing = 0
    for name in NETS:
        if not nets.get(name):
            failures.append(f"{name} is not routed")
            continue
        for layer, x1, y1, x2, y2 in nets[name]:
            x1, x2 = x1 - origin[0], x2 - origin[0]
            y1, y2 = y1 - origin[1], y2 - origin[1]
            if not inside(x1, y1, x2, y2, (0, 0, width, height)) or in_keepout(x1, y1, x2, y2):
                continue
            where = f"{name} {layer} ({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f})"
            if layer in LOWER:
                failures.append(f"{where} lies over the abstract outside the keep-out")
            elif layer == "M7":
                track = (x1 - offset) / pitch
                if x1 != x2 or track != int(track) or int(track) % 5 != arguments.phase:
                    failures.append(f"{where} is off the reserved M7 tracks")
                elif min(y1, y2) <= 0 and max(y1, y2) >= height:
                    crossing += 1
    if not crossing:
        failures.append("no net crosses the abstract on M7")

    print(f"route over: {len(NETS)} nets, {crossing} M7 wires across the abstract on reserved tracks, "
          f"{violations} violations")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print("FAIL route over")
        return 1
    print("PASS route over: the core's nets cross the abstract on reserved M7 tracks and reach the keep-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
