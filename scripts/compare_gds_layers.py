#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, namedtuple
from pathlib import Path

import klayout.db as db

PLATFORM_DIRS = ("/opt/orfs/flow/platforms/asap7",)
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + ["fakeregfile_128x64.lef"]
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
SWAPPED_ORIENTATIONS = ("E", "W", "FE", "FW")
STANDARD_CLASSES = ("CORE", "ENDCAP")
LABEL_ENTRY = re.compile(r"\('(?:[^'\\]|\\.)*',[^;]*")
LABEL_POSITION = re.compile(r"\('(?:[^'\\]|\\.)*',\S+ (-?\d+),(-?\d+)\)")

Release = namedtuple("Release", "layout top layers labelled")


class InputError(Exception):
    pass


def find_platform(explicit):
    if explicit:
        if not Path(explicit).is_dir():
            raise InputError(f"{explicit}: no such platform folder")
        return Path(explicit)
    candidates = []
    if os.environ.get("FLOW_HOME"):
        candidates.append(Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")
    candidates += [Path(path) for path in PLATFORM_DIRS]
    for candidate in candidates:
        if candidate.is_dir():
            return candidate
    return None


# layer names, first from the streaming layer map, then from the layer properties
def read_layer_names(platform):
    names = {}
    aliases = {}
    if platform is None:
        return names, aliases

    def add(name, key, preferred):
        if preferred or key not in names:
            names[key] = name
        aliases.setdefault(name.lower(), set()).add(key)

    try:
        for path in sorted(platform.glob("KLayout/*.lyt")):
            for element in ElementTree.parse(path).getroot().iter("layer-map"):
                for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
                    add(name, (int(layer), int(datatype)), True)
        for path in sorted(platform.glob("KLayout/*.lyp")):
            for element in ElementTree.parse(path).getroot().iter("properties"):
                source = re.match(r"\s*(\d+)/(\d+)", element.findtext("source") or "")
                full = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", element.findtext("name") or "").strip()
                if not source or not full:
                    continue
                key = (int(source.group(1)), int(source.group(2)))
                words = full.split()
                purpose = words[-1].lower()
                if len(words) > 1 and purpose in PURPOSES:
                    short = " ".join(words[:-1]) + ("" if purpose == "drawing" else "." + purpose.upper())
                else:
                    short = full
                add(short, key, False)
                add(full, key, False)
    except ElementTree.ParseError as error:
        raise InputError(f"layer names of {platform}: {error}")
    return names, aliases


def parse_only(tokens, aliases):
    numbers = set()
    keys = set()
    for token in re.split(r"[,\s]+", " ".join(tokens)):
        if not token:
            continue
        if re.fullmatch(r"\d+", token):
            numbers.add(int(token))
        elif re.fullmatch(r"\d+/\d+", token):
            keys.add(tuple(int(part) for part in token.split("/")))
        elif token.lower() in aliases:
            keys |= aliases[token.lower()]
        else:
            raise InputError(f"--only: no layer is named {token}")
    if not numbers and not keys:
        raise InputError("--only: no layers given")
    return lambda key: key[0] in numbers or key in keys


# a kept layer is held on every datatype of its number, so a name stands for
# every purpose of the layer (P_SUB for P_SUB.PIN)
def parse_kept(tokens, aliases):
    layers = {}
    for name, keys in aliases.items():
        layers.setdefault(re.split(r"[.\s]", name)[0], set()).update(key[0] for key in keys)
    numbers = set()
    for token in re.split(r"[,\s]+", " ".join(tokens)):
        if not token:
            continue
        if re.fullmatch(r"\d+", token):
            numbers.add(int(token))
        elif token.lower() in layers:
            numbers |= layers[token.lower()]
        else:
            raise InputError(f"--kept: no layer of the layer map is named {token}")
    if not numbers:
        raise InputError("--kept: no layers given")
    return numbers


# size and kind of every macro, in um
def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(str(error))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if not size or not kind:
                raise InputError(f"{path}: {name} has no size or no class")
            macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) in STANDARD_CLASSES)
    if not macros:
        raise InputError("no macros in the LEF files")
    return macros


