#!/usr/bin/env python3
"""Two copies of the macro abutted north to south: feed path timing and pin geometry."""

import argparse
import math
import os
import re
import sys

from check_liberty import Unreadable, read_ports, session_lines

# core_clk figures the pair takes from the macro's functional SDC
SDC_FIGURES = {
    "period": r"create_clock -name core_clk -period (\S+)",
    "setup_uncertainty": r"set_clock_uncertainty -setup (\S+) \[get_clocks core_clk\]",
    "hold_uncertainty": r"set_clock_uncertainty -hold (\S+) \[get_clocks core_clk\]",
    "early_cell": r"^set_timing_derate -early (\S+) -cell_delay\s*$",
    "late_cell": r"^set_timing_derate -late (\S+) -cell_delay\s*$",
    "early_net": r"^set_timing_derate -early (\S+) -net_delay\s*$",
    "late_net": r"^set_timing_derate -late (\S+) -net_delay\s*$",
    "driver": r"set_driving_cell -lib_cell (\S+) -pin (\S+)",
}


def sdc_figures(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"no SDC {path} ({error.strerror})")
    figures = {}
    for name, pattern in SDC_FIGURES.items():
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) != 1:
            raise Unreadable(f"{path} gives {len(found)} matches of '{pattern}', not one")
        figures[name] = found[0]
    return figures


def write_pair(netlist, top, sdc, folder):
    """The two-copy netlist and its constraints.

    Copy u_a sits above u_b, and each feed_out bit of u_a drives its feed_in
    twin of u_b. Every other port gets a net of its own, which reading each
    copy's parasitics under its instance needs. One buffer of the SDC's driver
    type drives both clock pins, so that they see the same arrival and the
    derates on that buffer cancel between launch and capture.
    """
    ports = read_ports(netlist, top)
    figures = sdc_figures(sdc)
    driver, driver_output = figures["driver"]
    feeds = [(width, name[len("feed_out_"):]) for _, width, name in ports if name.startswith("feed_out_")]
    if not feeds:
        raise Unreadable(f"{top} in {netlist} has no feed_out ports")
    twins = {name[len("feed_in_"):] for _, _, name in ports if name.startswith("feed_in_")}
    if {field for _, field in feeds} != twins:
        raise Unreadable(f"the feed_out and feed_in ports of {top} are not twins")

    lines = [f"module {top}_pair (core_clk, scan_en, test_mode);",
             "  input core_clk;", "  input scan_en;", "  input test_mode;", "  wire clock;"]
    lines += [f"  wire {width + ' ' if width else ''}feed_{field};" for width, field in feeds]
    connections = {"u_a": [], "u_b": []}
    for _, width, name in ports:
        for copy in connections:
            if name == "core_clk":
                net = "clock"
            elif name in ("scan_en", "test_mode"):
                net = name
            elif copy == "u_a" and name.startswith("feed_out_"):
                net = "feed_" + name[len("feed_out_"):]
            elif copy == "u_b" and name.startswith("feed_in_"):
                net = "feed_" + name[len("feed_in_"):]
            else:
                net = f"{copy[-1]}_{name}"
                lines.append(f"  wire {width + ' ' if width else ''}{net};")
            connections[copy].append(f"    .{name}({net})")
    lines.append(f"  {driver} u_clock (.A(core_clk), .{driver_output}(clock));")
    for copy, pins in connections.items():
        lines.append(f"  {top} {copy} (\n" + ",\n".join(pins) + "\n  );")
    lines.append("endmodule")
    with open(os.path.join(folder, "pair.v"), "w") as target:
        target.write("\n".join(lines) + "\n")

    constraints = [
        "# two abutted copies in functional mode (ps)",
        f"create_clock -name core_clk -period {figures['period']} [get_ports core_clk]",
        f"set_clock_uncertainty -setup {figures['setup_uncertainty']} [get_clocks core_clk]",
        f"set_clock_uncertainty -hold {figures['hold_uncertainty']} [get_clocks core_clk]",
        "set_case_analysis 0 [get_ports {scan_en test_mode}]",
        f"set_timing_derate -early {figures['early_cell']} -cell_delay",
        f"set_timing_derate -late {figures['late_cell']} -cell_delay",
        f"set_timing_derate -early {figures['early_net']} -net_delay",
        f"set_timing_derate -late {figures['late_net']} -net_delay",
    ]
    with open(os.path.join(folder, "pair.sdc"), "w") as target:
        target.write("\n".join(constraints) + "\n")
    print(f"check-abutment: {len(feeds)} feed ports, period {figures['period']} ps,"
          f" uncertainty {figures['setup_uncertainty']} and {figures['hold_uncertainty']} ps,"
          f" derates {figures['early_cell']} and {figures['late_cell']} on cells,"
          f" {figures['early_net']} and {figures['late_net']} on nets")


