#!/usr/bin/env python3
"""Excerpt of a sign-off run for runs/signoff/: the verdict, each check's
status, and the slack, electrical and clock items that the README cites,
read from the run's report.json. Fails on a missing report, check or item
rather than writing a shorter excerpt."""
import argparse
import json
import os
import sys

CITED = ("slack", "electrical", "clocks")
SLACK_ITEMS = ("setup/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/FF")
FIGURES = ("placed_cells", "utilisation_pct")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("folder", help="sign-off folder, e.g. build/signoff/corr_slice")
parser.add_argument("--source", required=True,
                    help="what wrote the folder, for the first line, e.g. 'make signoff at 2d5bfad (run32)'")
parser.add_argument("--out", required=True, help="the excerpt file to write")
args = parser.parse_args()


def fail(text):
    sys.exit(f"run_excerpt: {text}")


path = os.path.join(args.folder, "report.json")
if not os.path.isfile(path):
    fail(f"no report {path}")
report = json.load(open(path))
for key in ("name", "verdict", "version", "checks", "figures"):
    if key not in report:
        fail(f"{path}: no '{key}'")

lines = [f"# signoff run of {report['name']} in {args.source}: verdict, then each check's status and the items "
         f"the README cites (written by scripts/signoff/run_excerpt.py from the run's report.json)",
         f"verdict {report['verdict']} signoff {report['version']}"]
status_names = {"pass": "pass", "fail": "FAIL", "n/a": "n/a", "pending": "pend"}
for name, check in report["checks"].items():
    if check.get("status") not in status_names:
        fail(f"{path}: check {name} has status {check.get('status')!r}")
    lines.append(f"{status_names[check['status']]:5s} {name}")
for name in CITED:
    check = report["checks"].get(name)
    if not check or not check.get("items"):
        fail(f"{path}: check {name} has no items")
    items = check["items"]
    if name == "slack":
        found = {item["name"] for item in items}
        missing = [item for item in SLACK_ITEMS if item not in found]
        if missing:
            fail(f"{path}: slack items missing: {', '.join(missing)}")
        items = [item for item in items if item["name"] in SLACK_ITEMS]
    for item in items:
        lines.append(f"  {name}: {item['name']}: {item['status']}: {item['text']}")
figures = []
for key in FIGURES:
    if key not in report["figures"]:
        fail(f"{path}: no figure {key}")
    value = report["figures"][key]
    figures.append(f"{key} {round(value, 2) if isinstance(value, float) else value}")
lines.append("  figures: " + ", ".join(figures))
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