# outlines of the placed standard cells, in um
def read_def(path, top_name, macros):
    design = None
    scale = None
    declared = None
    count = 0
    outlines = []
    unknown = set()
    statement = ""
    complete = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(str(error))
    with handle:
        for line in handle:
            if declared is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "UNITS" and len(words) > 3:
                    scale = float(words[3])
                elif words[0] == "COMPONENTS" and len(words) > 1:
                    declared = int(words[1])
                continue
            if line.startswith("END COMPONENTS"):
                complete = True
                break
            statement += line
            if ";" not in line:
                continue
            component = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            placement = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            statement = ""
            if not component:
                continue
            count += 1
            master = component.group(2)
            if master not in macros:
                unknown.add(master)
                continue
            width, height, standard = macros[master]
            if not standard or not placement:
                continue
            if placement.group(3) in SWAPPED_ORIENTATIONS:
                width, height = height, width
            x = int(placement.group(1)) / scale
            y = int(placement.group(2)) / scale
            outlines.append(db.DBox(x, y, x + width, y + height))

    if design != top_name:
        raise InputError(f"{path}: design {design}, not {top_name}")
    if scale is None or not complete:
        raise InputError(f"{path}: no distance units or no complete COMPONENTS section")
    if count != declared:
        raise InputError(f"{path}: {declared} components declared, {count} read")
    if unknown:
        raise InputError(f"{path}: cells without a LEF view: {' '.join(sorted(unknown)[:5])}")
    return outlines


def cell_region(outlines, dbu):
    region = db.Region()
    region.merged_semantics = False
    for outline in outlines:
        region.insert(outline.to_itype(dbu))
    return region


def read_layout(path, top_name):
    if not Path(path).is_file():
        raise InputError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"{path}: no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if info.layer < 0 or info.datatype < 0:
            raise InputError(f"{path}: layer {info} has no layer and datatype number")
        if key in layers:
            raise InputError(f"{path}: layer {info.layer}/{info.datatype} is held twice")
        layers[key] = index
    return Release(layout, top, layers, {key for key, index in layers.items() if has_labels(layout, index)})


def has_labels(layout, index):
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


# flat XOR of every layer, in tiles
def xor_layers(releases, keys, dbu, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    results = {}
    for number, key in enumerate(keys):
        for prefix, release in zip("ab", releases):
            if key in release.layers:
                processor.input(f"{prefix}{number}", release.top.begin_shapes_rec(release.layers[key]))
            else:
                processor.input(f"{prefix}{number}", db.Region())
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("layer XOR")
    return {key: region.merged() for key, region in results.items()}


# a region drops labels, and a property-aware boolean on the pin layers takes
# about a minute, so the labels are compared as lists of text, position and orientation
def label_differences(releases, key, dbu):
    entries = []
    for release in releases:
        found = Counter()
        if key in release.labelled:
            shapes = release.top.begin_shapes_rec(release.layers[key])
            shapes.shape_flags = db.Shapes.STexts
            texts = db.Texts(shapes, db.ICplxTrans(release.layout.dbu / dbu))
            if not texts.is_empty():
                found = Counter(LABEL_ENTRY.findall(texts.to_s(texts.count() + 1)))
        entries.append(found)
    changed = (entries[0] - entries[1]) + (entries[1] - entries[0])

    markers = db.Region()
    for entry in changed:
        position = LABEL_POSITION.match(entry)
        if not position:
            raise InputError(f"label {entry} on {key[0]}/{key[1]} cannot be read")
        x, y = int(position.group(1)), int(position.group(2))
        markers.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
    return sum(changed.values()), markers


def format_area(area):
    if area == 0:
        return "0"
    text = f"{area:.6f}"
    return text if float(text) else f"{area:.2e}"


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="XOR of two releases' GDS, layer by layer, with the placed cells over every difference",
        epilog="A cell count is the number of placed standard cells of that DEF, fillers and taps included, "
               "whose outline overlaps the layer's differences or a changed label. The exit status is 0 "
               "when the comparison ran and the --only and --kept checks passed, 1 when a layer outside "
               "--only or a kept layer differs and 2 when an input cannot be read.")
    parser.add_argument("earlier", help="GDS of the earlier release")
    parser.add_argument("later", help="GDS of the later release")
    parser.add_argument("--top", required=True, help="top cell, flattened in both files")
    parser.add_argument("--earlier-def", help="DEF of the earlier release, for a second cell count")
    parser.add_argument("--later-def", help="DEF of the later release, for the cell count")
    parser.add_argument("--lef", action="append",
                        help="cell and macro LEF for the cell outlines (default: the platform's standard cells "
                             "and register file)")
    parser.add_argument("--platform", help="ASAP7 platform folder for the layer names "
                                           "(default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--only", action="append", metavar="LAYERS",
                        help="fail if a layer outside this list differs; names (M2, V1, M2.PIN), "
                             "numbers with datatype (20/0) or bare numbers for every datatype")
    parser.add_argument("--kept", action="append", metavar="LAYERS",
                        help="fail if one of these layers differs, on any datatype; names of the layer map "
                             "(Active, M8) or layer numbers. A layer that the map does not name fails too "
                             "when it differs.")
    parser.add_argument("--rst", help="write the table here as reStructuredText")
    parser.add_argument("--tsv", help="write the table here as tab-separated values")
    parser.add_argument("--threads", type=int, default=8, help="threads of the tiled XOR")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    return parser.parse_args()


