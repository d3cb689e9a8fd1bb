import argparse
import os
import re

from judge import Check, Failure, cell_library, need_file, openroad, records, run, tool

HERE = os.path.dirname(os.path.abspath(__file__))
SLICE_CHAINS = 4
TOP_CORE_CHAINS = 4
TOP_BUS_CHAINS = 2
SLICES = 8
PATTERN_BITS = 256

parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
parser.add_argument("level", choices=["partition", "top"])
parser.add_argument("netlist", help="a netlist, or a database to write one from")
parser.add_argument("slice_netlist", nargs="?", help="the partition's netlist or database, for the top")
parser.add_argument("--edit", default="", help="Tcl sourced after the first database is read")
parser.add_argument("--models", nargs="*", default=["models/fakeram_256x64.v", "models/fakeregfile_32x46.v"])
parser.add_argument("--work", default="build/checks/scan_shift")
parser.add_argument("--timeout", type=int, default=7200)
args = parser.parse_args()
check = Check("scan_shift")


def ports(netlist, module):
    text = open(netlist).read()
    match = re.search(rf"^module {module} \((.*?)\);(.*?)^\s*\w+ +\\?\S+ +\(", text, re.S | re.M)
    if not match:
        raise Failure(f"no module {module} in {netlist}")
    found = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+);", match.group(2), re.M):
        found[name] = (direction, int(width) + 1 if width else 1)
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    return found, instances


def connect(found, fixed):
    lines = []
    for name, (direction, width) in found.items():
        if name in fixed:
            lines.append(f"    .{name}({fixed[name]})")
        elif direction == "input":
            lines.append(f"    .{name}({width}'d0)")
        else:
            lines.append(f"    .{name}()")
    return ",\n".join(lines)


def scan_flops(instances):
    return sum(1 for master, _ in instances if master.startswith("SDFH"))


def plain_flops(instances):
    return sorted({master for master, _ in instances if re.match(r"(DFF|SDFL|DHL|DLL)", master)})


def netlist(path, work, name, edit):
    need_file(path, "netlist or database")
    if not path.endswith(".odb"):
        return path
    written = os.path.join(work, name + ".v")
    openroad(os.path.join(HERE, "write_netlist.tcl"), os.path.join(work, name + "_netlist.log"), 900,
             {"CHECK_DB": path, "CHECK_EDIT": edit, "CHECK_NETLIST": written})
    return need_file(written, "netlist")


