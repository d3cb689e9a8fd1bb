import argparse
import concurrent.futures
import csv
import json
import math
import os
import re
import tomllib

from judge import Check, Failure, need_file, records, run, tool

HERE = os.path.dirname(os.path.abspath(__file__))
RAILS = ["VDD", "VSS"]
SUPPLY_V = 0.7
LANDING = ("M5", "M6")
# the solver prints its figures to three digits
REPORT_TOLERANCE = 0.006

parser = argparse.ArgumentParser(description="static drop of the top from its bumps to the partitions' landings")
parser.add_argument("--layout", default="build/signoff/efate_corr/layout/final.odb")
parser.add_argument("--top-run", default="build/signoff/efate_corr", help="the top's sign-off folder, for its cells' power")
parser.add_argument("--partition-run", default="build/signoff/corr_slice", help="the partition's sign-off folder")
parser.add_argument("--sources", default="signoff/efate_corr.sources.toml")
parser.add_argument("--limits", default="signoff/efate_corr.limits.toml")
parser.add_argument("--threads", type=int, default=2, help="for each rail's session; the two rails run at once")
parser.add_argument("--work", default="build/checks/top_ir")
args = parser.parse_args()
check = Check("top_ir")


def limit():
    limits = tomllib.load(open(need_file(args.limits, "limits"), "rb")).get("limits", {})
    value = limits.get("ir_drop_pct")
    if not isinstance(value, (int, float)) or value <= 0:
        raise Failure(f"no ir_drop_pct under [limits] in {args.limits}")
    return float(value)


