#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mark_unknown.py
# RTL file copy with one assignment unknown under a condition
# ----------------------------------------------------------------------------
"""Usage: mark_unknown.py SOURCE TARGET PATTERN CONDITION

Exactly one line of SOURCE must match the regular expression PATTERN, and it
must be a nonblocking assignment 'NAME <= VALUE;'. In the copy in TARGET that
line reads 'NAME <= CONDITION ? 'x : VALUE;' and the rest is the same.
"""

import re
import sys

ASSIGNMENT = re.compile(r"^(\s*[\w\[\]:.]+\s*<=\s*)(.+?)\s*;(.*)$", re.DOTALL)


def main():
    source, target, pattern, condition = sys.argv[1:5]
    lines = open(source).read().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if re.search(pattern, line)]
    if len(hits) != 1:
        sys.exit(f"{source}: {len(hits)} lines match {pattern!r}, expected one")
    number = hits[0]
    match = ASSIGNMENT.match(lines[number])
    if not match:
        sys.exit(f"{source}:{number + 1}: not a nonblocking assignment")
    lines[number] = f"{match.group(1)}({condition}) ? 'x : {match.group(2)};{match.group(3)}"
    print(f"{source}:{number + 1}: now '{lines[number].strip()}'")
    open(target, "w").write("".join(lines))


if __name__ == "__main__":
    main()
