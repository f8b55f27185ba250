# ----------------------------------------------------------------------------
# pack.py
# Hand-off folder of each level from a build folder
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import shutil
import sys
import textwrap

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# Absolute paths of this machine, which no packed file may hold
MACHINE_PATH = re.compile(rb"(?:^|[\s\"'=(\[{])/(?:opt|work|var|home|root|tmp|usr|mnt|srv)/")


class PackError(Exception):
    pass


class Level:
    """Final database, views folder and commits of one level."""

    def __init__(self, name, database, views, commit, views_commit):
        self.name = name
        self.database = database
        self.views = views
        self.commit = commit
        self.views_commit = views_commit

    @property
    def final(self):
        return os.path.dirname(self.database)


def contents(level):
    """Hand-off name and source path of every copied file of one level."""
    name = level.name
    files = {
        f"{name}.gds": os.path.join(level.final, f"{name}.gds"),
        f"{name}.lef": os.path.join(level.views, f"{name}.lef"),
        f"{name}.v": os.path.join(level.final, f"{name}.v"),
    }
    for corner in CORNERS:
        files[f"{name}_{corner}.lib"] = os.path.join(level.views, f"{name}_{corner}.lib")
        files[f"{name}_{corner}.spef"] = os.path.join(level.views, f"{name}_{corner}.spef")
    return files


OPENED = "# OBS of M1 to M7 rewritten by flow/handoff/open_abstract.py"


def abstract_note(level, path):
    """What the abstract obstructs. The top's must leave the keep-out and reserved tracks open."""
    with open(path) as lef_file:
        opened = any(line.startswith(OPENED) for line in lef_file.read(4096).splitlines())
    if level == "dsa_top" and not opened:
        raise PackError(f"{level}: {path} obstructs the whole outline, keep-out and reserved tracks included")
    if opened:
        return ("lef obstructing every layer but M1 to M7 over the keep-out, the reserved M7 tracks over the die "
                "and the reserved M6 tracks over the partitions, each drawn shape included")
    return "lef obstructing every layer over the whole outline"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ----------------------------------------------------------------------------
# Consistency of the build
# ----------------------------------------------------------------------------

def check_sources(level, paths):
    missing = [path for path in paths if not os.path.isfile(path) or not os.path.getsize(path)]
    if missing:
        raise PackError(f"{level}: missing or empty: {', '.join(missing)}")


def check_views_after_layout(level, files):
    """Views written before the final layout they describe are stale."""
    layout = max(os.path.getmtime(files[f"{level}.{kind}"]) for kind in ("gds", "v"))
    stale = [name for name, path in files.items()
             if name.endswith((".lef", ".lib", ".spef")) and os.path.getmtime(path) < layout]
    if stale:
        raise PackError(f"{level}: {', '.join(sorted(stale))} older than the final layout, "
                        f"so they describe an earlier layout")


def check_top_on_partition(build, partition_files):
    """The top's floorplan key holds the checksums of the partition views it was built on."""
    key = os.path.join(build, "dsa_top", "keys", "floorplan.key")
    try:
        with open(key) as key_file:
            lines = key_file.read().splitlines()[1:]
    except OSError as error:
        raise PackError(f"dsa_top: cannot read {key} ({error.strerror})")
    recorded = {}
    for line in lines:
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            raise PackError(f"dsa_top: line of {key} not understood: {line}")
        recorded[match[2]] = match[1]

    checked = []
    for name in ("dsa_part_SS.lib", "dsa_part_FF.lib", "dsa_part.lef"):
        entries = [value for path, value in recorded.items() if path.endswith(f"dsa_part/views/{name}")]
        if len(entries) != 1:
            raise PackError(f"dsa_top: {key} names {name} {len(entries)} times")
        if entries[0] != partition_files[name]:
            raise PackError(f"dsa_top: built on another {name} than the partition's in this build")
        checked.append(name)
    return checked


# ----------------------------------------------------------------------------
# Constraints with resolved port budgets
# ----------------------------------------------------------------------------