def body():
    work = os.path.abspath(args.work + "/" + args.level)
    os.makedirs(work, exist_ok=True)
    netlists = [netlist(args.netlist, work, args.level, args.edit)]
    if args.level == "top":
        if not args.slice_netlist:
            raise Failure("the top needs the partition's netlist as well")
        netlists.append(netlist(args.slice_netlist, work, "partition", ""))
    models = [need_file(path, "macro model") for path in args.models]
    library = cell_library(work)

    slice_ports, slice_instances = ports(netlists[-1], "corr_slice")
    slice_flops = scan_flops(slice_instances)
    if args.level == "partition":
        chains = SLICE_CHAINS
        bus_chains = 0
        probes = [f"scan_out[{chain}]" for chain in range(chains)]
        fixed = {"core_clk": "core_clk", "rst_n": "1'b1", "scan_en": "1'b1",
                 "scan_in": "scan_in", "scan_out": "scan_out"}
        dut = f"  corr_slice dut (\n{connect(slice_ports, fixed)}\n  );\n"
        top_flops = slice_flops
        slice_names = []
    else:
        chains = TOP_CORE_CHAINS + TOP_BUS_CHAINS
        bus_chains = ((1 << TOP_BUS_CHAINS) - 1) << TOP_CORE_CHAINS
        top_ports, top_instances = ports(netlists[0], "efate_corr")
        top_flops = scan_flops(top_instances)
        slice_names = sorted((name for master, name in top_instances if master == "corr_slice"),
                             key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
        check.item(len(slice_names) == SLICES, f"{len(slice_names)} partition instances in the top netlist ({SLICES})")
        fixed = {"core_clk": "core_clk", "bus_clk": "bus_clk", "rst_n": "1'b1", "bus_rst_n": "1'b1",
                 "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
        dut = f"  efate_corr dut (\n{connect(top_ports, fixed)}\n  );\n"
        probes = []
        for name in slice_names:
            for chain in range(TOP_CORE_CHAINS):
                probes.append(f"{name} .scan_in[{chain}]")
                probes.append(f"{name} .scan_out[{chain}]")
    for index, probe in enumerate(probes):
        dut += f"  assign probe[{index}] = dut.{probe};\n"
    with open(os.path.join(work, "scan_shift_dut.vh"), "w") as handle:
        handle.write(dut)
    check.item(top_flops > 0 and slice_flops > 0, f"{top_flops} scan flops in {netlists[0]}" +
               (f", {slice_flops} in each partition copy" if args.level == "top" else ""))
    plain = plain_flops(top_instances if args.level == "top" else slice_instances)
    if plain:
        check.note(f"flops outside the chains by their masters: {', '.join(plain)}")

    depth = top_flops + SLICES * slice_flops + 16 if args.level == "top" else slice_flops + 16
    binary = os.path.join(work, "scan_shift.vvp")
    tool(["iverilog", "-g2005", "-o", binary, "-s", "scan_shift_tb", "-I", work,
          f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.PROBES={len(probes)}",
          f"-Pscan_shift_tb.DEPTH={depth}", f"-Pscan_shift_tb.BITS={PATTERN_BITS}", f"-Pscan_shift_tb.BUS_CHAINS={bus_chains}",
          os.path.join(HERE, "scan_shift_tb.v"), *library, *models, *netlists],
         os.path.join(work, "compile.log"), 1800)
    text = tool(["vvp", "-n", binary], os.path.join(work, "simulation.log"), args.timeout)

    results = {}
    for row in records(text, "chain"):
        values = dict(zip(row[1::2], (int(value) for value in row[2::2])))
        results[int(row[0])] = values
    first = {int(index): int(value) for index, _, value in records(text, "probe")}
    if len(results) != chains or len(first) != len(probes):
        raise Failure(f"simulation reported {len(results)} of {chains} chains and {len(first)} of {len(probes)} probes")

    lengths = {}
    for chain, values in sorted(results.items()):
        length = values["length"]
        clock = "bus_clk" if bus_chains >> chain & 1 else "core_clk"
        if length <= 0:
            check.item(False, f"chain {chain} ({clock}): scan_out never carries the pattern (length {length})")
            continue
        lengths[chain] = length
        inverted = values["polarity"] == 1
        check.item(values["errors"] == 0 and values["checked"] == PATTERN_BITS,
                   f"chain {chain} ({clock}): {length} flops, {values['checked']} bits unloaded, "
                   f"{values['errors']} wrong" + (f" from cycle {values['first_error']}" if values["errors"] else ""))
        check.item(inverted == (length % 2 == 1),
                   f"chain {chain}: data {'inverted' if inverted else 'true'} at scan_out, "
                   f"as {length} inverting flops give")

    if args.level == "partition":
        for chain in range(chains):
            check.item(first[chain] == lengths.get(chain), f"pin scan_out[{chain}] first known after {first[chain]} cycles")
        check.item(sum(lengths.values()) == slice_flops,
                   f"chains hold {sum(lengths.values())} flops of the netlist's {slice_flops} scan flops")
        return

    # core chains: the partitions in order, then the top's own flops
    names = [name.lstrip("\\") for name in slice_names]
    segments = {}
    own = 0
    for chain in range(TOP_CORE_CHAINS):
        entries = [first[2 * (TOP_CORE_CHAINS * index + chain)] for index in range(len(names))]
        exits = [first[2 * (TOP_CORE_CHAINS * index + chain) + 1] for index in range(len(names))]
        if chain not in lengths or min(entries + exits) < 0:
            check.item(False, f"chain {chain}: no pattern through every partition, so its segments are not known")
            continue
        check.item(entries[0] == 0, f"chain {chain}: {entries[0]} flops between scan_in and {names[0]}")
        for index, name in enumerate(names):
            segment = exits[index] - entries[index]
            segments.setdefault(chain, set()).add(segment)
            follows = index == 0 or entries[index] == exits[index - 1]
            check.item(segment > 0 and follows,
                       f"chain {chain}: {name} from cycle {entries[index]} to {exits[index]}, {segment} flops")
        own += lengths[chain] - exits[-1]
        check.item(lengths[chain] > exits[-1], f"chain {chain}: {lengths[chain] - exits[-1]} flops of the top after {names[-1]}")
    for chain, sizes in sorted(segments.items()):
        check.item(len(sizes) == 1, f"chain {chain}: {', '.join(map(str, sorted(sizes)))} flops in each partition")
    if len(segments) == TOP_CORE_CHAINS:
        per_slice = sum(min(sizes) for sizes in segments.values())
        check.item(per_slice == slice_flops, f"partition chains hold {per_slice} of its {slice_flops} scan flops")
        for chain in range(TOP_CORE_CHAINS, chains):
            own += lengths.get(chain, 0)
        check.item(own == top_flops, f"chains hold {own} of the top's {top_flops} scan flops")


run(check, body)
