#!/usr/bin/env python3
"""Cell area of each unit in a flat netlist, for the floorplan's region budgets."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# unit of each top-level instance prefix
PREFIXES = {
    "sequencer": "control", "registers": "control", "register_gate": "control", "ahb_bridge": "control",
    "reset_sync": "control", "intake": "intake", "forward_engine": "forward", "forward_gate": "forward",
    "quantizer": "quantizer", "quantizer_gate": "quantizer", "buffers": "buffers",
    "inverse_engine": "inverse", "inverse_gate": "inverse", "cost": "cost", "cost_gate": "cost",
    "result": "result", "result_gate": "result",
}
WIDEST_NET = 24
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)) * float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_netlist(path):
    instances = {}
    current = None
    body = []
    for line in open(path):
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = (match.group(2).lstrip("\\"), match.group(1))
                body = []
            continue
        body.append(line)
        if line.strip().endswith(");"):
            nets = [net.strip() for _, net in CONNECTION.findall("".join(body)) if net.strip()]
            instances[current[0]] = (current[1], nets)
            current = None
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock-nets", nargs="*", default=["core_clk", "fabric_clk"])
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    instances = read_netlist(args.netlist)
    if not instances:
        raise ValueError(f"no instances in {args.netlist}")

    unit_of = {}
    for name, (master, _) in instances.items():
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} ({name})")
        match = re.match(r"^u_([a-z_]+)\.", name)
        if match:
            if match.group(1) not in PREFIXES:
                raise ValueError(f"{name} belongs to no known unit")
            unit_of[name] = PREFIXES[match.group(1)]

    # Gates without a unit name take the unit that most of their neighbours
    # belong to, one ring at a time; wide nets and clocks are no evidence.
    members = defaultdict(set)
    for name, (_, nets) in instances.items():
        for net in nets:
            if net not in args.clock_nets and not net.startswith("1'"):
                members[net].add(name)
    nets_of = defaultdict(list)
    for net, names in members.items():
        if 2 <= len(names) <= WIDEST_NET:
            for name in names:
                nets_of[name].append(net)
    free = [name for name in instances if name not in unit_of]
    rounds = 0
    while free:
        rounds += 1
        decided = {}
        for name in free:
            votes = Counter(unit_of[other] for net in nets_of[name] for other in members[net] if other in unit_of)
            if votes:
                decided[name] = max(sorted(votes), key=lambda unit: votes[unit])
        if not decided:
            break
        unit_of.update(decided)
        free = [name for name in free if name not in decided]

    area = defaultdict(float)
    macro = defaultdict(float)
    count = Counter()
    for name, (master, _) in instances.items():
        unit = unit_of.get(name, "unassigned")
        size, kind = sizes[master]
        if kind == "BLOCK":
            macro[unit] += size
        else:
            area[unit] += size
            count[unit] += 1
    print(f"# {args.netlist}: {len(instances)} instances, {rounds} rounds of neighbour votes")
    print(f"{'unit':<12} {'cells':>7} {'cell um2':>9} {'macro um2':>9}")
    for unit in sorted(set(area) | set(macro)):
        print(f"{unit:<12} {count[unit]:>7} {area[unit]:>9.1f} {macro[unit]:>9.1f}")
    print(f"{'total':<12} {sum(count.values()):>7} {sum(area.values()):>9.1f} {sum(macro.values()):>9.1f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"unit_areas: cannot count: {error}", file=sys.stderr)
        sys.exit(2)