SIBLING = re.compile(r"source\s+\[file join \[file dirname \[info script\]\]\s+([\w.]+)\]")
ARRIVAL_SET = re.compile(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\s*\]")
ARRIVAL_CALL = re.compile(r"\{\*\}\[at_mean_arrival\s+(\w+)\s*\]")
MEAN_CALL = re.compile(r"\[mean_clock_arrival\s+(\w+)\s*\]")


def read_arrivals(path, database, spef):
    """Reference register and mean arrival in ps of each clock, from one session's listing."""
    try:
        with open(path) as listing:
            lines = listing.read().splitlines()
    except OSError as error:
        raise PackError(f"cannot read {path} ({error.strerror})")
    sources = {}
    clocks = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) == 2 and fields[0] in ("database", "spef"):
            sources[fields[0]] = fields[1]
        elif len(fields) == 4 and fields[0] == "clock" and re.fullmatch(r"-?\d+\.\d+", fields[3]):
            clocks[fields[1]] = (fields[2], float(fields[3]))
        else:
            raise PackError(f"{path} line {number} not understood: {line}")

    for kind, expected in (("database", database), ("spef", spef)):
        if kind not in sources or os.path.realpath(sources[kind]) != os.path.realpath(expected):
            raise PackError(f"{path} was resolved on {sources.get(kind, 'no ' + kind)}, not on {expected}")
        if os.path.getmtime(path) < os.path.getmtime(expected):
            raise PackError(f"{path} is older than {expected}")
    if not clocks:
        raise PackError(f"{path} lists no clock")
    for clock, (pin, _) in clocks.items():
        if re.search(r"[\s{}\\]", pin):
            raise PackError(f"{path}: reference pin of {clock} cannot be quoted: {pin}")
    return clocks


def read_constraints(path):
    """Banner description and body of a constraint file, with the files it sources beside it read in."""
    try:
        with open(path) as sdc_file:
            lines = sdc_file.read().splitlines()
    except OSError as error:
        raise PackError(f"cannot read {path} ({error.strerror})")
    if len(lines) < 4 or not lines[0].startswith("# ---") or not lines[3].startswith("# ---"):
        raise PackError(f"{path} has no banner")
    description = lines[2].lstrip("# ").strip()
    body = lines[4:]
    while body and not body[0].strip():
        body.pop(0)

    expanded = []
    for line in body:
        match = SIBLING.fullmatch(line.strip())
        if not match:
            expanded.append(line)
            continue
        _, inner = read_constraints(os.path.join(os.path.dirname(path), match[1]))
        while inner and not inner[-1].strip():
            inner.pop()
        expanded += [f"# The common constraints of {match[1]} follow, read in here.", ""] + inner
    return description, expanded


def resolve(lines, procedures, clocks, corner):
    """The constraint lines with each use of the budget procedures replaced by what they resolved."""
    words = {clock: f"-clock {clock} -reference_pin [get_pins {{{pin}}}]" for clock, (pin, _) in clocks.items()}

    def clock_words(clock):
        if clock not in words:
            raise PackError(f"clock {clock} was not resolved")
        return words[clock]

    def clock_mean(clock):
        clock_words(clock)
        return f"{clocks[clock][1]:.6f}"

    width = max(len(clock) for clock in clocks)
    variables = {}
    resolved = []
    for line in lines:
        indent = line[:len(line) - len(line.lstrip())]
        if line.split() == ["source", procedures]:
            resolved += [indent + text for text in (
                "# The clock trees are built, so the clocks are propagated, and each",
                f"# budget names the register nearest its clock's mean arrival at {corner}:",
                *(f"#   {clock:<{width}}  {mean:7.1f} ps  {pin}" for clock, (pin, mean) in clocks.items()),
                "set_propagated_clock [all_clocks]")]
            continue
        match = ARRIVAL_SET.fullmatch(line.strip())
        if match:
            clock_words(match[2])
            variables[match[1]] = match[2]
            continue
        for name, clock in variables.items():
            line = re.sub(r"\{\*\}\$" + name + r"\b", lambda _, clock=clock: words[clock], line)
        line = ARRIVAL_CALL.sub(lambda found: clock_words(found[1]), line)
        line = MEAN_CALL.sub(lambda found: clock_mean(found[1]), line)
        resolved.append(line)

    text = "\n".join(resolved)
    leftovers = [word for word in ("at_mean_arrival", "mean_clock_arrival", procedures) if word in text]
    leftovers += [f"${name}" for name in variables if re.search(r"\$\{?" + name + r"\b", text)]
    if re.search(r"^\s*source\b", text, re.MULTILINE):
        leftovers.append("source")
    if leftovers:
        raise PackError(f"left unresolved: {', '.join(leftovers)}")
    return resolved


