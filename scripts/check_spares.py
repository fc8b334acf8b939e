#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

GROUP_NAME = re.compile(r"spare_g(\d+)_")
TIE_LEVEL = {"TIELO": "low", "TIEHI": "high"}
NOT_REACHED = ("FILLER", "TAPCELL", "DECAP")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SCAN_IN = re.compile(r"scan_in\[\d+\]")
SCAN_OUT = re.compile(r"scan_out\[\d+\]")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def tie_level(master):
    return TIE_LEVEL.get(master[:5])


# size, class, and direction and use of the pins of every cell
def read_lef(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                raise InputError(f"{path}: cell {name} has no size or class")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                           "class": kind.group(1), "pins": pins}
    if not cells:
        raise InputError("no cells in the LEF files")
    return cells


def read_mix(path):
    mix = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[1].isdigit() or fields[2] not in ("every", "late") \
                    or fields[3] not in (("-",) if tie_level(fields[0]) else ("low", "high")):
                raise InputError(f"{path}:{number}: line not understood: {text}")
            mix.append({"master": fields[0], "count": int(fields[1]), "where": fields[2], "level": fields[3]})
    if not mix:
        raise InputError(f"{path}: no spare cells listed")
    for row in mix:
        if any(other["master"] == row["master"] and other["level"] != row["level"] for other in mix):
            raise InputError(f"{path}: {row['master']} is listed with both tie levels")
    return mix


# placed components, ports and the pins of every net; the routes of a net
# follow its pins, so only the text before its first option is kept
def read_def(path):
    dbu = None
    components = {}
    nets = {}
    ports = {}
    declared = {}
    section = None
    statement = []
    in_options = False
    finished = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(text.split()[3])
                elif text.startswith(("COMPONENTS ", "NETS ", "PINS ")):
                    section = text.split()[0].lower()
                    declared[section] = int(text.split()[1])
                elif text.startswith("END DESIGN"):
                    finished = True
                continue
            if text.startswith("END "):
                if statement:
                    raise InputError(f"{path}: {section} end inside a statement")
                section = None
                continue
            if not in_options:
                head = text.split("+", 1)
                statement.append(head[0] if section == "nets" else text)
                in_options = section == "nets" and len(head) > 1
            if not text.endswith(";"):
                continue
            fields = " ".join(statement).split()
            if len(fields) < 2 or fields[0] != "-":
                raise InputError(f"{path}: {section} statement not understood: {' '.join(statement)[:80]}")
            name = unescape(fields[1])
            if section == "components":
                place = PLACEMENT.search(" ".join(statement))
                if not place:
                    raise InputError(f"{path}: component {name} is not placed")
                components[name] = {"master": fields[2], "x": int(place.group(2)), "y": int(place.group(3)),
                                    "orient": place.group(4)}
            elif section == "pins":
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", " ".join(statement))
                ports[name] = direction.group(1) if direction else "INPUT"
            else:
                nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in TERM.findall(" ".join(statement))]
            statement = []
            in_options = False
    if not finished or section is not None:
        raise InputError(f"{path}: the DEF ends early")
    if dbu is None or "components" not in declared or "nets" not in declared:
        raise InputError(f"{path}: no distance units, components or nets")
    if (len(components), len(nets)) != (declared["components"], declared["nets"]):
        raise InputError(f"{path}: {declared['components']} components and {declared['nets']} nets declared, "
                         f"{len(components)} and {len(nets)} read")
    if len(ports) != declared.get("pins", 0):
        raise InputError(f"{path}: {declared.get('pins', 0)} pins declared, {len(ports)} read")
    return dbu, components, nets, ports


