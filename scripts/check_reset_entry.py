#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
import traceback
from collections import deque
from functools import lru_cache

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")\s*(?:\((.*?)\))?\s*;", re.S)
INSTANCE = re.compile(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\]\s*)?(.*)", re.S)
ASSIGN = re.compile(r"\s*assign\s+(\S.*?)\s*=\s*(\S.*?)\s*", re.S)
BIT = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[(\d+)(?::(\d+))?\])?")
CONSTANT = re.compile(r"(\d*)'([bhdo])([0-9a-fA-F_]+)")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"]*);')
STATE_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")
ZERO, ONE = "1'b0", "1'b1"


class InputError(Exception):
    pass


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


# liberty

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")


def read_cell(text, start, bus_types, path, name):
    groups = []
    attributes = {}
    depth = 1
    for token in LIBERTY_TOKEN.finditer(text, start):
        group, argument, attribute, value = token.groups()
        if group:
            if depth == 1:
                groups.append({"group": group, "argument": argument.strip().strip('"')})
            depth += 1
        elif token.group(0) == "}":
            depth -= 1
            if depth == 0:
                break
        elif attribute and depth == 1:
            attributes[attribute] = value.strip().strip('"')
        elif attribute and depth == 2:
            groups[-1][attribute] = value.strip().strip('"')
    if depth:
        raise InputError(f"{path}: cell {name} is not closed")

    pins = {}
    for group in groups:
        if group["group"] == "pin":
            pins[group["argument"]] = {"direction": group.get("direction", ""), "function": group.get("function"),
                                       "bits": [group["argument"]]}
        elif group["group"] == "bus":
            kind = bus_types.get(group.get("bus_type"))
            if kind is None:
                raise InputError(f"{path}: bus {group['argument']} of {name} has no known type")
            first, last = kind
            step = -1 if first > last else 1
            bits = [f"{group['argument']}[{index}]" for index in range(first, last + step, step)]
            pins[group["argument"]] = {"direction": group.get("direction", ""), "function": None, "bits": bits}
    state = [group for group in groups if group["group"] in STATE_GROUPS]
    outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
    if "clock_gating_integrated_cell" in attributes or any(group["group"] == "statetable" for group in state):
        kind = "clock gate"
    elif any(group["group"].startswith("latch") for group in state):
        kind = "latch"
    elif state:
        kind = "flop"
    elif any(group["group"] == "memory" for group in groups) or attributes.get("is_macro_cell") == "true" \
            or any(pin["function"] is None for pin in outputs):
        kind = "macro"
    else:
        kind = "logic"

    asynchronous = set()
    for group in state:
        for point in ("clear", "preset"):
            asynchronous |= set(re.findall(r"\w+", group.get(point, ""))) & set(pins)
    cell = {"kind": kind, "pins": pins, "asynchronous": asynchronous}
    if kind == "logic":
        cell["inputs"] = [pin for pin, info in pins.items() if info["direction"] in ("input", "inout")]
        if len(cell["inputs"]) > 12:
            raise InputError(f"{path}: {name} has {len(cell['inputs'])} inputs, too many for a truth table")
        cell["tables"] = {pin: truth_table(info["function"], cell["inputs"], f"{path}: {name}/{pin}")
                          for pin, info in pins.items() if info["direction"] == "output"}
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        if not re.match(r"\s*library\s*\(", text):
            raise InputError(f"{path} holds no library")
        bus_types = {}
        for name, body in re.findall(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", text):
            values = dict(re.findall(r"(\w+)\s*:\s*([^;]*);", body))
            if "bit_from" in values and "bit_to" in values:
                bus_types[name] = (int(values["bit_from"]), int(values["bit_to"]))
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = read_cell(text, match.end(), bus_types, path, name)
    return cells


# functions as truth tables, one bit for each input combination

def parse_function(text, where):
    tokens = re.findall(r"\w+|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = peek()
        if token == "!":
            take()
            return ("not", unary())
        if token == "(":
            take()
            node = either()
            if take() != ")":
                raise InputError(f"{where}: unbalanced function {text}")
        elif token is not None and re.fullmatch(r"\w+", token):
            node = ("value", take())
        else:
            raise InputError(f"{where}: function {text} not understood")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&", "!", "(") or (peek() is not None and re.fullmatch(r"\w+", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise InputError(f"{where}: function {text} not understood")
    return tree


@lru_cache(maxsize=None)
def columns(count):
    size = 1 << count
    return tuple(sum(1 << row for row in range(size) if row >> index & 1) for index in range(count))


def truth_table(text, inputs, where):
    if text is None:
        raise InputError(f"{where}: output without a function")
    full = (1 << (1 << len(inputs))) - 1
    values = dict(zip(inputs, columns(len(inputs))))

    def value(node):
        if node[0] == "value":
            if node[1] in ("0", "1"):
                return full if node[1] == "1" else 0
            if node[1] not in values:
                raise InputError(f"{where}: function {text} names {node[1]}, which is no input")
            return values[node[1]]
        if node[0] == "not":
            return value(node[1]) ^ full
        left, right = value(node[1]), value(node[2])
        return left & right if node[0] == "and" else left | right if node[0] == "or" else left ^ right

    return value(parse_function(text, where))


# netlist

def bits_of(expression, widths, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise InputError(f"{where}: concatenation {expression[:60]} not understood")
        bits = []
        for part in expression[1:-1].split(","):
            bits += bits_of(part, widths, where)
        return bits
    constant = CONSTANT.fullmatch(expression)
    if constant:
        width = int(constant.group(1) or 32)
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2)]
        number = int(constant.group(3).replace("_", ""), base)
        return [ONE if number >> index & 1 else ZERO for index in reversed(range(width))]
    match = BIT.fullmatch(expression)
    if not match:
        raise InputError(f"{where}: connection {expression[:60]} not understood")
    name = plain(match.group(1))
    if match.group(2) is None:
        if name in widths:
            first, last = widths[name]
            step = -1 if first > last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]
    if match.group(3) is None:
        return [f"{name}[{match.group(2)}]"]
    first, last = int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


class Design:
    def __init__(self, path, library_paths, physical):
        with open(path, errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = MODULE.findall(text)
        if len(modules) != 1:
            raise InputError(f"{path} must hold one flat module, not {len(modules)}")
        header = MODULE.search(text)
        end = text.rfind("endmodule")
        if end < header.end():
            raise InputError(f"{path}: no endmodule")

        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.assigns = []
        self.physical = 0
        instances = []
        for statement in text[header.end():end].split(";"):
            if not statement.strip():
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                declared = DECLARATION.fullmatch(statement)
                if not declared:
                    raise InputError(f'{path}: cannot read "{statement.strip()[:80]}"')
                names = [plain(name) for name in declared.group(4).split(",") if name.strip()]
                for name in names:
                    if declared.group(2) is not None:
                        self.widths[name] = (int(declared.group(2)), int(declared.group(3)))
                    if keyword in ("input", "inout"):
                        self.inputs.add(name)
                    if keyword in ("output", "inout"):
                        self.outputs.add(name)
                continue
            if keyword == "assign":
                assign = ASSIGN.fullmatch(statement)
                if not assign:
                    raise InputError(f'{path}: cannot read "{statement.strip()[:80]}"')
                self.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = INSTANCE.fullmatch(statement)
            if not instance:
                raise InputError(f'{path}: cannot read "{statement.strip()[:80]}"')
            master, name, body = instance.group(1), plain(instance.group(2)), instance.group(3)
            connections = CONNECTION.findall(body)
            if CONNECTION.sub("", body).replace(",", "").strip():
                raise InputError(f"{path}: the pins of {name} are not understood")
            instances.append((master, name, connections))
        self.inputs = {bit for name in self.inputs for bit in bits_of(name, self.widths, path)}
        self.outputs = {bit for name in self.outputs for bit in bits_of(name, self.widths, path)}

        wanted = {master for master, name, connections in instances}
        self.library = read_liberty(library_paths, wanted)
        self.cells = {}
        self.loads = {}
        for master, name, connections in instances:
            if master not in self.library:
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in physical) and \
                        not any(net.strip() for pin, net in connections):
                    self.physical += 1
                    continue
                raise InputError(f"{path}: cell {master} of {name} is in no Liberty file")
            cell = self.library[master]
            pins = {}
            for pin, net in connections:
                if pin not in cell["pins"]:
                    raise InputError(f"{path}: {master} has no pin {pin} ({name})")
                bits = bits_of(net, self.widths, f"{path}: {name}/{pin}")
                if bits and len(bits) != len(cell["pins"][pin]["bits"]):
                    raise InputError(f"{path}: {name}/{pin} takes {len(cell['pins'][pin]['bits'])} bits, "
                                     f"{len(bits)} given")
                for bit, net_bit in zip(cell["pins"][pin]["bits"], bits):
                    pins[bit] = (net_bit, cell["pins"][pin]["direction"])
                    if cell["pins"][pin]["direction"] in ("input", "inout"):
                        self.loads.setdefault(net_bit, []).append((name, bit))
            self.cells[name] = (master, pins)
        for target, source in self.assigns:
            targets = bits_of(target, self.widths, path)
            sources = bits_of(source, self.widths, path)
            if len(targets) != len(sources):
                raise InputError(f"{path}: assign {target} = {source} has unlike widths")
            for target_bit, source_bit in zip(targets, sources):
                self.loads.setdefault(source_bit, []).append((None, target_bit))

    def pin_net(self, name, pin):
        return self.cells[name][1].get(pin, (None, None))[0]

    # rows of the truth table left open by the constant inputs
    def open_rows(self, name, constants):
        master, pins = self.cells[name]
        inputs = self.library[master]["inputs"]
        full = (1 << (1 << len(inputs))) - 1
        rows = full
        fixed = []
        for index, (pin, column) in enumerate(zip(inputs, columns(len(inputs)))):
            net = pins.get(pin, (None,))[0]
            if net in constants:
                rows &= column if constants[net] else column ^ full
                fixed.append(index)
        return rows, fixed


def propagate(design, ties):
    constants = {ZERO: 0, ONE: 1}
    constants.update(ties)
    queue = deque(constants)
    for name, (master, pins) in design.cells.items():
        if design.library[master]["kind"] == "logic" and not design.library[master]["inputs"]:
            queue.append(("cell", name))
    seen = set()
    while queue:
        item = queue.popleft()
        if isinstance(item, tuple):
            names = [item[1]]
        else:
            names = [name for name, pin in design.loads.get(item, []) if name is not None]
            for name, target in design.loads.get(item, []):
                if name is None and target not in constants:
                    constants[target] = constants[item]
                    queue.append(target)
        for name in names:
            master, pins = design.cells[name]
            cell = design.library[master]
            if cell["kind"] != "logic":
                continue
            rows, fixed = design.open_rows(name, constants)
            key = (name, tuple(fixed))
            if key in seen:
                continue
            seen.add(key)
            for pin, table in cell["tables"].items():
                net = pins.get(pin, (None,))[0]
                if net is None or net in constants:
                    continue
                if table & rows == 0:
                    constants[net] = 0
                elif table & rows == rows:
                    constants[net] = 1
                else:
                    continue
                queue.append(net)
    return constants


# outputs of a gate that still follow one input with the constant inputs applied
def following_outputs(design, name, pin, constants, cache):
    master, pins = design.cells[name]
    cell = design.library[master]
    rows, _ = design.open_rows(name, constants)
    key = (master, pin, rows)
    if key not in cache:
        index = cell["inputs"].index(pin)
        low = columns(len(cell["inputs"]))[index] ^ ((1 << (1 << len(cell["inputs"]))) - 1)
        cache[key] = [output for output, table in cell["tables"].items()
                      if (table ^ (table >> (1 << index))) & low & rows]
    return [pins[output][0] for output in cache[key] if output in pins and pins[output][0] not in constants]


# loads reached from a net through gates alone, each with the fewest gates on the way
def walk(design, start, constants):
    distance = {net: 0 for net in start}
    queue = deque(start)
    reached = {}
    cache = {}
    while queue:
        net = queue.popleft()
        gates = distance[net]
        if net in design.outputs:
            reached.setdefault(("", net), gates)
        for name, pin in design.loads.get(net, []):
            if name is None:
                if pin not in distance or distance[pin] > gates:
                    distance[pin] = gates
                    queue.appendleft(pin)
                continue
            if design.library[design.cells[name][0]]["kind"] != "logic":
                reached.setdefault((name, pin), gates)
                continue
            for output in following_outputs(design, name, pin, constants, cache):
                if output not in distance:
                    distance[output] = gates + 1
                    queue.append(output)
    return reached


def prefix(name):
    return name.rsplit(".", 1)[0] if "." in name else None


def describe(design, load):
    name, pin = load
    if not name:
        return f"port {pin}"
    cell = design.library[design.cells[name][0]]
    kind = cell["kind"]
    if pin in cell["asynchronous"]:
        kind += ", asynchronous"
    return f"{name}/{pin} ({kind})"


def check(design, ties):
    constants = propagate(design, {})
    functional = propagate(design, ties) if ties else constants

    # a clear or preset on a constant net is not in use
    cleared = []
    for name, (master, pins) in sorted(design.cells.items()):
        cell = design.library[master]
        used = sorted(pin for pin in cell["asynchronous"]
                      if pins.get(pin, (None,))[0] is not None and pins[pin][0] not in constants)
        if cell["kind"] in ("flop", "latch") and used:
            cleared.append((name, master, used))
    if not cleared:
        raise InputError("no flop with a clear or preset pin in use")

    rows = []
    failures = []
    reached_count = 0
    for name, master, used in cleared:
        start = [net for bit, (net, direction) in design.cells[name][1].items()
                 if direction == "output" and net is not None]
        reached = walk(design, start, constants)
        live = walk(design, [net for net in start if net not in functional], functional) if ties else reached
        failing = 0
        for load, gates in sorted(reached.items(), key=lambda item: (item[1], item[0])):
            target, pin = load
            # the D of a flop of the same synchronizer is the one load allowed
            if target:
                cell = design.library[design.cells[target][0]]
                if cell["kind"] == "flop" and pin == "D" and pin not in cell["asynchronous"] \
                        and prefix(target) is not None and prefix(target) == prefix(name):
                    continue
            failing += 1
            note = "" if load in live else ", test mode only"
            cells = "cell" if gates == 1 else "cells"
            failures.append(f"FAIL {name} reaches {describe(design, load)} through {gates} {cells}{note}")
        reached_count += len(reached)
        clears = " ".join(f"{pin}({design.pin_net(name, pin)})" for pin in used)
        rows.append((name, master, clears, len(reached), failing))
    return rows, failures, reached_count


def main():
    parser = argparse.ArgumentParser(description="loads reached through gates from the output of every flop "
                                                 "with a clear or preset in use")
    parser.add_argument("--netlist", required=True, help="flat netlist from synthesis or the router")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--report", required=True)
    parser.add_argument("--physical", action="append", default=[],
                        help="pattern of cells without pins and without a Liberty view (fill, taps)")
    parser.add_argument("--functional", action="append", default=[],
                        help="PORT=0 or PORT=1 outside test; a load that is reached only with these ports "
                             "free is marked test mode only")
    parser.add_argument("--shown", type=int, default=20, help="FAIL lines printed, all go to the report")
    args = parser.parse_args()

    try:
        ties = {}
        for tie in args.functional:
            port, _, value = tie.partition("=")
            if value not in ("0", "1"):
                raise InputError(f"--functional {tie}: PORT=0 or PORT=1 expected")
            ties[port] = int(value)
        design = Design(args.netlist, args.lib, args.physical)
        for port in ties:
            if port not in design.inputs:
                raise InputError(f"{args.netlist} has no input {port}")
        rows, failures, reached_count = check(design, ties)
    except (OSError, InputError) as error:
        print(f"reset entry: cannot check: {error}", file=sys.stderr)
        return 2

    width = max(len(row[0]) for row in rows)
    master_width = max(len(row[1]) for row in rows)
    clear_width = max(len(row[2]) for row in rows)
    summary = [f"reset entry of {args.netlist}", "",
               f"{'cleared flop':{width}s}  {'cell':{master_width}s}  {'clear and preset':{clear_width}s}  "
               f"{'loads':>6s} {'failing':>7s}"]
    for name, master, clears, loads, failing in rows:
        summary.append(f"{name:{width}s}  {master:{master_width}s}  {clears:{clear_width}s}  {loads:6d} {failing:7d}")
    test_only = sum(1 for line in failures if line.endswith("test mode only"))
    summary += ["",
                f"{'cleared flops':28s} {len(rows):7d}",
                f"{'loads reached':28s} {reached_count:7d}",
                f"{'failing loads':28s} {len(failures):7d}",
                f"{'failing in test mode only':28s} {test_only:7d}",
                f"{'cells without pins left out':28s} {design.physical:7d}"]
    verdict = (f"reset entry check {'failed' if failures else 'passed'}: {len(failures)} failing loads of "
               f"{reached_count} reached from {len(rows)} cleared flops")
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary + [""] + failures + [verdict]) + "\n")
    shown = failures[:args.shown]
    if len(failures) > len(shown):
        shown.append(f"... {len(failures) - len(shown)} more FAIL lines in {args.report}")
    print("\n".join(summary + [""] + shown + [verdict]))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("reset entry: cannot check, the check itself failed", file=sys.stderr)
        sys.exit(2)
