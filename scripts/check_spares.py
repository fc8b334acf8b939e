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


# placed components and the pins of every net; the routes of a net follow its
# pins, so only the text before its first option is kept
def read_def(path):
    dbu = None
    components = {}
    nets = {}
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
                elif text.startswith(("COMPONENTS ", "NETS ")):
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
    return dbu, components, nets


class Checker:
    def __init__(self, args):
        self.cells = read_lef(args.lef)
        self.mix = read_mix(args.mix)
        self.dbu, self.components, self.nets = read_def(args.def_file)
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


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a routed DEF: count, connection, reach and spread")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--mix", required=True, help="spare cells of a group")
    parser.add_argument("--report", required=True, help="summary table")
    parser.add_argument("--max-reach", type=float, default=25.0, help="um from a cell center to a complete group")
    parser.add_argument("--max-spread", type=float, default=12.0, help="um of a group's box in either direction")
    args = parser.parse_args()
    try:
        checker = Checker(args)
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
