import argparse
import os

from judge import Check, Failure, need_file, openroad, records, run

UTILIZATION_PCT = 53.0
# the outline is sized from an estimated growth before the clock tree and
# hold repair add cells, and one point is about 2% of the cell area
UTILIZATION_TOLERANCE = 1.0
# rows and sites quantize the core to 0.27 um in 193 um
CORE_RATIO_TOLERANCE = 0.005
# the die adds a fixed 1.08 um margin to each side of the core
DIE_RATIO_TOLERANCE = 0.02
CHANNEL_UM = 10.0

parser = argparse.ArgumentParser(description="floorplan targets of the partition or the top")
parser.add_argument("level", choices=["partition", "top"])
parser.add_argument("database")
parser.add_argument("--edit", default="", help="Tcl sourced after the database is read")
parser.add_argument("--work", default="build/checks/floorplan_targets")
args = parser.parse_args()
check = Check("floorplan_targets")


def partition(text, core, die):
    areas = {kind: float(area) for kind, area in records(text, "area")}
    if "cell" not in areas:
        raise Failure("no standard cells in the database")
    used = areas["cell"] + areas.get("tap", 0.0) + areas.get("macro", 0.0)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * used / core_area
    check.note(f"cells {areas['cell']:.1f}, taps {areas.get('tap', 0.0):.1f}, macros {areas.get('macro', 0.0):.1f} um2; "
               f"fill {areas.get('fill', 0.0):.1f} and decap {areas.get('decap', 0.0):.1f} um2 excluded")
    check.item(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
               f"utilization {utilization:.2f}% of the core {core_area:.1f} um2 "
               f"({UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE:.0f} point)")
    for name, box, tolerance in (("core", core, CORE_RATIO_TOLERANCE), ("die", die, DIE_RATIO_TOLERANCE)):
        width = box[2] - box[0]
        height = box[3] - box[1]
        ratio = height / width
        check.item(abs(ratio / 2.0 - 1.0) <= tolerance,
                   f"{name} {width:.3f} x {height:.3f} um, height / width {ratio:.4f} "
                   f"(2:1 taller than wide, +- {100 * tolerance:.1f}%)")


def top(text):
    slices = []
    for name, orient, *box in records(text, "partition"):
        slices.append((name.replace("\\", ""), orient, [float(value) for value in box]))
    check.item(len(slices) == 8, f"{len(slices)} instances of corr_slice (8 in two rows of four)")
    if len(slices) != 8:
        return
    slices.sort(key=lambda item: (item[2][1], item[2][0]))
    rows = [slices[:4], slices[4:]]
    for index, row in enumerate(rows):
        low = min(item[2][1] for item in row)
        high = max(item[2][1] for item in row)
        if high - low > 0.001:
            raise Failure(f"row {index} is not one row: lower edges from {low:.3f} to {high:.3f} um")
        row.sort(key=lambda item: item[2][0])
    for index, row in enumerate(rows):
        for west, east in zip(row, row[1:]):
            width = east[2][0] - west[2][2]
            check.item(0.0 < width <= CHANNEL_UM,
                       f"channel {west[0]} | {east[0]}: {width:.3f} um (at most {CHANNEL_UM:.0f})")
    for south, north in zip(rows[0], rows[1]):
        if abs(south[2][0] - north[2][0]) > 0.001:
            raise Failure(f"{south[0]} and {north[0]} do not share a column")
        width = north[2][1] - south[2][3]
        check.item(0.0 < width <= CHANNEL_UM,
                   f"spine {south[0]} / {north[0]}: {width:.3f} um (at most {CHANNEL_UM:.0f})")


def body():
    need_file(args.database, "database")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_targets.tcl")
    text = openroad(script, os.path.join(args.work, f"floorplan_targets_{args.level}.log"), 600,
                    {"CHECK_DB": args.database, "CHECK_EDIT": args.edit})
    unplaced = records(text, "unplaced")
    check.item(not unplaced, f"{len(unplaced)} instances unplaced")
    die = [float(value) for value in records(text, "die")[0]]
    core = [float(value) for value in records(text, "core")[0]]
    if args.level == "partition":
        partition(text, core, die)
    else:
        top(text)


run(check, body)
