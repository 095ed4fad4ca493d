#!/usr/bin/env python3
"""Holds the hand-off views of segura_tq to the routed DEF."""

import argparse
import os
import re
import sys

METAL_LAYERS = [f"M{level}" for level in range(1, 10)]
PHYSICAL_ONLY = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s", re.M)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"ok   {message}")


def union_area(rects):
    """Area covered by axis-parallel rectangles, which may overlap."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


# DEF: die, notch and pins

def read_def(path):
    die = None
    scale = None
    notch = None
    pins = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(numbers[:4])
                elif line.startswith("PINS "):
                    section = "PINS"
                elif line.startswith("BLOCKAGES "):
                    section = "BLOCKAGES"
                elif line.startswith(("SPECIALNETS", "NETS")):
                    break
                continue
            if line.startswith("END "):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "PINS":
                name, pin = parse_def_pin(statement)
                pins[name] = pin
            elif section == "BLOCKAGES" and "PLACEMENT" in statement and die:
                box = tuple(int(value) for value in re.findall(r"-?\d+", statement)[:4])
                if box[2] == die[2] and box[1] == die[1]:
                    notch = box
            statement = ""
    if die is None or scale is None:
        raise ValueError(f"{path}: no DIEAREA or UNITS")
    if notch is None:
        raise ValueError(f"{path}: no placement blockage at the south-east corner")
    if not pins:
        raise ValueError(f"{path}: no PINS")
    return scale, die, notch, pins


def parse_def_pin(statement):
    head = re.match(r"\s*-\s+(\S+)", statement)
    place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    if not head or not place:
        raise ValueError(f"unparsed DEF pin: {statement.strip()[:120]}")
    name = head.group(1)
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    if orient != "N":
        raise ValueError(f"DEF pin {name} is placed {orient}; only N is read")
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    shapes = []
    for layer, x0, y0, x1, y1 in re.findall(
            r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
        shapes.append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    if not shapes:
        raise ValueError(f"DEF pin {name} has no shape")
    return name, {
        "direction": direction.group(1) if direction else "INPUT",
        "use": use.group(1) if use else "SIGNAL",
        "shapes": sorted(shapes),
    }


# LEF abstract

def read_lef(path, design, scale):
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {design}")
    body = macro.group(1)

    def microns(value):
        return round(float(value) * scale)

    kind = re.search(r"^\s*CLASS\s+(\w+)\s*;", body, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not kind or not size:
        raise ValueError(f"{path}: {design} has no CLASS or SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(layer_rects(pin_body, microns, f"{path}: pin {name}")),
        }
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = layer_rects(obstructions.group(1), microns, f"{path}: OBS") if obstructions else []
    return {
        "class": kind.group(1),
        "size": (microns(size.group(1)), microns(size.group(2))),
        "origin": (microns(origin.group(1)), microns(origin.group(2))) if origin else (0, 0),
        "pins": pins,
        "obstructions": blocked,
    }


def layer_rects(body, microns, where):
    shapes = []
    layer = None
    for raw in body.splitlines():
        line = raw.split("#")[0].strip()
        if not line or line in ("PORT", "END") or line.startswith(("DIRECTION", "USE", "SHAPE", "ANTENNA")):
            continue
        words = line.rstrip(";").split()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer:
            shapes.append((layer, tuple(microns(value) for value in words[1:])))
        else:
            raise ValueError(f"{where}: unparsed line '{raw.strip()}'")
    return shapes


def check_lef(lef, design, die, notch, def_pins, scale):
    square = scale * scale
    die_box = (0, 0, die[2] - die[0], die[3] - die[1])
    if lef["class"] == "BLOCK":
        note(f"{design} is CLASS BLOCK")
    else:
        fail(f"{design} is CLASS {lef['class']}, not BLOCK")
    if lef["size"] == die_box[2:] and lef["origin"] == (0, 0):
        note(f"SIZE {lef['size'][0]} BY {lef['size'][1]} dbu is the die box")
    else:
        fail(f"SIZE {lef['size']} at origin {lef['origin']} is not the die box {die_box}")

    # signal pins against the DEF
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(def_signals - lef_signals):
        fail(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(lef_signals - def_signals):
        fail(f"pin {name} of the LEF is not in the DEF")
    moved = 0
    for name in sorted(def_signals & lef_signals):
        if lef["pins"][name]["shapes"] != def_pins[name]["shapes"]:
            fail(f"pin {name}: LEF {lef['pins'][name]['shapes']} against DEF {def_pins[name]['shapes']}")
            moved += 1
        if lef["pins"][name]["direction"] != def_pins[name]["direction"]:
            fail(f"pin {name}: direction {lef['pins'][name]['direction']} against {def_pins[name]['direction']}")
    if not moved:
        note(f"{len(def_signals & lef_signals)} signal pins at the DEF's position, layer and size")

    # feed twins
    twins = 0
    for name in sorted(lef_signals):
        if not name.startswith("feed_in_"):
            continue
        twin = "feed_out_" + name[len("feed_in_"):]
        if twin not in lef["pins"]:
            fail(f"{name} has no twin {twin}")
            continue
        upper = lef["pins"][name]["shapes"]
        lower = lef["pins"][twin]["shapes"]
        if len(upper) != 1 or len(lower) != 1:
            fail(f"{name} and {twin} should have one shape each")
            continue
        (upper_layer, upper_rect), (lower_layer, lower_rect) = upper[0], lower[0]
        same = (upper_layer == lower_layer and upper_rect[0] == lower_rect[0] and upper_rect[2] == lower_rect[2]
                and upper_rect[3] - upper_rect[1] == lower_rect[3] - lower_rect[1])
        edges = upper_rect[3] == die_box[3] and lower_rect[1] == 0
        if same and edges:
            twins += 1
        else:
            fail(f"{twin} {lower_layer} {lower_rect} does not mirror {name} {upper_layer} {upper_rect} "
                 "from the north edge to the south edge")
    orphans = [name for name in lef_signals if name.startswith("feed_out_")
               and "feed_in_" + name[len("feed_out_"):] not in lef["pins"]]
    for name in orphans:
        fail(f"{name} has no feed_in twin")
    if twins and twins == len([name for name in lef_signals if name.startswith("feed_in_")]) and not orphans:
        note(f"{twins} feed_out pins have the x, layer and size of their feed_in twins")
    elif not twins:
        fail("no feed_in pin has a matching twin")

    # supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not pin:
            fail(f"supply pin {name} is missing")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] != use or layers != {"M9"}:
            fail(f"{name} is USE {pin['use']} on {sorted(layers)}, not USE {use} on M9")
        elif name in def_pins and pin["shapes"] != def_pins[name]["shapes"]:
            fail(f"{name} straps differ from the DEF's supply pin")
        else:
            note(f"{name} is USE {use} with {len(pin['shapes'])} M9 shapes, as in the DEF")

    # obstructions and the notch
    l_area = (die_box[2] * die_box[3]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    by_layer = {}
    for layer, rect in lef["obstructions"]:
        by_layer.setdefault(layer, []).append(rect)
    for layer in METAL_LAYERS:
        rects = by_layer.get(layer, [])
        outside = [rect for rect in rects if rect[0] < 0 or rect[1] < 0 or rect[2] > die_box[2] or rect[3] > die_box[3]]
        if not rects:
            fail(f"{layer} has no obstruction")
        elif outside:
            fail(f"{layer} obstruction {outside[0]} leaves the die")
        elif union_area(rects) != l_area:
            fail(f"{layer} obstructions cover {union_area(rects) / square:.1f} um2, "
                 f"not the L of {l_area / square:.1f} um2")
    intruders = [(f"OBS {layer}", rect) for layer, rect in lef["obstructions"] if overlaps(rect, notch)]
    for name, pin in lef["pins"].items():
        intruders += [(f"pin {name} {layer}", rect) for layer, rect in pin["shapes"] if overlaps(rect, notch)]
    for what, rect in intruders:
        fail(f"{what} {rect} enters the notch {notch}")
    if not intruders and all(by_layer.get(layer) for layer in METAL_LAYERS):
        note(f"notch {notch} is free on every layer ({' '.join(sorted(by_layer))}), "
             "and M1 to M9 are blocked over the L")


# Liberty, netlists and the rest

def check_liberty(path, design, mode, corner, area_um2):
    text = open(path).read()
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cell = re.search(rf"cell\s*\(\s*\"?{design}\"?\s*\)\s*\{{(.*?)^\s*pin\s*\(", text, re.S | re.M)
    if not library or library.group(1) != f"{design}_{mode}_{corner}":
        fail(f"{path}: library is not named {design}_{mode}_{corner}")
        return
    if not cell:
        fail(f"{path}: no cell {design}")
        return
    area = re.search(r"^\s*area\s*:\s*([\d.]+)\s*;", cell.group(1), re.M)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)\s*;", cell.group(1), re.M)
    if not area or abs(float(area.group(1)) - area_um2) > 0.01:
        fail(f"{path}: area {area.group(1) if area else 'missing'}, not the footprint {area_um2:.3f} um2")
    elif not leakage or float(leakage.group(1)) <= 0:
        fail(f"{path}: cell_leakage_power {leakage.group(1) if leakage else 'missing'}")
    else:
        note(f"{os.path.basename(path)}: area {float(area.group(1)):.1f} um2, leakage {float(leakage.group(1)) / 1e9:.4f} mW")


def check_netlists(logical, physical, design):
    for path, wants_physical in ((logical, False), (physical, True)):
        text = open(path).read()
        if not re.search(rf"^module\s+{design}\b", text, re.M):
            fail(f"{path}: no module {design}")
            continue
        count = len(PHYSICAL_ONLY.findall(text))
        if wants_physical and not count:
            fail(f"{path}: no fill or tap cell")
        elif not wants_physical and count:
            fail(f"{path}: {count} fill or tap cells")
        else:
            note(f"{os.path.basename(path)}: {count} fill and tap cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--lef", help="abstract to check in place of the one in --views")
    args = parser.parse_args()

    design = args.design
    scale, die, notch, def_pins = read_def(args.def_file)
    lef_path = args.lef or os.path.join(args.views, f"{design}.lef")

    expected = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_phys.v",
                f"{design}_func.sdc", f"{design}_shift.sdc"]
    expected += [f"{design}_{corner}.spef" for corner in args.corners]
    expected += [f"{design}_{mode}_{corner}.lib" for mode in args.modes for corner in args.corners]
    for name in expected:
        path = os.path.join(args.views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    check_lef(read_lef(lef_path, design, scale), design, die, notch, def_pins, scale)

    die_area = (die[2] - die[0]) * (die[3] - die[1])
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1])
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.views, f"{design}_{mode}_{corner}.lib")
            if os.path.isfile(path):
                check_liberty(path, design, mode, corner, (die_area - notch_area) / (scale * scale))
    logical = os.path.join(args.views, f"{design}.v")
    physical = os.path.join(args.views, f"{design}_phys.v")
    if os.path.isfile(logical) and os.path.isfile(physical):
        check_netlists(logical, physical, design)

    if failures:
        print(f"check_views: FAIL, {len(failures)} problems")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("check_views: FAIL, the check could not run")
        sys.exit(1)
