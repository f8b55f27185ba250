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

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


class PackError(Exception):
    pass


def contents(build, constraints, level):
    """Hand-off name and source path of every file of one level."""
    final = os.path.join(build, level, "final")
    views = os.path.join(build, level, "views")
    files = {
        f"{level}.gds": os.path.join(final, f"{level}.gds"),
        f"{level}.lef": os.path.join(views, f"{level}.lef"),
        f"{level}.v": os.path.join(final, f"{level}.v"),
    }
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = os.path.join(views, f"{level}_{corner}.lib")
        files[f"{level}_{corner}.spef"] = os.path.join(views, f"{level}_{corner}.spef")
    for mode in MODES:
        files[f"{level}_{mode}.sdc"] = os.path.join(constraints, f"{level}_{mode}.sdc")

    # The top's mode files source the common file beside them
    if level == "dsa_top":
        files["dsa_top.sdc"] = os.path.join(constraints, "dsa_top.sdc")
    return files


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ----------------------------------------------------------------------------
# Consistency of the build
# ----------------------------------------------------------------------------

def check_sources(level, files):
    missing = [path for path in files.values() if not os.path.isfile(path) or not os.path.getsize(path)]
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
# Packing
# ----------------------------------------------------------------------------

def copy(source, target):
    """Copy a file and return its size and checksum, read in the same pass."""
    hasher = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 20), b""):
            hasher.update(block)
            writer.write(block)
    shutil.copystat(source, target)
    return os.path.getsize(target), hasher.hexdigest()


def pack(level, files, output, run, commit, build, notes):
    final = os.path.join(output, level)
    partial = final + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)

    entries = []
    for name in sorted(files):
        size, checksum = copy(files[name], os.path.join(partial, name))
        if size != os.path.getsize(files[name]):
            raise PackError(f"{level}: {name} changed while it was copied")
        entries.append((name, size, checksum))

    width = max(len(name) for name, _, _ in entries)
    lines = [
        f"# Hand-off of {level}",
        f"level    {level}",
        f"run      {run}",
        f"commit   {commit}",
        f"build    {os.path.abspath(build)}",
    ]
    lines += [f"note     {note}" for note in notes]
    lines += ["", f"{'file':<{width}}  {'bytes':>12}  sha256"]
    lines += [f"{name:<{width}}  {size:>12}  {checksum}" for name, size, checksum in entries]
    with open(os.path.join(partial, "manifest.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")

    shutil.rmtree(final, ignore_errors=True)
    os.rename(partial, final)
    return entries


def main(argv):
    parser = argparse.ArgumentParser(description="Pack the hand-off folders of both levels.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args(argv[1:])

    if not re.fullmatch(r"[\w.+-]+", args.run):
        print(f"Hand-off not packed: run name '{args.run}' is empty or not one word.")
        return 1
    if not re.fullmatch(r"[0-9a-f]{7,40}(-modified)?", args.commit):
        print(f"Hand-off not packed: '{args.commit}' is not a commit.")
        return 1

    levels = {level: contents(args.build, args.constraints, level) for level in ("dsa_part", "dsa_top")}
    try:
        for level, files in levels.items():
            check_sources(level, files)
            check_views_after_layout(level, files)
        partition = {name: digest(levels["dsa_part"][name])
                     for name in ("dsa_part_SS.lib", "dsa_part_FF.lib", "dsa_part.lef")}
        matched = check_top_on_partition(args.build, partition)
        notes = {
            "dsa_part": [],
            "dsa_top": [f"placed and routed on the partition's {' '.join(matched)} of this hand-off"],
        }
        for level, files in levels.items():
            entries = pack(level, files, args.output, args.run, args.commit, args.build, notes[level])
            total = sum(size for _, size, _ in entries)
            print(f"{level}: {len(entries)} files, {total / 1e6:,.1f} MB, in {os.path.join(args.output, level)}")
    except PackError as error:
        print(f"Hand-off not packed: {error}.")
        return 1
    except OSError as error:
        print(f"Hand-off not packed: {error}.")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
