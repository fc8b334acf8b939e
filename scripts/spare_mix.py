#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

MASTER = re.compile(r"^(?P<cell>\w+?)_ASAP7_75t_(?P<vt>L|R|SL)$")
DRIVE = re.compile(r"^(?P<function>.+?)x(?P<whole>\d*)(?:p(?P<part>\d+))?[A-Za-z]*$")
BUFFER_FUNCTIONS = re.compile(r"^(BUF|INV|CKINVDC|HB\d)$")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SCAN_PINS = ("SI", "SE")
UNITS = (
    ("event control", re.compile(r"^u_event_ctl\.")),
    ("AXI slave and CSR", re.compile(r"^u_(csr|axi_slave)\.")),
    ("link units", re.compile(r"^g_link\[\d+\]\.u_link_in\.")),
    ("readout", re.compile(r"^u_readout\.")),
)
KINDS = ("register", "gate", "buffer")
KIND_NAMES = {"register": "registers", "gate": "gates", "buffer": "buffers and inverters"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class InputError(Exception):
    pass


class Cell:
    def __init__(self, master):
        self.master = master
        found = MASTER.match(master)
        self.vt = THRESHOLDS[found.group("vt")] if found else None
        base = found.group("cell") if found else master
        drive = DRIVE.match(base)
        if drive and (drive.group("whole") or drive.group("part")):
            self.function = drive.group("function")
            self.drive = float(f"{drive.group('whole') or 0}.{drive.group('part') or 0}")
        else:
            self.function = base
            self.drive = None


def open_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}") from None


