#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_ports.py
# Output ports of a netlist turned into wires
# ----------------------------------------------------------------------------
"""Usage: remove_ports.py NETLIST OUTPUT PORT...

The named output ports leave the top module's header and become wires, so
that their drivers stay in place but nothing is compared at them.
"""

import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"{source}: ports not found among {len(names)}: {ports}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