def packed_constraints(level, mode, corner, constraints, procedures, clocks, run):
    source = f"{level}_{mode}.sdc"
    name = f"{level}_{mode}_{corner}.sdc"
    description, lines = read_constraints(os.path.join(constraints, source))
    try:
        body = resolve(lines, procedures, clocks, corner)
    except PackError as error:
        raise PackError(f"{level}: {source} at {corner}: {error}")
    rule = "# " + "-" * 76
    origin = textwrap.wrap(
        f"Written at the hand-off of run {run} from the project's {source}. The port budgets name the "
        f"reference registers that the mean-arrival procedures of the sign-off command resolved on the "
        f"final layout with the {corner} parasitics of this hand-off, so no other file is read.", 74)
    header = [rule, f"# {name}", f"# {description}, at {corner}", rule, ""]
    header += [f"# {line}" for line in origin] + [""]
    return name, "\n".join(header + body).rstrip("\n") + "\n"


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

def scan(data, tail=b""):
    """True if the block, read after the tail of the one before, holds a path of this machine."""
    return MACHINE_PATH.search(tail + data) is not None


def copy(source, target):
    """Copy a file and return its size, checksum and whether it names a path of this machine."""
    hasher = hashlib.sha256()
    named = False
    tail = b""
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 20), b""):
            hasher.update(block)
            named = named or scan(block, tail)
            tail = block[-256:]
            writer.write(block)
    shutil.copystat(source, target)
    return os.path.getsize(target), hasher.hexdigest(), named


def database_name(build, database):
    """The database's path in the build folder, or its folder and name when it lies elsewhere."""
    relative = os.path.relpath(os.path.realpath(database), os.path.realpath(build))
    if relative.startswith(os.pardir):
        relative = os.path.join(os.path.basename(os.path.dirname(database)), os.path.basename(database))
    return relative


def pack(level, files, written, output, header):
    final = os.path.join(output, level)
    partial = final + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)

    entries = []
    named = []
    for name in sorted(files):
        size, checksum, machine = copy(files[name], os.path.join(partial, name))
        if size != os.path.getsize(files[name]):
            raise PackError(f"{level}: {name} changed while it was copied")
        entries.append((name, size, checksum))
        if machine:
            named.append(name)
    for name in sorted(written):
        data = written[name].encode()
        with open(os.path.join(partial, name), "wb") as writer:
            writer.write(data)
        entries.append((name, len(data), hashlib.sha256(data).hexdigest()))
        if scan(data):
            named.append(name)
    entries.sort()

    width = max(len(name) for name, _, _ in entries)
    lines = [f"# Hand-off of {level}"] + [f"{key:<9} {value}" for key, value in header]
    lines += ["", f"{'file':<{width}}  {'bytes':>12}  sha256"]
    lines += [f"{name:<{width}}  {size:>12}  {checksum}" for name, size, checksum in entries]
    manifest = "\n".join(lines) + "\n"
    if scan(manifest.encode()):
        named.append("manifest.txt")
    if named:
        raise PackError(f"{level}: {', '.join(named)} name a path of this machine")
    with open(os.path.join(partial, "manifest.txt"), "w") as writer:
        writer.write(manifest)

    shutil.rmtree(final, ignore_errors=True)
    os.rename(partial, final)
    return entries


