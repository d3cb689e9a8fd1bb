import argparse
import os

from judge import Check, Failure, need_file, openroad, records, run

LIMIT_PCT = 28.0

parser = argparse.ArgumentParser(description="SLVT share of a level's standard cells")
parser.add_argument("database")
parser.add_argument("--edit", default="", help="Tcl sourced after the database is read")
parser.add_argument("--work", default="build/checks/slvt_share")
args = parser.parse_args()
check = Check("slvt_share")


def body():
    need_file(args.database, "database")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "slvt_share.tcl")
    text = openroad(script, os.path.join(args.work, "slvt_share.log"), 600,
                    {"CHECK_DB": args.database, "CHECK_EDIT": args.edit})
    for name, in records(text, "unknown"):
        check.item(False, f"master {name} has no R, L or SL threshold suffix")
    counts = {group: int(count) for group, count in records(text, "count")}
    cells = sum(counts.get(group, 0) for group in ("R", "L", "SL"))
    if cells == 0:
        raise Failure(f"no standard cells found in {args.database}")
    excluded = ", ".join(f"{counts.get(group, 0)} {group}" for group in ("fill", "decap", "tap", "macro"))
    check.note(f"excluded: {excluded} instances")
    check.note(f"cells: {counts.get('R', 0)} RVT, {counts.get('L', 0)} LVT, {counts.get('SL', 0)} SLVT")
    share = 100.0 * counts.get("SL", 0) / cells
    check.item(share <= LIMIT_PCT, f"SLVT share {share:.2f}% of {cells} standard cells (at most {LIMIT_PCT:.0f}%)")


run(check, body)
