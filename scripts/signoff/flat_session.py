"""Inputs of the own checks' sessions on a sign-off run's layout: the
Liberty that its timing sessions read, its parasitics in a copy that sta
matches to a flat netlist, and the SDC files of a configuration's modes."""
import os
import re
import tomllib

from judge import Failure, need_file


def libraries(run_folder, mode, corner, partition_views=True):
    # the kit's and macros' Liberty as the run's own timing session read it;
    # without the partition's view where a flat netlist replaces it
    script = need_file(os.path.join(run_folder, "timing", mode, corner, "sta.tcl"), "timing session")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", open(script).read(), re.M)
    if not match:
        raise Failure(f"no Liberty list in {script}")
    found = [path for path in re.findall(r'"([^"]+)"', match.group(1))
             if partition_views or "corr_slice" not in os.path.basename(path)]
    if not found:
        raise Failure(f"empty Liberty list in {script}")
    return [need_file(path, "Liberty") for path in found]


def parasitics(level, run_folder, corner, work):
    # the netlists' flat names hold slashes, which read_verilog escapes; sta
    # matches a SPEF name to them only with / as the divider and each slash
    # in a name escaped, so the copy read here is rewritten that way
    source = need_file(os.path.join(run_folder, "parasitics", f"{corner}.spef"), "parasitics")
    target = os.path.join(work, f"{level}_{corner}.spef")
    divider = None
    with open(source) as text, open(target, "w") as copy:
        for number, line in enumerate(text, 1):
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                copy.write("*DIVIDER /\n")
            elif divider in (None, "/"):
                copy.write(line)
            elif divider in line:
                raise Failure(f"{source} line {number} names a hierarchy with the divider {divider}")
            else:
                copy.write(line.replace("/", "\\/"))
    if divider is None:
        raise Failure(f"no *DIVIDER in {source}")
    return target


def configured(config, mode):
    # the SDC files of a mode in a sign-off configuration or its includes
    files = [config]
    for path in files:
        settings = tomllib.load(open(need_file(path, "configuration"), "rb"))
        include = settings.get("include", [])
        files.extend([include] if isinstance(include, str) else include)
        for entry in settings.get("mode", []):
            if entry.get("name") == mode:
                if not entry.get("sdc"):
                    raise Failure(f"mode {mode} of {path} lists no SDC file")
                return entry["sdc"]
    raise Failure(f"no mode {mode} in {config} or its includes")


def mode_names(config):
    files = [config]
    names = []
    for path in files:
        settings = tomllib.load(open(need_file(path, "configuration"), "rb"))
        include = settings.get("include", [])
        files.extend([include] if isinstance(include, str) else include)
        names += [entry["name"] for entry in settings.get("mode", [])]
    if not names:
        raise Failure(f"no mode in {config} or its includes")
    return names