def sources():
    power = tomllib.load(open(need_file(args.sources, "sources"), "rb")).get("power", {})
    found = {}
    for rail in RAILS:
        points = power.get("sources", {}).get(rail)
        if not points:
            raise Failure(f"no sources.{rail} under [power] in {args.sources}")
        for point in points:
            if (len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                raise Failure(f"{args.sources}: sources.{rail} entry {point} is not [layer, x, y]")
        found[rail] = points
    return found


def partition():
    report = json.load(open(need_file(os.path.join(args.partition_run, "report.json"), "partition report")))
    # the design's top module names the partition's master, also for a
    # configuration of another name such as the ECO's
    name = report.get("top")
    milliwatts = report.get("figures", {}).get("power_mw")
    if not name:
        raise Failure(f"{args.partition_run}/report.json names no design")
    if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
        raise Failure(f"{args.partition_run}/report.json has no power_mw figure")
    return name, float(milliwatts)


def resistances(path):
    # the technology LEF has no resistance, so metals come from the kit's
    # extraction rules (kohm/um at the layer's minimum width, as ohm/sq) and
    # cuts from the platform's set_layer_rc (kohm a cut), which the rules lack
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    rules = need_file(os.path.join(flow_home, "platforms/asap7/rcx_patterns.rules"), "extraction rules")
    lines = []
    tables = re.findall(r"^Metal (\d+) RESOVER 0\s*\nDIST count \d+ width (\S+)\s*\n(\S+ \S+ \S+ \S+)\s*$",
                        open(rules).read(), re.M)
    if not tables:
        raise Failure(f"no RESOVER table in {rules}")
    for level, width, row in tables:
        per_um = float(row.split()[3])
        if per_um > 0:
            lines.append(f"metal {level} {per_um * 1e3 * float(width):.6g}")
    rc = need_file(os.path.join(flow_home, "platforms/asap7/setRC.tcl"), "platform RC")
    for number, line in enumerate(open(rc), 1):
        if not line.startswith("set_layer_rc -via"):
            continue
        match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)\s*$", line)
        if not match:
            raise Failure(f"{rc} line {number} not read: {line.strip()}")
        lines.append(f"cut {match.group(1)} {float(match.group(2)) * 1e3:.6g}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report_value(text, label, rail, log):
    match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
    if not match:
        raise Failure(f"{rail}: no '{label}' in the solver's report (log {log})")
    return float(match.group(1))


def session(rail, points, partition_name, partition_mw, resistance_file):
    source_file = os.path.join(args.work, f"sources_{rail}.txt")
    with open(source_file, "w") as handle:
        handle.write("".join(f"{layer} {x} {y}\n" for layer, x, y in points))
    voltage_file = os.path.join(args.work, f"{rail}.voltage.csv")
    if os.path.exists(voltage_file):
        os.remove(voltage_file)
    log = os.path.join(args.work, f"{rail}.log")
    env = {"CHECK_DB": args.layout, "CHECK_NET": rail, "CHECK_VOLTS": str(SUPPLY_V),
           "CHECK_RESISTANCE": resistance_file, "CHECK_SOURCES": source_file,
           "CHECK_POWER": need_file(os.path.join(args.top_run, "power", "instances.tsv"), "top power"),
           "CHECK_PARTITION": partition_name, "CHECK_PARTITION_W": str(partition_mw * 1e-3),
           "CHECK_LANDING_BOTTOM": LANDING[0], "CHECK_LANDING_TOP": LANDING[1], "CHECK_WORK": args.work}
    try:
        text = tool(["openroad", "-exit", "-no_splash", "-no_init", "-threads", str(args.threads),
                     os.path.join(HERE, "top_ir.tcl")], log, 1800, env)
    except Failure as error:
        text = open(log).read() if os.path.exists(log) else ""
        if records(text, "missing_net"):
            raise Failure(f"{rail}: no net {rail} in {args.layout}")
        if records(text, "power_header") or records(text, "power_unparsed"):
            raise Failure(f"{rail}: the top run's power/instances.tsv not read (log {log})")
        if records(text, "sources") == [["0"]]:
            raise Failure(f"{rail}: none of {len(points)} sources lies on a {rail} wire of its layer (log {log})")
        raise Failure(f"{rail}: {error}")
    if f"solved {rail}" not in text.splitlines():
        raise Failure(f"{rail}: the solver gave no result (log {log})")
    return text, log, voltage_file


def judge(rail, points, text, log, voltage_file, partition_mw, limit_pct):
    for name, in records(text, "no_resistance"):
        check.item(False, f"{rail}: layer {name} carries the net but has no resistance in the kit")

    top = records(text, "top_cells")
    if len(top) != 1:
        raise Failure(f"{rail}: no count of the top's cells (log {log})")
    matched, top_watts, unpowered, unknown = int(top[0][0]), float(top[0][1]), int(top[0][2]), int(top[0][3])
    check.item(matched > 0 and unpowered == 0 and unknown == 0,
               f"{rail}: {matched} top cells at {top_watts * 1e3:.3f} mW from the top run's power, "
               f"{unpowered} cells without a power row, {unknown} power rows naming no cell")

    partitions = records(text, "partition")
    if not partitions:
        raise Failure(f"{rail}: no partition instance in {args.layout}")
    for name, count in partitions:
        check.item(int(count) > 0, f"{rail}: {name} at {partition_mw:.2f} mW over {count} landing vias "
                                   f"({LANDING[0]} to {LANDING[1]})")
    owner = {load: name for load, name in records(text, "load")}

    unlanded = records(text, "unlanded")
    landed = int(records(text, "sources")[0][0])
    check.item(not unlanded and landed == len(points),
               f"{rail}: {landed} of {len(points)} sources on a {rail} wire of their layer, from {args.sources}"
               + (f", first off the net at {' '.join(unlanded[0])}" if unlanded else ""))

    supply = report_value(text, "Supply voltage", rail, log)
    worst_report = report_value(text, "Worstcase IR drop", rail, log)
    total = report_value(text, "Total power", rail, log)
    expected = top_watts + sum(1 for _, count in partitions if int(count) > 0) * partition_mw * 1e-3
    check.item(math.isclose(total, expected, rel_tol=REPORT_TOLERANCE),
               f"{rail}: the solver's total power {total * 1e3:.3f} mW against {expected * 1e3:.3f} mW loaded")

    extreme = None
    seen = set()
    with open(need_file(voltage_file, "voltage file")) as handle:
        table = csv.reader(handle)
        header = next(table, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{voltage_file}: unexpected header {header}")
        for number, row in enumerate(table, 2):
            try:
                instance, _, _, x, y, volts = row[0], row[1], row[2], float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise Failure(f"{voltage_file} line {number} not read")
            seen.add(instance)
            drop = supply - volts if rail == "VDD" else volts
            if extreme is None or drop > extreme[0]:
                extreme = (drop, instance, x, y)
    if extreme is None:
        raise Failure(f"{voltage_file} has no node")
    missing = [load for load in owner if load not in seen]
    check.item(not missing, f"{rail}: {len(owner) - len(missing)} of {len(owner)} landing loads in the solution")

    drop, instance, x, y = extreme
    if abs(drop - worst_report) > REPORT_TOLERANCE * max(worst_report, 1e-3):
        raise Failure(f"{rail}: worst drop {drop * 1e3:.2f} mV in {voltage_file}, "
                      f"{worst_report * 1e3:.2f} mV in the solver's report")
    where = f"a landing of {owner[instance]}" if instance in owner else instance
    percent = 100.0 * drop / SUPPLY_V
    inputs_failed = [text for text in check.failed if text.startswith(f"{rail}:")]
    status = "pass" if percent <= limit_pct else "fail"
    check.item(status == "pass", f"{rail}: {percent:.3f}% (at most {limit_pct:g}%), {drop * 1e3:.2f} mV at {where} "
                                 f"({x:.3f}, {y:.3f})")
    return {"drop_pct": percent, "drop_mv": drop * 1e3, "limit_pct": limit_pct, "where": where, "x": x, "y": y,
            "sources": landed, "status": status, "inputs_failed": inputs_failed,
            "voltage_file": os.path.basename(voltage_file)}


def body():
    os.makedirs(args.work, exist_ok=True)
    result_file = os.path.join(args.work, "top_ir.json")
    if os.path.exists(result_file):
        os.remove(result_file)
    need_file(args.layout, "layout")
    limit_pct = limit()
    check.note(f"limit {limit_pct:g}% a rail, the top's share of the static drop ([limits] ir_drop_pct of {args.limits})")
    points = sources()
    partition_name, partition_mw = partition()
    resistance_file = os.path.join(args.work, "resistance.txt")
    resistances(resistance_file)

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(RAILS)) as pool:
        futures = {rail: pool.submit(session, rail, points[rail], partition_name, partition_mw, resistance_file)
                   for rail in RAILS}
        outputs = {rail: future.result() for rail, future in futures.items()}
    check.note("resistances in ohm a square or a cut: "
               + ", ".join(" ".join(row) for row in records(outputs[RAILS[0]][0], "resistance")))

    rails = {rail: judge(rail, points[rail], *outputs[rail], partition_mw, limit_pct) for rail in RAILS}
    with open(result_file, "w") as handle:
        json.dump({"layout": args.layout, "top_run": args.top_run, "partition_run": args.partition_run,
                   "partition_mw": partition_mw, "sources": args.sources, "supply_v": SUPPLY_V,
                   "rails": rails, "failed": list(check.failed)}, handle, indent=1)


run(check, body)
