#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_models.py
# Low and super-low Vt cell models from the regular ones
# ----------------------------------------------------------------------------
"""Usage: vt_models.py OUTPUT MODEL...

The kit ships behavioural models of its regular-Vt cells only. Each
module NAME_ASAP7_75t_R of the given model files gets two twins, NAME_..._L
and NAME_..._SL, that hold one instance of it, because the three flavours
differ in timing alone.
"""

import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def main():
    target, sources = sys.argv[1], sys.argv[2:]
    lines = ["// Vt twins of the kit's regular-Vt models, written by vt_models.py", ""]
    count = 0
    for source in sources:
        text = open(source).read()
        for match in MODULE.finditer(text):
            name = match.group(1)
            ports = [port.strip() for port in match.group(2).split(",")]
            body = text[match.end():text.index("endmodule", match.end())]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if set(directions) != set(ports):
                sys.exit(f"{source}: {name}: ports {ports} against declarations {sorted(directions)}")
            pins = ", ".join(f".{port}({port})" for port in ports)
            for flavour in ("L", "SL"):
                lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});")
                for port in ports:
                    lines.append(f"  {directions[port]} {port};")
                lines.append(f"  {name}_ASAP7_75t_R u_cell ({pins});")
                lines.append("endmodule")
                lines.append("")
            count += 1
    if not count:
        sys.exit("no regular-Vt models found")
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
