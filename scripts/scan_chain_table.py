#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
TIE_CELL = re.compile(r"^TIE(LO|HI)")
CONSTANT = re.compile(r"^\d*'[bh][01]$")


class CheckError(Exception):
    pass


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_record(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            header = re.match(r"^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$", text)
            if header:
                chain = int(header.group(1))
                if chain in chains:
                    raise InputError(f"{path}:{number}: chain {chain} is given twice")
                current = {"in": header.group(3), "out": header.group(4),
                           "length": int(header.group(5)), "flops": []}
                chains[chain] = current
            elif text.startswith("  ") and current is not None and text.strip():
                current["flops"].append(text.strip())
            else:
                raise InputError(f"{path}:{number}: line not understood: {text}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise InputError(f"{path}: chains {sorted(chains)} given, 0 to {CHAIN_COUNT - 1} expected")
    for chain, entry in chains.items():
        if entry["in"] != f"scan_in[{chain}]" or entry["out"] != f"scan_out[{chain}]":
            raise InputError(f"{path}: chain {chain} runs from {entry['in']} to {entry['out']}")
        if entry["length"] != len(entry["flops"]) or entry["length"] == 0:
            raise InputError(f"{path}: chain {chain} states length {entry['length']} "
                             f"and lists {len(entry['flops'])} flops")
    return chains


# cells with their pin nets, the loads of each net, the nets that assign copies, and the outputs
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if modules != ["htf_sector"]:
        raise InputError(f"{path}: modules {modules} found, htf_sector alone expected")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = {}
    loads = defaultdict(list)
    outputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        declared = re.match(r"^output\b(\s*\[\d+:\d+\])?(.*)$", statement, re.S)
        if declared:
            outputs |= {plain(port) for port in declared.group(2).split(",")}
        if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        assign = re.match(r"^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s=]+)$", statement)
        if assign:
            loads[plain(assign.group(2))].append(("assign", plain(assign.group(1))))
            continue
        cell = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise InputError(f"{path}: statement not understood: {statement[:120]}")
        master, name, pins = cell.group(1), plain(cell.group(2)), cell.group(3)
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = plain(net)
        cells[name] = {"master": master, "pins": connections}
        for pin in ("A", "SI"):
            if pin in connections:
                loads[connections[pin]].append((name, pin))
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells, loads, outputs


# a spare flop has its clock on a tie net and an output that nothing reads; a
# spare put to use must join a chain, so a tied clock with loads stops the table
def spare_flops(cells, loads, outputs):
    ties = {net for cell in cells.values() if TIE_CELL.match(cell["master"]) for net in cell["pins"].values()}
    users = defaultdict(int)
    for cell in cells.values():
        for net in cell["pins"].values():
            users[net] += 1
    spares = set()
    misused = []
    for name, cell in cells.items():
        clock = cell["pins"].get("CLK")
        if not SCAN_FLOP.match(cell["master"]) or clock is None or not (clock in ties or CONSTANT.match(clock)):
            continue
        net = cell["pins"].get("QN")
        if net is None or (users[net] == 1 and net.split("[")[0] not in outputs
                           and not any(load == "assign" for load, _ in loads.get(net, []))):
            spares.add(name)
        else:
            misused.append(name)
    if misused:
        raise CheckError(f"{len(misused)} scan flops have a tied clock and a read output: {' '.join(sorted(misused))}")
    return spares


# scan inputs and scan outputs reached from a net through buffers and inverters, with their inversion
def chain_targets(net, cells, loads):
    targets = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.match(r"^scan_out\[\d+\]$", net):
            targets.append((net, parity))
        for name, pin in loads.get(net, []):
            if name == "assign":
                queue.append((pin, parity))
                continue
            master = cells[name]["master"]
            output = cells[name]["pins"].get("Y")
            if BUFFER.match(master) and pin == "A" and output:
                queue.append((output, parity))
            elif INVERTER.match(master) and pin == "A" and output:
                queue.append((output, 1 - parity))
            elif SCAN_FLOP.match(master) and pin == "SI":
                targets.append((name, parity))
    return targets


def trace(chains, cells, loads, spares):
    table = {}
    listed = defaultdict(list)
    for chain, entry in sorted(chains.items()):
        for flop in entry["flops"]:
            listed[flop].append(chain)
            if flop not in cells:
                raise CheckError(f"chain {chain}: flop {flop} is not in the netlist")
            if not SCAN_FLOP.match(cells[flop]["master"]):
                raise CheckError(f"chain {chain}: {flop} is a {cells[flop]['master']}, not a scan flop")
        inverters = 0
        net = entry["in"]
        stops = entry["flops"] + [entry["out"]]
        for position, stop in enumerate(stops):
            targets = chain_targets(net, cells, loads)
            reached = [target for target, parity in targets]
            if reached != [stop]:
                source = entry["in"] if position == 0 else entry["flops"][position - 1]
                found = " and ".join(reached) if reached else "no scan input"
                raise CheckError(f"chain {chain}: {source} reaches {found}, where the record has {stop}")
            inverters += targets[0][1]
            if stop != entry["out"]:
                net = cells[stop]["pins"].get("QN")
                if net is None:
                    raise CheckError(f"chain {chain}: {stop} has no net on QN")
        # every flop of the kit's scan cells drives QN only, so each one inverts
        table[chain] = (entry["length"], (entry["length"] + inverters) % 2, inverters)
    for name, cell in cells.items():
        if SCAN_FLOP.match(cell["master"]) and name not in spares and len(listed.get(name, [])) != 1:
            raise CheckError(f"scan flop {name} is on {len(listed.get(name, []))} chains")
    return table


def main():
    parser = argparse.ArgumentParser(description="chain lengths and inversions for the scan shift testbench")
    parser.add_argument("--chains", required=True, help="chain record of the scan stitch stage")
    parser.add_argument("--netlist", required=True, help="netlist with the chains stitched")
    parser.add_argument("--output", required=True, help="include file for the testbench")
    args = parser.parse_args()
    try:
        chains = read_record(args.chains)
        cells, loads, outputs = read_netlist(args.netlist)
        spares = spare_flops(cells, loads, outputs)
        table = trace(chains, cells, loads, spares)
    except (OSError, InputError) as error:
        print(f"scan chain table: {error}", file=sys.stderr)
        return 2
    except CheckError as error:
        print(f"scan chain table: {error}", file=sys.stderr)
        return 1
    lengths = ", ".join(str(table[chain][0]) for chain in range(CHAIN_COUNT))
    inversions = ", ".join(str(table[chain][1]) for chain in range(CHAIN_COUNT))
    with open(args.output, "w") as handle:
        handle.write(f"// generated by scripts/scan_chain_table.py from {args.chains} and {args.netlist}\n")
        handle.write(f"localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [{CHAIN_COUNT}] = '{{{inversions}}};\n")
    for chain in range(CHAIN_COUNT):
        length, inverted, inverters = table[chain]
        print(f"chain {chain:2d}: {length:4d} flops, inverters on the links {inverters}, "
              f"scan_out {'inverted' if inverted else 'true'}")
    if spares:
        print(f"{len(spares)} spare flops with a tied clock left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