# LEF geometry

def read_lef(path, top):
    """Die size and {pin: [(layer, x1, y1, x2, y2)]} of the macro, in microns."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"no LEF {path} ({error.strerror})")
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text,
                      re.MULTILINE | re.DOTALL)
    if not macro:
        raise Unreadable(f"no MACRO {top} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
    if not size:
        raise Unreadable(f"MACRO {top} in {path} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        name, block = pin.groups()
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise Unreadable(f"pin {name} in {path}: cannot read '{line.strip()}'")
                shapes.append((layer, *(round(float(word), 4) for word in words[1:])))
            elif words[0] in ("POLYGON", "VIA"):
                raise Unreadable(f"pin {name} in {path} has a {words[0]}, which this check does not read")
        pins[name] = shapes
    return float(size.group(1)), float(size.group(2)), pins


def describe(shapes):
    return ", ".join(f"{layer} x {x1:.3f} to {x2:.3f}, y {y1:.3f} to {y2:.3f}" for layer, x1, y1, x2, y2 in shapes)


def check_geometry(path, top):
    """Findings and a summary for copy B placed at A's origin minus the die height."""
    width, height, pins = read_lef(path, top)
    findings = []
    pairs = 0
    outputs = sorted(name for name in pins if name.startswith("feed_out_"))
    inputs = {name for name in pins if name.startswith("feed_in_")}
    if not outputs:
        findings.append(f"{path} has no feed_out pins")
    for name in outputs:
        twin = "feed_in_" + name[len("feed_out_"):]
        inputs.discard(twin)
        if twin not in pins:
            findings.append(f"{name} has no twin {twin}")
            continue
        upper = sorted(pins[name])
        lower = sorted((layer, x1, round(y1 - height, 4), x2, round(y2 - height, 4))
                       for layer, x1, y1, x2, y2 in pins[twin])
        touching = all(y1 == 0 for _, _, y1, _, _ in upper) and all(y2 == 0 for _, _, _, _, y2 in lower)
        mirrored = [(layer, x1, x2, round(y2 - y1, 4)) for layer, x1, y1, x2, y2 in upper] == \
                   [(layer, x1, x2, round(y2 - y1, 4)) for layer, x1, y1, x2, y2 in lower]
        if not upper or not touching or not mirrored:
            findings.append(f"{name} of A ({describe(upper)}) does not meet {twin} of B ({describe(lower)})")
        else:
            pairs += 1
    for name in sorted(inputs):
        findings.append(f"{name} has no feed_out twin")

    # The straps that A brings to its south edge must go on in B from its
    # north edge. B's straps east of the last one that reaches A's south edge
    # meet A's notch and have no partner.
    edge = {}
    for net in ("VDD", "VSS"):
        shapes = [shape for shape in pins.get(net, []) if shape[0] == "M9"]
        south = {(x1, x2) for _, x1, y1, x2, _ in shapes if y1 == 0}
        north = {(x1, x2) for _, x1, _, x2, y2 in shapes if y2 == round(height, 4)}
        if not south:
            findings.append(f"{net} has no M9 strap at the south edge")
        edge[net] = (south, north)
    notch_start = max((x2 for south, _ in edge.values() for _, x2 in south), default=0.0)
    straps = 0
    over_notch = 0
    for net, (south, north) in edge.items():
        for x1, x2 in sorted(south - north):
            findings.append(f"{net} strap at x {x1} to {x2} of A has no strap of B below it")
        for x1, x2 in sorted(north - south):
            if x1 < notch_start:
                findings.append(f"{net} strap at x {x1} to {x2} of B has no strap of A above it")
            else:
                over_notch += 1
        straps += len(south & north)
    summary = (f"{pairs} feed pin pairs meet at the shared edge, {straps} M9 straps line up,"
               f" {over_notch} straps of B end at A's notch (die {width} by {height} um)")
    return findings, summary


