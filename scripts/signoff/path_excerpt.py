#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
LONGEST_DATA_PATH = 30

PIN_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){3,4}[\^v] (\S+)")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
CLOSING = re.compile(r"clock uncertainty|clock reconvergence pessimism|library (setup|hold) time"
                     r"|output external delay|data required time")

parser = argparse.ArgumentParser(description="worst setup path at SS and worst hold path at FF of a sign-off run, "
                                 "taken from the run's own timing reports")
parser.add_argument("folders", nargs="+", help="sign-off folders, e.g. build/signoff/corr_slice")
parser.add_argument("--out", default="runs/signoff", help="folder of the NAME_paths.txt excerpts")
parser.add_argument("--run", default="", help="the run that wrote the folders, for the excerpt's first line")
args = parser.parse_args()


class Unparsed(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unparsed(f"missing report {path}")
    return path


def worst_slack(tsv, side):
    for line in open(need(tsv)):
        fields = line.rstrip("\n").split("\t")
        if fields[:2] == ["worst", side] and len(fields) == 3:
            try:
                return float(fields[2])
            except ValueError:
                break
    raise Unparsed(f"{tsv}: no worst {side} slack")


def split_paths(report):
    paths = []
    current = None
    for line in open(need(report)):
        line = line.rstrip("\n")
        if line.startswith("Startpoint: "):
            current = [line]
            paths.append(current)
        elif current is not None:
            current.append(line)
    if not paths:
        raise Unparsed(f"{report}: no path")
    parsed = []
    for lines in paths:
        slack = None
        for number, line in enumerate(lines):
            match = SLACK_LINE.match(line)
            if match:
                slack = float(match.group(1))
                del lines[number + 1:]
                break
        if slack is None:
            raise Unparsed(f"{report}: the path from {lines[0][len('Startpoint: '):]} has no slack line")
        parsed.append((slack, lines))
    return parsed


def field(lines, word, report):
    for line in lines:
        if line.startswith(word + ": "):
            return line[len(word) + 2:].split(" (")[0].strip()
    raise Unparsed(f"{report}: a path has no {word} line")


def omitted(pins):
    return f"        ({len(pins)} clock network lines, {pins[0]} to {pins[-1]})"


# the clock networks are given by their first and last pins; the clock pin of
# each end and every line of the data path stay
def condense(lines, report):
    startpoint = field(lines, "Startpoint", report)
    from_port = "(input port" in lines[0]
    latency = [number for number, line in enumerate(lines) if line.strip().endswith("clock source latency")]
    arrival = [number for number, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    if len(latency) < 2 or not arrival or not latency[0] < arrival[0] < latency[1]:
        raise Unparsed(f"{report}: the path from {startpoint} has no launch and capture clock")
    launch, capture, arrived = latency[0], latency[1], arrival[0]

    kept = lines[:launch + 1]
    network = []
    number = launch + 1
    while number < arrived:
        line = lines[number]
        if from_port and "input external delay" in line:
            break
        match = PIN_LINE.match(line)
        if not match:
            raise Unparsed(f"{report}: unread line in the launch clock of {startpoint}: {line.strip()}")
        network.append((line, match.group(1)))
        number += 1
        if not from_port and match.group(1).startswith(startpoint + "/"):
            break
    else:
        raise Unparsed(f"{report}: the launch clock of {startpoint} does not reach it")
    if len(network) > 1:
        kept.append(omitted([pin for _, pin in network[:-1]]))
    if network:
        kept.append(network[-1][0])

    data = lines[number:arrived]
    if len(data) > LONGEST_DATA_PATH:
        half = LONGEST_DATA_PATH // 2
        data = data[:half] + [f"        ({len(data) - 2 * half} data path lines)"] + data[-half:]
    kept.extend(data)
    kept.extend(lines[arrived:capture + 1])

    network = []
    number = capture + 1
    while number < len(lines) and not CLOSING.search(lines[number]):
        match = PIN_LINE.match(lines[number])
        if not match:
            raise Unparsed(f"{report}: unread line in the capture clock of {startpoint}: {lines[number].strip()}")
        network.append((lines[number], match.group(1)))
        number += 1
    if len(network) > 1:
        kept.append(omitted([pin for _, pin in network[:-1]]))
    if network:
        kept.append(network[-1][0])
    kept.extend(lines[number:])
    return kept


def worst_path(folder, check, corner, side):
    found = []
    for mode in MODES:
        where = os.path.join(folder, "timing", mode, corner)
        report = os.path.join(where, f"{check}.rpt")
        paths = split_paths(report)
        slack, lines = min(paths, key=lambda path: path[0])
        precise = worst_slack(os.path.join(where, "sta.tsv"), side)
        # the report prints four digits
        if abs(precise - slack) > 0.00006:
            raise Unparsed(f"{report}: worst path slack {slack} ns, but sta.tsv gives {precise} ns")
        found.append((precise, mode, report, lines))
    chosen = found[0]
    for other in found[1:]:
        if other[0] < chosen[0]:
            chosen = other
    return chosen, found


def excerpt(folder):
    name = os.path.basename(os.path.normpath(folder))
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    title = f"scripts/signoff/path_excerpt.py on {os.path.normpath(folder)}"
    if args.run:
        title += f", {args.run}"
    text = [title, "",
            f"signoff {report.get('version', '?')}: {report.get('name', name)}, SIGNOFF {report.get('verdict', '?')}; "
            f"paths from timing/MODE/CORNER/setup.rpt and hold.rpt, slack as sta.tsv gives it", ""]
    for check, corner, side in CHECKS:
        (slack, mode, path_report, lines), found = worst_path(folder, check, corner, side)
        others = "; ".join(f"{other_mode} {other_slack:+.6f} ns" for other_slack, other_mode, _, _ in found)
        text.append(f"worst {check} at {corner}: mode {mode}, slack {slack:+.6f} ns ({others})")
        text.append(f"start {field(lines, 'Startpoint', path_report)}")
        text.append(f"end   {field(lines, 'Endpoint', path_report)}")
        text.append(f"from  {os.path.relpath(path_report, folder)}")
        text.append("")
        text.extend(condense(lines, path_report))
        text.append("")
    os.makedirs(args.out, exist_ok=True)
    target = os.path.join(args.out, f"{name}_paths.txt")
    with open(target, "w") as handle:
        handle.write("\n".join(text).rstrip("\n") + "\n")
    return target


status = 0
for folder in args.folders:
    try:
        print(f"wrote {excerpt(folder)}")
    except (Unparsed, OSError, ValueError) as error:
        print(f"path_excerpt: {error}", file=sys.stderr)
        status = 1
sys.exit(status)
