# ----------------------------------------------------------------------------
# ir_sum.py
# Static IR drop per rail summed over the levels
# ----------------------------------------------------------------------------

import json
import re
import sys

DROP = re.compile(r"\s*(?P<percent>[\d.]+) %")


def rail_drops(level, path, faults):
    """Drop in percent of each rail from a sign-off report, or None."""
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except OSError:
        faults.append(f"{level}: no sign-off report at {path}")
        return None
    except json.JSONDecodeError as error:
        faults.append(f"{level}: {path} is not JSON ({error})")
        return None

    if report.get("name") != level:
        faults.append(f"{level}: {path} is the report of '{report.get('name')}'")
        return None
    check = report.get("checks", {}).get("ir")
    if not check or "ir" in report.get("not_run", []):
        faults.append(f"{level}: the sign-off run in {path} has no ir check")
        return None

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            faults.append(f"{level}: ir item {name} not understood: {item.get('text')}")
            continue
        drops[name[len("drop/"):]] = float(match["percent"])
    if not drops:
        faults.append(f"{level}: the ir check in {path} names no rail")
        return None
    return drops


def main(argv):
    if len(argv) < 3 or any("=" not in argument for argument in argv[2:]):
        print("usage: ir_sum.py LIMIT_PERCENT LEVEL=REPORT_JSON...")
        return 2
    limit = float(argv[1])
    levels = [argument.split("=", 1) for argument in argv[2:]]

    faults = []
    drops = {level: rail_drops(level, path, faults) for level, path in levels}
    rails = sorted({rail for rail_drop in drops.values() if rail_drop for rail in rail_drop})

    print(f"{'rail':<8}" + "".join(f"{level:>12}" for level, _ in levels) + f"{'sum':>10}")
    for rail in rails:
        row = f"{rail:<8}"
        total = 0.0
        complete = True
        for level, _ in levels:
            value = (drops[level] or {}).get(rail)
            if value is None:
                row += f"{'-':>12}"
                complete = False
                if drops[level] is not None:
                    faults.append(f"{level}: no drop figure for rail {rail}")
            else:
                row += f"{value:>11.3f}%"
                total += value
        if complete:
            row += f"{total:>9.3f}%"
            if total > limit:
                faults.append(f"rail {rail} drops {total:.3f}% over the levels")
        else:
            row += f"{'-':>10}"
        print(row)

    if faults:
        print(f"IR drop check failed (limit {limit:g}% per rail over the levels):")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print(f"IR drop check: clean (limit {limit:g}% per rail over the levels).")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
