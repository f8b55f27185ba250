# ----------------------------------------------------------------------------
# corridors.py
# East-west corridor track use from the congestion log
# ----------------------------------------------------------------------------

import re
import sys

CORRIDORS = ("south", "horizontal")
LINE = re.compile(
    r"corridor (?P<name>\S+)\s+at x\s+(?P<cut>[\d.]+) um:\s+(?P<wires>\d+) M4/M6 wires on\s+"
    r"(?P<tracks>\d+) tracks \((?P<share>\d+)%, limit (?P<limit>\d+)%\)$"
)


def main(argv):
    if len(argv) != 3:
        print("usage: corridors.py CONGESTION_LOG LIMIT_PERCENT")
        return 2
    path, limit = argv[1], float(argv[2])
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"Corridor check failed: cannot read {path} ({error.strerror}).")
        return 1

    faults = []
    seen = {name: 0 for name in CORRIDORS}
    print(f"{'corridor':<12}{'cut (um)':>10}{'wires':>8}{'tracks':>8}{'share':>8}")
    for number, line in enumerate(lines, 1):
        if not line.startswith("corridor"):
            continue
        match = LINE.match(line.strip())
        if not match:
            faults.append(f"line {number} not understood: {line.strip()}")
            continue
        name = match["name"]
        wires, tracks = int(match["wires"]), int(match["tracks"])
        if name not in seen:
            faults.append(f"line {number} names an unknown corridor '{name}'")
            continue
        if tracks == 0:
            faults.append(f"line {number} counts no tracks")
            continue
        seen[name] += 1
        share = 100.0 * wires / tracks
        if abs(share - int(match["share"])) > 1:
            faults.append(f"line {number} prints {match['share']}% for {wires} of {tracks} tracks")
        if float(match["limit"]) != limit:
            faults.append(f"line {number} was written against a {match['limit']}% limit, not {limit:g}%")
        print(f"{name:<12}{float(match['cut']):>10.2f}{wires:>8}{tracks:>8}{share:>7.1f}%")
        if share > limit:
            faults.append(f"{name} corridor at x {match['cut']} um uses {share:.1f}% of its tracks")

    for name, count in seen.items():
        if not count:
            faults.append(f"no line for the {name} corridor")

    if faults:
        print(f"Corridor check failed (limit {limit:g}%):")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print(f"Corridor check: clean (limit {limit:g}%).")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
