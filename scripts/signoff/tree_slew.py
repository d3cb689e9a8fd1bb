import argparse
import collections
import concurrent.futures
import gzip
import os
import re

import flat_session
from judge import Check, Failure, need_file, records, run, tool

HERE = os.path.dirname(os.path.abspath(__file__))
SLICES = 8
LISTED = 20

parser = argparse.ArgumentParser(
    description="slew at every pin of the clock tree on a final layout, against the SDC's clock-path limit, at each "
                "corner and mode; at the top, read flat, the partitions' trees as the top drives them and every "
                "pin that a partition input reaches, against the kit's limit")
parser.add_argument("level", choices=["partition", "top"])
parser.add_argument("--run", required=True, help="the level's sign-off folder")
parser.add_argument("--slice-run", help="top: the partition's sign-off folder")
parser.add_argument("--config", required=True, help="the level's sign-off configuration, whose modes give the SDC files")
parser.add_argument("--limit-config", default="signoff/corr_slice.toml",
                    help="the configuration whose SDC sets the clock-path slew limit (the partition's)")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--edit", default="", help="Tcl sourced once the layout and its constraints are read")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--work", required=True)
args = parser.parse_args()
check = Check("tree_slew")


def sourced(path, seen):
    # an SDC file and the project's files that it sources, in order
    if path in seen:
        return []
    seen.add(path)
    files = [path]
    text = open(need_file(path, "constraints")).read()
    for match in re.finditer(r"^\s*source\s+(.+)$", text, re.M):
        target = match.group(1).strip()
        relative = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", target)
        if relative:
            files += sourced(os.path.join(os.path.dirname(path), relative.group(1)), seen)
        elif not target.startswith("/opt/signoff/"):
            raise Failure(f"{path}: a source line that this check cannot follow: {match.group(0).strip()}")
    return files


def clock_path_limit(config):
    # the one clock-path slew limit that every mode's constraints set, in ps
    limits = {}
    for mode in flat_session.mode_names(config):
        found = set()
        for path in [file for sdc in flat_session.configured(config, mode) for file in sourced(sdc, set())]:
            for value, clock in re.findall(r"^\s*set_max_transition\s+(\S+)\s+-clock_path\s+\[get_clocks\s+(\S+?)\]",
                                           open(path).read(), re.M):
                found.add((float(value), clock))
        if len(found) != 1:
            raise Failure(f"{config} mode {mode}: {len(found)} clock-path slew limits in its constraints, not one")
        limits[mode] = found.pop()
    if len(set(limits.values())) != 1:
        raise Failure(f"{config}: the modes set different clock-path limits: {limits}")
    return next(iter(limits.values()))


def kit_limit(files):
    # the kit's slew limit, in its time unit of 1 ps: the strictest
    # default_max_transition of its standard-cell Liberty files, 320 ps in all
    # but the SIMPLE libraries, which give 4000; every pin is held to 320
    found = collections.defaultdict(list)
    for path in files:
        if "asap7sc7p5t" not in os.path.basename(path):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'time_unit\s*:\s*"?(\w+)"?', text)
        value = re.search(r"default_max_transition\s*:\s*([0-9.]+)", text)
        if not unit or unit.group(1) != "1ps" or not value:
            raise Failure(f"{path}: no default_max_transition in ps")
        found[float(value.group(1))].append(os.path.basename(path))
    if not found:
        raise Failure("no standard-cell Liberty file of the kit in the session")
    return min(found), {value: len(names) for value, names in sorted(found.items())}


def session(mode, corner, spefs):
    sdc = [os.path.abspath(need_file(path, "constraints")) for path in flat_session.configured(args.config, mode)]
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    env = {"CHECK_EDIT": os.path.abspath(args.edit) if args.edit else ""}
    if args.level == "partition":
        libs = flat_session.libraries(args.run, mode, corner)
        env.update({"CHECK_LIBS": "\n".join(libs),
                    "CHECK_DB": need_file(os.path.join(args.run, "layout", "final.odb"), "layout"),
                    "CHECK_SPEF": need_file(os.path.join(args.run, "parasitics", f"{corner}.spef"), "parasitics"),
                    "CHECK_SDC": "\n".join(sdc)})
        command = ["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1",
                   os.path.join(HERE, "tree_slew_level.tcl")]
    else:
        libs = flat_session.libraries(args.run, mode, corner, partition_views=False)
        env.update({"CHECK_LIBS": "\n".join(libs),
                    "CHECK_TOP_NETLIST": need_file(os.path.join(args.run, "layout", "final.v"), "netlist"),
                    "CHECK_SLICE_NETLIST": need_file(os.path.join(args.slice_run, "layout", "final.v"), "netlist"),
                    "CHECK_TOP_SPEF": spefs[corner]["top"], "CHECK_SLICE_SPEF": spefs[corner]["slice"],
                    "CHECK_SDC": sdc[0], "CHECK_SDC_NS": "0", "CHECK_EXTRA_SDC": "\n".join(sdc[1:]),
                    "CHECK_TREE": "1"})
        command = ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "tree_slew_flat.tcl")]
    text = tool(command, log, 3600, env)
    if args.level == "top":
        unknown = records(text, "unannotated_unknown")
        annotation = records(text, "annotation")
        slices = records(text, "slices")
        if not slices or int(slices[0][0]) != SLICES:
            raise Failure(f"{mode} {corner}: {slices[0][0] if slices else 'no'} partition instances, not {SLICES}")
        if unknown or len(annotation) != 1 or annotation[0] != ["0", "0"]:
            raise Failure(f"{mode} {corner}: drivers without parasitics (log {log})")
    counted = records(text, "tree_pins")
    if len(counted) != 1:
        raise Failure(f"{mode} {corner}: no count of clock-tree pins (log {log})")
    pins = [(row[0], row[1], float(row[2]), row[3], row[4]) for row in records(text, "tree")]
    if len(pins) != int(counted[0][0]) or not pins:
        raise Failure(f"{mode} {corner}: {len(pins)} clock-tree pins read of {counted[0][0]} (log {log})")
    inputs = [(row[0], row[1], float(row[2]), row[3], row[4], row[5], float(row[6])) for row in records(text, "input")]
    result = {"log": log, "libs": libs, "pins": pins, "inputs": inputs,
              "input_count": records(text, "inputs"), "unread": records(text, "input_unread"),
              "unloaded": records(text, "input_unloaded")}
    return result


