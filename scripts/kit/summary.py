import argparse
import collections
import os
import re
import sys

VARIANTS = ["base", "cells", "rc", "both", "repaired", "clocked"]
VIEWS = [("setup", "func", "SS"), ("setup", "shift", "SS"), ("hold", "func", "FF"), ("hold", "shift", "FF")]

parser = argparse.ArgumentParser(description="figures of the kit trial, from its timing sessions")
parser.add_argument("folder")
args = parser.parse_args()


def figures(variant, mode, corner):
    path = os.path.join(args.folder, "timing", variant, mode, corner, "figures.txt")
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    values = dict(line.split() for line in open(path) if line.strip())
    for check in ("setup", "hold"):
        if values.get(f"{check}_wns", "none") == "none":
            sys.exit(f"{path}: no {check} path timed")
    return values


def endpoints(variant, mode, corner, check, count):
    path = os.path.join(args.folder, "timing", variant, mode, corner, f"{check}_endpoints.tsv")
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    return rows if count is None else rows[:count]


# parasitics: the swaps leave the wires, and the scaled rules only the capacitance
def spef(name):
    path = os.path.join(args.folder, "spef", f"{name}.spef")
    lines = [re.sub(r"_ASAP7_75t_(SL|L|R)$", "", line.rstrip("\n")) for line in open(path) if not line.startswith("*DATE")]
    total = sum(float(line.split()[2]) for line in lines if line.startswith("*D_NET"))
    resistances = []
    section = None
    for line in lines:
        if line.startswith("*"):
            section = line.split()[0]
        elif section == "*RES" and line.strip():
            resistances.append(line)
    return lines, total, resistances


kit_rules, kit_total, kit_resistances = spef("base_rc")
for name in ("trial_base_rc", "scaled_rc", "trial_scaled_rc", "repaired_scaled_rc", "clocked_scaled_rc"):
    lines, total, resistances = spef(name)
    if name.endswith("base_rc"):
        print(f"{name}: {'the same as base_rc but for cell names' if lines == kit_rules else 'DIFFERS from base_rc'}")
    else:
        print(f"{name}: total capacitance {total:.3f} pF, {total / kit_total:.4f} x base_rc's {kit_total:.3f} pF, "
              f"{len(resistances)} resistors {'the same as' if resistances == kit_resistances else 'DIFFERENT from'} base_rc's")
print()

# swaps by type
swaps = collections.Counter()
for line in open(os.path.join(args.folder, "swaps.txt")):
    name, master = line.split()
    swaps[(re.sub(r"_ASAP7_75t_(L|R)$", "", master), master.rsplit("_", 1)[1])] += 1
print("banned instances by cell, and the twin taken")
for cell in sorted({cell for cell, _ in swaps}, key=lambda cell: -sum(swaps[(cell, vt)] for vt in ("L", "R"))):
    print(f"  {cell + '_ASAP7_75t_SL':28} {swaps[(cell, 'L')] + swaps[(cell, 'R')]:4}  LVT {swaps[(cell, 'L')]:4}  RVT {swaps[(cell, 'R')]:4}")
print(f"  total {sum(swaps.values())}")

repairs = collections.Counter()
for line in open(os.path.join(args.folder, "repair_swaps.txt")):
    name, master = line.split()
    repairs[master] += 1
print("\nthreshold-voltage repair after the update: " +
      (", ".join(f"{count} {master}" for master, count in sorted(repairs.items())) or "no swap"))

# the twins' abstracts differ only in the threshold-voltage layers
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")


def abstracts(flavour):
    path = next(os.path.join(lef_folder, name) for name in sorted(os.listdir(lef_folder))
                if re.match(rf"asap7sc7p5t_28_{flavour}_1x_\w+\.lef$", name))
    text = open(path).read()
    return {match.group(1): re.sub(r"\b(SL|L|R)VT([NP])\b", r"VT\2", re.sub(r"_ASAP7_75t_(SL|L|R)\b", "", match.group(2)))
            for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)}


lefs = {flavour: abstracts(flavour) for flavour in ("SL", "L", "R")}
for cell, flavour in sorted(swaps):
    same = lefs["SL"][cell + "_ASAP7_75t_SL"] == lefs[flavour][f"{cell}_ASAP7_75t_{flavour}"]
    if not same:
        print(f"  {cell}: the {flavour} abstract DIFFERS from the SL one beyond its threshold-voltage layers")
print("  every twin taken has the SL cell's abstract but for its threshold-voltage layers"
      if all(lefs["SL"][cell + "_ASAP7_75t_SL"] == lefs[flavour][f"{cell}_ASAP7_75t_{flavour}"] for cell, flavour in swaps)
      else "  some twins differ in their abstracts")

for name in ("swap_repair", "swap_ceiling"):
    found = re.findall(r"^kit: (\d+) swaps, setup WNS (\S+) ps$", open(os.path.join(args.folder, "logs", f"{name}.log")).read(), re.M)
    if not found:
        sys.exit(f"no result in logs/{name}.log")
    print(f"{name}: {found[-1][0]} threshold-voltage swaps, setup WNS {found[-1][1]} ps at SS in func")

# slack table
print("\nps          " + "".join(f"{f'{check} {mode} {corner}':>34}" for check, mode, corner in VIEWS))
base = {view: figures("base", view[1], view[2]) for view in VIEWS}
for variant in VARIANTS:
    row = f"{variant:12}"
    for view in VIEWS:
        check = view[0]
        values = figures(variant, view[1], view[2])
        wns = float(values[f"{check}_wns"])
        cost = wns - float(base[view][f"{check}_wns"])
        row += f"{wns:>10.2f} ({cost:+7.2f}) {float(values[f'{check}_tns']):>9.2f} {values[f'{check}_violators']:>4}"
    print(row)
print("(each view: WNS, its change from base, TNS, failing endpoints)")

for variant in VARIANTS:
    print(f"\nworst setup endpoints, {variant}, func at SS")
    for slack, start, end in endpoints(variant, "func", "SS", "setup", 6):
        print(f"  {slack:>8}  {start}  ->  {end}")

# cost at each endpoint, against the base
for check, mode, corner in VIEWS:
    base_slack = {end: float(slack) for slack, start, end in endpoints("base", mode, corner, check, None)}
    for variant in VARIANTS[1:]:
        cost = sorted(((base_slack[end] - float(slack), end) for slack, start, end in
                       endpoints(variant, mode, corner, check, None) if end in base_slack), reverse=True)
        if not cost:
            sys.exit(f"no common {check} endpoints in {variant} {mode} {corner}")
        over = sum(1 for value, _ in cost if value > 10)
        final = {end: float(slack) for slack, start, end in endpoints(variant, mode, corner, check, None)}
        tight = [(value, end) for value, end in cost if final[end] < 10]
        print(f"\n{check} {mode} {corner}, {variant}: {len(cost)} endpoints, largest loss {cost[0][0]:.2f} ps at "
              f"{cost[0][1]}, {over} lose more than 10 ps, largest gain {-cost[-1][0]:.2f} ps")
        if tight:
            print(f"  of the {len(tight)} left under 10 ps, the largest loss is {tight[0][0]:.2f} ps at {tight[0][1]} "
                  f"(base {base_slack[tight[0][1]]:.2f} ps)")
