import argparse
import datetime
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import LefError, pin_order, write_table

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
LAYOUT = ("6_final.odb", "6_final.gds", "6_final.v")
# the files that write the views and the constraints they read
SOURCES = ("flow", "constraints", "scripts/handoff")
VIEW_CONSTRAINTS = {"corr_slice": "constraints/corr_slice_views.sdc", "efate_corr": "constraints/efate_corr_func.sdc"}


class Stop(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def undated(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def shown(path):
    path = os.path.abspath(path)
    build = os.path.realpath(os.path.join(ROOT, "build"))
    if path.startswith(ROOT + os.sep):
        return os.path.relpath(path, ROOT)
    if path.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(path, build))
    return path


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Stop(f"missing {what} {path}")
    return path


def git(*words):
    result = subprocess.run(["git", "-C", ROOT, *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise Stop(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def stamp(args):
    sources = SOURCES + tuple(args.sources)
    lines = [f"commit {git('rev-parse', 'HEAD').strip()}"]
    changed = sorted(line[3:] for line in git("status", "--porcelain", "--untracked-files=all", "--", *sources).splitlines())
    if changed:
        digest = hashlib.sha256(git("diff", "HEAD", "--", *sources).encode())
        for name in changed:
            path = os.path.join(ROOT, name)
            if os.path.isfile(path):
                digest.update(open(path, "rb").read())
        lines.append(f"changes {' '.join(changed)} (sha256 of the changes {digest.hexdigest()[:16]})")
    else:
        lines.append("changes none")
    for name in LAYOUT:
        path = need(os.path.join(args.results, name), "layout file")
        lines.append(f"layout {name} {sha256(path)}")
    with open(args.file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"assemble: {args.file} written")


def read_stamp(path):
    found = {"layout": {}}
    for line in open(need(path, "source stamp")):
        key, _, value = line.rstrip("\n").partition(" ")
        if key == "layout":
            name, digest = value.split()
            found["layout"][name] = digest
        else:
            found[key] = value
    if "commit" not in found or "changes" not in found or set(found["layout"]) != set(LAYOUT):
        raise Stop(f"{path} lacks the commit, the changes or a layout file")
    return found


def session_logs(logs, level):
    sessions = {}
    for corner in CORNERS:
        found = glob.glob(os.path.join(logs, f"*views_{corner}.log"))
        if len(found) != 1:
            raise Stop(f"expected one views log of {corner} in {logs}, found {len(found)}")
        sessions[corner] = found[0]
    for mode in MODES:
        sessions[mode] = need(os.path.join(logs, f"sdc_{mode}.log"), "session log")
    for name, path in sessions.items():
        text = open(path, errors="replace").read()
        if re.search(r"^\[ERROR|^Error", text, re.M):
            raise Stop(f"the {name} session of {level} reported an error ({path})")
    rules = set()
    for corner in CORNERS:
        rules.update(re.findall(r"Reading extraction model file (\S+) \.\.\.", open(sessions[corner]).read()))
    if len(rules) != 1:
        raise Stop(f"the views sessions of {level} read {len(rules)} rule files, not one: {sorted(rules)}")
    return rules.pop()


def write(args):
    level, build = args.level, args.build
    out = os.path.abspath(args.out)
    if out.split(os.sep)[-2:] != [level, build]:
        raise Stop(f"{out} is not a folder {level}/{build}")
    source = read_stamp(os.path.join(args.work, "source.txt"))
    for name in LAYOUT:
        path = need(os.path.join(args.results, name), "layout file")
        if sha256(path) != source["layout"][name]:
            raise Stop(f"{path} changed while the views were written")
    rules = session_logs(args.logs, level)

    spefs = [os.path.join(args.work, f"{level}_{corner}.spef") for corner in CORNERS]
    if not all(os.path.isfile(path) for path in spefs):
        spefs = [need(os.path.join(args.work, f"{level}.spef"), "parasitics")] * 3
    files = {f"{level}.gds": os.path.join(args.results, "6_final.gds"),
             f"{level}.lef": os.path.join(args.work, f"{level}.lef"),
             f"{level}.v": os.path.join(args.results, "6_final.v")}
    for corner, spef in zip(CORNERS, spefs):
        files[f"{level}_{corner}.lib"] = os.path.join(args.work, f"{level}_{corner}.lib")
        files[f"{level}_{corner}.spef"] = spef
    for mode in MODES:
        files[f"{level}_{mode}.sdc"] = os.path.join(args.work, f"{level}_{mode}.sdc")
    for name, path in files.items():
        need(path, "view")

    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for name, path in files.items():
        shutil.copyfile(path, os.path.join(out, name))
    macro, rows = pin_order(os.path.join(out, f"{level}.lef"))
    if macro != level:
        raise Stop(f"the abstract is of {macro}, not {level}")
    write_table(rows, os.path.join(out, f"{level}_pins.csv"))

    digests = {name: sha256(os.path.join(out, name)) for name in sorted(os.listdir(out))}
    spef_digests = {digests[f"{level}_{corner}.spef"] for corner in CORNERS}
    if len(set(spefs)) == 1:
        spef_line = (f"SS, TT and FF are one extraction, named for each corner, with {shown(rules)} "
                     f"(sha256 {sha256(rules)[:16]}), one rule file for every corner")
    else:
        if len(spef_digests) == 1:
            same = "the three are identical"
        elif len({undated(os.path.join(out, f"{level}_{corner}.spef")) for corner in CORNERS}) == 1:
            same = "the three differ only in their *DATE line"
        else:
            same = "the three differ"
        spef_line = (f"SS, TT and FF are extracted in each corner's session with {shown(rules)} "
                     f"(sha256 {sha256(rules)[:16]}), one rule file for every corner; {same}")
    partition = args.partition or build
    partitions = f"timed by the Liberty of corr_slice/{partition}"
    if args.partition_views:
        libraries = [need(os.path.join(args.partition_views, f"corr_slice_{corner}.lib"), "partition view")
                     for corner in CORNERS]
        partitions += ", sha256 " + ", ".join(f"{corner} {sha256(path)[:16]}" for corner, path in zip(CORNERS, libraries))
    liberty = f"{shown(args.constraints)}_func.sdc" if args.constraints else VIEW_CONSTRAINTS[level]
    modes = f"each mode from {shown(args.constraints)}_<mode>.sdc" if args.constraints else "each mode"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    header = [
        ("level", level),
        ("build", build),
        ("database", shown(os.path.join(args.results, "6_final.odb"))),
        ("sha256", source["layout"]["6_final.odb"]),
        ("variant", os.path.basename(os.path.normpath(args.results))),
        ("commit", source["commit"]),
        ("changes", source["changes"]),
        ("written", written),
        ("",),
        ("gds", f"{shown(files[level + '.gds'])} as the flow wrote it"),
        ("netlist", f"{shown(files[level + '.v'])} as the flow wrote it"),
        *([("partitions", partitions)] if level == "efate_corr" else []),
        ("liberty", f"one session a corner, from {liberty} with the clock ports undriven"),
        ("spef", spef_line),
        ("sdc", f"{modes} as read on this layout's parasitics at SS, with its reference registers written out"),
        ("pins", "numbered along each side by rising x (north, south) or y (east, west); supplies cover the area"),
    ]
    width = max(len(name) for name in digests)
    with open(os.path.join(out, "manifest.txt"), "w") as handle:
        for entry in header:
            handle.write(f"{entry[0]:<11}{entry[1]}\n" if len(entry) == 2 else "\n")
        handle.write(f"\n{'file':<{width}}  {'bytes':>10}  sha256\n")
        for name, digest in digests.items():
            handle.write(f"{name:<{width}}  {os.path.getsize(os.path.join(out, name)):>10}  {digest}\n")
    print(f"assemble: {out}, {len(digests)} files and manifest.txt")


def main():
    parser = argparse.ArgumentParser(description="a level's hand-off folder from its views and layout")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("stamp", help="the commit and the layout before the views are written")
    first.add_argument("file")
    first.add_argument("--results", required=True)
    first.add_argument("--sources", nargs="+", default=[], help="folders read besides the flow's, e.g. eco")
    second = commands.add_parser("write", help="copy the views, write the pin order and the manifest")
    for name in ("level", "build", "results", "work", "logs", "out"):
        second.add_argument(f"--{name}", required=True)
    second.add_argument("--partition", help="the partition's build, if not the top's own")
    second.add_argument("--partition-views", help="the partition's views that the top's sessions read")
    second.add_argument("--constraints", help="the modes' SDC before _func.sdc and _shift.sdc, as shown")
    args = parser.parse_args()
    try:
        stamp(args) if args.command == "stamp" else write(args)
    except (Stop, LefError, OSError) as error:
        print(f"assemble: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
