import argparse
import concurrent.futures
import json
import os
import re

import flat_session
from judge import Check, Failure, need_file, records, run, tool

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
SLICES = 8
HOLD_NOTE_NS = 0.006

parser = argparse.ArgumentParser(description="flat timing of the top with the eight partition copies")
parser.add_argument("--top-run", default="build/signoff/efate_corr")
parser.add_argument("--slice-run", default="build/signoff/corr_slice")
parser.add_argument("--top-netlist", help="default: the top run's layout/final.v")
parser.add_argument("--slice-netlist", help="default: the partition run's layout/final.v")
parser.add_argument("--libraries-from", help="a top sign-off run whose timing sessions name the Liberty files; "
                                             "default: the top run")
parser.add_argument("--placed", action="store_true",
                    help="netlists before the clock tree: no parasitics, ideal clocks")
parser.add_argument("--constraints", help="folder of efate_corr_MODE.sdc; default: the constraints as the top run's "
                                          "timing session applied them")
parser.add_argument("--config", default="",
                    help="a sign-off configuration whose modes list their SDC files: the top run must have applied "
                         "them, and with --constraints the files after the first are read after the folder's")
parser.add_argument("--ports", nargs="+", default=[], help="ports that must be timed for setup and hold in every session")
parser.add_argument("--extra-sdc", default="", help="read after each mode's constraints")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--work", default="build/checks/flat_timing")
args = parser.parse_args()
check = Check("flat_timing")


def libraries(run_folder, mode, corner):
    return flat_session.libraries(run_folder, mode, corner, partition_views=False)


def configured(mode):
    return flat_session.configured(args.config, mode) if args.config else []


def applied(mode, corner):
    # the SDC files that the top run's timing session sourced, from the
    # project's root
    script = need_file(os.path.join(args.top_run, "timing", mode, corner, "sta.tcl"), "timing session")
    text = open(script).read()
    files = re.search(r"^set ::so::sdc \[list (.*)\]$", text, re.M)
    root = re.search(r'^set ::so::root "([^"]+)"$', text, re.M)
    if not files or not root:
        raise Failure(f"no SDC list or root in {script}")
    return [os.path.relpath(path, root.group(1)) for path in re.findall(r'"([^"]+)"', files.group(1))]


def constraints(mode, corner):
    # the top's SDC counts port budgets from the register nearest the mean
    # clock arrival, and read flat that mean takes in the partitions' registers
    # too, so by default the session reads the constraints with the reference
    # registers that the top's own timing chose (written in ns)
    if args.constraints:
        return [need_file(os.path.join(args.constraints, f"efate_corr_{mode}.sdc"), "constraints")] + \
            [need_file(path, "constraints") for path in configured(mode)[1:]]
    path = need_file(os.path.join(args.top_run, "timing", mode, corner, "effective.sdc"), "applied constraints")
    if "-reference_pin" not in open(path).read():
        raise Failure(f"{path} names no reference register")
    if args.config and applied(mode, corner) != configured(mode):
        raise Failure(f"{mode} {corner}: the top run applied {' '.join(applied(mode, corner))}, "
                      f"not {' '.join(configured(mode))} as {args.config} gives")
    return [path]


def parasitics(level, run_folder, corner):
    return flat_session.parasitics(level, run_folder, corner, args.work)


