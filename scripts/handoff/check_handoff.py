import argparse
import csv
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "signoff"))
from assemble import sha256
from judge import Check, Failure, guarded, run
from pin_order import LefError, read_abstract

ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
LEVELS = ("corr_slice", "efate_corr")
BUILDS = ("closure", "eco", "irq")
# the interrupt ECO changed the top alone, whose partition is the ECO build's
TOP_ONLY = {"irq": "eco"}
CORNERS = ("SS", "TT", "FF")
# nominal voltage and temperature of the kit's Liberty at each corner
CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
HEADER = ("level", "build", "database", "sha256", "variant", "commit", "changes", "liberty", "spef", "sdc", "pins")


def required(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_func.sdc", f"{level}_shift.sdc",
             f"{level}_pins.csv", "manifest.txt"]
    for corner in CORNERS:
        names += [f"{level}_{corner}.lib", f"{level}_{corner}.spef"]
    return names


def handed_off(level, build):
    return level == "efate_corr" or build not in TOP_ONLY


def read_manifest(path):
    header, table = {}, {}
    in_table = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["file", "bytes", "sha256"]:
            in_table = True
        elif in_table:
            if len(words) != 3 or not words[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
                raise Failure(f"unparsed line {number} of {path}: {line.strip()!r}")
            table[words[0]] = (int(words[1]), words[2])
        else:
            header[words[0]] = line.strip()[len(words[0]):].strip()
    missing = [key for key in HEADER if not header.get(key)]
    if missing or not table:
        raise Failure(f"{path} lacks {', '.join(missing) or 'the file table'}")
    return header, table


def liberty(path):
    name, conditions, delays = None, {}, []
    group = None
    for line in open(path):
        match = re.match(r"^library\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            name = match.group(1)
        match = re.match(r"^\s*nom_(voltage|temperature)\s*:\s*(\S+?)\s*;", line)
        if match:
            conditions[match.group(1)] = float(match.group(2))
        match = re.match(r"^\s*(\w+)\s*\(.*\{\s*$", line)
        if match:
            group = match.group(1)
        match = re.match(r"^\s*values\s*\(\s*\"([^\"]*)\"", line)
        if match and group in ("cell_rise", "cell_fall"):
            delays += [float(word) for word in match.group(1).split(",")]
    if name is None or len(conditions) != 2 or not delays:
        raise Failure(f"{path} has no library name, nominal conditions or output delays")
    return name, conditions, sum(delays) / len(delays)


def judge_folder(check, root, level, build):
    folder = os.path.join(root, level, build)
    where = f"{level}/{build}"
    if not os.path.isdir(folder):
        check.item(False, f"{where}: no folder {folder}")
        return
    present = set(os.listdir(folder))
    missing = [name for name in required(level) if name not in present]
    check.item(not missing, f"{where}: " + (f"lacks {', '.join(missing)}" if missing else
                                           f"all {len(required(level))} files present"))
    empty = sorted(name for name in present if os.path.getsize(os.path.join(folder, name)) == 0)
    check.item(not empty, f"{where}: " + (f"empty {', '.join(empty)}" if empty else "no file is empty"))
    if "manifest.txt" not in present:
        return

    header, table = read_manifest(os.path.join(folder, "manifest.txt"))
    check.item(header["level"] == level and header["build"] == build,
               f"{where}: manifest of level {header['level']}, build {header['build']}")
    database = os.path.join(ROOT, header["database"])
    if not os.path.isfile(database):
        check.item(False, f"{where}: the manifest's database {header['database']} does not exist")
    else:
        now = sha256(database)
        check.item(now == header["sha256"], f"{where}: database {header['database']} (variant {header['variant']}) "
                   + ("as the manifest records it" if now == header["sha256"] else "changed since the folder was written"))
    known = subprocess.run(["git", "-C", ROOT, "cat-file", "-e", header["commit"] + "^{commit}"],
                           capture_output=True).returncode == 0
    check.item(known, f"{where}: commit {header['commit'][:12]} " + ("is" if known else "is not") + " in the repository")
    unlisted = sorted(present - set(table) - {"manifest.txt"})
    check.item(not unlisted, f"{where}: " + (f"files not in the manifest: {', '.join(unlisted)}" if unlisted
                                            else "every file is in the manifest"))
    wrong = []
    for name, (size, digest) in sorted(table.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            wrong.append(f"{name} listed but absent")
        elif os.path.getsize(path) != size:
            wrong.append(f"{name} has {os.path.getsize(path)} bytes, the manifest {size}")
        elif sha256(path) != digest:
            wrong.append(f"{name} sha256 differs from the manifest")
    check.item(not wrong, f"{where}: " + ("; ".join(wrong) if wrong else
                                         f"{len(table)} files match the manifest's sizes and sha256"))

    means = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{level}_{corner}.lib")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            continue
        name, conditions, means[corner] = liberty(path)
        voltage, temperature = CONDITIONS[corner]
        right = name == f"{level}_{corner}" and abs(conditions["voltage"] - voltage) < 1e-6 \
            and abs(conditions["temperature"] - temperature) < 1e-6
        check.item(right, f"{where}: {level}_{corner}.lib is library {name} at {conditions['voltage']} V and "
                   f"{conditions['temperature']} C" + ("" if right else f", not {corner} ({voltage} V, {temperature} C)"))
    if len(means) == 3:
        ordered = means["SS"] > means["TT"] > means["FF"]
        check.item(ordered, f"{where}: mean output delay {means['SS']:.1f} ps at SS, {means['TT']:.1f} at TT, "
                   f"{means['FF']:.1f} at FF" + ("" if ordered else ", not slowest at SS and fastest at FF"))

    judge_contents(check, folder, where, level, present)
    if build in TOP_ONLY:
        check.item(header["variant"] == build, f"{where}: the layout is of the variant {header['variant']}"
                   + ("" if header["variant"] == build else f", not {build}"))
        judge_partition(check, root, where, header, TOP_ONLY[build])
        judge_interrupt(check, folder, where, level, present)


def judge_contents(check, folder, where, level, present):
    def text(name, size=None):
        with open(os.path.join(folder, name), "rb") as handle:
            return handle.read(size).decode(errors="replace")

    if f"{level}.gds" in present:
        with open(os.path.join(folder, f"{level}.gds"), "rb") as handle:
            data = handle.read()
        names = {match.decode(errors="replace") for match in
                 re.findall(rb"\x06\x06([\x20-\x7e]+)\x00?", data)}
        check.item(data[:4] == b"\x00\x06\x00\x02" and level in names,
                   f"{where}: {level}.gds is a GDS with a structure {level}")
    if f"{level}.lef" in present:
        try:
            macro, _, pins = read_abstract(os.path.join(folder, f"{level}.lef"))
        except LefError as error:
            raise Failure(str(error))
        check.item(macro == level, f"{where}: {level}.lef is the abstract of {macro}")
        if f"{level}_pins.csv" in present:
            with open(os.path.join(folder, f"{level}_pins.csv")) as handle:
                rows = list(csv.DictReader(handle))
            listed = {row["pin"] for row in rows}
            sides = {}
            for row in rows:
                if row["side"] != "area":
                    sides.setdefault(row["side"], []).append(int(row["index"]))
            numbered = all(sorted(indices) == list(range(1, len(indices) + 1)) for indices in sides.values())
            check.item(listed == set(pins) and numbered,
                       f"{where}: pin order has {len(listed)} of the abstract's {len(pins)} pins"
                       + (", each side numbered from 1" if numbered else ", a side's numbers have gaps"))
    if f"{level}.v" in present:
        check.item(re.search(rf"^module {level}\b", text(f"{level}.v"), re.M) is not None,
                   f"{where}: {level}.v holds module {level}")
    for corner in CORNERS:
        name = f"{level}_{corner}.spef"
        if name in present:
            design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', text(name, 4096), re.M)
            check.item(design is not None and design.group(1) == level,
                       f"{where}: {name} is the parasitics of {design.group(1) if design else 'no design'}")
    for mode in ("func", "shift"):
        name = f"{level}_{mode}.sdc"
        if name in present:
            body = text(name)
            sourced = re.findall(r"^\s*source\s+(\S+)", body, re.M)
            check.item(not sourced and "create_clock" in body,
                       f"{where}: {name} " + (f"still sources {', '.join(sourced)}" if sourced else
                                              "stands alone" if "create_clock" in body else "creates no clock"))


def judge_partition(check, root, where, header, build):
    line = header.get("partitions", "")
    named = re.search(r"corr_slice/(\w+)", line)
    check.item(named is not None and named.group(1) == build,
               f"{where}: partitions " + (f"of corr_slice/{named.group(1)}" if named else "not named")
               + ("" if named and named.group(1) == build else f", not corr_slice/{build}"))
    recorded = dict(re.findall(r"\b(SS|TT|FF) ([0-9a-f]{16})\b", line))
    manifest = os.path.join(root, "corr_slice", build, "manifest.txt")
    if not os.path.isfile(manifest):
        check.item(False, f"{where}: no partition folder corr_slice/{build} to compare the partition's Liberty with")
        return
    _, table = read_manifest(manifest)
    for corner in CORNERS:
        name = f"corr_slice_{corner}.lib"
        released = table.get(name, (0, ""))[1][:16]
        same = corner in recorded and recorded[corner] == released
        check.item(same, f"{where}: the views read {name} " + (f"sha256 {recorded[corner]}" if corner in recorded else
                   "with no digest in the manifest") + (f", as in corr_slice/{build}" if same
                                                         else f", not the one in corr_slice/{build} ({released or 'absent'})"))


# the interrupt output must reach every view of the interrupt top
def judge_interrupt(check, folder, where, level, present, port="irq"):
    def missing(name):
        if name in present:
            return False
        check.item(False, f"{where}: no {name} to find {port} in")
        return True

    name = f"{level}.lef"
    if not missing(name):
        try:
            _, _, pins = read_abstract(os.path.join(folder, name))
        except LefError as error:
            raise Failure(str(error))
        direction = pins.get(port, {}).get("direction")
        check.item(direction == "OUTPUT", f"{where}: {name} " + (f"has no pin {port}" if direction is None else
                                                                f"has pin {port} of direction {direction or 'none'}"))
    name = f"{level}_pins.csv"
    if not missing(name):
        with open(os.path.join(folder, name)) as handle:
            rows = [row for row in csv.DictReader(handle) if row["pin"] == port]
        placed = len(rows) == 1 and rows[0]["direction"] == "OUTPUT" and rows[0]["side"] != "area"
        check.item(placed, f"{where}: pin order " + (f"has no row {port}" if not rows else
                   f"has {port} as {rows[0]['direction']} on the {rows[0]['side']} side, index {rows[0]['index']}"
                   if len(rows) == 1 else f"has {len(rows)} rows {port}"))
    name = f"{level}.v"
    if not missing(name):
        with open(os.path.join(folder, name), errors="replace") as handle:
            text = handle.read()
        module = re.search(rf"^module {level}\b.*?^endmodule", text, re.M | re.S)
        declared = module is not None and re.search(rf"^\s*output\s+{port}\s*;", module.group(0), re.M) is not None
        check.item(declared, f"{where}: {name} " + ("declares" if declared else "does not declare") + f" output {port}")
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        if missing(name):
            continue
        direction = liberty_direction(os.path.join(folder, name), port)
        check.item(direction == "output", f"{where}: {name} " + (f"has no pin {port}" if direction is None else
                                                                f"has pin {port} of direction {direction}"))
    for mode in ("func", "shift"):
        name = f"{level}_{mode}.sdc"
        if missing(name):
            continue
        with open(os.path.join(folder, name), errors="replace") as handle:
            sides = {side for line in handle if line.startswith("set_output_delay ")
                     and line.rstrip().endswith(f"[get_ports {{{port}}}]")
                     for side in re.findall(r" -(max|min)\b", line)}
        check.item(sides == {"max", "min"}, f"{where}: {name} " + (f"sets both output delays of {port}" if sides ==
                   {"max", "min"} else f"sets {' and '.join(sorted(sides)) or 'no'} output delay of {port}"))


def liberty_direction(path, port):
    found = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                if found:
                    break
                found = match.group(1) == "pin" and match.group(2) == port
                continue
            match = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
            if found and match:
                return match.group(1)
    return "none" if found else None


class Quiet(Check):
    def item(self, passed, text):
        self.judged += 1
        if not passed:
            self.failed.append(text)


def judge(root, builds, quiet=False):
    check = Quiet("handoff") if quiet else Check("handoff")

    def body():
        for level in LEVELS:
            for build in builds:
                if handed_off(level, build):
                    judge_folder(check, root, level, build)

    return guarded(check, body)


# a bad case is a list of edits on a copy of the hand-off, and the reasons
# that the check must give for failing it
def apply_case(case, root, work, builds):
    expected = []
    if os.path.isdir(work):
        shutil.rmtree(work)
    for level in LEVELS:
        for build in builds:
            source = os.path.join(root, level, build)
            if handed_off(level, build) and os.path.isdir(source):
                shutil.copytree(source, os.path.join(work, level, build), copy_function=os.link)

    def own(path):
        copy = path + ".copy"
        shutil.copyfile(path, copy)
        os.replace(copy, path)
        return path

    for number, line in enumerate(open(case), 1):
        words = line.split(maxsplit=2)
        if not words or words[0].startswith("#"):
            continue
        where = f"{case}:{number}"
        if words[0] == "expect" and len(words) >= 2:
            expected.append(line.split(maxsplit=1)[1].strip())
            continue
        if len(words) < 2:
            raise Failure(f"unparsed line {where}: {line.strip()!r}")
        path = os.path.join(work, words[1])
        if words[0] == "delete":
            os.remove(path)
        elif words[0] == "empty":
            open(own(path), "w").close()
        elif words[0] == "append" and len(words) == 3:
            with open(own(path), "a") as handle:
                handle.write(words[2].rstrip("\n") + "\n")
        elif words[0] == "copy" and len(words) == 3:
            target = os.path.join(work, words[2].strip())
            os.remove(target)
            shutil.copyfile(path, target)
        elif words[0] == "swap" and len(words) == 3 and len(words[2].split()) == 2:
            old, new = words[2].split()
            with open(path, "rb") as handle:
                data = handle.read()
            if len(old) != len(new) or old.encode() not in data:
                raise Failure(f"{where}: {old} is not in {path}, or {new} is not of its length")
            with open(own(path), "wb") as handle:
                handle.write(data.replace(old.encode(), new.encode(), 1))
        elif words[0] == "restamp":
            manifest = os.path.join(os.path.dirname(path), "manifest.txt")
            name = os.path.basename(path)
            lines = open(manifest).read().splitlines()
            found = [index for index, row in enumerate(lines) if row.split()[:1] == [name]]
            if len(found) != 1:
                raise Failure(f"{where}: {name} is not in {manifest} once")
            lines[found[0]] = f"{name}  {os.path.getsize(path):>10}  {sha256(path)}"
            with open(own(manifest), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        else:
            raise Failure(f"unparsed line {where}: {line.strip()!r}")
    if not expected:
        raise Failure(f"{case} names no reason to expect")
    return expected


def run_cases(args):
    check = Check("handoff_cases")

    def body():
        for case in args.cases:
            name = os.path.splitext(os.path.basename(case))[0]
            work = os.path.join(args.case_work, name)
            expected = apply_case(case, args.root, work, args.builds)
            result = judge(work, args.builds, quiet=True)
            if any(reason.startswith("crashed") for reason in result.failed):
                check.item(False, f"{name}: the check crashed on the bad case: {result.failed}")
                continue
            unmet = [pattern for pattern in expected if not any(re.search(pattern, reason) for reason in result.failed)]
            if not result.failed:
                check.item(False, f"{name}: the check passed the bad case ({work})")
            elif unmet:
                check.item(False, f"{name}: the check failed, but not for {', '.join(unmet)} ({work})")
            else:
                check.item(True, f"{name}: failed as it should: {'; '.join(result.failed)}")

    run(check, body)


def main():
    parser = argparse.ArgumentParser(description="the hand-off folders against their manifests and the files they need")
    parser.add_argument("root", help="the hand-off folder, with LEVEL/BUILD under it")
    parser.add_argument("--builds", nargs="+", choices=BUILDS, default=list(BUILDS))
    parser.add_argument("--cases", nargs="+", default=[], help="bad cases, each of which the check must fail")
    parser.add_argument("--case-work", default="build/handoff/work/cases")
    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    if args.cases:
        run_cases(args)
    result = judge(args.root, args.builds)
    sys.exit(result.finish())


if __name__ == "__main__":
    main()
