import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
from judge import Check, Failure, need_file, openroad, run

LIMIT_PCT = 5.0
SUFFIX = "_ASAP7_75t_SL"
GROUP = re.compile(r"^(.*)_kit_(gate|inverter)$")

parser = argparse.ArgumentParser(description="the kit-update ECO's final database against its start: the share of "
                                             "changed instances, or what must stay unchanged")
parser.add_argument("check", choices=["share", "frozen"])
parser.add_argument("start", help="the closed database")
parser.add_argument("final", help="the database after the ECO")
parser.add_argument("--banned", default="", help="banned cells, one a line (default: derived from the Liberty)")
parser.add_argument("--edit", default="", help="Tcl sourced after the final database is read")
parser.add_argument("--new-cells", default="",
                    help="instances of a functional ECO's new logic and its buffers, one a line, left out of the share")
parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT, help="share of the start's standard cells")
parser.add_argument("--new-ports", nargs="+", default=[], help="ports that the final database adds, with their pins")
parser.add_argument("--work", default="")
args = parser.parse_args()
check = Check(f"kit_eco_{args.check}")
work = args.work or f"build/checks/kit_eco_{args.check}"


def dump(database, name, edit=""):
    path = os.path.join(work, f"{name}.txt")
    openroad(os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_dump.tcl"),
             os.path.join(work, f"{name}.log"), 900,
             {"CHECK_DB": need_file(database, "database"), "CHECK_EDIT": edit, "CHECK_DUMP": path})
    records = collections.defaultdict(list)
    for number, line in enumerate(open(need_file(path, "dump")), 1):
        words = line.split()
        if not words or words[0] not in ("die", "core", "inst", "port", "pin", "special"):
            raise Failure(f"unparsed line {number} of {path}: {line.strip()!r}")
        records[words[0]].append(tuple(words[1:]))
    if not records["inst"] or not records["die"]:
        raise Failure(f"no instances or no die in {database}")
    return records


# a dumped name with brackets or a dollar sign is braced as a Tcl list word
def bare(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def new_cells(before, after):
    if not args.new_cells:
        return set()
    names = set(open(need_file(args.new_cells, "list of new cells")).read().split())
    found = {name for name in after if bare(name) in names}
    released = sorted(name for name in before if bare(name) in names)
    missing = sorted(names - {bare(name) for name in found})
    check.item(not released, f"{args.new_cells}: {len(names)} names, "
                             f"{len(released)} of them already in the start" +
               (f", first {bare(released[0])}" if released else ""))
    check.item(not missing, f"{args.new_cells}: {len(names) - len(missing)} names found in the final database" +
               (f", {len(missing)} not, first {missing[0]}" if missing else ""))
    masters = collections.Counter(after[name][2] for name in found)
    check.note(f"new logic and its buffers, not counted: {len(found)} cells, " +
               ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    return found - set(before)


def banned_cells():
    if args.banned:
        names = set(open(need_file(args.banned, "banned list")).read().split())
    else:
        listing = os.path.join(work, "banned.txt")
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                              "banned_cells.py"), "--write", listing],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"banned_cells.py failed: {result.stdout.strip().splitlines()[-1:]}")
        names = set(open(need_file(listing, "banned list")).read().split())
    if not names or not all(name.endswith(SUFFIX) for name in names):
        raise Failure("the banned list is empty or names a cell that is not SLVT")
    return names