def main(argv):
    parser = argparse.ArgumentParser(description="Pack the hand-off folders of both levels.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--procedures", required=True, help="budget procedures that the constraints source")
    parser.add_argument("--arrivals", required=True, help="folder of the resolved reference registers")
    parser.add_argument("--rules", required=True, help="extraction rules of the views' SPEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--packed-by", required=True, help="commit of the constraints and of this script")
    parser.add_argument("--top-database")
    parser.add_argument("--top-views")
    parser.add_argument("--top-commit")
    parser.add_argument("--top-views-commit")
    args = parser.parse_args(argv[1:])

    if not re.fullmatch(r"[\w.+-]+", args.run):
        print(f"Hand-off not packed: run name '{args.run}' is empty or not one word.")
        return 1
    commits = [args.commit, args.packed_by, args.top_commit or args.commit,
               args.top_views_commit or args.top_commit or args.commit]
    for commit in commits:
        if not re.fullmatch(r"[0-9a-f]{7,40}(-modified)?", commit):
            print(f"Hand-off not packed: '{commit}' is not a commit.")
            return 1

    top_commit = args.top_commit or args.commit
    levels = {
        "dsa_part": Level("dsa_part", os.path.join(args.build, "dsa_part", "final", "dsa_part.odb"),
                          os.path.join(args.build, "dsa_part", "views"), args.commit, args.commit),
        "dsa_top": Level("dsa_top",
                         args.top_database or os.path.join(args.build, "dsa_top", "final", "dsa_top.odb"),
                         args.top_views or os.path.join(args.build, "dsa_top", "views"),
                         top_commit, args.top_views_commit or top_commit),
    }
    files = {name: contents(level) for name, level in levels.items()}
    try:
        for name, level in levels.items():
            check_sources(name, list(files[name].values()) + [level.database, args.rules])
            check_views_after_layout(name, files[name])
        partition = {name: digest(files["dsa_part"][name])
                     for name in ("dsa_part_SS.lib", "dsa_part_FF.lib", "dsa_part.lef")}
        matched = check_top_on_partition(args.build, partition)

        written = {}
        for name, level in levels.items():
            written[name] = {}
            for mode in MODES:
                for corner in CORNERS:
                    clocks = read_arrivals(os.path.join(args.arrivals, f"{name}_{mode}_{corner}.txt"),
                                           level.database, files[name][f"{name}_{corner}.spef"])
                    sdc_name, text = packed_constraints(name, mode, corner, args.constraints, args.procedures,
                                                        clocks, args.run)
                    written[name][sdc_name] = text

        rules = f"{os.path.basename(args.rules)} of the kit, sha256 {digest(args.rules)}"
        for name, level in levels.items():
            header = [
                ("level", name),
                ("run", args.run),
                ("commit", level.commit),
                ("database", f"{database_name(args.build, level.database)}, sha256 {digest(level.database)}"),
                ("views", f"written from that database by commit {level.views_commit}"),
                ("views", abstract_note(name, files[name][f"{name}.lef"])),
                ("sdc", f"one file a mode and corner, written by commit {args.packed_by} with the port budgets"),
                ("sdc", "resolved on that database with the SPEF of the corner"),
                ("spef", f"the layout flow's extraction in the views step, rules {rules}"),
                ("spef", "one extraction corner, written once for each of SS, TT and FF"),
                ("spef", "not the sign-off command's, which adds the kit's via resistances to the same rules"),
            ]
            if name == "dsa_top":
                header.append(("note", f"placed and routed on the partition's {' '.join(matched)} "
                                       f"of this hand-off"))
            entries = pack(name, files[name], written[name], args.output, header)
            total = sum(size for _, size, _ in entries)
            print(f"{name}: {len(entries)} files, {total / 1e6:,.1f} MB, in {os.path.join(args.output, name)}")
    except PackError as error:
        print(f"Hand-off not packed: {error}.")
        return 1
    except OSError as error:
        print(f"Hand-off not packed: {error}.")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
