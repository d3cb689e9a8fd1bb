#!/usr/bin/env python3
"""Runs make targets in order, each at most once for the same inputs.

make signoff takes longer than a working session, and its targets rerun
their steps whatever the files' dates, so that a new checkout with old
dates, or old results with a new checkout, can't fool it. This runner gives
each target a stamp under build/stamps that records a key and the hashes of
the target's outputs. The key is a hash of the committed inputs (every
tracked file but the README, the run records, CI, the documents other
than the specification and the own checks' list of open misses), of the
tools' versions and of the flow's own Makefile and platform configuration,
of the target's name and of the stamps that it follows. A target whose
stamp has the same key and whose outputs still hash the same is skipped;
any other runs, and its stamp is written only once it has passed and its
outputs exist.

    stage.py run --after signoff-slice -- efate_corr-synth efate_corr-floorplan ...
    stage.py alias NAME --after A B ...    a stamp that stands for others
    stage.py key TARGET --after A ...      prints the key, runs nothing
    stage.py times [--since FILE]          each target's start, end and minutes

The options given to the sign-off command (STAGE_FLAGS, such as --release)
count in the key when there are any. Each target that runs adds a line to
build/stage_times.txt with its start and end.

Outputs per target are listed in flow/stage_outputs.txt (target, then
paths or glob patterns under the project's root). A pattern that matches
nothing is an error, since a target that wrote nothing has not passed.
"""
import argparse
import glob
import hashlib
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
STAMPS = os.path.join(ROOT, "build", "stamps")
OUTPUTS = os.path.join(ROOT, "flow", "stage_outputs.txt")
TIMES = os.path.join(ROOT, "build", "stage_times.txt")

# tracked files that no build step reads
NOT_INPUTS = ("README.md", "runs/", ".ci/", "doc/", "scripts/signoff/pending")
INPUTS_TOO = ("doc/specification.rst",)

TOOLS = [
    ["openroad", "-version"],
    ["yosys", "-V"],
    ["signoff", "--version"],
    ["verilator", "--version"],
    ["iverilog", "-V"],
    ["klayout", "-v"],
]


def fail(message):
    print(f"stage: {message}", file=sys.stderr)
    sys.exit(1)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def tracked_files():
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                                 capture_output=True).stdout.decode()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no file list from git ({error}), so no key can be formed")
    names = [name for name in listing.split("\0") if name]
    return sorted(name for name in names
                  if name in INPUTS_TOO or not name.startswith(NOT_INPUTS))


_base = None


def base_key():
    """The hash of everything that every target reads."""
    global _base
    if _base is not None:
        return _base
    digest = hashlib.sha256()
    for name in tracked_files():
        path = os.path.join(ROOT, name)
        if os.path.islink(path):
            digest.update(f"{name} -> {os.readlink(path)}\n".encode())
        elif os.path.isfile(path):
            digest.update(f"{name} {file_hash(path)}\n".encode())
        else:
            digest.update(f"{name} missing\n".encode())
    for command in TOOLS:
        try:
            result = subprocess.run(command, capture_output=True, timeout=60)
            version = (result.stdout + result.stderr).decode(errors="replace").strip().splitlines()[:2]
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{command[0]} gave no version ({error})")
        digest.update(f"{command[0]} {version}\n".encode())
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set")
    for name in ("Makefile", "platforms/asap7/config.mk"):
        path = os.path.join(flow, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        digest.update(f"flow {name} {file_hash(path)}\n".encode())
    _base = digest.hexdigest()
    return _base


def stamp_path(name):
    return os.path.join(STAMPS, name)


def read_stamp(name):
    path = stamp_path(name)
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read()


def key(name, after):
    digest = hashlib.sha256()
    digest.update(f"{base_key()}\n{name}\n".encode())
    # the sign-off command's options (--release) count when given
    flags = os.environ.get("STAGE_FLAGS", "").strip()
    if flags:
        digest.update(f"flags {flags}\n".encode())
    for other in after:
        content = read_stamp(other)
        if content is None:
            fail(f"{name} follows {other}, which has no stamp")
        digest.update(f"after {other}\n{content}".encode())
    return digest.hexdigest()


def declared_outputs():
    table = {}
    with open(OUTPUTS) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < 2:
                fail(f"{OUTPUTS}:{number}: a target needs at least one output")
            table.setdefault(fields[0], []).extend(fields[1:])
    return table


def output_hashes(name, patterns):
    lines = []
    for pattern in patterns:
        matches = sorted(glob.glob(os.path.join(ROOT, pattern), recursive=True))
        files = [path for path in matches if os.path.isfile(path)]
        if not files:
            return None, f"{name}: no output matches {pattern}"
        for path in files:
            lines.append(f"{file_hash(path)} {os.path.relpath(path, ROOT)}")
    return lines, None


def fresh(name, wanted, patterns):
    content = read_stamp(name)
    if content is None:
        return False, "no stamp"
    lines = content.splitlines()
    if not lines or lines[0] != f"key {wanted}":
        return False, "its inputs changed"
    recorded = lines[1:]
    now, error = output_hashes(name, patterns)
    if error:
        return False, error
    if now != recorded:
        return False, "its outputs changed since its stamp"
    return True, ""


def write_stamp(name, wanted, patterns):
    lines, error = output_hashes(name, patterns)
    if error:
        fail(error)
    os.makedirs(STAMPS, exist_ok=True)
    temporary = stamp_path(name) + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join([f"key {wanted}"] + lines) + "\n")
    os.replace(temporary, stamp_path(name))


