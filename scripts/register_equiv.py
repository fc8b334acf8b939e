#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import time
import traceback

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
LIBERTY_GROUP = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*\{|\}|"(?:[^"\\]|\\.)*"')
LIBERTY_ATTRIBUTE = re.compile(r'\{|\}|([A-Za-z_][A-Za-z0-9_]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*);')
INSTANCE = re.compile(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.S)
REGISTER_POINTS = ("next_state", "clocked_on", "clear", "preset")
TIE_CELL = re.compile(r"TIE(LO|HI)")
CONSTANT = re.compile(r"\d*'[bhdo][0-9a-fA-FxzXZ_]+")
NET_NAME = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?")


class NoAnswer(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " "


def spaced(net):
    return net + " " if net.startswith("\\") else net


def read_liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def groups(text, start, end):
    depth = 0
    opened = None
    position = start
    while True:
        match = LIBERTY_GROUP.search(text, position, end)
        if not match:
            return
        position = match.end()
        token = match.group(0)
        if token.startswith('"'):
            continue
        if token == "}":
            depth -= 1
            if depth == 0 and opened:
                yield opened[0], opened[1], opened[2], match.start()
                opened = None
            continue
        if depth == 0:
            opened = (match.group(1), match.group(2).strip().strip('"'), match.end())
        depth += 1


def attributes(text, start, end):
    values = {}
    depth = 0
    for match in LIBERTY_ATTRIBUTE.finditer(text, start, end):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif depth == 0:
            values[match.group(1)] = match.group(2).strip().strip('"')
    return values


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_liberty_text(path)
        if not re.match(r"\s*library\s*\(", text):
            raise NoAnswer(f"{path} holds no library")
        bus_widths = {}
        for match in re.finditer(r"\btype\s*\(", text):
            kind, name, start, end = next(groups(text, match.start(), len(text)))
            if "bit_width" in attributes(text, start, end):
                bus_widths[name] = int(attributes(text, start, end)["bit_width"])
        for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text):
            if match.group(1) not in wanted or match.group(1) in cells:
                continue
            kind, name, start, end = next(groups(text, match.start(), len(text)))
            cell = {"pins": {}, "ff": None, "other_state": False}
            for group, argument, group_start, group_end in groups(text, start, end):
                values = attributes(text, group_start, group_end)
                if group in ("pin", "bus"):
                    width = bus_widths.get(values.get("bus_type"), 1) if group == "bus" else 1
                    cell["pins"][argument] = {"direction": values.get("direction", ""), "width": width,
                                              "function": values.get("function")}
                elif group == "ff":
                    cell["ff"] = {"vars": [v.strip() for v in argument.split(",")], **values}
                elif group in ("latch", "statetable", "ff_bank", "latch_bank"):
                    cell["other_state"] = True
            cells[name] = cell
    return cells


# registers are compared by function, clock gates, latches and macros pin by pin
def cell_kind(cell):
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if cell["ff"] and not cell["other_state"]:
        return "register"
    if cell["other_state"] or any(pin["function"] is None for pin in outputs):
        return "box"
    return "logic"


def liberty_expression(text, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S", text)
    out = []
    previous = None
    for token in tokens:
        operand = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]", token) is not None
        if (operand or token in "!(") and previous in ("operand", ")"):
            out.append("&")
        if operand:
            if token in "01":
                out.append("1'b" + token)
            elif token in names:
                out.append("(" + names[token] + ")")
            else:
                raise NoAnswer(f'the function "{text}" names {token}, which is neither pin nor state')
            previous = "operand"
        elif token == "!":
            out.append("~")
            previous = "!"
        elif token == "'":
            out[-1] = "~" + out[-1]
            previous = "operand"
        elif token in "*&":
            out.append("&")
            previous = "op"
        elif token in "+|":
            out.append("|")
            previous = "op"
        elif token in "^()":
            out.append(token)
            previous = ")" if token == ")" else "op"
        else:
            raise NoAnswer(f'the function "{text}" holds the unknown sign {token}')
    return " ".join(out)


def read_netlist(path, top):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")", text)
    if modules != [top]:
        raise NoAnswer(f"{path} must hold the flat module {top} alone, not {' '.join(modules) or 'nothing'}")
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
    ports = [plain(port.strip()) for port in header.group(1).split(",") if port.strip()]
    return ports, text[header.end():text.rindex("endmodule")].split(";")


