import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
from judge import Check, Failure, need_file, run

SUFFIX = "_ASAP7_75t_SL"

parser = argparse.ArgumentParser(description="no instance of a banned cell in the final netlists")
parser.add_argument("netlists", nargs="+")
parser.add_argument("--edit", default="", help="sed script applied to a copy of each netlist first")
parser.add_argument("--work", default="build/checks/kit_banned")
args = parser.parse_args()
check = Check("kit_banned")


def banned_cells():
    listing = os.path.join(args.work, "banned.txt")
    os.makedirs(args.work, exist_ok=True)
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "banned_cells.py"),
                             "--write", listing], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"banned_cells.py failed: {(result.stdout.strip().splitlines() or ['no output'])[-1]}")
    names = set(open(need_file(listing, "banned list")).read().split())
    if not names or not all(name.endswith(SUFFIX) for name in names):
        raise Failure("the banned list is empty or names a cell that is not SLVT")
    return names


def netlist(path):
    need_file(path, "netlist")
    if not args.edit:
        return path
    copy = os.path.join(args.work, os.path.basename(path))
    shutil.copyfile(path, copy)
    subprocess.run(["sed", "-i", "-E", "-f", need_file(args.edit, "edit"), copy], check=True)
    return copy


# a cell instance starts a statement with the cell and the instance name
def instances(path):
    masters = collections.Counter()
    names = collections.defaultdict(list)
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        match = statement.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match.group(1)] += 1
            names[match.group(1)].append(match.group(2))
    return masters, names


def body():
    banned = banned_cells()
    for path in args.netlists:
        masters, names = instances(netlist(path))
        total = sum(masters.values())
        if total < 100:
            raise Failure(f"only {total} instances read from {path}")
        found = {master: count for master, count in masters.items() if master in banned}
        check.note(f"{path}: {total} instances of {len(masters)} cells, "
                   f"{sum(1 for master in masters if master.endswith(SUFFIX))} of them SLVT cells")
        if found:
            first = sorted(found)[0]
            check.item(False, f"{path}: {sum(found.values())} banned instances of {len(found)} cells, "
                              f"first {names[first][0]} ({first})")
        else:
            check.item(True, f"{path}: no instance of the {len(banned)} banned cells")


run(check, body)