def judge_pins(label, pins, limit):
    # one item for each kind of pin, one for each pin over the limit
    kinds = collections.defaultdict(list)
    for kind, where, slew, name, master in pins:
        kinds[kind].append((slew, name, master))
    for kind in sorted(kinds):
        worst = max(kinds[kind])
        check.item(worst[0] <= limit, f"{label}: {len(kinds[kind])} {kind} pins, worst {worst[0]:.2f} ps at "
                                      f"{worst[1]} ({worst[2]}), limit {limit:g} ps")
    over = sorted(((slew, name, master) for _, _, slew, name, master in pins if slew > limit), reverse=True)
    for slew, name, master in over[:LISTED]:
        check.item(False, f"{label}: {name} ({master}) {slew:.2f} ps over {limit:g} ps")
    if len(over) > LISTED:
        check.item(False, f"{label}: {len(over) - LISTED} more pins over {limit:g} ps")


def body():
    os.makedirs(args.work, exist_ok=True)
    if args.level == "top" and not args.slice_run:
        raise Failure("a top needs --slice-run")
    limit, clock = clock_path_limit(args.limit_config)
    check.note(f"clock-path slew limit {limit:g} ps on {clock}, as the constraints of {args.limit_config} set it")
    modes = flat_session.mode_names(args.config)
    keys = [(mode, corner) for mode in modes for corner in args.corners]
    spefs = {}
    if args.level == "top":
        spefs = {corner: {"top": flat_session.parasitics("top", args.run, corner, args.work),
                          "slice": flat_session.parasitics("slice", args.slice_run, corner, args.work)}
                 for corner in args.corners}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(session, *key, spefs) for key in keys}
        results = {key: future.result() for key, future in futures.items()}

    for mode, corner in keys:
        result = results[mode, corner]
        label = f"{mode} {corner}"
        pins = result["pins"]
        if args.level == "partition":
            if not any(kind == "register" for kind, *_ in pins):
                raise Failure(f"{label}: no register clock pin in the tree (log {result['log']})")
            judge_pins(label, pins, limit)
            continue

        # the top: the partitions' trees against the partition's limit, the
        # top's own tree as figures, since the top's constraints set no limit
        inside = [pin for pin in pins if pin[1] != "level"]
        held = {pin[1] for pin in inside if pin[0] == "register"}
        check.item(len(held) == SLICES, f"{label}: register clock pins read in {len(held)} of {SLICES} partitions")
        judge_pins(f"{label} partitions", inside, limit)
        kinds = collections.defaultdict(list)
        for kind, where, slew, name, master in pins:
            if where == "level":
                kinds[kind].append((slew, name, master))
        for kind in sorted(kinds):
            worst = max(kinds[kind])
            check.note(f"{label} top's own tree: {len(kinds[kind])} {kind} pins, worst {worst[0]:.2f} ps at {worst[1]} "
                       f"({worst[2]}), no limit in the top's constraints")

        # every pin inside a partition that one of its inputs reaches
        bound, defaults = kit_limit(result["libs"])
        check.note(f"{label}: the kit's standard-cell Liberty files give default slew limits (ps: files) "
                   f"{defaults}; the strictest, {bound:g} ps, is the limit")
        count = result["input_count"]
        if len(count) != 1 or int(count[0][0]) == 0:
            raise Failure(f"{label}: no partition input read (log {result['log']})")
        if result["unread"]:
            raise Failure(f"{label}: {len(result['unread'])} partition inputs without a net, "
                          f"such as {result['unread'][0][0]} (log {result['log']})")
        if result["unloaded"]:
            check.note(f"{label}: {len(result['unloaded'])} partition inputs reach no pin inside, "
                       f"such as {result['unloaded'][0][0]}")
        loads = result["inputs"]
        if not loads:
            raise Failure(f"{label}: no pin inside a partition reached by its inputs (log {result['log']})")
        worst = max(loads, key=lambda row: row[2])
        check.item(worst[2] <= bound, f"{label}: {int(count[0][0])} partition inputs, {len(loads)} pins inside, worst "
                                      f"{worst[2]:.2f} ps at {worst[3]} ({worst[4]}) from {worst[1]}, driven by "
                                      f"{worst[5]} at {worst[6]:.2f} ps; limit {bound:g} ps")
        over = sorted((row for row in loads if row[2] > bound), key=lambda row: -row[2])
        for row in over[:LISTED]:
            check.item(False, f"{label}: {row[3]} ({row[4]}) {row[2]:.2f} ps from {row[1]}, driven by {row[5]}")
        if len(over) > LISTED:
            check.item(False, f"{label}: {len(over) - LISTED} more pins over {bound:g} ps")


run(check, body)