class Checker:
    def __init__(self, args):
        self.cells = read_lef(args.lef)
        self.mix = read_mix(args.mix)
        self.dbu, self.components, self.nets, self.ports = read_def(args.def_file)
        self.def_name = args.def_file
        self.max_reach = args.max_reach
        self.max_spread = args.max_spread
        for row in self.mix:
            if row["master"] not in self.cells:
                raise InputError(f"{args.mix}: {row['master']} is in no LEF file")
        for name, component in self.components.items():
            if component["master"] not in self.cells:
                raise InputError(f"cell {component['master']} of {name} is in no LEF file")
        self.net_of = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.net_of[term] = net
        self.failures = []
        self.taken = set()

    def pins(self, name, direction):
        return [pin for pin, (pin_direction, use) in self.cells[self.components[name]["master"]]["pins"].items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]

    def box(self, name):
        component = self.components[name]
        cell = self.cells[component["master"]]
        width, height = cell["width"], cell["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / self.dbu, component["y"] / self.dbu
        return x, y, x + width, y + height

    def center(self, name):
        x0, y0, x1, y1 = self.box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # loads of the outputs: every other pin or port on their nets
    def output_loads(self, name):
        loads = []
        for pin in self.pins(name, "OUTPUT"):
            net = self.net_of.get((name, pin))
            if net is not None:
                loads += [term for term in self.nets[net] if term != (name, pin)]
        return loads

    def tie_nets(self):
        nets = set()
        for name, component in self.components.items():
            if tie_level(component["master"]):
                nets.update(self.net_of[(name, pin)] for pin in self.pins(name, "OUTPUT") if (name, pin) in self.net_of)
        return nets

    # a spare has every input on its group's tie net of the level in the mix, and
    # outputs that nothing reads; a cell that a change has put to use reads at
    # least one signal, and a flop among them must not keep a tied clock
    def check_group(self, group, members):
        levels = {row["master"]: row["level"] for row in self.mix}
        tie_net = {}
        for name in members:
            level = tie_level(self.components[name]["master"])
            if level is None:
                continue
            if level in tie_net:
                self.fail(f"group g{group:02d} holds more than one tie-{level} cell")
                continue
            outputs = self.pins(name, "OUTPUT")
            tie_net[level] = (name, self.net_of.get((name, outputs[0])) if outputs else None)

        spares = Counter()
        taken = 0
        for level, (tie, net) in tie_net.items():
            strays = [term for term in self.nets.get(net, []) if term != (tie, self.pins(tie, "OUTPUT")[0])
                      and (term[0] not in members or term[1] not in self.pins(term[0], "INPUT"))]
            if strays:
                self.fail(f"{tie} drives {strays[0][0]} {strays[0][1]}, which is no input of its group")
            else:
                spares[self.components[tie]["master"]] += 1

        for name in members:
            master = self.components[name]["master"]
            if tie_level(master):
                continue
            if master not in levels:
                self.fail(f"{name}: {master} is not in the spare mix")
                continue
            wanted = tie_net.get(levels[master], (None, None))[1]
            inputs = self.pins(name, "INPUT")
            off_tie = [pin for pin in inputs if wanted is None or self.net_of.get((name, pin)) != wanted]
            clocks = [pin for pin in inputs if self.cells[master]["pins"][pin][1] == "CLOCK"]
            if not self.output_loads(name):
                if off_tie:
                    net = self.net_of.get((name, off_tie[0]), "no net")
                    self.fail(f"{name}: input {off_tie[0]} is on {net}, not on the group's tie-{levels[master]} net")
                else:
                    spares[master] += 1
            elif any(self.net_of.get((name, pin)) in self.all_ties for pin in clocks):
                self.fail(f"{name} has a tied clock and its output is read")
            elif all(self.net_of.get((name, pin)) in self.all_ties for pin in inputs):
                self.fail(f"{name}: its output is read while every input is tied")
            else:
                self.taken.add(name)
                taken += 1
        return spares, taken

    def fail(self, message):
        self.failures.append(message)

    def run(self):
        self.all_ties = self.tie_nets()
        groups = defaultdict(list)
        for name in self.components:
            match = GROUP_NAME.match(name)
            if match:
                groups[int(match.group(1))].append(name)

        every = Counter()
        for row in self.mix:
            if row["where"] == "every":
                every[row["master"]] += row["count"]
        by_master = Counter()
        rows = []
        complete = {}
        taken_cells = 0
        for group, members in sorted(groups.items()):
            spares, taken = self.check_group(group, members)
            by_master.update(spares)
            taken_cells += taken
            boxes = [self.box(name) for name in members]
            x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
            x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
            whole = all(spares[master] >= count for master, count in every.items())
            if whole:
                complete[group] = ((x0 + x1) / 2, (y0 + y1) / 2)
            rows.append((group, len(members), sum(spares.values()), taken, (x0 + x1) / 2, (y0 + y1) / 2,
                         x1 - x0, y1 - y0, whole))
            for extent, axis in ((x1 - x0, "wide"), (y1 - y0, "high")):
                if extent > self.max_spread:
                    self.fail(f"group g{group:02d} spreads {extent:.3f} um {axis}, over {self.max_spread} um")

        worst_spread = max(((max(row[6], row[7]), row[0]) for row in rows), default=None)
        worst_reach = None
        spare_cells = {name for members in groups.values() for name in members}
        if not complete:
            self.fail("no complete group, so no cell has a spare group within reach")
        else:
            places = list(complete.items())
            for name, component in self.components.items():
                master = component["master"]
                if master.startswith(NOT_REACHED) or not self.cells[master]["class"].startswith("CORE"):
                    continue
                if name in spare_cells and name not in self.taken:
                    continue
                x, y = self.center(name)
                reach, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in places)
                if worst_reach is None or reach > worst_reach[0]:
                    worst_reach = (reach, name, x, y, group)
            if worst_reach and worst_reach[0] > self.max_reach:
                reach, name, x, y, group = worst_reach
                self.fail(f"{name} at ({x:.3f}, {y:.3f}) um lies {reach:.3f} um from the nearest complete group "
                          f"(g{group:02d}), over the reach of {self.max_reach} um")

        table = [f"{'group':6s} {'cells':>5s} {'free':>5s} {'taken':>5s} {'x_um':>9s} {'y_um':>9s} "
                 f"{'spread_x':>8s} {'spread_y':>8s}  complete"]
        for group, cells, spares, taken, x, y, width, height, whole in rows:
            table.append(f"g{group:02d}    {cells:5d} {spares:5d} {taken:5d} {x:9.3f} {y:9.3f} {width:8.3f} "
                         f"{height:8.3f}  {'yes' if whole else 'no'}")

        summary = [f"spare cells of {self.def_name}", "", f"{'master':24s} {'free':>7s}"]
        for master in dict.fromkeys(row["master"] for row in self.mix):
            summary.append(f"{master:24s} {by_master[master]:7d}")
        summary.append(f"{'groups':24s} {len(groups):7d}")
        summary.append(f"{'complete groups':24s} {len(complete):7d}")
        summary.append(f"{'cells put to use':24s} {taken_cells:7d}")
        if worst_reach:
            summary.append(f"{'worst reach, um':24s} {worst_reach[0]:7.3f}  {worst_reach[1]} to g{worst_reach[4]:02d} "
                           f"(limit {self.max_reach})")
        else:
            summary.append(f"{'worst reach, um':24s} {'-':>7s}")
        if worst_spread:
            summary.append(f"{'worst spread, um':24s} {worst_spread[0]:7.3f}  g{worst_spread[1]:02d} "
                           f"(limit {self.max_spread})")
        else:
            summary.append(f"{'worst spread, um':24s} {'-':>7s}")
        summary += [""] + [f"FAIL {message}" for message in self.failures]
        summary.append(f"spare check {'failed' if self.failures else 'passed'}: {len(self.failures)} failures")
        return summary, table


