#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py
# Netlist copy with one scan input swapped, cut or tapped
# ----------------------------------------------------------------------------
"""Usage: break_chain.py NETLIST OUTPUT swap|cut|tap [FIRST [SECOND]]

Scan flops are counted in file order from 0. 'swap' exchanges the SI nets of
flops FIRST and SECOND (default 0 and 100), 'cut' leaves the SI pin of flop
FIRST open, and 'tap' connects the D pin of flop FIRST to port scan_in[0].
The rest of the netlist is copied as it is.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*SDF[HL]x\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DATA_INPUT = re.compile(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    source, target, mode = sys.argv[1:4]
    picks = [int(value) for value in sys.argv[4:6]] or [0, 100]
    if mode == "swap" and len(picks) == 1:
        picks.append(100)
    text = open(source).read()

    flops = list(INSTANCE.finditer(text))
    if len(flops) <= max(picks):
        sys.exit(f"{source}: only {len(flops)} scan flops")
    if mode == "tap":
        flop = flops[picks[0]]
        pin = DATA_INPUT.search(text, flop.start(2), flop.end(2))
        if not pin:
            sys.exit(f"{source}: flop {flop.group(1)} has no D connection")
        text = text[:pin.start()] + ".D(scan_in[0])" + text[pin.end():]
        print(f"tapped scan_in[0] into D of {flop.group(1)} (was {pin.group(1).strip()})")
        open(target, "w").write(text)
        return

    pins = []
    for index in picks:
        flop = flops[index]
        pin = SCAN_INPUT.search(text, flop.start(2), flop.end(2))
        if not pin:
            sys.exit(f"{source}: flop {flop.group(1)} has no SI connection")
        pins.append((flop.group(1), pin))

    if mode == "swap":
        (first_name, first), (second_name, second) = pins
        edits = [(first, second.group(1).strip()), (second, first.group(1).strip())]
        print(f"swapped SI of {first_name} ({first.group(1).strip()}) and {second_name} ({second.group(1).strip()})")
    elif mode == "cut":
        name, pin = pins[0]
        edits = [(pin, "")]
        print(f"cut SI of {name} ({pin.group(1).strip()})")
    else:
        sys.exit(f"unknown mode {mode}")

    for pin, net in sorted(edits, key=lambda edit: -edit[0].start()):
        spacing = " " if net.startswith("\\") else ""
        text = text[:pin.start()] + f".SI({net}{spacing})" + text[pin.end():]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
