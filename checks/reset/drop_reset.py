#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_reset.py
# RTL file copy with one reset assignment removed
# ----------------------------------------------------------------------------
"""Usage: drop_reset.py SOURCE TARGET PATTERN

Exactly one line of SOURCE must match the regular expression PATTERN. The
copy in TARGET lacks that line and is otherwise the same.
"""

import re
import sys


def main():
    source, target, pattern = sys.argv[1:4]
    lines = open(source).read().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if re.search(pattern, line)]
    if len(hits) != 1:
        sys.exit(f"{source}: {len(hits)} lines match {pattern!r}, expected one")
    print(f"{source}:{hits[0] + 1}: removed '{lines[hits[0]].strip()}'")
    del lines[hits[0]]
    open(target, "w").write("".join(lines))


if __name__ == "__main__":
    main()
