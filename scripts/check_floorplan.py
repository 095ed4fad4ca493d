#!/usr/bin/env python3
"""Holds the floorplan and the placed segura_tq to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 3.0
CHAIN_COUNT = 8
MIN_CHANNEL_UM = 8.0
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
MACRO_ORIENTATIONS = {"N", "FN"}
VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

# Spare islands: cells of each island by master family, and the share of the
# placed cells that the spares may take, in percent. The spares are meant to be
# about 1%, and the bounds allow for rounding to whole islands and for cells
# that repair adds or removes after the spares are counted.
SPARE_MIX = {"INV": 2, "BUF": 2, "NAND2": 2, "NOR2": 2, "AOI22": 1, "OAI22": 1, "SDFH": 1, "TIELO": 2}
SPARE_SHARE_MIN = 0.7
SPARE_SHARE_MAX = 1.5
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"ok   {message}")


# LEF

def read_lef(path, masters):
    text = open(path).read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                  use.group(1) if use else "SIGNAL")
        if not size:
            raise ValueError(f"{path}: {name} has no SIZE")
        masters[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1) if kind else "CORE",
            "pins": pins,
        }
    return text


# DEF

def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "ROWS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    sections = def_sections(text)
    design = {
        "dbu": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "components": {},
        "pins": {},
        "nets": {},
        "special": [],
        "blockages": [],
        "rows": [],
    }
    for statement in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in sections["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2)
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        pin = {"use": use.group(1) if use else "SIGNAL",
               "direction": direction.group(1) if direction else "INPUT",
               "layer": None, "rect": None}
        if layer and place:
            offsets = [int(value) for value in layer.groups()[1:]]
            pin["layer"] = layer.group(1)
            pin["rect"] = transform_rect(offsets, int(place.group(2)), int(place.group(3)), place.group(4))
        name = match.group(1)
        if name in design["pins"] and pin["use"] in ("POWER", "GROUND"):
            continue
        design["pins"][name] = pin
    for statement in sections["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        connections = match.group(2).split("+")[0]
        terms = []
        for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            terms.append((first, second))
        routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2))
        design["nets"][match.group(1)] = {"terms": terms, "layers": set(routed)}
    for statement in sections["SPECIALNETS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)(.*?)(?=\bNEW\b|$)", match.group(2), re.S):
            layer, width, body = wire.group(1), int(wire.group(2)), wire.group(3)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", body)
            last = None
            shapes = []
            for px, py in points:
                x = last[0] if px == "*" else int(px)
                y = last[1] if py == "*" else int(py)
                shapes.append((x, y))
                last = (x, y)
            # Special wires end flush with their points; a lone point is a via.
            half = width // 2
            if len(shapes) == 1:
                x, y = shapes[0]
                reach = max(half, design["dbu"] // 10)
                design["special"].append((match.group(1), layer, (x - reach, y - reach, x + reach, y + reach)))
            for (x1, y1), (x2, y2) in zip(shapes, shapes[1:]):
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                design["special"].append((match.group(1), layer, box))
    for match in re.finditer(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             sections["BLOCKAGES"], re.S):
        design["blockages"].append(tuple(int(value) for value in match.groups()[1:]))
    for match in re.finditer(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y * step_y, step_y)))
    return design


def transform_rect(offsets, x, y, orient):
    x1, y1, x2, y2 = offsets
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }[orient]
    points = [turned(a, b) for a, b in corners]
    xs = [point[0] + x for point in points]
    ys = [point[1] + y for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, master, dbu):
    width = round(master["width"] * dbu)
    height = round(master["height"] * dbu)
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# checks

def find_notch(design):
    die = design["die"]
    for box in design["blockages"]:
        if box[2] == die[2] and box[1] == die[1]:
            return box
    raise ValueError("no placement blockage at the south-east corner: the notch is missing")


def check_floorplan_stage(design, masters, notch, site, target=None):
    dbu = design["dbu"]
    die = design["die"]
    width_um = (die[2] - die[0]) / dbu
    height_um = (die[3] - die[1]) / dbu
    notch_width = (notch[2] - notch[0]) / dbu
    notch_height = (notch[3] - notch[1]) / dbu
    if not width_um > height_um:
        fail(f"outline {width_um:.2f} x {height_um:.2f} um is not wider than tall")
    shares = f"{100 * notch_width / width_um:.1f}% of the width and {100 * notch_height / height_um:.1f}% of the height"
    if site:
        # A site fixes the notch and bounds the box, so the shares only follow.
        box = width_um * height_um
        if box > site["area"] + 1e-6:
            fail(f"outline {width_um:.3f} x {height_um:.3f} um is {box:.1f} um2, over the site's {site['area']:.0f} um2")
        elif abs(notch_width - site["notch"][0]) > 0.0005 or abs(notch_height - site["notch"][1]) > 0.0005:
            fail(f"notch {notch_width:.3f} x {notch_height:.3f} um, the site's is "
                 f"{site['notch'][0]:.3f} x {site['notch'][1]:.3f} um")
        else:
            note(f"outline {width_um:.3f} x {height_um:.3f} um = {box:.1f} um2 within the site's {site['area']:.0f} um2, "
                 f"notch {notch_width:.3f} x {notch_height:.3f} um ({shares})")
    elif not 0.2 <= notch_width / width_um <= 0.3 or not 0.27 <= notch_height / height_um <= 0.4:
        fail(f"notch {notch_width:.2f} x {notch_height:.2f} um is not about a quarter of the width and a third of the height")
    else:
        note(f"outline {width_um:.2f} x {height_um:.2f} um, notch {notch_width:.2f} x {notch_height:.2f} um")

    rows = design["rows"]
    if not rows:
        fail("the floorplan has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cut = (max(core[0], notch[0]), max(core[1], notch[1]), min(core[2], notch[2]), min(core[3], notch[3]))
    notch_area = max(0, cut[2] - cut[0]) * max(0, cut[3] - cut[1])
    l_area = (core_area - notch_area) / dbu / dbu

    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise ValueError(f"no LEF for {component['master']} ({name})")
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / l_area
    text = (f"utilization {utilization:.1f}% of the L ({l_area:.0f} um2): cells {cell_area:.0f} um2, "
            f"macros {macro_area:.0f} um2")
    if target is None and site:
        note(f"{text}, reported only, since the site sets the outline")
    else:
        goal = TARGET_UTILIZATION if target is None else target
        if abs(utilization - goal) > UTILIZATION_TOLERANCE:
            fail(f"{text}, target {goal:.0f}%")
        else:
            note(f"{text}, target {goal:.0f}%")

    in_notch = [row for row in rows if overlaps(row, notch)]
    if in_notch:
        fail(f"{len(in_notch)} rows reach into the notch")
    supply = [shape for shape in design["special"] if overlaps(shape[2], notch)]
    if supply:
        fail(f"{len(supply)} supply shapes lie in the notch, first {supply[0][0]} on {supply[0][1]}")
    else:
        note(f"no row or supply shape in the notch ({len(design['special'])} supply shapes)")
    high_signal = {shape[1] for shape in design["special"]} - SIGNAL_LAYERS - {"M8", "M9"}
    if high_signal:
        fail(f"supply shapes on unexpected layers {sorted(high_signal)}")
    supply_pins = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not supply_pins:
        fail("the block has no supply pins")


def check_pins(design, notch):
    dbu = design["dbu"]
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["rect"] is None]
    if unplaced:
        fail(f"{len(unplaced)} pins are not placed, first {unplaced[0]}")
        return

    def side(rect):
        if rect[3] >= die[3]:
            return "north"
        if rect[1] <= die[1]:
            return "south"
        if rect[2] >= die[2]:
            return "east"
        if rect[0] <= die[0]:
            return "west"
        return "inside"

    wrong = []
    for name, pin in signal.items():
        if name.startswith("feed_in_"):
            expected = "north"
        elif name.startswith("feed_out_"):
            expected = "south"
        elif name.startswith("result_") or name == "feed_credit":
            expected = "east"
        else:
            expected = "west"
        found = side(pin["rect"])
        if found != expected:
            wrong.append(f"{name} on {found}, not {expected}")
        if expected == "east" and pin["rect"][1] < notch[3]:
            wrong.append(f"{name} is beside the notch")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {pin['layer']}")
    if wrong:
        fail(f"{len(wrong)} pins misplaced: {'; '.join(wrong[:5])}")
    else:
        note(f"{len(signal)} signal pins on their edges and on M1 to M7")

    clock = signal.get("core_clk")
    if clock is None:
        fail("no core_clk pin")
    else:
        middle = (die[1] + die[3]) / 2
        offset = abs((clock["rect"][1] + clock["rect"][3]) / 2 - middle) / dbu
        if offset > 1.0:
            fail(f"core_clk is {offset:.2f} um from mid-west")
        else:
            note(f"core_clk {offset:.3f} um from mid-west")

    pairs = 0
    mismatched = []
    for name, pin in signal.items():
        if not name.startswith("feed_in_"):
            continue
        twin = signal.get("feed_out_" + name[len("feed_in_"):])
        if twin is None:
            mismatched.append(f"{name} has no south twin")
            continue
        pairs += 1
        north, south = pin["rect"], twin["rect"]
        if (north[0], north[2]) != (south[0], south[2]) or pin["layer"] != twin["layer"] \
                or north[3] - north[1] != south[3] - south[1]:
            mismatched.append(f"{name} at x {north[0] / dbu:.3f} {pin['layer']}, twin at x {south[0] / dbu:.3f} {twin['layer']}")
    if mismatched or not pairs:
        fail(f"north and south feed pins differ: {'; '.join(mismatched[:5]) or 'no pairs'}")
    else:
        note(f"{pairs} feed pins match north to south in x, layer and shape")


def check_macros(design, masters, notch):
    dbu = design["dbu"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    if len(macros) != 10:
        fail(f"{len(macros)} macros, not 10")
    boxes = {}
    problems = []
    for name, component in macros.items():
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {component['status']}")
            continue
        if component["orient"] not in MACRO_ORIENTATIONS:
            problems.append(f"{name} turned {component['orient']}")
        box = component_box(component, masters[component["master"]], dbu)
        boxes[name] = box
        if box[0] < design["die"][0] or box[2] > design["die"][2] or box[1] < design["die"][1] \
                or box[3] > design["die"][3]:
            problems.append(f"{name} outside the die")
        if overlaps(box, notch):
            problems.append(f"{name} in the notch")
        if box[1] < notch[3] and box[2] > notch[0] - MIN_CHANNEL_UM * dbu:
            problems.append(f"{name} leaves no channel beside the notch")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(boxes[name], boxes[other]):
                problems.append(f"{name} overlaps {other}")

    # Pins are on the west edge in N and on the east edge in FN. Each pin edge
    # needs a channel of rows clear of other macros.
    for name, box in boxes.items():
        component = macros[name]
        if component["orient"] == "N":
            channel = (box[0] - round(MIN_CHANNEL_UM * dbu), box[1], box[0], box[3])
        else:
            channel = (box[2], box[1], box[2] + round(MIN_CHANNEL_UM * dbu), box[3])
        if channel[0] < core[0] or channel[2] > core[2]:
            problems.append(f"{name} pin edge faces the die edge")
        for other, other_box in boxes.items():
            if other != name and overlaps(channel, other_box):
                problems.append(f"{name} pin channel is under {MIN_CHANNEL_UM:.0f} um, {other} is in it")
        stacked = any(other != name and 0 <= other_box[1] - box[3] <= round(1.0 * dbu)
                      and other_box[0] == box[0]
                      for other, other_box in boxes.items())
        if not stacked and core[3] - box[3] > round(2.2 * dbu):
            problems.append(f"{name} does not hang from the north edge")
    if problems:
        fail(f"macros: {'; '.join(problems[:6])}")
    else:
        note(f"{len(macros)} macros legal, on the north edge, pin edges with {MIN_CHANNEL_UM:.0f} um channels")


def check_cells(design, masters, notch):
    placed = 0
    in_notch = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["status"] == "UNPLACED":
            fail(f"{name} is not placed")
            return
        placed += 1
        if overlaps(component_box(component, master, design["dbu"]), notch):
            in_notch.append(name)
    wired = [name for name, net in design["nets"].items() if net["layers"] - SIGNAL_LAYERS]
    if in_notch:
        fail(f"{len(in_notch)} cells in the notch, first {in_notch[0]}")
    else:
        note(f"{placed} instances placed, none in the notch")
    if wired:
        fail(f"{len(wired)} signal nets routed above M7, first {wired[0]}")


def check_routing_settings(flow):
    scripts = glob.glob(os.path.join(flow, "*.tcl"))
    if not scripts:
        raise ValueError(f"no flow scripts in {flow}")
    settings = []
    for script in scripts:
        for match in re.finditer(r"set_routing_layers\s+(.*)", open(script).read()):
            for kind, low, high in re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", match.group(1)):
                settings.append((os.path.basename(script), kind, low, high))
    if not settings:
        fail("no stage sets the routing layers")
        return
    wrong = [entry for entry in settings if entry[2] not in SIGNAL_LAYERS or entry[3] not in SIGNAL_LAYERS]
    if wrong:
        fail(f"routing layers beyond M1 to M7: {wrong}")
    else:
        note(f"routing layers within M1 to M7 in {len(settings)} settings")


def check_scan(design, masters):
    components = design["components"]
    pin_net = {}
    net_loads = defaultdict(list)
    for net_name, net in design["nets"].items():
        for first, second in net["terms"]:
            if first == "PIN":
                pin_net[("PIN", second)] = net_name
                net_loads[net_name].append(("PIN", second))
                continue
            pin_net[(first, second)] = net_name
            master = masters.get(components.get(first, {}).get("master"))
            if master and master["pins"].get(second, ("INPUT",))[0] == "INPUT":
                net_loads[net_name].append((first, second))

    def driver_of(net_name):
        for first, second in design["nets"][net_name]["terms"]:
            if first == "PIN":
                if design["pins"].get(second, {}).get("direction") == "INPUT":
                    return ("PIN", second)
                continue
            master = masters.get(components.get(first, {}).get("master"))
            if master and master["pins"].get(second, ("INPUT",))[0] == "OUTPUT":
                return (first, second)
        return None

    def source(net_name):
        for _ in range(64):
            driver = driver_of(net_name)
            if driver is None or driver[0] == "PIN":
                return driver
            master = components[driver[0]]["master"]
            if master.startswith("ICG"):
                net_name = pin_net.get((driver[0], "CLK"))
            elif PASS_THROUGH.match(master):
                net_name = pin_net.get((driver[0], "A"))
            else:
                return driver
            if net_name is None:
                return None
        return None

    def scan_sinks(net_name):
        found = []
        pending = [net_name]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in net_loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin))
                    continue
                master = components[inst]["master"]
                if master.startswith("SDF") and pin == "SI":
                    found.append((inst, pin))
                elif master.startswith("DLL") and pin == "D" and inst.startswith("scan_lockup"):
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master):
                    output = pin_net.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found

    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    plain = [name for name, component in components.items()
             if re.match(r"^(DFF|DHL)", component["master"])]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    domain = {}
    for flop in flops:
        clock_net = pin_net.get((flop, "CLK"))
        origin = source(clock_net) if clock_net else None
        domain[flop] = origin[1] if origin and origin[0] == "PIN" else None

    chained = set()
    lengths = []
    problems = []
    for chain in range(CHAIN_COUNT):
        start = pin_net.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            problems.append(f"scan_in[{chain}] drives nothing")
            continue
        members = []
        net_name = start
        ended = False
        for _ in range(len(flops) + 4):
            sinks = scan_sinks(net_name)
            if len(sinks) != 1:
                problems.append(f"chain {chain} forks or stops after {len(members)} elements ({len(sinks)} next)")
                break
            inst, pin = sinks[0]
            if inst == "PIN":
                ended = pin == f"scan_out[{chain}]"
                if not ended:
                    problems.append(f"chain {chain} ends on {pin}")
                break
            members.append(inst)
            output = "Q" if components[inst]["master"].startswith("DLL") else "QN"
            net_name = pin_net.get((inst, output))
            if net_name is None:
                problems.append(f"chain {chain} stops at {inst}")
                break
        if not ended:
            continue
        chain_flops = [member for member in members if member in flops]
        chained.update(chain_flops)
        lengths.append(len(chain_flops))
        domains = [domain.get(member) for member in chain_flops]
        if chain == CHAIN_COUNT - 1:
            fabric = 0
            while fabric < len(domains) and domains[fabric] == "fabric_clk":
                fabric += 1
            if "fabric_clk" in domains[fabric:]:
                problems.append("chain 7 has fabric flops after its core flops")
            if fabric and not components[members[fabric]]["master"].startswith("DLL"):
                problems.append("chain 7 has no lockup latch after its fabric flops")
        elif "fabric_clk" in domains:
            problems.append(f"chain {chain} holds fabric flops")
        last = chain_flops[-1] if chain_flops else None
        if last:
            data = pin_net.get((last, "D"))
            origin = source(data) if data else None
            if origin and ((origin[0] == "PIN" and origin[1] == "core_rst_n") or
                           (origin[0] in domain and domain[origin[0]] != domain[last])):
                problems.append(f"chain {chain} ends on the synchronizer first stage {last}")
    missing = flops - chained
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, first {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
        problems.append(f"chains unbalanced: {lengths}")
    if problems:
        fail(f"scan: {'; '.join(problems[:6])}")
    else:
        note(f"{len(lengths)} scan chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} in all")


def check_spares(design, masters, notch):
    dbu = design["dbu"]
    components = design["components"]
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    if not spares:
        fail("spares: the placed design has no spare cell")
        return

    pin_net = {}
    drivers = {}
    for net_name, net in design["nets"].items():
        for first, second in net["terms"]:
            pin_net[(first, second)] = net_name
            if first == "PIN":
                if design["pins"].get(second, {}).get("direction") == "INPUT":
                    drivers[net_name] = ("PIN", second)
                continue
            master = masters.get(components.get(first, {}).get("master"))
            if master and master["pins"].get(second, ("INPUT",))[0] == "OUTPUT":
                drivers[net_name] = (first, second)

    def clock_port(net_name):
        for _ in range(64):
            driver = drivers.get(net_name)
            if driver is None or driver[0] == "PIN":
                return driver[1] if driver else None
            master = components[driver[0]]["master"]
            through = "CLK" if master.startswith("ICG") else "A" if PASS_THROUGH.match(master) else None
            net_name = pin_net.get((driver[0], through))
            if net_name is None:
                return None
        return None

    def tie_of(inst, pin):
        driver = drivers.get(pin_net.get((inst, pin)))
        if driver is None or driver[0] == "PIN" or not components[driver[0]]["master"].startswith("TIELO"):
            return None
        return driver[0]

    # keep-outs: pin channels, the feed column and the notch
    keep_outs = [("the notch", notch)]
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK" or component["x"] is None:
            continue
        box = component_box(component, master, dbu)
        depth = round(MIN_CHANNEL_UM * dbu)
        if component["orient"] == "N":
            keep_outs.append((f"the pin channel of {name}", (box[0] - depth, box[1], box[0], box[3])))
        else:
            keep_outs.append((f"the pin channel of {name}", (box[2], box[1], box[2] + depth, box[3])))
    feed = [pin["rect"] for name, pin in design["pins"].items()
            if name.startswith(("feed_in_", "feed_out_")) and pin["rect"]]
    if not feed:
        fail("spares: no feed pins to find the feed column")
        return
    keep_outs.append(("the feed column", (min(rect[0] for rect in feed), design["die"][1],
                                          max(rect[2] for rect in feed), design["die"][3])))

    problems = []
    islands = defaultdict(list)
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name} is not named as a spare of an island")
            continue
        islands[int(match.group(1))].append(name)
        master = component["master"]
        if match.group(2) == "flop" or re.match(r"^(DFF|DHL|DLL|SDF)", master):
            if not master.startswith("SDF"):
                problems.append(f"spare flop {name} is {master}, not a scan flop")
            elif tie_of(name, "D") is None:
                problems.append(f"spare flop {name} has D untied")
            elif clock_port(pin_net.get((name, "CLK"))) != "core_clk":
                problems.append(f"spare flop {name} is not clocked from core_clk")
        elif not master.startswith("TIELO"):
            for pin, (direction, use) in masters[master]["pins"].items():
                if use in ("POWER", "GROUND"):
                    continue
                if direction == "INPUT" and tie_of(name, pin) is None:
                    problems.append(f"{name}/{pin} is not tied low")
                if direction == "OUTPUT" and (name, pin) in pin_net:
                    problems.append(f"{name}/{pin} is connected")
        if component["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        box = component_box(component, masters[master], dbu)
        for what, area in keep_outs:
            if overlaps(box, area):
                problems.append(f"{name} stands in {what}")

    for island, names in sorted(islands.items()):
        families = defaultdict(int)
        for name in names:
            family = re.match(r"^([A-Z]+\d*)", components[name]["master"])
            families[family.group(1) if family else components[name]["master"]] += 1
        if dict(families) != SPARE_MIX:
            problems.append(f"island {island} holds {dict(sorted(families.items()))}")

    placed = sum(1 for component in components.values() if masters[component["master"]]["class"] != "BLOCK")
    share = 100.0 * len(spares) / placed
    if not SPARE_SHARE_MIN <= share <= SPARE_SHARE_MAX:
        problems.append(f"{len(spares)} spares are {share:.2f}% of {placed} placed cells, "
                        f"not {SPARE_SHARE_MIN}% to {SPARE_SHARE_MAX}%")
    if problems:
        fail(f"spares: {'; '.join(problems[:6])}" + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    else:
        note(f"{len(spares)} spare cells in {len(islands)} islands, {share:.2f}% of {placed} placed cells, "
             f"flops are scan flops on core_clk, none in a pin channel, the feed column or the notch")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--vt", nargs="+", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan with its grid")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--spares", action="store_true", help="check the islands of spare cells too")
    parser.add_argument("--site-area", type=float, help="largest bounding box of a site that sets the outline, um2")
    parser.add_argument("--notch", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the site's notch, um, exactly")
    parser.add_argument("--utilization", type=float, metavar="PERCENT",
                        help="the utilization that the specification states for a derivative whose site "
                             "sets the outline, held within the same tolerance as the base's target")
    args = parser.parse_args()
    if (args.site_area is None) != (args.notch is None):
        parser.error("--site-area and --notch go together")
    site = {"area": args.site_area, "notch": args.notch} if args.site_area else None

    masters = {}
    lef_dir = os.path.join(args.platform, "lef")
    for vt in args.vt:
        read_lef(os.path.join(lef_dir, f"asap7sc7p5t_28_{VT_SUFFIX[vt]}_1x_220121a.lef"), masters)
    for macro in MACRO_MASTERS:
        read_lef(os.path.join(lef_dir, f"{macro}.lef"), masters)

    floorplan = read_def(args.floorplan)
    notch = find_notch(floorplan)
    check_floorplan_stage(floorplan, masters, notch, site, args.utilization)

    placed = read_def(args.placed)
    if placed["die"] != floorplan["die"] or find_notch(placed) != notch:
        fail("the placed design has another outline or notch than its floorplan")
    check_pins(placed, notch)
    check_macros(placed, masters, notch)
    check_cells(placed, masters, notch)
    check_routing_settings(args.flow)
    check_scan(placed, masters)
    if args.spares:
        check_spares(placed, masters, notch)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error!r}", file=sys.stderr)
        sys.exit(2)
