import argparse
import glob
import gzip
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
from judge import Check, Failure, need_file, run

SUFFIX = "_ASAP7_75t_SL"
SECTION = "Kit update"

parser = argparse.ArgumentParser(description="the kit update's banned SLVT cells, from the installed Liberty, "
                                             "against the specification's list")
parser.add_argument("--spec", default="doc/specification.rst")
parser.add_argument("--list", action="store_true", help="print the derived list and judge nothing")
parser.add_argument("--write", default="", help="file for the checked list, one cell a line")
parser.add_argument("--alternatives", default="",
                    help="file for each banned cell's allowed cells of the same function and pins, and its "
                         "allowed gate of the complement function with an inverter")
args = parser.parse_args()
check = Check("banned_cells")


# liberty
def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        depth = 0
        for at in range(match.end() - 1, len(text)):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise Failure(f"cell {name} in {path} has no closing brace")
        cells[name] = cell_pins(text[match.end():at], name, path)
    return cells


def cell_pins(body, name, path):
    # bundled pins take their direction from the bundle, and only multi-bit
    # flops have them here
    pins = {"inputs": [], "outputs": {},
            "sequential": bool(re.search(r"^\s*(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell)\b", body, re.M)),
            "bundled": bool(re.search(r"^\s*(bundle|bus)\s*\(", body, re.M))}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)", body + "\n", re.M | re.S):
        pin, text = match.group(1), match.group(2)
        direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", text, re.M)
        if not direction and pins["bundled"]:
            continue
        if not direction:
            raise Failure(f"pin {name}/{pin} in {path} has no direction")
        function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;", text, re.M)
        if direction.group(1) == "input":
            pins["inputs"].append(pin)
        elif direction.group(1) == "output":
            pins["outputs"][pin] = function.group(1) if function else None
    return pins


