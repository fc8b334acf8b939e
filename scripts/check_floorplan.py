#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# planned edge of every port
PORT_EDGES = [
    ("left", ["stub*"]),
    ("right", ["trk_*"]),
    ("top", ["s_axi_*", "axi_clk", "axi_rst_n", "clk", "rst_n"]),
    ("bottom", ["scan_en", "test_mode", "scan_in*", "scan_out*"]),
]
CHAIN_CLOCKS = {chain: "clk" for chain in range(15)}
CHAIN_CLOCKS[15] = "axi_clk"
ALLOWED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ASPECT_TOLERANCE = 0.02
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# sizes, classes, pin directions and the mean x of the signal pins of each cell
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
                raise CheckError(f"{path}: cell {name} has no size or class")
            pins = {}
            pin_x = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
                if use is None or use.group(1) == "SIGNAL":
                    for rect in re.finditer(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", pin.group(2)):
                        pin_x.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            cells[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
                "pin_x": sum(pin_x) / len(pin_x) if pin_x else None,
            }
    if not cells:
        raise CheckError("no cells in the LEF files")
    return cells


def def_statements(lines, start):
    statement = []
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            return
        statement.append(line)
        if line.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise CheckError("DEF section without END")


def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    design = {"components": {}, "pins": {}, "nets": {}, "net_use": {}, "rows": [], "die": None, "dbu": None}
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif text.startswith("ROW "):
            fields = text.split()
            count_x = int(fields[fields.index("DO") + 1])
            step_x = int(fields[fields.index("STEP") + 1])
            design["rows"].append((int(fields[3]), int(fields[4]), count_x, step_x))
        elif text.startswith("COMPONENTS "):
            for statement in def_statements(lines, index + 1):
                fields = statement.split()
                name, master = unescape(fields[1]), fields[2]
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
                design["components"][name] = {
                    "master": master,
                    "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                    "halo": tuple(int(value) for value in halo.groups()) if halo else None,
                }
        elif text.startswith("PINS "):
            for statement in def_statements(lines, index + 1):
                fields = statement.split()
                name = unescape(fields[1])
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                box = None
                if place and shape:
                    if place.group(4) != "N":
                        raise CheckError(f"{path}: pin {name} is turned {place.group(4)}")
                    x, y = int(place.group(2)), int(place.group(3))
                    box = (x + int(shape.group(1)), y + int(shape.group(2)), x + int(shape.group(3)), y + int(shape.group(4)))
                use = re.search(r"\+\s+USE\s+(\w+)", statement)
                net = re.search(r"\+\s+NET\s+(\S+)", statement)
                design["pins"][name] = {
                    "place": box,
                    "use": use.group(1) if use else "SIGNAL",
                    "net": unescape(net.group(1)) if net else None,
                }
        elif text.startswith("NETS "):
            for statement in def_statements(lines, index + 1):
                fields = statement.split()
                name = unescape(fields[1])
                terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                design["nets"][name] = [(unescape(inst), unescape(pin)) for inst, pin in terms]
                use = re.search(r"\+\s+USE\s+(\w+)", statement)
                design["net_use"][name] = use.group(1) if use else "SIGNAL"
    for key in ("dbu", "die"):
        if design[key] is None:
            raise CheckError(f"{path}: no {key}")
    if not design["components"] or not design["rows"]:
        raise CheckError(f"{path}: no components or no rows")
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+(?:\(\w+\))?)\s+(\{[^{}]*\}|\S+)", text)
            if not match:
                raise CheckError(f"{path}:{number}: line not understood: {text}")
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_orientation_table(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set\s+macro_orientation\s+\{([^}]*)\}", text)
    if not match:
        raise CheckError(f"{path}: no macro_orientation table")
    fields = match.group(1).split()
    if not fields or len(fields) % 3:
        raise CheckError(f"{path}: macro_orientation table not in rows of three")
    return {(fields[i], fields[i + 1]): fields[i + 2] for i in range(0, len(fields), 3)}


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
                current = int(header.group(1))
                if current in chains:
                    raise CheckError(f"{path}:{number}: chain {current} listed twice")
                chains[current] = {
                    "clock": header.group(2),
                    "in": header.group(3),
                    "out": header.group(4),
                    "length": int(header.group(5)),
                    "flops": [],
                }
            elif text.startswith("  ") and current is not None:
                chains[current]["flops"].append(text.strip())
            else:
                raise CheckError(f"{path}:{number}: line not understood: {text}")
    return chains


