#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_rtl.py
# Renamed copy of a level's RTL with one change
# ----------------------------------------------------------------------------
"""Usage: mutant_rtl.py DESIGN_JSON CHANGE OUT_DIR

Writes every RTL file of the design but the package into OUT_DIR with each
module renamed NAME_mutant and the named change applied, and lists them in
OUT_DIR/files.f.
"""
import json
import pathlib
import re
import sys

# File, text and replacement of each change
CHANGES = {
    # Release transit of warp 11, vpage 15 takes the spilling state of entry 63 (warp 3, vpage 15)
    "transit": ("rtl/part/dsa_part_map.sv",
                "                                 || (state[w*VPAGES_PER_WARP+v] == PAGE_SPILLING)",
                "                                 || (state[(w*VPAGES_PER_WARP+v) == 191 ? 63 : w*VPAGES_PER_WARP+v]"
                " == PAGE_SPILLING)"),
    # A clearing entry no longer counts as in transit for the release
    "clearing": ("rtl/part/dsa_part_map.sv",
                 "        assign warp_transit[w][v] = (state[w*VPAGES_PER_WARP+v] == PAGE_CLEARING)\n",
                 "        assign warp_transit[w][v] = 1'b0\n"),
    # The page chosen for a result, a fill or no grant is 8 in place of 0
    "default_page": ("rtl/part/dsa_part_control.sv",
                     "    chosen_page      = 5'd0;",
                     "    chosen_page      = 5'd8;"),
}

design, change, out = sys.argv[1:4]
root = pathlib.Path(design).resolve().parent
while not (root / "rtl").is_dir():
    root = root.parent
files = json.loads(pathlib.Path(design).read_text())["files"]
texts = {name: (root / name).read_text() for name in files if not name.endswith("_pkg.sv")}
modules = sorted({name for text in texts.values() for name in re.findall(r"^module\s+(\w+)", text, re.M)})

target, old, new = CHANGES[change]
if texts[target].count(old) != 1:
    sys.exit(f"{target}: the text of change {change} is not found exactly once")
texts[target] = texts[target].replace(old, new)

# Module headers, then instantiations by name
instance = re.compile(r"\b(" + "|".join(modules) + r")\b(?=\s*(?:#|\w+\s*\())")
folder = pathlib.Path(out)
folder.mkdir(parents=True, exist_ok=True)
written = []
for name, text in texts.items():
    text = re.sub(r"^(module\s+)(\w+)", r"\1\2_mutant", text, flags=re.M)
    text = instance.sub(r"\1_mutant", text)
    path = folder / pathlib.Path(name).name
    path.write_text(text)
    written.append(str(path.resolve()))
(folder / "files.f").write_text("\n".join(written) + "\n")
