#!/usr/bin/env python3
"""Gives the verdict of a check from its log and the exit status beside it."""

import argparse
import re
import sys


def verdict(name, log_path):
    try:
        with open(log_path + ".status") as source:
            status = int(source.read().strip())
    except (OSError, ValueError):
        return f"FAIL {name}: the run left no exit status ({log_path}.status)"
    try:
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip() for line in log if re.match(rf"^(PASS|FAIL) {re.escape(name)}(:|$)", line)]
    except OSError:
        return f"FAIL {name}: no log {log_path}"

    # A timed-out run ends with status 124.
    if not lines:
        reason = "timed out" if status == 124 else f"no verdict (exit {status})"
        return f"FAIL {name}: {reason}, see {log_path}"
    if len(lines) > 1:
        return f"FAIL {name}: {len(lines)} verdicts in {log_path}"
    if lines[0].startswith("FAIL"):
        return lines[0]
    if status != 0:
        return f"FAIL {name}: the run passed its own test but exited with {status}, see {log_path}"
    return lines[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    line = verdict(args.name, args.log)
    print(line)
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
