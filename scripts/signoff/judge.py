import glob
import os
import re
import shutil
import subprocess
import sys


class Failure(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.failed = []
        self.judged = 0

    def item(self, passed, text):
        print(("pass  " if passed else "fail  ") + text, flush=True)
        self.judged += 1
        if not passed:
            self.failed.append(text)

    def note(self, text):
        print("note  " + text, flush=True)

    def finish(self):
        if not self.judged:
            print(f"FAIL {self.name}: nothing was judged")
            return 1
        if self.failed:
            reason = self.failed[0]
            if len(self.failed) > 1:
                reason += f" (and {len(self.failed) - 1} more)"
            print(f"FAIL {self.name}: {reason}")
            return 1
        print(f"PASS {self.name}")
        return 0


def guarded(check, body):
    try:
        body()
    except Failure as error:
        check.item(False, str(error))
    except Exception as error:
        check.item(False, f"crashed: {type(error).__name__}: {error}")
    return check


def run(check, body):
    sys.exit(guarded(check, body).finish())


def need_file(path, what="file"):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing {what} {path}")
    return path


def tool(command, log, timeout, env=None):
    if shutil.which(command[0]) is None:
        raise Failure(f"tool {command[0]} not found")
    merged = dict(os.environ)
    merged.update(env or {})
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=merged, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s (log {log})")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode} (log {log})")
    return text


def records(text, prefix):
    rows = []
    for line in text.splitlines():
        if line.startswith(prefix + " "):
            rows.append(line.split()[1:])
    return rows


def openroad(script, log, timeout, env):
    return tool(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", script],
                log, timeout, env)


def cell_library(work):
    # kit models, renamed to each threshold and without their timing checks;
    # flop outputs get 10 ps so that zero-delay clock buffers cannot race the data
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    sources = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v")))
    sources.append(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/empty.v"))
    if len(sources) != 6:
        raise Failure(f"expected five ASAP7 RVT model files and empty.v, found {len(sources) - 1} and empty.v")
    primitives = {}
    modules = []
    for source in sources:
        text = open(need_file(source, "cell model")).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.S | re.M)
        text = re.sub(r"\t// Timing\n.*?(?=^endmodule)", "", text, flags=re.S | re.M)
        text = text.replace("delayed_", "")
        text = re.sub(r"(module (?:DFF|SDF)\w+.*?)\tbuf \((QN?), ", r"\1\tbuf #0.01 (\2, ", text, flags=re.S)
        modules.append(text)
    paths = [os.path.join(work, "primitives.v")]
    with open(paths[0], "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n")
    for threshold in ("R", "L", "SL"):
        path = os.path.join(work, f"cells_{threshold}.v")
        with open(path, "w") as handle:
            for text in modules:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
        paths.append(path)
    return paths