class Design:
    def __init__(self, path, top, library, ties, drops, drop_cells):
        self.path = path
        self.top = top
        self.ties = ties
        self.drops = drops
        self.ports, statements = read_netlist(path, top)
        self.declarations = []
        self.logic = []
        self.instances = {}
        self.cells = {}
        self.logic_cells = {}
        self.outputs = set()
        self.widths = {}
        self.dropped = 0
        for statement in statements:
            if not statement.strip():
                continue
            if statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "assign"):
                declared = DECLARATION.fullmatch(statement)
                if declared:
                    width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(2) else 1
                    for name in declared.group(4).split(","):
                        self.widths[plain(name.strip())] = width
                        if declared.group(1) == "output":
                            self.outputs.add(plain(name.strip()))
                self.declarations.append(statement)
                continue
            match = INSTANCE.fullmatch(statement)
            if not match:
                raise NoAnswer(f'{path}: cannot read "{statement.strip()[:80]}"')
            cell, name = match.group(1), plain(match.group(2))
            pins = dict((pin, spaced(net.strip())) for pin, net in CONNECTION.findall(match.group(3)))
            if cell not in library:
                if any(fnmatch.fnmatchcase(cell, pattern) for pattern in drop_cells) and not any(pins.values()):
                    self.dropped += 1
                    continue
                raise NoAnswer(f"{path}: the cell {cell} of {name} is in no library")
            self.cells[name] = (cell, pins)
            if cell_kind(library[cell]) == "logic":
                self.logic.append(statement)
                self.logic_cells[name] = (cell, pins)
            else:
                self.instances[name] = (cell, cell_kind(library[cell]), pins)
        for port in list(ties) + list(drops):
            if port not in self.ports:
                raise NoAnswer(f"{path} has no port {port}")


# an input left open becomes an input of the design, which the other netlist must leave open too
def open_input(name, pin, width, opened):
    if opened is not None:
        opened[name + "/" + pin + "/open"] = width
    return escaped(name + "/" + pin + "/open")


def pin_values(cell, pins, state=None, name="", opened=None):
    names = dict((pin, pins.get(pin) or (open_input(name, pin, 1, opened) if info["direction"] != "output"
                                         else "1'b0")) for pin, info in cell["pins"].items())
    if state:
        first, second = (cell["ff"]["vars"] + [None])[:2]
        names[first] = state
        if second:
            names[second] = "~" + state
    return names


def register_points(cell, pins, state, name="", opened=None):
    names = pin_values(cell, pins, state, name, opened)
    ff = cell["ff"]
    return dict((point, liberty_expression(ff[point], names) if ff.get(point) else "1'b0")
                for point in REGISTER_POINTS)


def storage(cell):
    ff = cell["ff"]
    return ff["vars"], ff.get("clear_preset_var1", ""), ff.get("clear_preset_var2", "")


def box_inputs(cell, pins, name, opened):
    return dict((pin, (info["width"], pins.get(pin) or open_input(name, pin, info["width"], opened)))
                for pin, info in cell["pins"].items() if info["direction"] in ("input", "inout"))