# timing

def read_table(path):
    """{bit: (setup, hold)} of one session."""
    count, body = session_lines(path, "bits")
    bits = {}
    for number, line in enumerate(body, start=2):
        fields = line.split()
        if len(fields) != 4 or fields[0] != "bit":
            raise Unreadable(f"{path} line {number}: cannot read '{line}'")
        slacks = []
        for text in fields[2:]:
            try:
                value = None if text == "INF" else float(text)
            except ValueError:
                raise Unreadable(f"{path} line {number}: slack '{text}' is no number")
            if value is not None and not math.isfinite(value):
                raise Unreadable(f"{path} line {number}: slack {text} out of range")
            slacks.append(value)
        bits[fields[1]] = tuple(slacks)
    if len(bits) != count:
        raise Unreadable(f"{path} announces {count} bits and holds {len(bits)}")
    return bits


def check_timing(folder, label, view):
    """Findings and the worst setup and hold of one view, each as (slack, bit, corner).

    Setup binds at SS and hold at FF, but both corners are read for both, so
    that the skew tolerance is the smaller of the two.
    """
    tables = {corner: read_table(os.path.join(folder, f"{view}_{corner}.txt")) for corner in ("ss", "ff")}
    findings = []
    if set(tables["ss"]) != set(tables["ff"]):
        findings.append(f"{label}: the SS and FF sessions time different feed bits")
    worst = {}
    for corner, table in tables.items():
        for bit, slacks in sorted(table.items()):
            for side, slack in zip(("setup", "hold"), slacks):
                if slack is None:
                    findings.append(f"{label}: {bit} has no {side} path at {corner.upper()}")
                    continue
                if slack < 0:
                    findings.append(f"{label}: {bit} {side} slack {slack:.1f} ps at {corner.upper()}")
                key = (side, corner)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, bit)
    if len(worst) < 4:
        raise Unreadable(f"{label}: no feed path was timed")
    return findings, worst, len(tables["ss"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare", help="write the two-copy netlist and its constraints")
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--top", required=True)
    prepare.add_argument("--sdc", required=True)
    prepare.add_argument("--folder", required=True)
    verdict = commands.add_parser("verdict", help="check the pin geometry and give the verdict")
    verdict.add_argument("--folder", required=True)
    verdict.add_argument("--lef", required=True)
    verdict.add_argument("--top", required=True)
    args = parser.parse_args()

    if args.command == "prepare":
        try:
            write_pair(args.netlist, args.top, args.sdc, args.folder)
        except Unreadable as error:
            print(f"FAIL check-abutment: {error}")
            return 1
        return 0

    failures = []
    try:
        findings, summary = check_geometry(args.lef, args.top)
        print(f"check-abutment geometry: {summary}")
        failures.extend(f"geometry: {finding}" for finding in findings)
    except Unreadable as error:
        failures.append(f"geometry: {error}")

    tolerance = {}
    for view, label in (("model", "Liberty"), ("flat", "flat")):
        try:
            findings, worst, bits = check_timing(args.folder, label, view)
        except Unreadable as error:
            failures.append(str(error))
            continue
        failures.extend(findings)
        setup, hold = worst[("setup", "ss")], worst[("hold", "ff")]
        print(f"check-abutment {label}: {bits} feed bits, setup at SS {setup[0]:+.1f} ps ({setup[1]}),"
              f" hold at FF {hold[0]:+.1f} ps ({hold[1]})")
        tolerance[label] = [min((worst[(side, corner)][0], corner.upper()) for corner in ("ss", "ff"))
                            for side in ("hold", "setup")]
    for label, ((later, later_corner), (earlier, earlier_corner)) in tolerance.items():
        print(f"check-abutment {label}: the feed path tolerates B's core_clk up to {later:.1f} ps later"
              f" than A's (hold at {later_corner}) and up to {earlier:.1f} ps earlier (setup at {earlier_corner})")

    for failure in failures:
        print(f"check-abutment: {failure}")
    if failures:
        print(f"FAIL check-abutment: findings {len(failures)}, the first: {failures[0]}")
        return 1
    print("PASS check-abutment: feed pins and M9 straps meet, and the feed path meets setup at SS"
          " and hold at FF from the Liberty views and flat")
    return 0


if __name__ == "__main__":
    sys.exit(main())
