# ----------------------------------------------------------------------------
# compare_slacks.py
# Slacks under the packed constraints against the project's
# ----------------------------------------------------------------------------

import sys

SHOWN = 10
CHECKS = ("setup", "hold")


class InputError(Exception):
    pass


def read_figures(path):
    """Worst and total slack of each check, and each port's setup and hold slack."""
    try:
        with open(path) as figures_file:
            lines = figures_file.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")

    figures = {}
    ports = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] in ("worst", "total") and fields[1] in CHECKS:
            figures[(fields[0], fields[1])] = fields[2]
        elif len(fields) == 4 and fields[0] == "port" and fields[1] not in ports:
            ports[fields[1]] = (fields[2], fields[3])
        else:
            raise InputError(f"{path} line {number} not understood: {line}")
    missing = [f"{kind} {check}" for kind in ("worst", "total") for check in CHECKS if (kind, check) not in figures]
    if missing or not ports:
        raise InputError(f"{path} lacks {', '.join(missing) or 'port slacks'}")
    return figures, ports


def differences(project, packed):
    """Each figure or port slack that is not the same under both constraint files."""
    found = []
    for key, value in sorted(project[0].items()):
        if packed[0][key] != value:
            found.append(f"{key[0]} {key[1]} slack {value} / {packed[0][key]}")
    for name in sorted(set(project[1]) | set(packed[1])):
        if name not in project[1] or name not in packed[1]:
            found.append(f"port {name} in one session only")
            continue
        for check, mine, theirs in zip(CHECKS, project[1][name], packed[1][name]):
            if mine != theirs:
                found.append(f"port {name} {check} slack {mine} / {theirs}")
    return found


def main(argv):
    if len(argv) < 3:
        print("usage: compare_slacks.py FOLDER LEVEL_MODE_CORNER...")
        return 2
    folder, cases = argv[1], argv[2:]

    print("Slack under the project's and the packed constraints (project / packed), ps")
    print(f"{'level':<9} {'mode':<6} {'corner':<7} {'setup WNS':>19}  {'hold WNS':>19}  {'ports':>6}  differing")
    faults = []
    for case in cases:
        level, mode, corner = case.rsplit("_", 2)
        try:
            project = read_figures(f"{folder}/{case}.project.txt")
            packed = read_figures(f"{folder}/{case}.packed.txt")
        except InputError as error:
            faults.append(f"{case}: {error}")
            print(f"{level:<9} {mode:<6} {corner:<7} not read, {error}")
            continue
        found = differences(project, packed)
        faults += [f"{level} {mode} {corner}: {text}" for text in found]
        setup = f"{project[0][('worst', 'setup')]} / {packed[0][('worst', 'setup')]}"
        hold = f"{project[0][('worst', 'hold')]} / {packed[0][('worst', 'hold')]}"
        print(f"{level:<9} {mode:<6} {corner:<7} {setup:>19}  {hold:>19}  {len(project[1]):>6,}  {len(found)}")

    if faults:
        for fault in faults[:SHOWN]:
            print(f"  {fault}")
        if len(faults) > SHOWN:
            print(f"  ... {len(faults) - SHOWN} more")
        print(f"Packed constraints differ from the project's: {len(faults)} faults.")
        return 1
    print(f"Packed constraints: every slack equals the project's in {len(cases)} modes and corners.")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
