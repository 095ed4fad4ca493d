#!/usr/bin/env python3
"""Lists the worst paths of each kind from the timer's JSON path reports."""

import argparse
import json
import os
import sys

SCENES = [
    ("ss", "max", "Setup at SS, functional mode"),
    ("shift_ss", "max", "Setup at SS, scan shift mode"),
    ("ff", "min", "Hold at FF, functional mode"),
    ("shift_ff", "min", "Hold at FF, scan shift mode"),
]

GROUPS = [
    ("register_to_register", "register to register"),
    ("input_to_register", "input to register"),
    ("register_to_output", "register to output"),
    ("from_macro", "launched by an SRAM or regfile"),
    ("to_macro", "captured by an SRAM or regfile"),
    ("clock_gate_enable", "clock gate enables"),
]

PATH_KEYS = ("type", "path_group", "startpoint", "endpoint", "source_path", "data_arrival_time", "slack")
POINT_KEYS = ("pin", "arrival")


class ReportError(Exception):
    pass


def ps(seconds):
    return seconds * 1e12


def figure(picoseconds, sign=""):
    """The timer's JSON keeps four significant digits, so long times lose
    their decimal."""
    places = 0 if abs(picoseconds) >= 1000 else 1
    return f"{picoseconds:{sign}.{places}f}"


def read_report(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not a JSON path report: {error}")
    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(checks, list):
        raise ReportError(f"{path} has no list of checks")
    for number, check in enumerate(checks):
        missing = [key for key in PATH_KEYS if key not in check]
        if missing:
            raise ReportError(f"{path}: path {number} lacks {', '.join(missing)}")
        points = check["source_path"] + check.get("source_clock_path", []) + check.get("target_clock_path", [])
        if not check["source_path"] or any(key not in point for point in points for key in POINT_KEYS):
            raise ReportError(f"{path}: path {number} has an empty or unreadable data path")
        if not all(isinstance(check[key], (int, float)) for key in ("slack", "data_arrival_time")):
            raise ReportError(f"{path}: path {number} has no numeric slack")
    return checks


def instance_of(point):
    return point.get("instance") or ""


def stages(check):
    """Delay increments along the data path, each with a description."""
    points = check["source_path"]
    clock_path = check.get("source_clock_path", [])
    result = []
    first = points[0]
    if clock_path and instance_of(first) and instance_of(clock_path[-1]) == instance_of(first):
        launch = clock_path[-1]
        result.append((ps(first["arrival"] - launch["arrival"]),
                       f"{instance_of(first)} {launch['pin'].rsplit('/', 1)[-1]}->"
                       f"{first['pin'].rsplit('/', 1)[-1]} ({first.get('cell', '?')})"))
    for previous, point in zip(points, points[1:]):
        delay = ps(point["arrival"] - previous["arrival"])
        if instance_of(point) and instance_of(point) == instance_of(previous):
            result.append((delay, f"{instance_of(point)} {previous['pin'].rsplit('/', 1)[-1]}->"
                                  f"{point['pin'].rsplit('/', 1)[-1]} ({point.get('cell', '?')})"))
        else:
            result.append((delay, f"wire {point.get('net', '?')} to {point['pin']}"))
    return result


def describe(check):
    """Two lines for one path: its ends and slack, then what sets it."""
    kind = {"path_delay": " (max delay bound)", "latch_check": " (latch)"}.get(check["type"], "")
    clock = check["path_group"]
    first = f"    {figure(ps(check['slack']), '+'):>8} ps  {check['startpoint']} -> {check['endpoint']}  [{clock}{kind}]"

    points = check["source_path"]
    clock_path = check.get("source_clock_path", [])
    target_path = check.get("target_clock_path", [])
    launched = bool(instance_of(points[0]) and clock_path)
    start = clock_path[-1]["arrival"] if launched else points[0]["arrival"]
    delay, text = max(stages(check))
    parts = [f"largest stage {figure(delay)} of {figure(ps(check['data_arrival_time'] - start))} ps: {text}"]
    if launched:
        parts.append(f"launch clock {figure(ps(start))} ps")
    else:
        parts.append(f"input arrives at {figure(ps(start))} ps")
    if target_path:
        parts.append(f"capture clock {figure(ps(target_path[-1]['arrival']))} ps")
    elif check["type"] == "output_delay":
        parts.append(f"output delay {figure(ps(check.get('margin', 0.0)))} ps")
    return [first, "              " + "; ".join(parts)]


def worst(checks, count):
    """The worst paths, one for each endpoint."""
    chosen = []
    endpoints = set()
    for check in sorted(checks, key=lambda item: item["slack"]):
        if check["endpoint"] in endpoints:
            continue
        endpoints.add(check["endpoint"])
        chosen.append(check)
        if len(chosen) == count:
            break
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the JSON path reports")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--source", required=True, help="the database and parasitics that were timed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [f"Worst paths of {args.source}", ""]
    failures = []
    for scene, delay, title in SCENES:
        lines.append(title)
        for group, name in GROUPS:
            path = os.path.join(args.reports, f"{scene}_{delay}_{group}.json")
            try:
                checks = read_report(path)
            except ReportError as error:
                failures.append(str(error))
                lines.append(f"  {name}: UNREAD")
                continue
            # Every kind of path exists in both modes, so an empty group means
            # that the selection or the constraints went wrong.
            if not checks:
                failures.append(f"{name}: no path at {scene} ({path})")
                lines.append(f"  {name}: NONE")
                continue
            lines.append(f"  {name}")
            for check in worst(checks, args.count):
                lines.extend(describe(check))
        lines.append("")

    text = "\n".join(lines)
    with open(args.output, "w") as output:
        output.write(text)
    print(text)
    for failure in failures:
        print(f"worst paths: {failure}", file=sys.stderr)
    if failures:
        print(f"FAIL worst paths: {len(failures)} groups unread or empty", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