# each state element cut: its outputs become inputs of the design, its inputs compare points
def write_cut(design, library, extra_points, extra_inputs, clones, path, inverted=()):
    state_inputs = dict(extra_inputs)
    points = dict(extra_points)
    assigns = []
    for name, (cell_name, kind, pins) in design.instances.items():
        cell = library[cell_name]
        source = clones.get(name, name)
        if kind == "register":
            state = escaped(source + "/state")
            if source == name:
                state_inputs[source + "/state"] = 1
            if name in inverted:
                state = "(~" + state + ")"
            names = pin_values(cell, pins, state, name, state_inputs)
            for pin, info in cell["pins"].items():
                if info["direction"] == "output" and pins.get(pin):
                    assigns.append((pins[pin], liberty_expression(info["function"], names)))
            register = register_points(cell, pins, state, name, state_inputs)
            if name in inverted:
                register = {"next_state": "~(" + register["next_state"] + ")", "clocked_on": register["clocked_on"],
                            "clear": register["preset"], "preset": register["clear"]}
            for point, expression in register.items():
                points[name + "/" + point] = (1, expression)
        else:
            for pin, info in cell["pins"].items():
                if info["direction"] == "output" and pins.get(pin):
                    if source == name:
                        state_inputs[source + "/" + pin] = info["width"]
                    assigns.append((pins[pin], escaped(source + "/" + pin)))
            for pin, value in box_inputs(cell, pins, name, state_inputs).items():
                points[name + "/" + pin] = value

    kept_ports = [port for port in design.ports if port not in design.drops and port not in design.ties]
    with open(path, "w") as out:
        out.write("module %s (\n  " % design.top)
        out.write(",\n  ".join(escaped(port) for port in kept_ports + list(state_inputs) + list(points)))
        out.write("\n);\n")
        for statement in design.declarations:
            declared = re.fullmatch(r"\s*(input|output)\s*(\[\d+:\d+\])?\s*(" + IDENTIFIER + r")\s*", statement)
            port = plain(declared.group(3)) if declared else None
            if port in design.ties or port in design.drops:
                out.write(" wire %s %s;\n" % (declared.group(2) or "", escaped(port)))
                if port in design.ties:
                    out.write(" assign %s = {%d{1'b%s}};\n" % (escaped(port), design.widths.get(port, 1),
                                                               design.ties[port]))
                continue
            out.write(statement.rstrip() + ";\n")
        for name, width in state_inputs.items():
            out.write(" input %s%s;\n" % ("[%d:0] " % (width - 1) if width > 1 else "", escaped(name)))
        for name, (width, expression) in points.items():
            out.write(" output %s%s;\n" % ("[%d:0] " % (width - 1) if width > 1 else "", escaped(name)))
            out.write(" assign %s = %s;\n" % (escaped(name), expression))
        for net, expression in assigns:
            out.write(" assign %s = %s;\n" % (net, expression))
        for statement in design.logic:
            out.write(statement.rstrip() + ";\n")
        out.write("endmodule\n")
    return set(state_inputs), set(points)


def write_cell_models(library, used, path):
    with open(path, "w") as out:
        for name in sorted(used & set(library)):
            cell = library[name]
            if cell_kind(cell) != "logic":
                continue
            pins = cell["pins"]
            out.write("module %s (%s);\n" % (name, ", ".join(pins)))
            for pin, info in pins.items():
                out.write("  %s %s;\n" % ("output" if info["direction"] == "output" else "input", pin))
            for pin, info in pins.items():
                if info["direction"] == "output":
                    expression = liberty_expression(info["function"], dict((p, p) for p in pins))
                    out.write("  assign %s = %s;\n" % (pin, expression))
            out.write("endmodule\n")


def net_names(expression):
    return [plain(name) for name in NET_NAME.findall(CONSTANT.sub(" ", expression))]


# a spare register has its clock on a tie net and outputs that nothing reads;
# one put to use must be clocked, so a tied clock with loads is refused
def tied_registers(design, library):
    ties = set()
    readers = set()
    for name, (cell, pins) in design.cells.items():
        for pin, net in pins.items():
            if TIE_CELL.match(cell):
                ties.update(net_names(net))
            elif library[cell]["pins"].get(pin, {}).get("direction") != "output":
                readers.update(net_names(net))
    for statement in design.declarations:
        if statement.split(None, 1)[0] == "assign":
            readers.update(net_names(statement.split("=", 1)[1]))
    readers.update(design.outputs)

    spares = []
    misused = []
    for name, (cell, kind, pins) in design.instances.items():
        if kind != "register":
            continue
        clocks = [pin for pin in net_names(library[cell]["ff"].get("clocked_on", "")) if pin in pins]
        if not clocks or not all(CONSTANT.fullmatch(pins[pin].strip()) or set(net_names(pins[pin])) <= ties
                                 for pin in clocks):
            continue
        outputs = [net for pin, net in pins.items()
                   if library[cell]["pins"].get(pin, {}).get("direction") == "output" and net.strip()]
        if any(net in readers or net.split("[")[0] in readers for net in net_names(" ".join(outputs))):
            misused.append(name)
        else:
            spares.append(name)
    return spares, misused