# boolean functions
def parse_function(text):
    tokens = re.findall(r"\w+|[!()*+^&|']|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = differ()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, differ())
        return node

    def differ():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise Failure(f"unbalanced parentheses in function {text!r}")
        elif token is not None and re.match(r"\w+$", token):
            node = ("pin", token)
        else:
            raise Failure(f"unparsed function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek() is not None:
        raise Failure(f"unparsed function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def truth_table(tree, inputs):
    return {bits: evaluate(tree, dict(zip(inputs, bits))) for bits in itertools.product((False, True), repeat=len(inputs))}


def read_once(table, inputs, operators):
    # a monotone function is read-once if it splits into two such functions
    # of disjoint inputs, joined by AND or OR, and collects the operators used
    if len(inputs) == 1:
        return True
    for size in range(1, len(inputs) // 2 + 1):
        for first in itertools.combinations(range(len(inputs)), size):
            second = [index for index in range(len(inputs)) if index not in first]
            for operator, rest in (("and", True), ("or", False)):
                left = restrict(table, len(inputs), first, rest)
                right = restrict(table, len(inputs), second, rest)
                join = (lambda a, b: a and b) if operator == "and" else (lambda a, b: a or b)
                if all(value == join(left[tuple(bits[i] for i in first)], right[tuple(bits[i] for i in second)])
                       for bits, value in table.items()) \
                        and read_once(left, [inputs[i] for i in first], operators) \
                        and read_once(right, [inputs[i] for i in second], operators):
                    operators.add(operator)
                    return True
    return False


def restrict(table, count, kept, rest):
    # the other inputs held at the operator's identity
    result = {}
    for bits in itertools.product((False, True), repeat=len(kept)):
        full = [rest] * count
        for index, value in zip(kept, bits):
            full[index] = value
        result[bits] = table[tuple(full)]
    return result


def inverting_complex_gate(pins):
    # an AND-OR-invert or OR-AND-invert: the complement is a read-once
    # formula of every input that uses both AND and OR
    inputs = pins["inputs"]
    if pins["sequential"] or len(pins["outputs"]) != 1 or len(inputs) < 3:
        return False
    function = next(iter(pins["outputs"].values()))
    if function is None:
        return False
    table = truth_table(parse_function(function), inputs)
    complement = {bits: not value for bits, value in table.items()}
    for index in range(len(inputs)):
        for bits in complement:
            if not bits[index] and complement[bits] and not complement[bits[:index] + (True,) + bits[index + 1:]]:
                return False
    operators = set()
    return read_once(complement, inputs, operators) and operators == {"and", "or"}


# drive names
def drive(name):
    match = re.match(r"^([A-Z]+\d?)x(\d*)(?:p(\d+))?(f?)" + re.escape(SUFFIX) + "$", name)
    if not match or (not match.group(2) and not match.group(3)):
        return None
    stem, whole, fraction = match.group(1), match.group(2), match.group(3)
    return stem, float(f"{whole or 0}.{fraction or 0}")


def buffer_or_inverter(pins):
    if pins["sequential"] or len(pins["inputs"]) != 1 or len(pins["outputs"]) != 1:
        return False
    function = next(iter(pins["outputs"].values()))
    if function is None:
        return False
    table = truth_table(parse_function(function), pins["inputs"])
    return table in ({(False,): False, (True,): True}, {(False,): True, (True,): False})


def output_tables(pins):
    inputs = pins["inputs"]
    return tuple((pin, tuple(sorted(truth_table(parse_function(function), inputs).items())))
                 for pin, function in sorted(pins["outputs"].items()))


# the combinational families of every threshold voltage at the slow
# corner, whose cells and functions the other corners repeat
def alternatives(banned):
    flow_home = os.environ["FLOW_HOME"]
    cells = {}
    for flavour in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SIMPLE"):
            paths = glob.glob(os.path.join(flow_home, f"platforms/asap7/lib/NLDM/asap7sc7p5t_{family}_{flavour}_SS_*.lib*"))
            if len(paths) != 1:
                raise Failure(f"expected one {family} {flavour} Liberty file at SS, found {len(paths)}")
            cells.update(liberty_cells(paths[0]))
    combinational = {name: pins for name, pins in cells.items()
                     if not pins["sequential"] and pins["inputs"] and pins["outputs"]
                     and None not in pins["outputs"].values()}
    by_function = {}
    for name, pins in combinational.items():
        by_function.setdefault((tuple(sorted(pins["inputs"])), output_tables(pins)), []).append(name)
    inverters = []
    for name, pins in combinational.items():
        size = drive(re.sub(r"_ASAP7_75t_\w+$", SUFFIX, name))
        if name not in banned and size and buffer_or_inverter(pins) \
                and truth_table(parse_function(next(iter(pins["outputs"].values()))), pins["inputs"])[(False,)]:
            inverters.append((size[0] != "INV", size[1], name))
    lines = ["inverters " + " ".join(name for _, _, name in sorted(inverters))]
    for name in sorted(banned):
        pins = combinational.get(name)
        if pins is None:
            raise Failure(f"banned cell {name} is missing from the SLVT Liberty at SS")
        key = (tuple(sorted(pins["inputs"])), output_tables(pins))
        lines.append(" ".join(["single", name] + [other for other in sorted(by_function[key]) if other not in banned]))
        if len(pins["outputs"]) == 1:
            (pin, table), = key[1]
            complement = (key[0], ((pin, tuple((bits, not value) for bits, value in table)),))
            gates = sorted(other for other in by_function.get(complement, []) if other not in banned)
            lines.append(" ".join(["complement", name] + gates))
    return lines


def derive():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    paths = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM/*SL*")))
    if not paths:
        raise Failure("no SLVT Liberty in $FLOW_HOME/platforms/asap7/lib/NLDM")
    corners = {}
    cells = {}
    for path in paths:
        corner = re.search(r"_(SS|TT|FF)_", os.path.basename(path))
        if not corner:
            raise Failure(f"no corner in the name of {path}")
        for name, pins in liberty_cells(path).items():
            if not name.endswith(SUFFIX):
                continue
            corners.setdefault(corner.group(1), set()).add(name)
            if name in cells and cells[name] != pins:
                raise Failure(f"{name} has different pins or functions in {os.path.basename(path)}")
            cells[name] = pins
    if set(corners) != {"SS", "TT", "FF"}:
        raise Failure(f"SLVT Liberty found for corners {sorted(corners)} only")
    if len({frozenset(names) for names in corners.values()}) != 1:
        raise Failure("the SLVT corners list different cells")

    stems = {}
    for name, pins in cells.items():
        if buffer_or_inverter(pins):
            size = drive(name)
            if size is None:
                raise Failure(f"no drive in the name of buffer or inverter {name}")
            stems.setdefault(size[0], []).append((size[1], name))
    banned = {}
    for stem, sizes in stems.items():
        full = [value for value, _ in sizes if value >= 1]
        smallest = min(full) if full else None
        for value, name in sizes:
            if value < 1 or value == smallest:
                banned[name] = stem
    for name, pins in cells.items():
        if inverting_complex_gate(pins):
            banned[name] = "AOI, OAI"
    return paths, cells, stems, banned


# specification
def specified(path):
    text = open(need_file(path, "specification")).read()
    match = re.search(rf"^{re.escape(SECTION)}\n(-+)\n(.*?)(?=^\S[^\n]*\n-{{3,}}\n|\Z)", text, re.M | re.S)
    if not match:
        raise Failure(f"no section '{SECTION}' in {path}")
    section = match.group(2)
    table = re.search(r"^\.\. list-table:: Banned cells\n(.*?)(?=^\S|\Z)", section, re.M | re.S)
    if not table:
        raise Failure(f"no table 'Banned cells' in the section '{SECTION}' of {path}")
    rows = re.findall(r"^   \* - (.*)\n     - (.*(?:\n       .*)*)", table.group(1), re.M)
    if len(rows) < 2:
        raise Failure(f"the table 'Banned cells' in {path} has no rows")
    listed = {}
    for group, names in rows[1:]:
        for name in re.split(r"[,\s]+", names.replace("`", "").strip()):
            if not re.match(r"^[A-Z][A-Za-z0-9]*$", name):
                raise Failure(f"unparsed cell name {name!r} in the table 'Banned cells'")
            if name + SUFFIX in listed:
                raise Failure(f"{name} is listed twice in the table 'Banned cells'")
            listed[name + SUFFIX] = group.strip()
    return listed


def body():
    paths, cells, stems, banned = derive()
    check.note(f"{len(cells)} SLVT cells in {len(paths)} Liberty files, buffer and inverter stems "
               f"{', '.join(sorted(stems))}")
    if args.list:
        for group in sorted(set(banned.values())):
            names = sorted(name[:-len(SUFFIX)] for name, value in banned.items() if value == group)
            print(f"{group}: {', '.join(names)}")
        check.item(bool(banned), f"{len(banned)} banned cells derived")
        return
    listed = specified(args.spec)
    for name in sorted(banned):
        check.item(name in listed, f"{name[:-len(SUFFIX)]} ({banned[name]}) is banned by the rule "
                                   f"and {'listed' if name in listed else 'missing from the list'}")
    for name in sorted(set(listed) - set(banned)):
        reason = "is not an SLVT cell of the kit" if name not in cells else "is allowed by the rule"
        check.item(False, f"{name[:-len(SUFFIX)]} is listed but {reason}")
    check.note(f"{len(banned)} cells banned by the rule, {len(listed)} listed in {args.spec}")
    if args.write and not check.failed:
        os.makedirs(os.path.dirname(os.path.abspath(args.write)), exist_ok=True)
        with open(args.write, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(banned)))
    if args.alternatives and not check.failed:
        lines = alternatives(banned)
        os.makedirs(os.path.dirname(os.path.abspath(args.alternatives)), exist_ok=True)
        with open(args.alternatives, "w") as handle:
            handle.write("".join(f"{line}\n" for line in lines))
        check.note(f"{sum(len(line.split()) > 2 for line in lines if line.startswith('single'))} banned cells "
                   f"with an allowed cell of their function, "
                   f"{sum(len(line.split()) > 2 for line in lines if line.startswith('complement'))} with an allowed "
                   f"gate of the complement, in {args.alternatives}")


run(check, body)
