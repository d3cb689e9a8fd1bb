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
    for name in after:
        if name not in before and name not in grouped:
            counts["added"] += 1
            changed.add(name)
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
    percent = 100.0 * len(changed) / len(before)
    check.item(percent <= LIMIT_PCT, f"{len(changed)} instances changed apart from the banned replacements, "
                                     f"{percent:.2f}% of {len(before)} (at most {LIMIT_PCT:.0f}%)")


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
    compare("ports (name, net, direction)", start["port"], final["port"], tuple)
    compare("pin shapes", start["pin"], final["pin"], tuple)
    compare("special nets' wires and vias", start["special"], final["special"], tuple)


def body():
    start = dump(args.start, "start")
    final = dump(args.final, "final", os.path.abspath(args.edit) if args.edit else "")
    if args.check == "share":
        share(start, final)
    else:
        frozen(start, final)


run(check, body)
