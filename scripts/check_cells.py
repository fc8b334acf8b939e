#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")


class InputError(Exception):
    pass


# class and area of every cell, and the size of every site, in um
def read_lef(paths):
    cells = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise InputError(f"{path}: {name} has no size")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            cell_class = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not cell_class:
                raise InputError(f"{path}: {name} has no class")
            cells[name] = {"class": cell_class.group(1), "area": width * height}
    if not cells or not sites:
        raise InputError("no cells or no sites in the LEF files")
    return cells, sites


# core box from the rows, and the master of every placed component
def read_def(path, sites):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no distance units")
    scale = float(units.group(1))
    box = None
    for site, x, y, orient, count, across, step in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+\d+",
            text, re.M):
        if site not in sites:
            raise InputError(f"{path}: row of unknown site {site}")
        if int(across) != 1:
            raise InputError(f"{path}: vertical rows are not handled")
        llx, lly = int(x) / scale, int(y) / scale
        urx = llx + (int(count) - 1) * int(step) / scale + sites[site][0]
        ury = lly + sites[site][1]
        if box is None:
            box = [llx, lly, urx, ury]
        else:
            box = [min(box[0], llx), min(box[1], lly), max(box[2], urx), max(box[3], ury)]
    if box is None:
        raise InputError(f"{path}: no rows")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no components")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M)
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {section.group(1)} components declared, {len(components)} read")
    masters = []
    for name, master, rest in components:
        if not re.search(r"\+\s+(PLACED|FIXED|COVER)\b", rest):
            raise InputError(f"{path}: component {name} is not placed")
        masters.append(master)
    return box, masters


def main():
    parser = argparse.ArgumentParser(description="core utilization and threshold mix of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--max-utilization", type=float, required=True, help="largest share of the core")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share of the standard cells")
    args = parser.parse_args()

    try:
        cells, sites = read_lef(args.lef)
        box, masters = read_def(args.def_file, sites)
        unknown = sorted({master for master in masters if master not in cells})
        if unknown:
            raise InputError(f"{args.def_file}: cells without a LEF view: {' '.join(unknown[:5])}")
    except (OSError, InputError) as error:
        print(f"cell check: {error}", file=sys.stderr)
        return 2

    core_area = (box[2] - box[0]) * (box[3] - box[1])
    areas = Counter()
    vt_count = Counter()
    for master in masters:
        cell_class = cells[master]["class"]
        if cell_class == "CORE SPACER":
            areas["fill"] += cells[master]["area"]
            continue
        if cell_class == "BLOCK":
            areas["macros"] += cells[master]["area"]
        elif cell_class == "CORE WELLTAP":
            areas["taps"] += cells[master]["area"]
        else:
            areas["standard cells"] += cells[master]["area"]
            vt = VT_SUFFIX.search(master)
            if not vt:
                print(f"cell check: {master} has no threshold suffix", file=sys.stderr)
                return 2
            vt_count[vt.group(1)] += 1
    used = areas["standard cells"] + areas["taps"] + areas["macros"]
    utilization = used / core_area
    standard_cells = sum(vt_count.values())
    if standard_cells == 0:
        print("cell check: no standard cells", file=sys.stderr)
        return 2
    slvt_share = vt_count["SL"] / standard_cells

    print(f"cells of {args.def_file}")
    print(f"core {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, {core_area:.1f} um2")
    for part in ("standard cells", "taps", "macros", "fill"):
        print(f"  {part:15s} {areas[part]:10.1f} um2")
    print(f"utilization {100 * utilization:.1f}% (at most {100 * args.max_utilization:.1f}%)")
    for vt in ("L", "R", "SL"):
        print(f"  {vt:2s} {vt_count[vt]:7d} {100 * vt_count[vt] / standard_cells:5.1f}%")
    print(f"SLVT share {100 * slvt_share:.1f}% of {standard_cells} standard cells (at most {100 * args.max_slvt:.1f}%)")

    failures = []
    if utilization > args.max_utilization:
        failures.append(f"utilization {100 * utilization:.1f}% is over {100 * args.max_utilization:.1f}%")
    if slvt_share > args.max_slvt:
        failures.append(f"SLVT share {100 * slvt_share:.1f}% is over {100 * args.max_slvt:.1f}%")
    if failures:
        print("cell check failed: " + "; ".join(failures))
        return 1
    print("cell check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
