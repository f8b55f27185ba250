# ----------------------------------------------------------------------------
# rules_doc.py
# Rule report document from the levels' rule summaries
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap

RULES = {"1": "clock", "2": "padding", "3": "tracks"}
TITLES = {"1": "clock trunks", "2": "padding", "3": "reserved tracks"}
SHOWN = 10
WHAT_WIDTH = 52


class SummaryError(Exception):
    pass


def read_summary(path):
    """Rules and faults of one level, from the rule script's summary."""
    try:
        with open(path) as summary_file:
            lines = summary_file.read().splitlines()
    except OSError as error:
        raise SummaryError(f"cannot read {path} ({error.strerror})")

    level = {"path": path, "rules": {}, "faults": {number: [] for number in RULES},
             "supply": None, "supply_faults": []}
    closed = False
    for number, line in enumerate(lines, 1):
        kind, _, rest = line.partition(" ")
        if closed:
            raise SummaryError(f"{path} line {number}: text after the closing line")
        if number == 1:
            if line != "rules 1":
                raise SummaryError(f"{path} line 1: not a rule summary of format 1")
        elif kind in ("design", "database") and rest and kind not in level:
            level[kind] = rest
        elif kind == "rule":
            match = re.fullmatch(r"(\d) (\w+) (\d+) (\d+) (.+)", rest)
            if not match or RULES.get(match[1]) != match[2] or match[1] in level["rules"]:
                raise SummaryError(f"{path} line {number}: rule line not understood: {line}")
            level["rules"][match[1]] = {
                "checked": int(match[3]), "violations": int(match[4]), "what": match[5]}
        elif kind == "supply":
            # Rule 3's supply wiring: shapes checked, shapes over a reserved
            # track, reserved tracks covered, reserved tracks across the die
            match = re.fullmatch(r"3 tracks (\d+) (\d+) (\d+) (\d+) (.+)", rest)
            if not match or level["supply"] is not None:
                raise SummaryError(f"{path} line {number}: supply line not understood: {line}")
            level["supply"] = {
                "checked": int(match[1]), "violations": int(match[2]),
                "covered": int(match[3]), "reserved": int(match[4]), "what": match[5]}
        elif kind == "supply-fault":
            rule, _, text = rest.partition(" ")
            if rule != "3" or not text:
                raise SummaryError(f"{path} line {number}: supply fault line not understood: {line}")
            level["supply_faults"].append(text)
        elif kind == "fault":
            rule, _, text = rest.partition(" ")
            if rule not in RULES or not text:
                raise SummaryError(f"{path} line {number}: fault line not understood: {line}")
            level["faults"][rule].append(text)
        elif line == "end":
            closed = True
        else:
            raise SummaryError(f"{path} line {number}: not understood: {line}")

    if not closed:
        raise SummaryError(f"{path} has no closing line, so the rule script did not finish it")
    for kind in ("design", "database"):
        if kind not in level:
            raise SummaryError(f"{path} names no {kind}")
    for rule in RULES:
        if rule not in level["rules"]:
            raise SummaryError(f"{path} has no section for rule {rule} ({RULES[rule]})")
        listed = len(level["faults"][rule])
        counted = level["rules"][rule]["violations"]
        if listed != counted:
            raise SummaryError(f"{path}: rule {rule} counts {counted} violations but lists {listed}")
    supply = level["supply"]
    if supply is None:
        raise SummaryError(f"{path} has no line for rule 3's supply wiring")
    listed = len(level["supply_faults"])
    if listed != supply["violations"]:
        raise SummaryError(f"{path}: rule 3's supply wiring counts {supply['violations']} "
                           f"violations but lists {listed}")
    if (supply["reserved"] == 0 or supply["covered"] > supply["reserved"]
            or supply["violations"] > supply["checked"]
            or (supply["covered"] == 0) != (supply["violations"] == 0)):
        raise SummaryError(f"{path}: rule 3's supply wiring counts do not agree: {supply['checked']} "
                           f"shapes, {supply['violations']} over {supply['covered']} of "
                           f"{supply['reserved']} reserved tracks")
    return level


def supply_what(level):
    """What rule 3's supply-wiring row checked, with the tracks it covers."""
    supply = level["supply"]
    return (f"{supply['what']}; {supply['covered']:,} of the {supply['reserved']:,} "
            f"reserved tracks covered")