def compare(arguments, platform, names):
    outlines = {}
    definitions = {"earlier": arguments.earlier_def, "later": arguments.later_def}
    if any(definitions.values()):
        if arguments.lef:
            lefs = arguments.lef
        elif platform is not None:
            lefs = [platform / "lef" / name for name in CELL_LEFS]
        else:
            raise InputError("no platform found for the cell LEF files, give --lef")
        macros = read_lef(lefs)
        for side, path in definitions.items():
            if path:
                outlines[side] = read_def(path, arguments.top, macros)

    releases = [read_layout(arguments.earlier, arguments.top), read_layout(arguments.later, arguments.top)]
    dbu = min(release.layout.dbu for release in releases)
    keys = sorted(set(releases[0].layers) | set(releases[1].layers))
    differences = xor_layers(releases, keys, dbu, arguments.threads, arguments.tile)
    cells = {side: cell_region(boxes, dbu) for side, boxes in outlines.items()}

    header = ["layer", "name", "differs", "XOR area (um2)", "regions", "labels", "cells"]
    if "earlier" in cells:
        header.append("cells, earlier")
    rows = []
    differing = []
    for key in keys:
        xor = differences[key]
        labels, markers = label_differences(releases, key, dbu)
        changed = not xor.is_empty() or labels > 0
        marks = xor + markers
        counts = []
        for side in ("later", "earlier"):
            if side in cells:
                counts.append(str(cells[side].overlapping(marks).count() if changed else 0))
            elif side == "later":
                counts.append("-")
        rows.append([f"{key[0]}/{key[1]}", names.get(key, ""), "yes" if changed else "no",
                     format_area(xor.area() * dbu * dbu), str(xor.count()), str(labels)] + counts)
        if changed:
            differing.append(key)
    return header, rows, differing, keys


def main():
    arguments = parse_arguments()
    start = time.monotonic()

    # every failure to read exits 2, so that a broken run never passes the check
    try:
        platform = find_platform(arguments.platform)
        if platform is None:
            print("compare_gds_layers: no ASAP7 platform found, layers are not named", file=sys.stderr)
        names, aliases = read_layer_names(platform)
        allowed = parse_only(arguments.only, aliases) if arguments.only else None
        if arguments.kept and platform is None:
            raise InputError("--kept needs the layer map of the platform")
        kept = parse_kept(arguments.kept, aliases) if arguments.kept else None
        header, rows, differing, compared = compare(arguments, platform, names)
        elapsed = time.monotonic() - start

        table = rst_table(header, rows)
        sys.stdout.write(table)
        if arguments.rst:
            Path(arguments.rst).write_text(table)
        if arguments.tsv:
            Path(arguments.tsv).write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")
    except (InputError, OSError, RuntimeError) as error:
        print(f"compare_gds_layers: {error}", file=sys.stderr)
        return 2
    print(f"{len(differing)} of {len(compared)} layers differ, compared in {elapsed:.0f} s "
          f"with {arguments.threads} threads")

    def listed(keys):
        return ", ".join(f"{key[0]}/{key[1]} {names.get(key, '')}".rstrip() for key in keys)

    status = 0
    if allowed is not None:
        outside = [key for key in differing if not allowed(key)]
        if outside:
            print(f"layers outside the list differ: {listed(outside)}")
            status = 1
        else:
            print("no layer outside the list differs")
    if kept is not None:
        held = [key for key in compared if key[0] in kept]
        absent = sorted(number for number in kept if not any(key[0] == number for key in compared))
        print(f"kept layers in the files: {listed(held) or 'none'}")
        if absent:
            print(f"kept layer numbers in neither file: {', '.join(str(number) for number in absent)}")
        changed = [key for key in differing if key[0] in kept]
        unnamed = [key for key in differing if key[0] not in kept and key not in names]
        if changed:
            print(f"kept layers differ: {listed(changed)}")
            status = 1
        if unnamed:
            print(f"layers that the layer map does not name differ: {listed(unnamed)}")
            status = 1
        if not changed and not unnamed:
            print(f"no kept layer differs ({len(held)} of the files' layers kept)")
    return status


if __name__ == "__main__":
    sys.exit(main())
