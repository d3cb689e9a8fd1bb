import argparse
import os
import re
import sys

FACTOR = 1.1
LAYERS = range(2, 8)

parser = argparse.ArgumentParser(description="the kit update's wire capacitance: extraction rules and layer RC "
                                             "with M2 to M7 scaled, written into a build folder")
parser.add_argument("folder")
args = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    sys.exit("FLOW_HOME is not set")
platform = os.path.join(flow_home, "platforms/asap7")
os.makedirs(args.folder, exist_ok=True)


def scaled(word):
    return f"{float(word) * FACTOR:.6g}"


# extraction rules: a row of a capacitance table (OVER, UNDER, DIAGUNDER,
# OVERUNDER) is distance, coupling, fringe and resistance, and the RESOVER
# tables hold resistance only
rules = []
factor = 1.0
for line in open(os.path.join(platform, "rcx_patterns.rules")):
    header = re.match(r"^Metal (\d+) (\w+)", line)
    if header:
        factor = FACTOR if int(header.group(1)) in LAYERS and header.group(2) != "RESOVER" else 1.0
    words = line.split()
    if factor != 1.0 and len(words) == 4 and all(re.match(r"^[-+0-9.eE]+$", word) for word in words):
        line = " ".join([words[0], scaled(words[1]), scaled(words[2]), words[3]]) + "\n"
    rules.append(line)
with open(os.path.join(args.folder, "rcx_patterns.rules"), "w") as handle:
    handle.writelines(rules)

# layer RC for placement and global route. The averaged signal and clock
# wire RC stand for M2 to M7 as well, so they scale alike
layer_rc = [f"# written by scripts/kit/scale_rc.py from the kit's setRC.tcl: capacitance of M2 to M7 times {FACTOR}\n"]
for line in open(os.path.join(platform, "setRC.tcl")):
    layer = re.match(r"^set_layer_rc -layer M(\d+) ", line)
    wire = re.match(r"^set_wire_rc ", line)
    if (layer and int(layer.group(1)) in LAYERS) or wire:
        line = re.sub(r"(-capacitance )(\S+)", lambda match: match.group(1) + scaled(match.group(2)), line)
    layer_rc.append(line)
with open(os.path.join(args.folder, "set_rc.tcl"), "w") as handle:
    handle.writelines(layer_rc)

print(f"wrote {args.folder}/rcx_patterns.rules and {args.folder}/set_rc.tcl")
