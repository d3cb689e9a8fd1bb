import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
from judge import Check, Failure, need_file, run

FACTOR = 1.1
LAYERS = range(2, 8)
TOLERANCE = 1e-5

parser = argparse.ArgumentParser(description="the scaled extraction rules and layer RC against the kit's, layer by layer")
parser.add_argument("folder", help="the folder that scripts/kit/scale_rc.py wrote")
parser.add_argument("--edit", default="", help="sed script applied to copies of both files before the comparison")
parser.add_argument("--work", default="build/checks/kit_rc")
args = parser.parse_args()
check = Check("kit_rc")


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise Failure(f"unparsed number {word!r} at {where}")


def scaled_right(kit, new, factor):
    return abs(new - kit * factor) <= TOLERANCE * abs(kit * factor) + 1e-30


def inputs():
    files = {name: need_file(os.path.join(args.folder, name), "generated file")
             for name in ("rcx_patterns.rules", "set_rc.tcl")}
    if not args.edit:
        return files
    os.makedirs(args.work, exist_ok=True)
    for name, path in files.items():
        copy = os.path.join(args.work, name)
        shutil.copyfile(path, copy)
        subprocess.run(["sed", "-i", "-E", "-f", need_file(args.edit, "edit"), copy], check=True)
        files[name] = copy
    return files


def compare_rules(kit_path, new_path):
    kit_lines = open(need_file(kit_path, "kit rules")).read().splitlines()
    new_lines = open(new_path).read().splitlines()
    if len(kit_lines) != len(new_lines):
        raise Failure(f"{new_path} has {len(new_lines)} lines, the kit's rules {len(kit_lines)}")
    layers = {}
    layer, kind, rows_left = None, None, 0
    for index, (kit, new) in enumerate(zip(kit_lines, new_lines), 1):
        where = f"line {index}"
        header = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", kit)
        table = re.match(r"^DIST count (\d+) width \S+$", kit)
        words = kit.split()
        if header or table or kit.strip() in ("", "END DIST") or kit.startswith("WIDTH Table") \
                or re.match(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate [\d ]+|"
                            r"DensityModel \d+|END DensityModel \d+)$", kit.strip()):
            if new != kit:
                raise Failure(f"{where} differs from the kit's: {new!r} for {kit!r}")
            if header:
                layer, kind = int(header.group(1)), header.group(2)
            if table:
                rows_left = int(table.group(1))
            elif kit.strip() == "END DIST" and rows_left:
                raise Failure(f"{where}: a table of Metal {layer} ends {rows_left} rows short")
            continue
        if len(words) != 4 or layer is None or rows_left == 0:
            raise Failure(f"unparsed line {index} of the kit's rules: {kit!r}")
        rows_left -= 1
        old = [number(word, f"kit {where}") for word in words]
        got = [number(word, where) for word in new.split()] if len(new.split()) == 4 else None
        if got is None:
            raise Failure(f"{where} has not four numbers: {new!r}")
        factor = FACTOR if layer in LAYERS and kind != "RESOVER" else 1.0
        tally = layers.setdefault(layer, {"capacitances": 0, "nonzero": 0, "resistances": 0, "wrong": []})
        if kind == "RESOVER":
            if got != old:
                tally["wrong"].append(f"{where} (resistance table) {new!r} for {kit!r}")
            tally["resistances"] += 1
            continue
        if got[0] != old[0]:
            tally["wrong"].append(f"{where} distance {got[0]} for {old[0]}")
        if got[3] != old[3]:
            tally["wrong"].append(f"{where} resistance {got[3]} for {old[3]}")
        tally["resistances"] += 1
        for column in (1, 2):
            tally["capacitances"] += 1
            tally["nonzero"] += old[column] != 0
            if not scaled_right(old[column], got[column], factor):
                tally["wrong"].append(f"{where} capacitance {got[column]:g} for {old[column]:g} x {factor}")
    for layer in sorted(layers):
        tally = layers[layer]
        factor = FACTOR if layer in LAYERS else 1.0
        if tally["wrong"]:
            text = (f"rules, Metal {layer}: {len(tally['wrong'])} wrong among {tally['capacitances']} capacitances "
                    f"and {tally['resistances']} resistance rows, first {tally['wrong'][0]}")
        else:
            text = (f"rules, Metal {layer}: {tally['capacitances']} capacitances ({tally['nonzero']} not zero) "
                    f"at {factor} x the kit's, {tally['resistances']} resistance rows unchanged")
        check.item(not tally["wrong"] and (layer not in LAYERS or tally["nonzero"] > 0), text)
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        raise Failure(f"the rules have no tables of Metal {missing}")


def layer_rc(path):
    values = {}
    for index, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^set_layer_rc -(layer|via) (\w+) -resistance (\S+)(?: -capacitance (\S+))?\s*$", line) \
            or re.match(r"^set_wire_rc -(signal|clock)() -resistance (\S+) -capacitance (\S+)\s*$", line)
        if not match:
            raise Failure(f"unparsed line {index} of {path}: {line.strip()!r}")
        key = match.group(2) or match.group(1)
        values[key] = (number(match.group(3), f"{path}:{index}"),
                       number(match.group(4), f"{path}:{index}") if match.group(4) else None)
    return values


def compare_layer_rc(kit_path, new_path):
    kit = layer_rc(need_file(kit_path, "kit layer RC"))
    new = layer_rc(new_path)
    if set(kit) != set(new):
        raise Failure(f"layer RC names differ: {sorted(set(kit) ^ set(new))}")
    for name in sorted(kit, key=lambda key: (len(key), key)):
        wire = re.match(r"^M(\d+)$", name)
        factor = FACTOR if (wire and int(wire.group(1)) in LAYERS) or name in ("signal", "clock") else 1.0
        (kit_r, kit_c), (new_r, new_c) = kit[name], new[name]
        right = new_r == kit_r and (kit_c is None and new_c is None or
                                    None not in (kit_c, new_c) and scaled_right(kit_c, new_c, factor))
        text = f"layer RC, {name}: resistance {new_r:g} (kit {kit_r:g})"
        if kit_c is not None or new_c is not None:
            text += f", capacitance {new_c:g} (kit {kit_c:g} x {factor})" if None not in (kit_c, new_c) \
                else ", capacitance given on one side only"
        check.item(right, text)


def body():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms/asap7")
    files = inputs()
    compare_rules(os.path.join(platform, "rcx_patterns.rules"), files["rcx_patterns.rules"])
    compare_layer_rc(os.path.join(platform, "setRC.tcl"), files["set_rc.tcl"])


run(check, body)