# class and pins of every cell: direction and use by pin name, buses by their base name
def read_lef(paths):
    cells = {}
    for path in paths:
        text = open_text(path, "LEF")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            cell_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                entry = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
                pins[pin] = entry
                pins.setdefault(re.sub(r"\[\d+\]$", "", pin), entry)
            cells[name] = {"class": cell_class.group(1) if cell_class else "CORE", "pins": pins}
        if not cells:
            raise InputError(f"LEF {path}: no cells")
    return cells


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.buses = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.read(open_text(path, "netlist"))

    def fail(self, message):
        raise InputError(f"netlist {self.path}: {message}")

    def read(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        if not self.tokens or self.tokens[0] != "module":
            self.fail("does not begin with a module")
        if self.tokens[-1] != "endmodule":
            self.fail("does not end with endmodule; the file may be cut short")
        self.position = 0
        modules = 0
        while self.position < len(self.tokens):
            word = self.next()
            if word == "module":
                modules += 1
                if modules > 1:
                    self.fail("more than one module; a flat netlist is expected")
                self.skip_to(";")
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != len(source):
                    self.fail(f"assign of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    self.aliases[left] = right
            else:
                self.instance(word)
        if not self.instances:
            self.fail("no cell instances")
        del self.tokens

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            self.fail(f"'{token}' expected, '{found}' found near token {self.position}")

    def skip_to(self, token):
        while self.next() != token:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        high = self.next()
        self.expect(":")
        low = self.next()
        self.expect("]")
        if not (high.isdigit() and low.isdigit()):
            self.fail(f"range [{high}:{low}] is not numeric")
        return int(high), int(low)

    def declaration(self, word):
        bits = self.range()
        while True:
            name = net_name(self.next())
            if bits:
                self.buses[name] = bits
            if word in ("input", "output", "inout"):
                self.ports[name] = word
            separator = self.next()
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"declaration of {name} ends in '{separator}'")

    # one net name for each bit, most significant first; constants become None
    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f"'{separator}' inside a concatenation")
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            width = int(token.split("'")[0])
            return [None] * width
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            self.fail(f"'{token}' is not a net")
        name = net_name(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.next()
            index = self.next()
            self.expect("]")
            return [f"{name}[{index}]"]
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def instance(self, master):
        if master not in self.lef:
            self.fail(f"cell {master} has no LEF view")
        name = net_name(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.next() != ".":
                self.fail(f"instance {name}: connections by name are expected")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        for pin in pins:
            if pin not in self.lef[master]["pins"]:
                self.fail(f"instance {name}: {master} has no pin {pin}")
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                self.fail(f"assign loop at {net}")
        return net


class Design:
    def __init__(self, netlist, lef):
        self.netlist = netlist
        self.lef = lef
        self.cells = {}
        self.drivers = {}
        self.inputs = {}
        self.clock_pins = {}
        for name, (master, pins) in netlist.instances.items():
            view = lef[master]
            self.cells[name] = Cell(master)
            self.inputs[name] = {}
            self.clock_pins[name] = []
            for pin, nets in pins.items():
                direction, use = view["pins"][pin]
                nets = [net for net in nets if net is not None]
                if direction == "OUTPUT":
                    for net in nets:
                        self.drivers[netlist.resolve(net)] = name
                elif direction == "INPUT":
                    self.inputs[name][pin] = nets
                    # the register files mark their clock pins as signal pins
                    if use == "CLOCK" or (view["class"] == "BLOCK" and pin.endswith("clk")):
                        self.clock_pins[name].append(pin)
        self.clock_tree = self.trace_clock_tree()

    def is_sequential(self, name):
        return bool(self.clock_pins[name])

    def is_block(self, name):
        return self.lef[self.cells[name].master]["class"] == "BLOCK"

    def is_tie(self, name):
        return self.cells[name].function in ("TIEHI", "TIELO")

    def is_gate_clock(self, name):
        return self.cells[name].function.startswith("ICG")

    def driver(self, net):
        return self.drivers.get(self.netlist.resolve(net))

    # every cell between a clock pin and the clock port; a clock gate is passed at its clock input
    def trace_clock_tree(self):
        tree = set()
        stack = []
        for name, pins in self.clock_pins.items():
            for pin in pins:
                stack += self.inputs[name][pin]
        while stack:
            source = self.driver(stack.pop())
            if source is None or source in tree or self.is_tie(source):
                continue
            if self.is_gate_clock(source):
                tree.add(source)
                for pin in self.clock_pins[source]:
                    stack += self.inputs[source][pin]
            elif not self.is_sequential(source) and not self.is_block(source):
                tree.add(source)
                for nets in self.inputs[source].values():
                    stack += nets
        return tree

    def kind(self, name):
        if self.is_sequential(name):
            return "register"
        if BUFFER_FUNCTIONS.match(self.cells[name].function):
            return "buffer"
        return "gate"

    # the unit's registers and clock gates, and the logic back to registers and ports
    def unit_logic(self, pattern):
        registers = [name for name in self.cells if pattern.match(name) and self.is_sequential(name)]
        counted = {name for name in registers if not self.is_gate_clock(name)}
        stack = []
        for name in registers:
            for pin, nets in self.inputs[name].items():
                if pin not in self.clock_pins[name] and pin not in SCAN_PINS:
                    stack += nets
        while stack:
            source = self.driver(stack.pop())
            if source is None or source in counted:
                continue
            if (self.is_sequential(source) or self.is_block(source) or self.is_tie(source)
                    or source in self.clock_tree):
                continue
            counted.add(source)
            for nets in self.inputs[source].values():
                stack += nets
        return counted


def read_changes(path, change_prefix, lef):
    change = Counter()
    repair = Counter()
    summary = None
    listed = Counter()
    for number, line in enumerate(open_text(path, "change record").splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "summary":
            if len(fields) % 2 != 1:
                raise InputError(f"change record {path}: line {number}: summary is not in name and value pairs")
            try:
                summary = {key: int(value) for key, value in zip(fields[1::2], fields[2::2])}
            except ValueError:
                raise InputError(f"change record {path}: line {number}: summary value is not a number") from None
            continue
        if fields[0] not in ("added", "removed", "resized", "moved") or len(fields) < 3:
            raise InputError(f"change record {path}: line {number}: unreadable: {line.strip()}")
        if fields[0] == "moved":
            listed["moved"] += 1
            continue
        master = fields[-1]
        if master.startswith("FILLER"):
            continue
        listed[fields[0]] += 1
        if fields[0] != "added":
            continue
        if master not in lef:
            raise InputError(f"change record {path}: line {number}: cell {master} has no LEF view")
        name = fields[1].lstrip("\\")
        sequential = any(use == "CLOCK" for direction, use in lef[master]["pins"].values())
        if name.startswith(change_prefix) or sequential:
            change[master] += 1
        else:
            repair[master] += 1
    if summary is None:
        raise InputError(f"change record {path}: no summary line")
    for key in ("added", "removed", "resized", "moved"):
        if key not in summary:
            raise InputError(f"change record {path}: the summary has no '{key}'")
        if summary[key] != listed[key]:
            raise InputError(f"change record {path}: {listed[key]} cells listed as {key}, the summary says {summary[key]}")
    return change, repair, summary


def read_mix(path, lef):
    mix = []
    for number, line in enumerate(open_text(path, "spare mix").splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[1].isdigit() or fields[2] not in ("every", "late") \
                or fields[3] not in ("low", "high", "-"):
            raise InputError(f"spare mix {path}: line {number}: unreadable: {line}")
        if fields[0] not in lef:
            raise InputError(f"spare mix {path}: line {number}: cell {fields[0]} has no LEF view")
        mix.append((fields[0], int(fields[1]), fields[2], fields[3]))
    if not mix:
        raise InputError(f"spare mix {path}: no cells")
    return mix


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "n/a"


def drive_name(drive):
    return "x1 or less" if drive is None or drive < 2 else "x2 or more"


def by_function(masters):
    functions = Counter()
    thresholds = Counter()
    for master, count in masters.items():
        functions[Cell(master).function] += count
        thresholds[Cell(master).vt] += count
    return functions, thresholds


def listing(counter):
    return ", ".join(f"{key} {value}" for key, value in sorted(counter.items(), key=lambda item: (-item[1], item[0])))


def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def rst_section(title, text, header, rows):
    return [title, "-" * len(title), "", text, "", rst_table(header, rows), ""]


class Logic:
    def __init__(self, design):
        self.design = design
        self.groups = {unit: design.unit_logic(pattern) for unit, pattern in UNITS}
        union = set().union(*self.groups.values())
        self.shared = sum(len(cells) for cells in self.groups.values()) - len(union)
        self.groups["total"] = union
        self.functions = {group: Counter() for group in self.groups}
        self.kinds = {}
        for group, cells in self.groups.items():
            for name in cells:
                function = design.cells[name].function
                self.kinds[function] = design.kind(name)
                self.functions[group][function] += 1

    def members(self, group, kind):
        return [self.design.cells[name] for name in self.groups[group] if self.design.kind(name) == kind]

    def kind_total(self, kind):
        return sum(count for function, count in self.functions["total"].items() if self.kinds[function] == kind)

    def histogram_rows(self):
        total = self.functions["total"]
        order = sorted(total, key=lambda function: (KINDS.index(self.kinds[function]), -total[function], function))
        rows = [[function, KIND_NAMES[self.kinds[function]]] + [self.functions[group][function] for group in self.groups]
                for function in order]
        rows.append(["total", ""] + [len(cells) for cells in self.groups.values()])
        return rows

    def drive_rows(self):
        rows = []
        for group in self.groups:
            for kind in KINDS:
                members = self.members(group, kind)
                drives = Counter(drive_name(cell.drive) for cell in members)
                vts = Counter(cell.vt for cell in members)
                rows.append([group, KIND_NAMES[kind], len(members)]
                            + [share(drives[name], len(members)) for name in ("x1 or less", "x2 or more")]
                            + [share(vts[vt], len(members)) for vt in ("LVT", "RVT", "SLVT")])
        return rows

    def mix_rows(self, mix, added):
        added_functions, _ = by_function(added)
        rows = []
        for master, count, where, level in mix:
            function = Cell(master).function
            kind = self.kinds.get(function, "buffer" if BUFFER_FUNCTIONS.match(function) else "gate")
            in_logic = self.functions["total"][function]
            if function in ("TIEHI", "TIELO"):
                logic_share = "n/a"
            elif kind == "register":
                logic_share = ""
            else:
                logic_share = share(in_logic, self.kind_total(kind))
            rows.append([f"``{master}``", count, where, level, in_logic, logic_share, added_functions[function]])
        return rows


def added_rows(change, repair):
    rows = []
    for master in sorted(set(change) | set(repair), key=lambda master: (Cell(master).function, master)):
        cell = Cell(master)
        rows.append([f"``{master}``", cell.function, cell.vt or "", change[master] or "", repair[master] or ""])
    rows.append(["total", "", "", sum(change.values()), sum(repair.values())])
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="cells that release 1.1 added and the cell functions of the logic that a later change may touch")
    parser.add_argument("--changes", required=True, help="change record of release 1.1")
    parser.add_argument("--netlist", required=True, help="flat routed netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--mix", required=True, help="spare cells of a group")
    parser.add_argument("--change-prefix", default="eco1_", help="name prefix of the change's gates")
    parser.add_argument("--rst", required=True, help="tables to write")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        mix = read_mix(args.mix, lef)
        change, repair, summary = read_changes(args.changes, args.change_prefix, lef)
        design = Design(Netlist(args.netlist, lef), lef)
    except InputError as error:
        print(f"spare mix: {error}", file=sys.stderr)
        return 2

    logic = Logic(design)
    for unit, pattern in UNITS:
        if not logic.members(unit, "register"):
            print(f"spare mix: {args.netlist} has no register of the {unit} ({pattern.pattern})", file=sys.stderr)
            return 1

    unit_names = [unit[0].upper() + unit[1:] for unit in logic.groups]
    sections = rst_section(
        "Cells added by release 1.1",
        f"From ``{args.changes}``: the change's own cells (named ``{args.change_prefix}*``, and its registers) "
        "and the cells that its timing repair added. Fillers are left out.",
        ["Master", "Function", "Threshold", "Change", "Repair"], added_rows(change, repair))
    sections += rst_section(
        "Cell functions of the logic",
        f"From ``{args.netlist}``. Each unit is taken as its registers (by instance name) and the cells in the "
        "fan-in of their data and clock gate enable inputs, back to registers, register files, tie cells and "
        "ports. Clock tree cells are left out, and the port buffers are counted among the buffers. "
        f"{logic.shared} cells lie in the logic of more than one unit and are counted once in the total.",
        ["Function", "Kind"] + unit_names, logic.histogram_rows())
    sections += rst_section(
        "Drive and threshold",
        "The drive counts fractional drives (``xp33`` to ``xp67``) and ``x1p5`` as x1 or less.",
        ["Logic", "Kind", "Cells", "x1 or less", "x2 or more", "LVT", "RVT", "SLVT"], logic.drive_rows())
    sections += rst_section(
        "The mix against the logic and release 1.1",
        f"From ``{args.mix}``. The share is that of the function among the gates, or among the buffers and "
        "inverters, of the logic above.",
        ["Master", "Per group", "Groups", "Tie", "Cells in the logic", "Share", "Added by release 1.1"],
        logic.mix_rows(mix, change + repair))
    try:
        with open(args.rst, "w") as handle:
            handle.write("\n".join(sections))
    except OSError as error:
        print(f"spare mix: {args.rst}: {error.strerror}", file=sys.stderr)
        return 2

    change_functions, change_vts = by_function(change)
    repair_functions, repair_vts = by_function(repair)
    change_registers = sum(count for master, count in change.items()
                           if any(use == "CLOCK" for _, use in lef[master]["pins"].values()))
    change_buffers = sum(count for master, count in change.items() if BUFFER_FUNCTIONS.match(Cell(master).function))
    print(f"change record {args.changes}: {summary['added']} cells added, {summary['removed']} removed, "
          f"{summary['resized']} resized, {summary['moved']} moved")
    print(f"  change: {sum(change.values())} cells ({sum(change.values()) - change_registers - change_buffers} "
          f"gates, {change_buffers} buffers and inverters, {change_registers} registers)")
    print(f"    functions: {listing(change_functions)}")
    print(f"    thresholds: {listing(change_vts)}")
    print(f"  repair: {sum(repair.values())} cells")
    print(f"    functions: {listing(repair_functions)}")
    print(f"    thresholds: {listing(repair_vts)}")
    mix_functions = {Cell(master).function for master, *_ in mix}
    missing = sorted((set(change_functions) | set(repair_functions)) - mix_functions)
    print(f"  functions added by release 1.1 that no spare gives: {', '.join(missing) or 'none'}")

    print(f"logic of {args.netlist}")
    for group, cells in logic.groups.items():
        counts = [len(logic.members(group, kind)) for kind in KINDS]
        print(f"  {group:17s} {len(cells):6d} cells: {counts[0]} registers, {counts[1]} gates, "
              f"{counts[2]} buffers and inverters")
    print(f"  {logic.shared} cells lie in more than one unit; {len(design.clock_tree)} clock tree cells left out")
    gates = logic.kind_total("gate")
    top = [(function, count) for function, count in logic.functions["total"].most_common()
           if logic.kinds[function] == "gate"][:12]
    print("  gates, most used: " + ", ".join(f"{function} {share(count, gates)}" for function, count in top))
    for kind in ("gate", "buffer"):
        members = logic.members("total", kind)
        drives = Counter(drive_name(cell.drive) for cell in members)
        vts = Counter(cell.vt for cell in members)
        print(f"  {KIND_NAMES[kind]}: x1 or less {share(drives['x1 or less'], len(members))}, "
              f"x2 or more {share(drives['x2 or more'], len(members))}; "
              + ", ".join(f"{vt} {share(vts[vt], len(members))}" for vt in ("LVT", "RVT", "SLVT")))
    print(f"tables written to {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
