#!/usr/bin/env python3
"""SLVT share of the standard cells and utilization of the L, from a DEF."""

import argparse
import os
import re
import sys

NAME = "check-cells"
MAX_SLVT_PERCENT = 35.0
FLAVOUR_LEFS = ("L", "R", "SL")
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


class CellsError(Exception):
    pass


def read_lef_sizes(path, sizes):
    with open(path) as lef:
        text = lef.read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if not size:
            raise CellsError(f"{path}: {match.group(1)} has no SIZE")
        sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))


def read_def(path):
    """Units, die, rows, placement blockages and component masters of a DEF."""
    design = {"dbu": None, "die": None, "rows": [], "blockages": [], "masters": {}}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)]
                    if len(points) < 2:
                        raise CellsError(f"unparsed die area: {stripped}")
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("ROW "):
                    row = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                   r"\s+STEP\s+(\d+)\s+(\d+)", stripped)
                    if not row:
                        raise CellsError(f"unparsed row: {stripped}")
                    x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
                    design["rows"].append((x, y, x + count_x * step_x, y + max(count_y * step_y, step_y)))
                elif re.match(r"^(COMPONENTS|BLOCKAGES)\s+\d+\s*;", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith(f"END {section}"):
                section = None
                statement = ""
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            if section == "COMPONENTS":
                component = re.match(r"-\s+(\S+)\s+(\S+)", statement.strip())
                if not component:
                    raise CellsError(f"unparsed component: {statement.strip()[:80]}")
                design["masters"][component.group(1)] = component.group(2)
            elif section == "BLOCKAGES" and "PLACEMENT" in statement:
                for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                       statement):
                    design["blockages"].append(tuple(int(value) for value in rect))
            statement = ""
    if design["dbu"] is None or design["die"] is None:
        raise CellsError(f"{path} has no UNITS or DIEAREA")
    if not design["masters"]:
        raise CellsError(f"{path} has no components")
    if not design["rows"]:
        raise CellsError(f"{path} has no rows")
    return design


def l_area_um2(design):
    die = design["die"]
    notches = [box for box in design["blockages"] if box[2] == die[2] and box[1] == die[1]]
    if not notches:
        raise CellsError("no placement blockage at the south-east corner, so the notch is unknown")
    notch = notches[0]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    cut_width = max(0, min(core[2], notch[2]) - max(core[0], notch[0]))
    cut_height = max(0, min(core[3], notch[3]) - max(core[1], notch[1]))
    area = (core[2] - core[0]) * (core[3] - core[1]) - cut_width * cut_height
    return area / design["dbu"] ** 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    sizes = {}
    lef_dir = os.path.join(args.platform, "lef")
    for flavour in FLAVOUR_LEFS:
        read_lef_sizes(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"), sizes)
    for macro in MACRO_MASTERS:
        read_lef_sizes(os.path.join(lef_dir, f"{macro}.lef"), sizes)

    design = read_def(args.layout)
    counts = {"R": 0, "L": 0, "SL": 0}
    cell_area = 0.0
    macro_area = 0.0
    for name, master in design["masters"].items():
        if master not in sizes:
            raise CellsError(f"no LEF size for {master} ({name})")
        if master in MACRO_MASTERS:
            macro_area += sizes[master]
            continue
        flavour = STANDARD_CELL.search(master)
        if not flavour:
            raise CellsError(f"{name} is neither a kit cell nor a known macro ({master})")
        if FILL.match(master):
            continue
        cell_area += sizes[master]
        if TAP.match(master):
            continue
        counts[flavour.group(1)] += 1

    cells = sum(counts.values())
    if cells == 0:
        raise CellsError("no standard cells besides fill and taps")
    slvt = 100.0 * counts["SL"] / cells
    area = l_area_um2(design)
    utilization = 100.0 * (cell_area + macro_area) / area
    if not 0.0 < utilization < 100.0:
        raise CellsError(f"utilization {utilization:.1f}% of an L of {area:.0f} um2 cannot be right")

    figures = (f"SLVT {slvt:.1f}% of {cells} cells ({counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT), "
               f"utilization {utilization:.1f}% of the L ({area:.0f} um2)")
    if slvt > MAX_SLVT_PERCENT:
        print(f"FAIL {NAME}: {figures}, SLVT over {MAX_SLVT_PERCENT:.0f}%")
        return 1
    print(f"PASS {NAME}: {figures}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CellsError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {NAME}: cannot check: {error!r}")
        sys.exit(2)
