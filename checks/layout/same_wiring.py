#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# same_wiring.py
# Cells and signal wiring unchanged by a supply ECO
# ----------------------------------------------------------------------------

import hashlib
import sys

SECTIONS = ("COMPONENTS", "PINS", "NETS")


def digest(path):
    """Hash, line count, item hashes and declared count of each section."""
    found = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None:
                if len(words) >= 2 and words[0] in SECTIONS and words[-1] == ";":
                    current = words[0]
                    found[current] = [hashlib.sha256(), 0, [], int(words[1])]
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            entry = found[current]
            entry[0].update(line.encode())
            entry[1] += 1
            if words and words[0] == "-":
                entry[2].append([words[1], hashlib.sha256()])
            if entry[2]:
                entry[2][-1][1].update(line.encode())
    if current is not None:
        sys.exit(f"{path}: section {current} has no END")
    for section in SECTIONS:
        if section not in found:
            sys.exit(f"{path}: no {section} section")
        entry = found[section]
        if len(entry[2]) != entry[3]:
            sys.exit(f"{path}: {section} declares {entry[3]} items and holds {len(entry[2])}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_wiring.py START_DEF ECO_DEF")
    start = digest(sys.argv[1])
    eco = digest(sys.argv[2])
    failed = False
    for section in SECTIONS:
        before = start[section]
        after = eco[section]
        same = before[0].digest() == after[0].digest() and before[1] == after[1]
        print(f"{section:<11} {before[3]:>7} items, {before[1]:>9} lines before, "
              f"{after[3]:>7} items, {after[1]:>9} lines after: {'same' if same else 'CHANGED'}")
        if not same:
            failed = True
            for (name, old), (_, new) in zip(before[2], after[2]):
                if old.digest() != new.digest():
                    print(f"  first item that differs: {name}")
                    break
    if failed:
        sys.exit("Cells, pins or signal wiring differ from the start database.")
    print("Cells, pins and signal and clock wiring are those of the start database.")


if __name__ == "__main__":
    main()
