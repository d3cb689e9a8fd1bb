import argparse
import collections
import concurrent.futures
import os
import re

from judge import Check, Failure, need_file, records, run, tool

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser(description="clock pin slew on the clock nets of a functional ECO's new flops, "
                                             "against the worst clock pin of the layout it started from")
parser.add_argument("--run", default="build/signoff/efate_corr_irq", help="the ECO's sign-off folder")
parser.add_argument("--reference-run", default="build/signoff/efate_corr_eco",
                    help="the sign-off folder of the layout that the ECO started from")
parser.add_argument("--new-cells", default="build/efate_corr/irq/new_cells.txt",
                    help="the new logic and its buffers, one instance a line")
parser.add_argument("--sdc", default="constraints/efate_corr_func.sdc")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--edit", default="", help="Tcl sourced after the ECO's database is read")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--work", default="build/checks/clock_slew")
args = parser.parse_args()
check = Check("clock_slew")


def libraries(folder, corner):
    # the Liberty that the run's own timing session of the corner read
    script = need_file(os.path.join(folder, "timing", "func", corner, "sta.tcl"), "timing session")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", open(script).read(), re.M)
    if not match:
        raise Failure(f"no Liberty list in {script}")
    return [need_file(path, "Liberty") for path in re.findall(r'"([^"]+)"', match.group(1))]


# one corner a session, since a second corner loaded beside it mixes the
# generated clock's latency and slews
def session(role, folder, corner):
    env = {"CHECK_LIBS": "\n".join(libraries(folder, corner)),
           "CHECK_DB": need_file(os.path.join(folder, "layout", "final.odb"), "layout"),
           "CHECK_SPEF": need_file(os.path.join(folder, "parasitics", f"{corner}.spef"), "parasitics"),
           "CHECK_SDC": need_file(args.sdc, "constraints"),
           "CHECK_EDIT": os.path.abspath(args.edit) if role == "eco" and args.edit else "",
           "CHECK_NEW_CELLS": os.path.abspath(need_file(args.new_cells, "list of new cells")) if role == "eco" else ""}
    log = os.path.join(args.work, f"{role}_{corner}.log")
    text = tool(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", os.path.join(HERE, "clock_slew.tcl")],
                log, 1800, env)
    worst = {group: (float(slew), pin) for group, slew, pin in records(text, "worst")}
    counted = records(text, "registers")
    if "register" not in worst or not counted:
        raise Failure(f"{role} {corner}: no register clock pin measured (log {log})")
    return {"log": log, "registers": int(counted[0][0]), "worst": worst, "missing": records(text, "missing"),
            "combinational": records(text, "combinational"), "flops": records(text, "flop"),
            "drivers": records(text, "driver"), "sinks": records(text, "sink")}


def body():
    os.makedirs(args.work, exist_ok=True)
    keys = [(role, corner) for corner in args.corners for role in ("reference", "eco")]
    folders = {"reference": args.reference_run, "eco": args.run}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(session, key[0], folders[key[0]], key[1]) for key in keys}
        results = {key: future.result() for key, future in futures.items()}

    first = results["eco", args.corners[0]]
    listed = len(first["missing"]) + len(first["combinational"]) + len(first["flops"])
    check.item(not first["missing"], f"{args.new_cells}: {listed} names, {len(first['missing'])} not in the layout" +
               (f", first {first['missing'][0][0]}" if first["missing"] else ""))
    check.note(f"{len(first['flops'])} of them registers, {len(first['combinational'])} gates and buffers")
    if not first["flops"]:
        raise Failure(f"no register among the cells of {args.new_cells}")

    for corner in args.corners:
        reference, eco = results["reference", corner], results["eco", corner]
        limit, worst_pin = reference["worst"]["register"]
        note = f"{corner}: worst clock pin slew of the start's {reference['registers']} registers {limit:.2f} ps at {worst_pin}"
        if "partition" in reference["worst"]:
            note += f", partitions' clock pins up to {reference['worst']['partition'][0]:.2f} ps, not counted"
        check.note(note)
        check.note(f"{corner}: worst of the ECO's {eco['registers']} registers {eco['worst']['register'][0]:.2f} ps "
                   f"at {eco['worst']['register'][1]}")
        for row in eco["flops"]:
            clocks = row[2] if len(row) > 2 else ""
            check.item(clocks != "", f"{corner}: {row[0]} on {row[1]}, clocked by {clocks or 'no clock'}")
        nets = [row[1] for row in eco["flops"]] + [row[0] for row in eco["drivers"] + eco["sinks"]]
        sinks = collections.defaultdict(list)
        for net, pin, master, slew in eco["sinks"]:
            sinks[net].append((pin, master, float(slew)))
        drivers = {row[0]: row[1:] for row in eco["drivers"]}
        for net in dict.fromkeys(nets):
            driver, master, annotated = drivers.get(net, ("no driver", "", "unannotated"))
            check.item(annotated == "annotated", f"{corner}: {net} driven by {driver} ({master}), {len(sinks[net])} sinks, "
                                                 f"{'with' if annotated == 'annotated' else 'without'} parasitics")
            for pin, sink_master, slew in sorted(sinks[net]):
                check.item(slew <= limit, f"{corner}: {pin} ({sink_master}) {slew:.2f} ps (at most {limit:.2f})")


run(check, body)