def session(mode, corner, top_netlist, slice_netlist, spefs):
    library_run = args.libraries_from or args.top_run
    sdc = constraints(mode, corner)
    env = {"CHECK_LIBS": "\n".join(libraries(library_run, mode, corner)),
           "CHECK_TOP_NETLIST": top_netlist, "CHECK_SLICE_NETLIST": slice_netlist,
           "CHECK_TOP_SPEF": spefs["top"], "CHECK_SLICE_SPEF": spefs["slice"],
           "CHECK_SDC": sdc[0], "CHECK_SDC_NS": "0" if args.constraints else "1",
           "CHECK_EXTRA_SDC": "\n".join(sdc[1:] + ([need_file(args.extra_sdc, "constraints")] if args.extra_sdc else [])),
           "CHECK_PORTS": "\n".join(args.ports),
           "CHECK_TREE": "0" if args.placed else "1"}
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    text = tool(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "flat_timing.tcl")],
                log, 3600, env)
    missing = re.findall(r"module (\S+) not found", text)
    if [name for name in missing if not re.match(r"(TAPCELL|FILLER|DECAP)", name)]:
        raise Failure(f"{mode} {corner}: modules not found: {sorted(set(missing))[:5]} (log {log})")
    slices = records(text, "slices")
    if not slices or int(slices[0][0]) != SLICES:
        raise Failure(f"{mode} {corner}: {slices[0][0] if slices else 'no'} partition instances, not {SLICES}")
    if not args.placed:
        unknown = records(text, "unannotated_unknown")
        if unknown:
            raise Failure(f"{mode} {corner}: {len(unknown)} unannotated drivers not found by name, "
                          f"such as {unknown[0][0]} (log {log})")
        annotation = records(text, "annotation")
        if len(annotation) != 1:
            raise Failure(f"{mode} {corner}: no parasitic annotation count (log {log})")
        loaded, partial = (int(count) for count in annotation[0])
        if loaded or partial:
            named = records(text, "unannotated_loaded")
            raise Failure(f"{mode} {corner}: {loaded} loaded drivers without parasitics and {partial} partly without"
                          f"{', such as ' + named[0][0] if named else ''} (log {log})")
    worst = {}
    for row in records(text, "worst"):
        if row[1] == "none":
            raise Failure(f"{mode} {corner}: no {row[0]} path is timed (log {log})")
        worst[row[0]] = (float(row[1]), row[2], row[3])
    if set(worst) != {"max", "min"}:
        raise Failure(f"{mode} {corner}: the session gave no worst slack (log {log})")
    for row in records(text, "port"):
        worst[row[0], row[1]] = row[2:]
    return worst


def port_path(row):
    if len(row) == 3:
        return f"{float(row[0]):.4f} ns, {row[1]} to {row[2]}"
    return {"none": "not timed", "missing": "no such port"}[row[0]]


def own(folder, name):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None
    figure = json.load(open(path)).get("checks", {}).get("slack", {}).get("figures", {}).get(name)
    return figure["value"] if figure else None


def body():
    top_netlist = need_file(args.top_netlist or os.path.join(args.top_run, "layout", "final.v"), "netlist")
    slice_netlist = need_file(args.slice_netlist or os.path.join(args.slice_run, "layout", "final.v"), "netlist")
    os.makedirs(args.work, exist_ok=True)
    if args.placed:
        check.note("placed netlists: no parasitics and ideal clocks, so the figures are not the sign-off's")
    spefs = {corner: {"top": "", "slice": ""} for corner in CORNERS}
    if not args.placed:
        spefs = {corner: {"top": parasitics("top", args.top_run, corner),
                          "slice": parasitics("slice", args.slice_run, corner)} for corner in CORNERS}
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(session, *key, top_netlist, slice_netlist, spefs[key[1]]) for key in sessions}
        results = {key: future.result() for key, future in futures.items()}

    if args.config:
        check.note(f"constraints as {args.config} gives: " +
                   "; ".join(f"{mode} {' '.join(configured(mode))}" for mode in MODES))
    for mode, corner in sessions:
        for port in args.ports:
            found = [(word, results[mode, corner].get((port, side), ["missing"]))
                     for side, word in (("max", "setup"), ("min", "hold"))]
            check.item(all(len(row) == 3 for _, row in found),
                       f"port {port} {mode} {corner}: " + ", ".join(f"{word} {port_path(row)}" for word, row in found))
        for side, word in (("max", "setup"), ("min", "hold")):
            slack, start, end = results[mode, corner][side]
            name = f"{word}_slack_{mode}_{corner}_ns"
            levels = {"top": own(args.top_run, name), "partition": own(args.slice_run, name)}
            check.item(slack >= 0, f"{word} {mode} {corner}: flat {slack:.4f} ns, {start} to {end}")
            missing = [level for level, value in levels.items() if value is None]
            if missing:
                check.item(False, f"{word} {mode} {corner}: no {name} in the {' and '.join(missing)} report")
                continue
            nearest = min(levels.values())
            difference = slack - nearest
            check.note(f"{word} {mode} {corner}: top {levels['top']:.4f} ns, partition {levels['partition']:.4f} ns, "
                       f"flat minus the lower {difference * 1e3:+.1f} ps")
            if word == "hold" and abs(difference) > HOLD_NOTE_NS:
                check.note(f"hold {mode} {corner}: flat and level figures differ by {abs(difference) * 1e3:.1f} ps, "
                           f"over {HOLD_NOTE_NS * 1e3:.0f} ps")


run(check, body)