class Checker:
    def __init__(self, args):
        self.failures = []
        self.routed = args.routed
        self.cells = read_lef(args.lef)
        self.design = read_def(args.def_file)
        self.settings = read_settings(args.settings)
        self.orientation = read_orientation_table(args.floorplan)
        self.chains = read_chains(args.chains)
        self.num_columns = args.num_columns
        self.figures_path = args.figures
        for name, component in self.design["components"].items():
            if component["master"] not in self.cells:
                raise CheckError(f"cell {component['master']} of {name} is in no LEF file")
            if component["place"] is None:
                self.fail(f"{name} is not placed")
        self.scale = self.design["dbu"]
        self.macros = {name: c for name, c in self.design["components"].items()
                       if self.cells[c["master"]]["class"].startswith("BLOCK")}
        self.core = self.core_box()

    def fail(self, message):
        self.failures.append(message)

    def box(self, component):
        cell = self.cells[component["master"]]
        x, y, orient = component["place"]
        width = round(cell["width"] * self.scale)
        height = round(cell["height"] * self.scale)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def setting(self, name):
        if name not in self.settings:
            raise CheckError(f"setting {name} is missing")
        return self.settings[name]

    def core_box(self):
        figures = {}
        with open(self.figures_path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2:
                    figures[fields[0]] = fields[1]
        try:
            core = tuple(round(float(figures[key]) * self.scale) for key in ("core_llx_um", "core_lly_um", "core_urx_um", "core_ury_um"))
        except KeyError as error:
            raise CheckError(f"{self.figures_path}: no {error}")
        die = self.design["die"]
        if not (die[0] <= core[0] < core[2] <= die[2] and die[1] <= core[1] < core[3] <= die[3]):
            self.fail("the core does not lie inside the die")
        for x, y, count, step in self.design["rows"]:
            if x < core[0] or y < core[1] or x + count * step > core[2] or y >= core[3]:
                self.fail(f"a row at ({x / self.scale}, {y / self.scale}) lies outside the core")
                break
        return core

    def check_utilization(self):
        target = float(self.setting("target_utilization"))
        tolerance = float(self.setting("utilization_tolerance"))
        aspect = float(self.setting("aspect_ratio"))
        llx, lly, urx, ury = self.core
        core_area = (urx - llx) * (ury - lly) / self.scale ** 2
        used = 0.0
        for component in self.design["components"].values():
            cell = self.cells[component["master"]]
            if "SPACER" in cell["class"] or "DECAP" in component["master"].upper():
                continue
            used += cell["width"] * cell["height"]
        utilization = used / core_area
        print(f"core {(urx - llx) / self.scale:.3f} x {(ury - lly) / self.scale:.3f} um, "
              f"utilization {utilization:.4f} (target {target} +/- {tolerance})")
        if abs(utilization - target) > tolerance:
            self.fail(f"utilization {utilization:.4f} is not within {tolerance} of {target}")
        ratio = (urx - llx) / (ury - lly)
        if abs(ratio / aspect - 1) > ASPECT_TOLERANCE:
            self.fail(f"core aspect ratio {ratio:.3f} is not within {ASPECT_TOLERANCE:.0%} of {aspect}")

    def check_macros(self):
        halo = round(float(self.setting("macro_halo")) * self.scale)
        channel = round(float(self.setting("min_pin_channel")) * self.scale)
        llx, lly, urx, ury = self.core
        banks, stubs = {}, {}
        for name in self.macros:
            bank = re.search(r"g_bank\[(\d+)\][./]u_bank_ram", name)
            stub = re.search(r"g_link\[(\d+)\][./]u_stub_ram", name)
            if bank:
                banks[int(bank.group(1))] = name
            elif stub:
                stubs[int(stub.group(1))] = name
            else:
                self.fail(f"macro {name} is neither a bank nor a stub store")
        if sorted(stubs) != [0, 1, 2, 3]:
            self.fail(f"stub stores {sorted(stubs)}, expected 0 to 3")
        if sorted(banks) != list(range(self.num_columns // 2)):
            self.fail(f"banks {sorted(banks)}, expected 0 to {self.num_columns // 2 - 1} for {self.num_columns} columns")

        rows = {}
        for name, component in self.macros.items():
            box = self.box(component)
            if box[3] == ury:
                row = "north"
            elif box[1] == lly:
                row = "south"
            else:
                self.fail(f"{name} is flush with neither the north nor the south core edge")
                continue
            rows.setdefault(row, []).append((box, name))
            orient = DEF_ORIENT.get(component["place"][2])
            pin_x = self.cells[component["master"]]["pin_x"]
            left_pins = pin_x is not None and pin_x < self.cells[component["master"]]["width"] / 2
            side = "west" if left_pins == (orient in ("R0", "MX")) else "east"
            expected = self.orientation.get((row, side))
            if orient != expected:
                self.fail(f"{name} in the {row} row is {orient}, the table gives {expected} for pins {side}")
            component["side"] = side
            component["row"] = row
            planned_row = None
            for index, bank in banks.items():
                if bank == name:
                    planned_row = "north" if index % 2 == 0 else "south"
            for index, stub in stubs.items():
                if stub == name:
                    planned_row = "north" if index < 2 else "south"
            if planned_row and planned_row != row:
                self.fail(f"{name} stands in the {row} row, planned {planned_row}")

        # order along each row, and a channel in front of every pin edge
        for row, entries in rows.items():
            entries.sort()
            names = [name for _, name in entries]
            stub_places = [names.index(n) for n in names if "u_stub_ram" in n]
            if stub_places and max(stub_places) != len(stub_places) - 1:
                self.fail(f"stub stores are not at the west end of the {row} row")
            bank_order = [int(re.search(r"g_bank\[(\d+)\]", n).group(1)) for n in names if "u_bank_ram" in n]
            if bank_order != sorted(bank_order):
                self.fail(f"banks of the {row} row are out of order: {bank_order}")
            for index, (box, name) in enumerate(entries):
                side = self.macros[name]["side"]
                if side == "west":
                    neighbour = entries[index - 1][0][2] if index > 0 else llx
                    gap = box[0] - neighbour
                else:
                    neighbour = entries[index + 1][0][0] if index + 1 < len(entries) else urx
                    gap = neighbour - box[2]
                if gap < channel:
                    self.fail(f"pins of {name} face a gap of {gap / self.scale:.3f} um, under {channel / self.scale} um")

        # keep-outs: no cell within the halo of a macro
        keepouts = []
        for name, component in self.macros.items():
            x0, y0, x1, y1 = self.box(component)
            keepouts.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo, name))
            for other, other_component in self.macros.items():
                if other < name:
                    ox0, oy0, ox1, oy1 = self.box(other_component)
                    if ox0 < x1 and x0 < ox1 and oy0 < y1 and y0 < oy1:
                        self.fail(f"macros {name} and {other} overlap")
        intrusions = defaultdict(int)
        for name, component in self.design["components"].items():
            if name in self.macros or component["place"] is None:
                continue
            x0, y0, x1, y1 = self.box(component)
            for kx0, ky0, kx1, ky1, macro in keepouts:
                if x0 < kx1 and kx0 < x1 and y0 < ky1 and ky0 < y1:
                    intrusions[macro] += 1
        for macro, count in sorted(intrusions.items()):
            self.fail(f"{count} cells lie within the halo of {macro}")
        print(f"{len(self.macros)} macros: {len(banks)} banks, {len(stubs)} stub stores")

    def check_pins(self):
        die = self.design["die"]
        counted = 0
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edges = [edge for edge, patterns in PORT_EDGES
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            if not edges:
                self.fail(f"port {name} has no planned edge")
                continue
            if pin["place"] is None:
                self.fail(f"port {name} is not placed")
                continue
            x0, y0, x1, y1 = pin["place"]
            actual = {"left": x0 <= die[0], "right": x1 >= die[2], "bottom": y0 <= die[1], "top": y1 >= die[3]}
            if not actual[edges[0]]:
                self.fail(f"port {name} at ({x0 / self.scale}, {y0 / self.scale}) is off the {edges[0]} edge")
            counted += 1
        print(f"{counted} ports checked against their planned edges")

    def check_layers(self):
        for name in ("signal_layers", "clock_layers", "pin_layers"):
            layers = self.setting(name)
            if not isinstance(layers, list) or len(layers) != 2:
                self.fail(f"setting {name} is not a pair of layers")
                continue
            for layer in layers:
                if layer not in ALLOWED_LAYERS:
                    self.fail(f"setting {name} names {layer}, outside {ALLOWED_LAYERS[0]} to {ALLOWED_LAYERS[-1]}")
        print(f"signal layers {' to '.join(self.setting('signal_layers'))}")

    # driver of each net, as (instance, pin) or ("PIN", port)
    def drivers(self):
        driver = {}
        for net, terms in self.design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    port = self.design["pins"].get(pin)
                    if port is not None:
                        driver.setdefault(net, ("PIN", pin))
                    continue
                component = self.design["components"].get(inst)
                if component is None:
                    raise CheckError(f"net {net} names an unknown instance {inst}")
                direction = self.cells[component["master"]]["pins"].get(pin)
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
        return driver

    def net_of(self):
        net_of = {}
        for net, terms in self.design["nets"].items():
            for inst, pin in terms:
                net_of[(inst, pin)] = net
        return net_of

    # back from a net through the cells whose input pin and name match through
    def trace_back(self, net, driver, through):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return source
            master = self.design["components"][inst]["master"]
            entry = [p for p in through if p in self.cells[master]["pins"]
                     and self.cells[master]["pins"][p] == "INPUT" and re.match(through[p], master)]
            if not entry:
                return source
            net = self.net_of_pin.get((inst, entry[0]))
            if net is None:
                return None
        return None

    # a net held by a tie cell or a supply
    def tied(self, net):
        if net is None:
            return False
        if self.design["net_use"].get(net) in ("POWER", "GROUND"):
            return True
        for inst, pin in self.design["nets"].get(net, []):
            component = self.design["components"].get(inst)
            if component and re.match(r"TIE(LO|HI)", component["master"]) \
                    and self.cells[component["master"]]["pins"].get(pin) == "OUTPUT":
                return True
        return False

    # a spare flop has its clock on a tie net and outputs that nothing reads; a
    # spare put to use must join a chain, so a tied clock with loads fails
    def spare_flops(self, flops):
        spares = set()
        for flop in sorted(flops):
            if not self.tied(self.net_of_pin.get((flop, "CLK"))):
                continue
            pins = self.cells[self.design["components"][flop]["master"]]["pins"]
            read = False
            for pin, direction in pins.items():
                net = self.net_of_pin.get((flop, pin))
                if direction == "OUTPUT" and net is not None:
                    read = read or any(term != (flop, pin) for term in self.design["nets"][net])
            if read:
                self.fail(f"{flop} has a tied clock and its output is read")
            else:
                spares.add(flop)
        return spares

    def check_scan(self):
        chain_count = int(self.setting("scan_chain_count"))
        if sorted(self.chains) != list(range(chain_count)) or chain_count != len(CHAIN_CLOCKS):
            self.fail(f"chains {sorted(self.chains)}, expected 0 to {len(CHAIN_CLOCKS) - 1}")
        driver = self.drivers()
        self.net_of_pin = self.net_of()
        clock_path = {"CLK": r"(ICG|BUF|INV|CKINV|HB)", "A": r"(BUF|INV|HB)"}
        repeater = {"A": r"(BUF|INV|HB)"}
        scan_flops = {name for name, c in self.design["components"].items() if c["master"].startswith("SDF")}
        spares = self.spare_flops(scan_flops)
        seen = defaultdict(list)
        for chain, entry in sorted(self.chains.items()):
            if entry["length"] != len(entry["flops"]):
                self.fail(f"chain {chain} says {entry['length']} flops and lists {len(entry['flops'])}")
            if entry["in"] != f"scan_in[{chain}]" or entry["out"] != f"scan_out[{chain}]":
                self.fail(f"chain {chain} runs from {entry['in']} to {entry['out']}")
            if CHAIN_CLOCKS.get(chain) != entry["clock"]:
                self.fail(f"chain {chain} is on {entry['clock']}, planned {CHAIN_CLOCKS.get(chain)}")
            clocks = set()
            previous = ("PIN", entry["in"])
            for flop in entry["flops"]:
                seen[flop].append(chain)
                if flop not in scan_flops:
                    self.fail(f"chain {chain} lists {flop}, which is not a scan flop")
                    continue
                clock = self.trace_back(self.net_of_pin.get((flop, "CLK")), driver, clock_path)
                clocks.add(clock[1] if clock and clock[0] == "PIN" else f"unknown ({clock})")
                source = self.trace_back(self.net_of_pin.get((flop, "SI")), driver, repeater)
                if source != previous:
                    self.fail(f"chain {chain}: SI of {flop} comes from {source}, expected {previous}")
                previous = (flop, "QN")
            out_net = self.design["pins"].get(entry["out"], {}).get("net")
            source = self.trace_back(out_net, driver, repeater) if out_net else None
            if entry["flops"] and source != previous:
                self.fail(f"chain {chain}: {entry['out']} comes from {source}, expected {previous}")
            if len(clocks) > 1 or (clocks and clocks != {entry["clock"]}):
                self.fail(f"chain {chain} holds flops on {sorted(clocks)}")
        for flop, chains in seen.items():
            if len(chains) > 1:
                self.fail(f"{flop} is on chains {chains}")
        missing = scan_flops - spares - set(seen)
        if missing:
            self.fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
        print(f"{len(self.chains)} chains, {len(seen)} of {len(scan_flops - spares)} scan flops on them")
        if spares:
            print(f"{len(spares)} spare flops with a tied clock left out")

    def run(self):
        if self.routed:
            print("utilization not judged: the target holds for the placement, and the layout is routed")
        else:
            self.check_utilization()
        self.check_macros()
        self.check_pins()
        self.check_layers()
        self.check_scan()
        for message in self.failures:
            print(f"FAIL {message}")
        print(f"check_floorplan: {len(self.failures)} failures")
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed design")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--num-columns", type=int, required=True)
    parser.add_argument("--routed", action="store_true", help="a routed layout, on which utilization is not judged")
    args = parser.parse_args()
    try:
        return Checker(args).run()
    except (OSError, CheckError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