def run(arguments):
    table = declared_outputs()
    make = shlex.split(os.environ.get("STAGE_MAKE", "make"))
    after = list(arguments.after)
    for target in arguments.targets:
        patterns = table.get(target)
        if patterns is None:
            fail(f"{target} has no outputs in {OUTPUTS}")
        wanted = key(target, after)
        is_fresh, reason = fresh(target, wanted, patterns)
        if is_fresh:
            print(f"stage: {target}: inputs and outputs unchanged since its stamp, not run again", flush=True)
        else:
            print(f"stage: {target}: runs ({reason})", flush=True)
            if os.path.exists(stamp_path(target)):
                os.remove(stamp_path(target))
            started = time.time()
            result = subprocess.run(make + ["--no-print-directory", "-j1", target], cwd=ROOT)
            if result.returncode != 0:
                fail(f"{target} failed (exit {result.returncode}); no stamp written")
            write_stamp(target, wanted, patterns)
            log_time(target, started, time.time())
        after = [target]


def log_time(target, started, ended):
    # one line a target that ran: start and end in seconds since the epoch
    os.makedirs(os.path.dirname(TIMES), exist_ok=True)
    with open(TIMES, "a") as handle:
        handle.write(f"{target} {started:.0f} {ended:.0f}\n")


def times(arguments):
    if not os.path.isfile(TIMES):
        fail(f"{TIMES} is missing: no target has run")
    rows = []
    with open(TIMES) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                fail(f"{TIMES}:{number}: not 'target start end': {line.strip()}")
            rows.append((fields[0], int(fields[1]), int(fields[2])))
    begin = min(row[1] for row in rows)
    if arguments.since:
        begin = int(os.path.getmtime(arguments.since))
    print(f"{'target':32} {'start':>8} {'end':>8} {'minutes':>8}")
    for target, started, ended in sorted(rows, key=lambda row: row[2]):
        print(f"{target:32} {clock(started - begin):>8} {clock(ended - begin):>8} {(ended - started) / 60:8.1f}")
    print(f"{'first start to last end':32} {'':>8} {clock(max(row[2] for row in rows) - begin):>8}")


def clock(seconds):
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def alias(arguments):
    wanted = key(arguments.name, arguments.after)
    os.makedirs(STAMPS, exist_ok=True)
    with open(stamp_path(arguments.name), "w") as handle:
        handle.write(f"key {wanted}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    runner = commands.add_parser("run")
    runner.add_argument("--after", nargs="*", default=[])
    runner.add_argument("targets", nargs="+")
    named = commands.add_parser("alias")
    named.add_argument("name")
    named.add_argument("--after", nargs="*", default=[])
    shown = commands.add_parser("key")
    shown.add_argument("name")
    shown.add_argument("--after", nargs="*", default=[])
    timed = commands.add_parser("times")
    timed.add_argument("--since", help="count from this file's date, not from the first target's start")
    arguments = parser.parse_args()
    if arguments.command == "run":
        run(arguments)
    elif arguments.command == "times":
        times(arguments)
    elif arguments.command == "alias":
        alias(arguments)
    else:
        print(key(arguments.name, arguments.after))


if __name__ == "__main__":
    main()