def read_taken(path):
    taken = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if len(fields) != 5:
                    raise ValueError
                x, y = float(fields[3]), float(fields[4])
            except ValueError:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
            if fields[0] in taken:
                raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
            taken[fields[0]] = {"master": fields[1], "label": fields[2], "x": x, "y": y}
    if not taken:
        raise InputError(f"{path}: no spares listed")
    return taken


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)", text)
            if header:
                current = {"clock": header.group(2), "in": header.group(3), "out": header.group(4),
                           "length": int(header.group(5)), "flops": []}
                if int(header.group(1)) in chains:
                    raise InputError(f"{path}:{number}: chain {header.group(1)} is given twice")
                chains[int(header.group(1))] = current
            elif text.startswith("  ") and current is not None:
                current["flops"].append(text.strip())
            else:
                raise InputError(f"{path}:{number}: line not understood: {text}")
    if not chains:
        raise InputError(f"{path}: no chains")
    for chain, entry in chains.items():
        if entry["length"] != len(entry["flops"]):
            raise InputError(f"{path}: chain {chain} states length {entry['length']} and lists {len(entry['flops'])}")
    return chains


# Manhattan distance from every cell to the nearest point; a point is tried for
# the cells of a bucket only when it can be nearest somewhere in that bucket
def nearest_distances(points, buckets, size):
    distances = {}
    if not points:
        return distances
    for (column, row), cells in buckets.items():
        x0, y0 = column * size, row * size
        x1, y1 = x0 + size, y0 + size
        bound = min(max(abs(px - x0), abs(px - x1)) + max(abs(py - y0), abs(py - y1)) for px, py in points)
        near = [(px, py) for px, py in points if max(0.0, x0 - px, px - x1) + max(0.0, y0 - py, py - y1) <= bound]
        for name, x, y in cells:
            distances[name] = min(abs(px - x) + abs(py - y) for px, py in near)
    return distances


