import argparse
import json
import os
import re

from judge import Check, Failure, need_file, run

LIMIT_PCT = 3.0
RAILS = ["VDD", "VSS"]

parser = argparse.ArgumentParser(description="static drop of each rail summed over the partition and the top")
parser.add_argument("partition", help="the partition's sign-off folder, e.g. build/signoff/corr_slice")
parser.add_argument("top", help="the top's sign-off folder, e.g. build/signoff/efate_corr")
parser.add_argument("--top-signoff", action="store_true", required=True,
                    help="take the top's share from its sign-off run's ir check")
args = parser.parse_args()
check = Check("ir_sum")


def signoff_drops(folder):
    report = json.load(open(need_file(os.path.join(folder, "report.json"), "report")))
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise Failure(f"{folder}/report.json has no ir check")
    found = {}
    for item in ir["items"]:
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = re.match(r"([-+0-9.eE]+) % \(at most ([0-9.eE+-]+)\), ([-+0-9.eE]+) mV at (\S+)", item["text"])
        if item["status"] == "error" or not match:
            raise Failure(f"{folder}: {item['name']} has no figure ({item['text']})")
        found[rail] = (float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4), item["status"])
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise Failure(f"{folder}: no drop of rail {', '.join(missing)} in the ir check")
    for rail in RAILS:
        need_file(os.path.join(folder, "ir", f"{rail}.voltage.csv"), "voltage file")
    return found


def body():
    check.note(f"partition from its sign-off run {args.partition}, top from its sign-off run {args.top}")
    levels = [("partition", args.partition), ("top", args.top)]
    top = signoff_drops(args.top)
    figures = {"partition": signoff_drops(args.partition), "top": top}
    for rail in RAILS:
        parts = []
        for name, _ in levels:
            share, limit, millivolts, where, status = figures[name][rail]
            parts.append(f"{name} {share:.3f}% ({millivolts:.2f} mV at {where}, own limit {limit:g}%, {status})")
        total = sum(figures[name][rail][0] for name, _ in levels)
        check.item(total <= LIMIT_PCT, f"{rail}: {total:.3f}% of the supply (at most {LIMIT_PCT:g}%) = " + " + ".join(parts))


run(check, body)