def table(level):
    """Simple table of one level, the long column wrapped."""
    widths = (4, WHAT_WIDTH, 10, 10)
    rule = "  ".join("=" * width for width in widths)
    rows = [rule, "  ".join(f"{head:<{width}}" for head, width in
                            zip(("Rule", "What was checked", "Checked", "Violations"), widths)).rstrip(), rule]
    entries = []
    for number in sorted(level["rules"]):
        entries.append((number, level["rules"][number], level["rules"][number]["what"]))
        if number == "3":
            entries.append((number, level["supply"], supply_what(level)))
    for number, entry, what in entries:
        lines = textwrap.wrap(what, WHAT_WIDTH)
        first = (number, lines[0], f"{entry['checked']:,}", f"{entry['violations']:,}")
        rows.append("  ".join(f"{cell:<{width}}" for cell, width in zip(first, widths)).rstrip())
        for line in lines[1:]:
            rows.append((" " * (widths[0] + 2) + line).rstrip())
    rows.append(rule)
    return rows


def document(levels, run, commit):
    out = [
        ".. " + "-" * 76,
        ".. rules.rst",
        ".. Manufacturability rule report, generated from the routed databases",
        ".. " + "-" * 76,
        "",
        ".. Generated by make doc-rules from the rule script's summaries. Edit the",
        "   rule script or its generator, never this file.",
        "",
        "=============================",
        "Manufacturability Rule Report",
        "=============================",
        "",
        ".. sectnum::",
        "",
        "Run",
        "===",
        "",
    ]
    names = " and ".join(f"``{level['design']}``" for level in levels)
    files = ", ".join(f"``{os.path.basename(level['database'])}``" for level in levels)
    out += textwrap.wrap(
        f"This report is generated by ``make doc-rules`` from the final routed databases "
        f"of {names} ({files}) of run {run}, built at commit ``{commit}``. It applies the "
        f"three rules of the specification, section Manufacturability rules, with the "
        f"rule numbers used there. Rule 3 has two rows: signal and clock wire, and "
        f"supply wiring (straps and via metal), each shape of which is a violation if "
        f"it lies over a reserved track. A rule with no violations is clean.", 76)

    for level in levels:
        heading = f"Level ``{level['design']}``"
        out += ["", heading, "=" * len(heading), ""]
        out += textwrap.wrap(
            f"The following table gives the rule report of ``{level['design']}``.", 76)
        out += [""] + table(level)

    out += ["", "Violations", "==========", ""]
    open_rules = []
    for level in levels:
        for number in sorted(level["rules"]):
            if level["rules"][number]["violations"]:
                open_rules.append((level, f"rule {number} ({TITLES[number]})",
                                   level["faults"][number], ""))
            supply = level["supply"]
            if number == "3" and supply["violations"]:
                open_rules.append((level, f"rule 3 ({TITLES[number]}, supply wiring)",
                                   level["supply_faults"],
                                   f" over {supply['covered']:,} of the {supply['reserved']:,} "
                                   f"reserved tracks"))
    if not open_rules:
        out.append("Every rule is clean at both levels.")
    for level, title, faults, extent in open_rules:
        out += textwrap.wrap(
            f"``{level['design']}``, {title}: {len(faults):,} violations{extent}"
            + (f", of which the first {SHOWN} follow. The others are in the level's "
               f"rule summary." if len(faults) > SHOWN else ", as follows."), 76)
        out += ["", "::", ""]
        out += [f"  {fault}" for fault in faults[:SHOWN]]
        out.append("")
    while out[-1] == "":
        out.pop()
    return "\n".join(out) + "\n"


def main(argv):
    parser = argparse.ArgumentParser(description="Write the rule report document.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("summaries", nargs="+")
    args = parser.parse_args(argv[1:])

    if not re.fullmatch(r"[\w.+-]+", args.run):
        print(f"Rule document not written: run name '{args.run}' is empty or not one word.")
        return 2
    if not re.fullmatch(r"[0-9a-f]{7,40}(-modified)?", args.commit):
        print(f"Rule document not written: '{args.commit}' is not a commit.")
        return 2
    try:
        levels = [read_summary(path) for path in args.summaries]
    except SummaryError as error:
        print(f"Rule document not written: {error}.")
        return 2

    text = document(levels, args.run, args.commit)
    partial = args.output + ".new"
    with open(partial, "w") as output:
        output.write(text)
    os.replace(partial, args.output)

    dirty = [f"{level['design']} rule {number}: {level['rules'][number]['violations']:,} violations"
             for level in levels for number in sorted(level["rules"])
             if level["rules"][number]["violations"]]
    dirty += [f"{level['design']} rule 3 supply wiring: {level['supply']['violations']:,} "
              f"shapes over {level['supply']['covered']:,} of {level['supply']['reserved']:,} "
              f"reserved tracks" for level in levels if level["supply"]["violations"]]
    if dirty:
        print(f"Rule document {args.output} written; not clean: {'; '.join(dirty)}.")
        return 1
    print(f"Rule document {args.output} written; every rule is clean.")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