class TakenChecker(Checker):
    def __init__(self, args):
        super().__init__(args)
        self.taken_list = read_taken(args.taken)
        self.record = read_chains(args.chains) if args.chains else None
        self.taken_name = args.taken
        self.port_net = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.port_net[pin] = net
        self.clock_of = {}

    def master(self, name):
        return self.components[name]["master"]

    def drivers(self, net):
        found = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.ports.get(pin) == "INPUT":
                    found.append((inst, pin))
            elif self.cells[self.master(inst)]["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                found.append((inst, pin))
        return found

    # a buffer, hold buffer or inverter: one signal input and one output
    def passes(self, name):
        master = self.master(name)
        return not tie_level(master) and len(self.pins(name, "INPUT")) == 1 and len(self.pins(name, "OUTPUT")) == 1

    def tie_driver(self, net):
        for inst, pin in self.drivers(net):
            if inst != "PIN" and tie_level(self.master(inst)):
                return inst
        return None

    # the clock port that a pin reaches through buffers alone, or why it reaches none
    def trace_clock(self, name, pin):
        net = self.net_of.get((name, pin))
        for _ in range(200):
            if net is None:
                return None, f"{pin} is floating, on no net"
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, f"{pin} traces to {net}, which has {len(drivers)} drivers"
            inst, out = drivers[0]
            if inst == "PIN":
                return out, None
            if tie_level(self.master(inst)):
                return None, f"{pin} traces to the tie net {net}, not to a leaf of a clock tree"
            if not self.passes(inst):
                return None, f"{pin} traces to {net}, driven by {inst} ({self.master(inst)}), so it is no leaf " \
                             f"of an ungated tree"
            net = self.net_of.get((inst, self.pins(inst, "INPUT")[0]))
        return None, f"{pin} does not reach a port"

    # scan inputs and scan outputs that a net reaches through buffers and inverters
    def scan_loads(self, net):
        inputs, outputs = [], []
        nets, seen = [net], {net}
        while nets:
            for inst, pin in self.nets.get(nets.pop(), []):
                if inst == "PIN":
                    if self.ports.get(pin) == "OUTPUT" and SCAN_OUT.fullmatch(pin):
                        outputs.append(pin)
                elif pin == "SI":
                    inputs.append(inst)
                elif pin in self.pins(inst, "INPUT") and self.passes(inst):
                    out = self.net_of.get((inst, self.pins(inst, "OUTPUT")[0]))
                    if out is not None and out not in seen:
                        seen.add(out)
                        nets.append(out)
        return inputs, outputs

    def trace_chains(self):
        chains = {}
        for port in sorted(self.ports, key=lambda name: (len(name), name)):
            if not SCAN_IN.fullmatch(port) or self.ports[port] != "INPUT":
                continue
            flops, ends, fault = [], [], None
            seen = set()
            net = self.port_net.get(port)
            while net is not None:
                inputs, ends = self.scan_loads(net)
                if len(inputs) > 1:
                    fault = f"{net} reaches {len(inputs)} scan inputs"
                    break
                if not inputs:
                    break
                flop = inputs[0]
                if flop in seen:
                    fault = f"{flop} is reached twice"
                    break
                seen.add(flop)
                flops.append(flop)
                outputs = self.pins(flop, "OUTPUT")
                net = self.net_of.get((flop, outputs[0])) if outputs else None
            chains[port] = {"flops": flops, "ends": ends, "fault": fault}
        return chains

    def check_chains(self):
        chains = self.trace_chains()
        if not chains:
            self.fail("the layout has no scan_in port, so no chain can be traced")
        place = {}
        for port, chain in chains.items():
            if chain["fault"]:
                self.fail(f"the chain from {port} breaks: {chain['fault']}")
            elif len(chain["ends"]) != 1:
                self.fail(f"the chain from {port} ends at {' '.join(chain['ends']) or 'no scan output'}")
            else:
                for flop in chain["flops"]:
                    place[flop] = port
        if self.record is None:
            return place
        by_port = {entry["in"]: (number, entry) for number, entry in self.record.items()}
        for port, chain in chains.items():
            if port not in by_port:
                self.fail(f"the chain record has no chain from {port}")
                continue
            number, entry = by_port[port]
            traced = chain["flops"]
            if entry["flops"] != traced:
                index = next((i for i, (a, b) in enumerate(zip(entry["flops"], traced)) if a != b),
                             min(len(entry["flops"]), len(traced)))
                recorded = entry["flops"][index] if index < len(entry["flops"]) else "its end"
                found = traced[index] if index < len(traced) else "its end"
                self.fail(f"chain {number}: the record lists {len(entry['flops'])} flops and the layout holds "
                          f"{len(traced)}, first apart at position {index} ({recorded} in the record, "
                          f"{found} in the layout)")
            if chain["ends"] and chain["ends"] != [entry["out"]]:
                self.fail(f"chain {number} ends at {' '.join(chain['ends'])}, the record has {entry['out']}")
        for port in set(by_port) - set(chains):
            self.fail(f"chain {by_port[port][0]} of the record starts at {port}, which is no scan input of the layout")
        return place

    def check_taken(self, name, members, place):
        master = self.master(name)
        pins = self.cells[master]["pins"]
        inputs = self.pins(name, "INPUT")
        clocks = [pin for pin in inputs if pins[pin][1] == "CLOCK"]
        scan = [pin for pin in inputs if pin in ("SI", "SE")] if "SI" in inputs else []
        if not self.output_loads(name):
            self.fail(f"{name} is taken but its output is read by nothing")
        tied = 0
        for pin in inputs:
            if pin in clocks or pin in scan:
                continue
            net = self.net_of.get((name, pin))
            if net is None or not self.drivers(net):
                where = "on no net" if net is None else f"{net} has no driver"
                self.fail(f"{name}: input {pin} is floating, {where}")
                continue
            tie = self.tie_driver(net)
            if tie is not None:
                tied += 1
                if tie not in members:
                    owner = GROUP_NAME.match(tie)
                    self.fail(f"{name}: input {pin} is on {net}, the tie of "
                              f"{'g' + owner.group(1) if owner else 'no spare group'}, not of its own group")
        if inputs and not clocks and tied == len(inputs):
            self.fail(f"{name}: its output is read while every input is tied")

        for pin in clocks:
            port, reason = self.trace_clock(name, pin)
            if reason:
                self.fail(f"{name}: clock {reason}")
            else:
                self.clock_of[name] = port
        if not scan:
            return
        for pin in scan:
            net = self.net_of.get((name, pin))
            if net is None or not self.drivers(net):
                self.fail(f"{name}: {pin} is floating, so the flop is off every scan chain")
                return
            if self.tie_driver(net):
                self.fail(f"{name}: {pin} is on the tie net {net}, so the flop is off every scan chain")
                return
        if name not in place:
            outputs = self.pins(name, "OUTPUT")
            net = self.net_of.get((name, outputs[0])) if outputs else None
            reached = self.scan_loads(net) if net else ([], [])
            if not reached[0] and not reached[1]:
                self.fail(f"{name}: its output reaches no scan input or scan output, so it is off every scan chain")
            else:
                self.fail(f"{name} is on no chain from a scan input to a scan output")
            return
        if self.record is not None:
            entry = next((entry for entry in self.record.values() if entry["in"] == place[name]), None)
            if entry and name in self.clock_of and entry["clock"] != self.clock_of[name]:
                self.fail(f"{name} is clocked from {self.clock_of[name]} on the {entry['clock']} chain "
                          f"from {place[name]}")

    def check_list(self, spare_cells):
        for name, entry in sorted(self.taken_list.items()):
            if name not in self.components:
                self.fail(f"{name} of {self.taken_name} is not in the layout")
            elif name not in spare_cells:
                self.fail(f"{name} of {self.taken_name} is no spare of a group")
            elif tie_level(self.master(name)):
                self.fail(f"{name} of {self.taken_name} is a tie cell, which the change must leave to its group")
            elif entry["master"] != self.master(name):
                self.fail(f"{name} is listed as {entry['master']} and placed as {self.master(name)}")
            else:
                x, y = self.center(name)
                if abs(x - entry["x"]) > 0.002 or abs(y - entry["y"]) > 0.002:
                    self.fail(f"{name} is listed at ({entry['x']:.3f}, {entry['y']:.3f}) um and stands at "
                              f"({x:.3f}, {y:.3f}) um")

    def reach(self, spare_cells, free_at):
        size = 6.0
        buckets = defaultdict(list)
        count = 0
        for name, component in self.components.items():
            master = component["master"]
            if master.startswith(NOT_REACHED) or not self.cells[master]["class"].startswith("CORE"):
                continue
            if name in spare_cells and name not in self.taken_list:
                continue
            x, y = self.center(name)
            buckets[(int(x // size), int(y // size))].append((name, x, y))
            count += 1
        figures = {}
        for kind in dict.fromkeys(row["master"] for row in self.mix if not tie_level(row["master"])):
            distances = nearest_distances(free_at.get(kind, []), buckets, size)
            if distances:
                worst = max(distances.items(), key=lambda item: item[1])
                figures[kind] = ((worst[1], worst[0]), sum(distances.values()) / len(distances))
        return count, figures

    def run(self):
        self.all_ties = self.tie_nets()
        groups = defaultdict(list)
        for name in self.components:
            match = GROUP_NAME.match(name)
            if match:
                groups[int(match.group(1))].append(name)
        spare_cells = {name for members in groups.values() for name in members}
        if not groups:
            self.fail("the layout holds no spare group")
        self.check_list(spare_cells)
        place = self.check_chains()

        every, late = Counter(), Counter()
        for row in self.mix:
            (every if row["where"] == "every" else late)[row["master"]] += row["count"]
        levels = {row["master"]: row["level"] for row in self.mix}
        late_only = set(late) - set(every)

        placed, taken, free = Counter(), Counter(), Counter()
        free_at = defaultdict(list)
        rows = []
        for group, members in sorted(groups.items()):
            tie_net = {}
            for name in members:
                level = tie_level(self.master(name))
                if level:
                    if level in tie_net:
                        self.fail(f"group g{group:02d} holds more than one tie-{level} cell")
                    outputs = self.pins(name, "OUTPUT")
                    tie_net[level] = self.net_of.get((name, outputs[0])) if outputs else None
                    for inst, pin in self.nets.get(tie_net[level], []):
                        if inst != name and inst not in spare_cells:
                            self.fail(f"{name} drives {inst} {pin}, which is no spare")
            held = Counter(self.master(name) for name in members)
            is_late = any(master in late_only for master in held)
            wanted = every + late if is_late else every
            for master in set(held) | set(wanted):
                if held[master] != wanted[master]:
                    self.fail(f"group g{group:02d} ({'late' if is_late else 'every'}) holds {held[master]} "
                              f"{master}, its mix {wanted[master]}")
            group_free = group_taken = 0
            for name in members:
                master = self.master(name)
                placed[master] += 1
                if tie_level(master):
                    continue
                if master not in levels:
                    self.fail(f"{name}: {master} is not in the spare mix")
                    continue
                if name in self.taken_list:
                    taken[master] += 1
                    group_taken += 1
                    self.check_taken(name, members, place)
                    continue
                nets = {pin: self.net_of.get((name, pin)) for pin in self.pins(name, "INPUT")}
                untied = [pin for pin, net in nets.items() if net not in self.all_ties]
                off_tie = [pin for pin, net in nets.items() if net != tie_net.get(levels[master])]
                if self.output_loads(name):
                    self.fail(f"{name} is read but not in {self.taken_name}")
                elif untied:
                    self.fail(f"{name} is not in {self.taken_name}, and its input {untied[0]} is on "
                              f"{nets[untied[0]] or 'no net'}, which no tie drives")
                elif off_tie:
                    self.fail(f"{name}: input {off_tie[0]} is on {nets[off_tie[0]]}, not on the group's "
                              f"tie-{levels[master]} net")
                else:
                    free[master] += 1
                    group_free += 1
                    free_at[master].append(self.center(name))
            boxes = [self.box(name) for name in members]
            x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
            x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
            for extent, axis in ((x1 - x0, "wide"), (y1 - y0, "high")):
                if extent > self.max_spread:
                    self.fail(f"group g{group:02d} spreads {extent:.3f} um {axis}, over {self.max_spread} um")
            rows.append((group, len(members), group_free, group_taken, (x0 + x1) / 2, (y0 + y1) / 2,
                         x1 - x0, y1 - y0, is_late))

        cell_count, figures = self.reach(spare_cells, free_at)
        table = [f"{'group':6s} {'cells':>5s} {'free':>5s} {'taken':>5s} {'x_um':>9s} {'y_um':>9s} "
                 f"{'spread_x':>8s} {'spread_y':>8s}  late"]
        for group, cells, spares, used, x, y, width, height, is_late in rows:
            table.append(f"g{group:02d}    {cells:5d} {spares:5d} {used:5d} {x:9.3f} {y:9.3f} {width:8.3f} "
                         f"{height:8.3f}  {'yes' if is_late else 'no'}")

        summary = [f"spare cells of {self.def_name}, taken as {self.taken_name}", "",
                   f"{'master':24s} {'placed':>6s} {'taken':>6s} {'free':>6s}  {'reach_um':>8s} {'mean_um':>8s}  "
                   f"farthest cell"]
        for master in dict.fromkeys(row["master"] for row in self.mix):
            worst, mean = figures.get(master, (None, None))
            reach = f"{worst[0]:8.3f} {mean:8.3f}  {worst[1]}" if worst else f"{'-':>8s} {'-':>8s}" + \
                ("" if tie_level(master) else "  no free spare")
            summary.append(f"{master:24s} {placed[master]:6d} {taken[master]:6d} {free[master]:6d}  {reach}")
        summary.append(f"{'all kinds':24s} {sum(placed.values()):6d} {sum(taken.values()):6d} {sum(free.values()):6d}")
        summary.append("")
        summary.append(f"{'groups':24s} {len(rows):7d}")
        summary.append(f"{'late groups':24s} {sum(1 for row in rows if row[8]):7d}")
        summary.append(f"{'spares listed as taken':24s} {len(self.taken_list):7d}")
        summary.append(f"{'taken flops on chains':24s} "
                       f"{sum(1 for name in self.taken_list if name in place):7d}")
        summary.append(f"{'cells reached':24s} {cell_count:7d}")
        summary += [""] + [f"FAIL {message}" for message in self.failures]
        summary.append(f"spare check {'failed' if self.failures else 'passed'}: {len(self.failures)} failures")
        return summary, table


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a routed DEF: count, connection, reach and spread")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--mix", required=True, help="spare cells of a group")
    parser.add_argument("--report", required=True, help="summary table")
    parser.add_argument("--max-reach", type=float, help="um from a cell center to a complete group (default 25)")
    parser.add_argument("--max-spread", type=float, default=12.0, help="um of a group's box in either direction")
    parser.add_argument("--taken", help="spares that a later change took (instance master label x y); the reach "
                                        "of each kind is reported and no complete group is required")
    parser.add_argument("--chains", help="chain record of the change, held against the chains of the DEF")
    args = parser.parse_args()
    if args.taken is None and args.chains:
        parser.error("--chains needs --taken")
    if args.taken is not None and args.max_reach is not None:
        parser.error("--max-reach holds the release that places the spares, not one that takes them")
    if args.max_reach is None:
        args.max_reach = 25.0
    try:
        checker = TakenChecker(args) if args.taken else Checker(args)
        summary, table = checker.run()
        with open(args.report, "w") as handle:
            handle.write("\n".join(summary + [""] + table) + "\n")
    except (OSError, InputError, ValueError, KeyError, IndexError) as error:
        print(f"spare check: cannot check: {error}", file=sys.stderr)
        return 2
    print("\n".join(table + [""] + summary))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
