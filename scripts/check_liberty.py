#!/usr/bin/env python3
"""Compares the port slacks of the macro's Liberty models with its flat timing."""

import argparse
import math
import os
import re
import sys

LIMIT_PS = 10.0
SHOWN = 12
SIDES = ("setup", "hold")


class Unreadable(Exception):
    pass


def read_ports(netlist, top):
    """Ports of the top module as (direction, range, name), in the order declared."""
    try:
        with open(netlist) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"no netlist {netlist} ({error.strerror})")
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        raise Unreadable(f"no module {top} in {netlist}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;", body, re.MULTILINE):
        direction, width, name = match.groups()
        ports.append((direction, (width or "").strip(), name))
    if not ports:
        raise Unreadable(f"module {top} in {netlist} declares no ports")
    return ports


def write_wrapper(netlist, top, output):
    """A top with the macro's own ports around one instance of its Liberty cell."""
    ports = read_ports(netlist, top)
    lines = [f"module {top}_boundary ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} u_model (\n{connections}\n  );")
    lines.append("endmodule")
    with open(output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"check-liberty: boundary of {len(ports)} ports in {output}")


def parse_slack(text, path, number):
    if text == "INF":
        return None
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path} line {number}: slack '{text}' is no number")
    if not math.isfinite(value) or abs(value) > 1e6:
        raise Unreadable(f"{path} line {number}: slack {text} out of range")
    return value


def session_lines(path, kind):
    """Body lines of one session's table, after its exit status and header are checked."""
    try:
        status = open(path.replace(".txt", ".log.status")).read().strip()
    except OSError:
        raise Unreadable(f"the session left no exit status beside {path}")
    if status != "0":
        reason = "timed out" if status == "124" else f"exited with {status}"
        raise Unreadable(f"the session of {path} {reason}")
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError:
        raise Unreadable(f"no table {path}")
    header = re.fullmatch(rf"view \w+ corner \w+ {kind} (\d+)", lines[0]) if lines else None
    if not header or lines[-1] != "end":
        raise Unreadable(f"{path} is cut short or has no header")
    return int(header.group(1)), lines[1:-1]


def read_table(path):
    """Port slacks of one session: {port: (direction, setup, hold, kind, pins)}."""
    count, body = session_lines(path, "ports")
    ports = {}
    for number, line in enumerate(body, start=2):
        fields = line.split()
        if len(fields) != 7 or fields[0] != "port" or fields[2] not in ("input", "output", "inout") \
                or fields[5] not in ("clock", "bound", "-") or not fields[6].isdigit():
            raise Unreadable(f"{path} line {number}: cannot read '{line}'")
        name, direction = fields[1], fields[2]
        ports[name] = (direction, parse_slack(fields[3], path, number), parse_slack(fields[4], path, number),
                       fields[5], int(fields[6]))
    if len(ports) != count:
        raise Unreadable(f"{path} announces {count} ports and holds {len(ports)}")
    return ports


def compare(folder, corner, mode):
    """Findings of one corner and mode: (compared, worst, failures, untimed)."""
    flat = read_table(os.path.join(folder, f"flat_{corner}_{mode}.txt"))
    model = read_table(os.path.join(folder, f"model_{corner}_{mode}.txt"))
    failures = []
    untimed = {}
    compared = 0
    worst = (0.0, "-", "-")

    for name in sorted(set(flat) ^ set(model)):
        where = "flat timing" if name in flat else "model"
        failures.append(f"port {name} only in the {where}")

    for name in sorted(set(flat) & set(model)):
        direction, *flat_slacks, kind, pins = flat[name]
        model_direction, *model_slacks, _, _ = model[name]
        if direction != model_direction:
            failures.append(f"port {name} is an {direction} in the flat timing and an {model_direction} in the model")
            continue
        for side, flat_slack, model_slack in zip(SIDES, flat_slacks, model_slacks):
            if flat_slack is None and model_slack is None:
                reason = "no load inside the macro" if pins == 0 else "held by case analysis or cut by an exception"
                untimed.setdefault(reason, {}).setdefault(name, []).append(side)
                continue
            if flat_slack is None or model_slack is None:
                timed, figure = ("model", model_slack) if flat_slack is None else ("flat timing", flat_slack)
                failures.append(f"{name} {side} is timed only in the {timed} ({figure:.1f} ps)")
                continue
            compared += 1
            difference = model_slack - flat_slack
            if abs(difference) > abs(worst[0]):
                worst = (difference, name, side)
            if abs(difference) > LIMIT_PS:
                note = ""
                if side == "setup" and kind == "bound":
                    note = ", where the flat path ends in a set_max_delay that leaves out clock latency," \
                           " which the model's check takes in"
                failures.append(f"{name} {side} differs by {difference:+.1f} ps"
                                f" (flat {flat_slack:.1f}, model {model_slack:.1f}){note}")
    return compared, worst, failures, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write the one-instance top for the model")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--output", required=True)
    verdict = commands.add_parser("compare", help="compare the port slacks and give the verdict")
    verdict.add_argument("--folder", required=True)
    verdict.add_argument("--corners", nargs="+", required=True)
    verdict.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    if args.command == "wrapper":
        try:
            write_wrapper(args.netlist, args.top, args.output)
        except Unreadable as error:
            print(f"FAIL check-liberty: {error}")
            return 1
        return 0

    print("check-liberty: port budgets count from the clock edge at the clock pins in both timings")
    failures = []
    total = 0
    for corner in args.corners:
        for mode in args.modes:
            label = f"{corner} {mode}"
            try:
                compared, worst, found, untimed = compare(args.folder, corner, mode)
            except Unreadable as error:
                failures.append(f"{label}: {error}")
                print(f"check-liberty {label}: {error}")
                continue
            total += compared
            difference, port, side = worst
            print(f"check-liberty {label}: {compared} port paths compared,"
                  f" worst difference {difference:+.1f} ps at {port} {side}")
            for reason, ports in untimed.items():
                paths = [name if len(sides) == 2 else f"{name} {sides[0]}" for name, sides in ports.items()]
                print(f"check-liberty {label}: untimed in both, {reason}: {', '.join(paths)}")
            for finding in found[:SHOWN]:
                print(f"check-liberty {label}: {finding}")
            if len(found) > SHOWN:
                print(f"check-liberty {label}: {len(found) - SHOWN} more findings")
            failures.extend(f"{label}: {finding}" for finding in found)

    if failures:
        print(f"FAIL check-liberty: findings {len(failures)}, the first: {failures[0]}")
        return 1
    print(f"PASS check-liberty: {total} port paths within {LIMIT_PS:.0f} ps at {', '.join(args.corners)}"
          f" in {', '.join(args.modes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
