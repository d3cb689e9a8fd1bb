import argparse
import json
import os
import re

from judge import Check, Failure, cell_library, need_file, run, tool

HERE = os.path.dirname(os.path.abspath(__file__))
CONTROL = ["axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp",
           "axi_phase", "res_valid", "res_last", "cube_out_valid"]
EVENTS = ["both_assert", "core_release", "bus_release", "core_assert", "core_release", "bus_assert", "bus_release"]

parser = argparse.ArgumentParser(description="four-state reset of the RTL: no unknown control output")
parser.add_argument("design", nargs="?", default="design.json")
parser.add_argument("--cycles", type=int, default=300)
parser.add_argument("--extra", default="", help="a module of the same name as its file, run beside the bench")
parser.add_argument("--control", action="append", default=[], choices=["irq"],
                    help="a control output that only some builds have, such as irq of the interrupt ECO build")
parser.add_argument("--work", default="build/checks/reset_x")
args = parser.parse_args()
check = Check("reset_x")


def body():
    design = json.load(open(need_file(args.design, "design")))
    sources = [need_file(path, "RTL file") for path in design["files"]]
    models = [os.path.join("models", name) for name in sorted(os.listdir("models")) if name.endswith(".v")]
    if not models:
        raise Failure("no macro models in models/")
    extra = []
    if args.extra:
        extra = ["-s", os.path.splitext(os.path.basename(args.extra))[0], need_file(args.extra, "extra module")]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    library = cell_library(work)
    binary = os.path.join(work, "reset_x.vvp")
    defines = [f"-DCONTROL_{name.upper()}" for name in args.control]
    tool(["iverilog", "-g2012", "-o", binary, "-s", "reset_x_tb", f"-Preset_x_tb.CYCLES={args.cycles}", *defines,
          os.path.join(HERE, "reset_x_tb.sv"), *extra, *sources, *models, *library],
         os.path.join(work, "compile.log"), 600)
    text = tool(["vvp", "-n", binary], os.path.join(work, "simulation.log"), 600)

    # every line is an event, a connected control output, an unknown output,
    # an assertion or the end
    events = []
    connected = []
    unknown = {}
    assertions = {"before": 0, "after": 0}
    first_after = None
    samples = None
    lines = text.splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("event "):
            events.append((fields[1], float(fields[2])))
        elif line.startswith("control "):
            connected.append(fields[1])
        elif line.startswith("unknown "):
            name, time = fields[1], float(fields[2])
            entry = unknown.setdefault(name, [0, time, time])
            entry[0] += 1
            entry[2] = time
        elif line.startswith("ERROR: ") or line.startswith("FATAL: "):
            phase = "after" if any(name == "slice_reset" for name, _ in events) else "before"
            assertions[phase] += 1
            if phase == "after" and first_after is None:
                following = lines[number + 1] if number + 1 < len(lines) else ""
                first_after = f"{line.strip()} {following.strip()}"
        elif line.startswith("samples "):
            samples = (int(fields[2]), int(fields[4]))
        elif re.match(r"^\s+Time: \d+", line) or "$finish called" in line:
            continue
        else:
            raise Failure(f"unparsed simulation line: {line.strip()}")
    if samples is None:
        raise Failure("the simulation did not reach its end")

    reset_events = [name for name, _ in events if name != "slice_reset"]
    check.item(reset_events == EVENTS, f"reset sequence {', '.join(reset_events)}")
    check.note(f"{samples[0]} core_clk and {samples[1]} bus_clk cycles checked from the first release, "
               f"resets held for two periods of their clock")
    slice_reset = [time for name, time in events if name == "slice_reset"]
    check.item(bool(slice_reset), "every partition's reset asserted after the first rst_n"
               + (f" (at {slice_reset[0]:.3f} ns)" if slice_reset else ""))
    check.note(f"{assertions['before']} assertion failures on unknown state before the partitions' reset "
               f"arrived, not judged")
    check.item(assertions["after"] == 0, f"{assertions['after']} assertion failures after the partitions' reset"
               + (f", first: {first_after}" if first_after else ""))
    for name in args.control:
        check.item(name in connected, f"{name} connected in the bench")
    for name in CONTROL + args.control:
        if name in unknown:
            count, first, last = unknown[name]
            check.item(False, f"{name} unknown in {count} cycles, from {first:.3f} to {last:.3f} ns")
        else:
            check.item(True, f"{name} known in every cycle")


run(check, body)