def share(start, final):
    banned = banned_cells()
    before = {words[1]: words for words in start["inst"] if words[0] == "cell"}
    after = {words[1]: words for words in final["inst"] if words[0] == "cell"}
    listed = new_cells(before, after)
    replaced, grouped = set(), set()
    for name, words in before.items():
        if words[2] in banned:
            replaced.add(name)
    for name in after:
        group = GROUP.match(name)
        if group and group.group(1) in replaced and group.group(1) not in after:
            grouped.add(name)
    counts = collections.Counter()
    changed = set()
    for name, words in before.items():
        if name in replaced:
            continue
        if name not in after:
            counts["removed"] += 1
            changed.add(name)
            continue
        new = after[name]
        if new[2] != words[2]:
            same_drive = re.sub(r"_ASAP7_75t_\w+$", "", new[2]) == re.sub(r"_ASAP7_75t_\w+$", "", words[2])
            counts["swapped" if same_drive else "resized"] += 1
            changed.add(name)
        if new[3:6] != words[3:6]:
            counts["moved"] += 1
            changed.add(name)
    added = []
    for name in after:
        if name not in before and name not in grouped and name not in listed:
            counts["added"] += 1
            changed.add(name)
            added.append(bare(name))
    kept = sum(1 for name in replaced if name in after)
    grouped_from = {GROUP.match(name).group(1) for name in grouped}
    for name in replaced:
        if name not in after and name not in grouped_from:
            counts["removed"] += 1
            changed.add(name)
    gone = sum(1 for name in replaced if name not in after and name not in grouped_from)
    check.note(f"{len(before)} standard cells at the start (fill, decap, taps and macros apart), "
               f"{len(replaced)} of them banned: {kept} replaced in place by another cell, "
               f"{len(replaced) - kept - gone} by a group of {len(grouped)} cells, {gone} removed")
    check.note("other changes: " + ", ".join(f"{counts[kind]} {kind}" for kind in
                                              ("swapped", "resized", "moved", "removed", "added")))
    if args.new_cells and added:
        check.note(f"added cells outside the list: {', '.join(added[:5])}" + (", ..." if len(added) > 5 else ""))
    percent = 100.0 * len(changed) / len(before)
    apart = "the banned replacements and the new logic" if args.new_cells else "the banned replacements"
    check.item(percent <= args.limit_pct, f"{len(changed)} instances changed apart from {apart}, "
                                          f"{percent:.2f}% of {len(before)} (at most {args.limit_pct:g}%)")


def compare(what, start, final, key):
    old = collections.Counter(key(words) for words in start if words)
    new = collections.Counter(key(words) for words in final if words)
    lost, gained = old - new, new - old
    text = f"{what}: {sum(old.values())} at the start"
    if lost or gained:
        first = next(iter(lost or gained))
        text += (f", {sum(lost.values())} missing and {sum(gained.values())} new in the final database, "
                 f"first {'missing' if lost else 'new'} {' '.join(first)}")
    else:
        text += ", unchanged"
    check.item(bool(old) and not lost and not gained, text)


def frozen(start, final):
    compare("die", start["die"], final["die"], tuple)
    compare("core", start["core"], final["core"], tuple)
    compare("macros (name, master, place, orientation, status)",
            [words for words in start["inst"] if words[0] == "macro"],
            [words for words in final["inst"] if words[0] == "macro"], tuple)
    ports = [words for words in final["port"] if bare(words[0]) not in args.new_ports]
    pins = [words for words in final["pin"] if bare(words[0]) not in args.new_ports]
    for port in args.new_ports:
        before = [words for words in start["port"] if bare(words[0]) == port]
        after = [words for words in final["port"] if bare(words[0]) == port]
        shapes = [" ".join(words[1:]) for words in final["pin"] if bare(words[0]) == port]
        check.item(not before and len(after) == 1 and shapes,
                   f"new port {port}: {len(before)} in the start, {len(after)} in the final database" +
                   (f" ({after[0][2]}, net {bare(after[0][1])}), {len(shapes)} pin shapes, first {shapes[0]}"
                    if after and shapes else ", no pin shape"))
    compare("ports (name, net, direction)" + (f", {' '.join(args.new_ports)} apart" if args.new_ports else ""),
            start["port"], ports, tuple)
    compare("pin shapes" + (f", {' '.join(args.new_ports)} apart" if args.new_ports else ""),
            start["pin"], pins, tuple)
    compare("special nets' wires and vias", start["special"], final["special"], tuple)


def body():
    start = dump(args.start, "start")
    final = dump(args.final, "final", os.path.abspath(args.edit) if args.edit else "")
    if args.check == "share":
        share(start, final)
    else:
        frozen(start, final)


run(check, body)