def pair(reference, netlist, library, clone_suffix):
    clones = {}
    faults = []
    suffix = re.compile("(.*)" + clone_suffix)
    for name, (cell, kind, pins) in netlist.instances.items():
        if name in reference.instances:
            if reference.instances[name][1] != kind:
                faults.append(f"{name} is a {kind} in the netlist only")
            continue
        match = suffix.fullmatch(name)
        source = match.group(1) if match else None
        if source in reference.instances and source in netlist.instances and netlist.instances[source][1] == kind:
            clones[name] = source
        else:
            faults.append(f"{name} ({cell}) of the netlist has no partner")
    for name, (cell, kind, pins) in reference.instances.items():
        if name not in netlist.instances:
            faults.append(f"{name} ({cell}) of the reference has no partner")
    for name, (cell, kind, pins) in netlist.instances.items():
        partner = reference.instances.get(clones.get(name, name))
        if partner and kind == "register" and storage(library[cell]) != storage(library[partner[0]]):
            faults.append(f"{name}: {cell} and {partner[0]} store their state unlike")
    if faults:
        for fault in faults[:20]:
            print("equivalence: " + fault)
        raise NoAnswer(f"{len(faults)} registers, clock gates or macros are not paired")
    return clones


def read_register_map(path):
    pairs = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NoAnswer(f"the register map cannot be read: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            raise NoAnswer(f"{path}:{number}: line not understood: {line.strip()}")
        pairs.append((plain(fields[0]), plain(fields[1])))
    if not pairs:
        raise NoAnswer(f"{path} pairs no register")
    for index in (0, 1):
        names = [pair[index] for pair in pairs]
        twice = sorted({name for name in names if names.count(name) > 1})
        if twice:
            raise NoAnswer(f"{path} names {twice[0]} twice")
    return pairs


# a taken spare flop takes the name of the register that it implements; the
# synthesized name carries the kind of flop after a $, so the base name is matched
def apply_register_map(pairs, reference, netlist):
    by_base = {}
    for name, (cell, kind, pins) in reference.instances.items():
        if kind == "register":
            by_base.setdefault(name.split("$", 1)[0], []).append(name)
    mapped = {}
    for instance, register in pairs:
        if netlist.instances.get(instance, (None, None))[1] != "register":
            raise NoAnswer(f"the map names {instance}, which is no clocked register of the netlist")
        found = by_base.get(register, [])
        if len(found) != 1:
            raise NoAnswer(f"the map names {register}, which is {len(found)} registers of the reference")
        if found[0] in netlist.instances:
            raise NoAnswer(f"the map names {register} for {instance}, but the netlist holds {found[0]} itself")
        mapped[found[0]] = instance
    for target, instance in mapped.items():
        netlist.instances[target] = netlist.instances.pop(instance)
    return mapped


# a change of the rtl can make synthesis name the kind of a register (after
# the $) differently, so a register without a partner of its full name is
# paired by its base name where that base is unique on both sides
def pair_by_base(reference, netlist, clone_suffix):
    clone = re.compile("(.*)(" + clone_suffix + ")")

    def bases(instances):
        found = {}
        for name, (cell, kind, pins) in instances.items():
            if kind == "register" and "$" in name and not clone.fullmatch(name):
                found.setdefault(name.split("$", 1)[0], []).append(name)
        return found

    reference_bases = bases(reference.instances)
    renamed = {}
    for base, names in bases(netlist.instances).items():
        partners = reference_bases.get(base, [])
        if len(names) != 1 or len(partners) != 1 or names[0] in reference.instances:
            continue
        if partners[0] in netlist.instances:
            continue
        renamed[names[0]] = partners[0]
    for name in list(netlist.instances):
        match = clone.fullmatch(name)
        if match and match.group(1) in renamed:
            netlist.instances[renamed[match.group(1)] + match.group(2)] = netlist.instances.pop(name)
    for old, new in renamed.items():
        netlist.instances[new] = netlist.instances.pop(old)
    return renamed


def net_key(net):
    return plain(net.strip())


def compile_function(text, pins):
    names = dict((pin, "v[%d]" % index) for index, pin in enumerate(pins))
    expression = liberty_expression(text, names).replace("1'b0", "0").replace("1'b1", "mask")
    return eval("lambda v, mask: " + expression)


# bit-parallel evaluation of a netlist on random words, from the cut inputs of
# the equivalence model (ports, register states and box outputs)
class Simulator:
    WIDTH = 1024

    def __init__(self, design, library, clones, words):
        self.library = library
        self.clones = clones
        self.words = words
        self.mask = (1 << self.WIDTH) - 1
        self.functions = {}
        self.driver = {}
        for name, (cell, pins) in design.logic_cells.items():
            for pin, info in library[cell]["pins"].items():
                if info["direction"] == "output" and pins.get(pin):
                    self.driver[net_key(pins[pin])] = ("logic", name, cell, pin, pins)
        for name, (cell, kind, pins) in design.instances.items():
            for pin, info in library[cell]["pins"].items():
                if info["direction"] == "output" and pins.get(pin):
                    self.driver[net_key(pins[pin])] = (kind, name, cell, pin, pins)
        for statement in design.declarations:
            simple = re.fullmatch(r"\s*assign\s+(" + NET_NAME.pattern + r")\s*=\s*(" + NET_NAME.pattern + r"|"
                                  + CONSTANT.pattern + r")\s*", statement)
            if simple:
                self.driver[net_key(simple.group(1))] = ("assign", simple.group(2))
        self.ties = dict((port, self.mask if value == "1" else 0) for port, value in design.ties.items())

    def function(self, cell, pin, kind):
        key = (cell, pin, kind)
        if key not in self.functions:
            info = self.library[cell]
            pins = list(info["pins"])
            if kind == "next_state":
                text = info["ff"]["next_state"]
            else:
                text = info["pins"][pin]["function"]
            variables = pins + (info["ff"]["vars"] if info["ff"] else [])
            self.functions[key] = (compile_function(text, variables), pins)
        return self.functions[key]

    def word(self, key):
        if key not in self.words:
            self.words[key] = random.Random(key).getrandbits(self.WIDTH)
        return self.words[key]

    def state(self, name, inverted):
        value = self.word(self.clones.get(name, name) + "/state")
        return value ^ self.mask if name in inverted else value

    def inputs(self, entry):
        if entry[0] == "assign":
            return [net_key(entry[1])] if not CONSTANT.fullmatch(entry[1].strip()) else []
        kind, name, cell, pin, pins = entry
        if kind != "logic":
            return []
        return [net_key(pins[other]) for other, info in self.library[cell]["pins"].items()
                if info["direction"] != "output" and pins.get(other)]

    def constant(self, net):
        match = re.fullmatch(r"\d*'b([01])", net)
        return None if not match else (self.mask if match.group(1) == "1" else 0)

    def compute(self, net, memo, inverted):
        if self.constant(net) is not None:
            return self.constant(net)
        if net.split("[")[0] in self.ties:
            return self.ties[net.split("[")[0]]
        entry = self.driver.get(net)
        if entry is None:
            return self.word("net " + net)
        if entry[0] == "assign":
            source = entry[1].strip()
            return self.constant(source) if self.constant(source) is not None else memo[net_key(source)]
        kind, name, cell, pin, pins = entry
        if kind == "box":
            return self.word(self.clones.get(name, name) + "/" + pin)
        function, order = self.function(cell, pin, "output")
        values = []
        for other in order:
            if kind != "logic" or self.library[cell]["pins"][other]["direction"] == "output":
                values.append(0)
            elif pins.get(other):
                values.append(memo[net_key(pins[other])])
            else:
                values.append(self.word(name + "/" + other + "/open"))
        if kind == "register":
            state = self.state(name, inverted)
            values += [state, state ^ self.mask]
        return function(values, self.mask) & self.mask

    def value(self, net, memo, inverted):
        stack = [net]
        visiting = set()
        while stack:
            here = stack[-1]
            if here in memo:
                stack.pop()
                continue
            entry = self.driver.get(here)
            waiting = [other for other in (self.inputs(entry) if entry else []) if other not in memo]
            if waiting and here not in visiting:
                visiting.add(here)
                stack.extend(other for other in waiting if other not in visiting)
                continue
            memo[here] = self.word("loop " + here) if waiting else self.compute(here, memo, inverted)
            stack.pop()
        return memo[net]

    def next_state(self, name, instances, memo, inverted):
        cell, kind, pins = instances[name]
        function, order = self.function(cell, None, "next_state")
        values = []
        for pin in order:
            if self.library[cell]["pins"][pin]["direction"] == "output":
                values.append(0)
            elif pins.get(pin):
                values.append(self.value(net_key(pins[pin]), memo, inverted))
            else:
                values.append(self.word(name + "/" + pin + "/open"))
        state = self.state(name, inverted)
        value = function(values + [state, state ^ self.mask], self.mask) & self.mask
        return value ^ self.mask if name in inverted else value

    # registers whose state reaches the pins of a register through logic
    def support(self, name, instances):
        cell, kind, pins = instances[name]
        found = set()
        nets = [net_key(net) for pin, net in pins.items()
                if self.library[cell]["pins"].get(pin, {}).get("direction") != "output" and net.strip()]
        seen = set(nets)
        while nets:
            entry = self.driver.get(nets.pop())
            if entry is None:
                continue
            if entry[0] == "register":
                found.add(entry[1])
            for other in self.inputs(entry):
                if other not in seen:
                    seen.add(other)
                    nets.append(other)
        return found


# a taken flop can store the complement of its register: each mapped flop takes
# the polarity under which its next state agrees with the reference on random
# words. A wrong choice can only make the proof that follows fail.
def mapped_polarity(reference, netlist, library, clones, mapped):
    words = {}
    reference_model = Simulator(reference, library, clones, words)
    netlist_model = Simulator(netlist, library, clones, words)
    names = sorted(mapped)
    choices = {}
    for name in names:
        wanted = reference_model.next_state(name, reference.instances, {}, ())
        related = sorted((netlist_model.support(name, netlist.instances) & set(names)) | {name})
        if len(related) > 10:
            print(f"equivalence: {mapped[name]} reads {len(related)} mapped flops, its polarity is left to the proof")
            continue
        fits = []
        for bits in range(1 << len(related)):
            inverted = {other for index, other in enumerate(related) if bits >> index & 1}
            if netlist_model.next_state(name, netlist.instances, {}, inverted) == wanted:
                fits.append(frozenset(inverted))
        if fits:
            choices[name] = (related, fits)
        else:
            print(f"equivalence: no polarity of {mapped[name]} lets its next state agree with {name}")

    chosen = {}

    def settle(position):
        if position == len(names):
            return True
        for value in (False, True):
            chosen[names[position]] = value
            if all(any(all((other in fit) == chosen[other] for other in related if other in chosen) for fit in fits)
                   for related, fits in choices.values()):
                if settle(position + 1):
                    return True
        del chosen[names[position]]
        return False

    if not settle(0):
        print("equivalence: no polarity of the mapped flops lets their next states agree together")
        return set()
    return {name for name, value in chosen.items() if value}


def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            raise NoAnswer(f"{command[0]} ran out of time ({limit} s), see {log}")
        except FileNotFoundError:
            raise NoAnswer(f"{command[0]} not found")


def main():
    parser = argparse.ArgumentParser(description="equivalence of two flat netlists with registers paired by name")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tie", action="append", default=[], help="PORT=0 or PORT=1 in both designs")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[], help="pattern of cells without pins")
    parser.add_argument("--clone-suffix", default=r"_clone[0-9]+")
    parser.add_argument("--time-limit", type=int, default=1200)
    parser.add_argument("--partition", action="store_true")
    parser.add_argument("--register-map", help="taken spare flops of the netlist and the register that each "
                                               "implements, one pair a line")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    ties = dict(tie.split("=", 1) for tie in args.tie)
    if any(value not in ("0", "1") for value in ties.values()):
        raise NoAnswer("a tie is PORT=0 or PORT=1")

    used = set()
    for path in (args.reference, args.netlist):
        with open(path, errors="replace") as handle:
            used |= set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", handle.read(), re.M))
    library = read_liberty(args.lib, used)
    reference = Design(args.reference, args.top, library, ties, args.drop_output, args.drop_cells)
    netlist = Design(args.netlist, args.top, library, ties, args.drop_output, args.drop_cells)
    spares, misused = tied_registers(netlist, library)
    for name in spares:
        del netlist.instances[name]
    if spares:
        print(f"equivalence: {len(spares)} spare registers with a tied clock and no reader left out")
    if misused:
        for name in sorted(misused)[:20]:
            print(f"equivalence: {name} has a tied clock and its output is read")
        print(f"equivalence: FAIL, {len(misused)} registers with a tied clock drive logic")
        return 1
    mapped = apply_register_map(read_register_map(args.register_map), reference, netlist) if args.register_map else {}
    renamed = pair_by_base(reference, netlist, args.clone_suffix)
    if renamed:
        print(f"equivalence: {len(renamed)} registers paired by their base name, the kind that synthesis "
              f"names after the $ being another")
    clones = pair(reference, netlist, library, args.clone_suffix)
    inverted = mapped_polarity(reference, netlist, library, clones, mapped) if mapped else set()
    if mapped:
        print(f"equivalence: {len(mapped)} taken flops paired by the map, {len(inverted)} of them store the "
              f"complement of their register")
        for name in sorted(mapped):
            print(f"equivalence:   {mapped[name]} as {name}{', complement' if name in inverted else ''}")

    # a clone must load what its source loads in the reference
    clone_points = {}
    clone_inputs = {}
    for name, source in clones.items():
        cell, kind, pins = reference.instances[source]
        if kind == "register":
            state = escaped(source + "/state")
            for point, expression in register_points(library[cell], pins, state, source, clone_inputs).items():
                clone_points[name + "/" + point] = (1, expression)
        else:
            for pin, value in box_inputs(library[cell], pins, source, clone_inputs).items():
                clone_points[name + "/" + pin] = value

    write_cell_models(library, used, os.path.join(args.work, "cells.v"))
    shapes = {
        "reference": write_cut(reference, library, clone_points, clone_inputs, clones,
                               os.path.join(args.work, "reference.cut.v")),
        "netlist": write_cut(netlist, library, {}, {}, clones, os.path.join(args.work, "netlist.cut.v"), inverted),
    }
    if shapes["reference"] != shapes["netlist"]:
        for role, other in (("reference", "netlist"), ("netlist", "reference")):
            only = (shapes[role][0] - shapes[other][0]) | (shapes[role][1] - shapes[other][1])
            for name in sorted(only)[:10]:
                print(f"equivalence: {name} is in the {role} only")
        raise NoAnswer("the two designs have unlike inputs or compare points")
    registers = sum(1 for item in reference.instances.values() if item[1] == "register")
    boxes = len(reference.instances) - registers
    print(f"equivalence: {registers} registers and {boxes} clock gates and macros paired by name, "
          f"{len(clones)} clones read their source, {reference.dropped} and {netlist.dropped} cells "
          f"without pins left out")

    for role in ("reference", "netlist"):
        script = os.path.join(args.work, role + ".ys")
        with open(script, "w") as out:
            out.write(f"read_verilog {args.work}/cells.v\n")
            out.write(f"read_verilog {args.work}/{role}.cut.v\n")
            out.write(f"hierarchy -check -top {args.top}\n")
            out.write("flatten\nopt_clean\ncheck -assert\ntechmap\nopt -fast\naigmap\nopt_clean\n")
            out.write(f"write_aiger -symbols {args.work}/{role}.aig\n")
        remaining = max(60, args.time_limit - int(time.time() - start))
        if run(["yosys", "-q", script], os.path.join(args.work, role + ".log"), remaining) != 0:
            raise NoAnswer(f"the model of the {role} failed, see {args.work}/{role}.log")

    remaining = max(60, args.time_limit - int(time.time() - start))
    log = os.path.join(args.work, "cec.log")
    # outputs that the whole run leaves open are proved one part at a time
    partition = "-p " if args.partition else ""
    run(["yosys-abc", "-c", f"cec {partition}-T {remaining} {args.work}/reference.aig {args.work}/netlist.aig"],
        log, remaining + 60)
    with open(log) as handle:
        result = handle.read()
    shown = [line for line in result.splitlines() if line.startswith(("Networks are", "Verification failed", "Output "))]
    for line in shown[:6]:
        print(line[:300])
    if re.search(r"^Networks are equivalent", result, re.M):
        print(f"equivalence: PASS in {int(time.time() - start)} s")
        return 0
    if "NOT EQUIVALENT" in result:
        print(f"equivalence: FAIL, the netlists differ ({log})")
        return 1
    raise NoAnswer(f"the check gave no verdict, see {log}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NoAnswer as reason:
        print(f"equivalence: NO ANSWER, {reason}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("equivalence: NO ANSWER, the check itself failed")
        sys.exit(2)
