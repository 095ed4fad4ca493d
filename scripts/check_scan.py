#!/usr/bin/env python3
"""Traces the scan chains of a netlist and judges the shift simulation."""

import argparse
import json
import re
import sys
from collections import defaultdict

NAME = "check-scan"
CHAIN_COUNT = 8
FABRIC_CHAIN = 7
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLLx1_")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCKS = ("core_clk", "fabric_clk")

IDENTIFIER = r"(?:\\\S+(?=\s)|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER})?\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER})\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class ScanError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    if "endmodule" not in text:
        raise ScanError(f"{path} is not a complete netlist")
    instances = {}
    loads = defaultdict(list)
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = clean(net)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction

    # An assign joins a port bit to a net, with the right side driving.
    for target, source in ASSIGN.findall(text):
        target, source = clean(target), clean(source)
        loads[source].append(("PORT", target))
        drivers.setdefault(target, ("ASSIGN", source))
    for port, direction in ports.items():
        if direction == "output":
            loads[port].append(("PORT", port))
    return instances, loads, drivers, ports


def scan_sinks(net, instances, loads):
    """Chain elements reached from a net through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            if inst == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("PORT", pin, inversions))
                continue
            master, pins = instances[inst]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((inst, pin, inversions))
            elif LOCKUP.match(master) and pin == "D":
                found.append((inst, pin, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
    return found


def clock_source(net, instances, drivers, ports):
    for _ in range(64):
        if net in ports:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "ASSIGN":
            net = pin
            continue
        master, pins = instances[inst]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A")
        else:
            return None
        if net is None:
            return None
    return None


def trace(path):
    instances, loads, drivers, ports = read_netlist(path)
    flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    if not flops:
        raise ScanError(f"no scan flops in {path}")
    plain = sorted(name for name, (master, _) in instances.items()
                   if re.match(r"^DFF", master))
    if plain:
        raise ScanError(f"{len(plain)} flops without scan, first {plain[0]}")

    chains = []
    chained = set()
    for chain in range(CHAIN_COUNT):
        port = f"scan_in[{chain}]"
        if port not in ports:
            raise ScanError(f"no port {port}")
        members = []
        member_names = set()
        inversions = 0
        net = port
        while True:
            sinks = scan_sinks(net, instances, loads)
            if len(sinks) != 1:
                where = members[-1][0] if members else port
                raise ScanError(f"chain {chain} has {len(sinks)} successors after {where}")
            inst, pin, path_inversions = sinks[0]
            inversions += path_inversions
            if inst == "PORT":
                if pin != f"scan_out[{chain}]":
                    raise ScanError(f"chain {chain} ends on {pin}")
                break
            if inst in member_names or inst in chained:
                raise ScanError(f"chain {chain} meets {inst} twice")
            master, pins = instances[inst]
            output = "QN" if SCAN_FLOP.match(master) else "Q"
            if output not in pins:
                raise ScanError(f"chain {chain} stops at {inst}, whose {output} is open")
            if output == "QN":
                inversions += 1
            clock = clock_source(pins.get("CLK"), instances, drivers, ports)
            members.append((inst, master, clock))
            member_names.add(inst)
            net = pins[output]

        flop_members = [member for member in members if SCAN_FLOP.match(member[1])]
        latches = [member for member in members if LATCH.match(member[1])]
        unclocked = [member[0] for member in flop_members if member[2] not in CLOCKS]
        if unclocked:
            raise ScanError(f"chain {chain}: {unclocked[0]} is not clocked from a clock pin")
        fabric = 0
        while fabric < len(members) and SCAN_FLOP.match(members[fabric][1]) and members[fabric][2] == "fabric_clk":
            fabric += 1
        fabric_later = [member[0] for member in flop_members[fabric:] if member[2] == "fabric_clk"]
        if chain == FABRIC_CHAIN:
            if fabric == 0:
                raise ScanError(f"chain {chain} does not start with the fabric flops")
            if fabric == len(members) or not LOCKUP.match(members[fabric][1]):
                raise ScanError(f"chain {chain} has no DLLx1 lockup latch after its {fabric} fabric flops")
            if fabric_later:
                raise ScanError(f"chain {chain} returns to fabric_clk at {fabric_later[0]}")
            if len(latches) != 1:
                raise ScanError(f"chain {chain} holds {len(latches)} latches")
        else:
            if fabric or fabric_later:
                raise ScanError(f"chain {chain} holds fabric flops")
            if latches:
                raise ScanError(f"chain {chain} holds a latch, {latches[0][0]}")
        chained.update(member[0] for member in flop_members)
        chains.append({
            "chain": chain,
            "length": len(flop_members),
            "invert": inversions % 2,
            "fabric": fabric,
            "lockup": latches[0][0] if latches else None,
        })

    missing = flops - chained
    if missing:
        raise ScanError(f"{len(missing)} scan flops in no chain, first {sorted(missing)[0]}")
    return chains, len(flops)


def command_trace(args):
    chains, flop_count = trace(args.netlist)
    with open(args.trace, "w") as out:
        json.dump({"netlist": args.netlist, "flops": flop_count, "chains": chains}, out, indent=1)
    with open(args.plusargs, "w") as out:
        for chain in chains:
            out.write(f"+chain_length_{chain['chain']}={chain['length']}\n")
            out.write(f"+chain_invert_{chain['chain']}={chain['invert']}\n")
    return 0


BENCH_CHAIN = re.compile(r"^SCAN chain (\d+) length (\d+) invert (\d) measured (-?\d+) mismatches (\d+)$")
BENCH_VERDICT = re.compile(r"^SCAN (PASS|FAIL)\b(.*)$")


def command_verdict(args):
    with open(args.trace) as source:
        traced = {chain["chain"]: chain for chain in json.load(source)["chains"]}
    try:
        with open(args.log + ".status") as source:
            status = int(source.read().strip())
    except (OSError, ValueError):
        raise ScanError("the simulation left no exit status")
    if status == 124:
        raise ScanError(f"the simulation timed out, see {args.log}")

    results = {}
    verdict = None
    with open(args.log) as log:
        for line in log:
            line = line.strip()
            if not line.startswith("SCAN "):
                continue
            chain_line = BENCH_CHAIN.match(line)
            verdict_line = BENCH_VERDICT.match(line)
            if chain_line:
                chain, length, invert, measured, mismatches = (int(value) for value in chain_line.groups())
                results[chain] = (length, invert, measured, mismatches)
            elif verdict_line:
                verdict = verdict_line.group(1)
            else:
                raise ScanError(f"unparsed bench line: {line}")

    if verdict is None:
        raise ScanError(f"no verdict from the bench (exit {status}), see {args.log}")
    problems = []
    for chain, expected in sorted(traced.items()):
        if chain not in results:
            problems.append(f"chain {chain} not reported")
            continue
        length, invert, measured, mismatches = results[chain]
        if (length, invert) != (expected["length"], expected["invert"]):
            problems.append(f"chain {chain} simulated with length {length} invert {invert}")
        elif measured != length:
            seen = "no marker" if measured < 0 else f"marker after {measured} cycles"
            problems.append(f"chain {chain} traced at {length} flops, {seen}")
        elif mismatches:
            problems.append(f"chain {chain} has {mismatches} wrong bits")
    if problems:
        raise ScanError("; ".join(problems[:4]))
    if verdict != "PASS":
        raise ScanError(f"the bench failed, see {args.log}")
    if status != 0:
        raise ScanError(f"the simulation passed but exited with {status}, see {args.log}")
    lengths = ",".join(str(results[chain][0]) for chain in sorted(results))
    print(f"PASS {NAME}: {len(results)} chains shifted exactly ({lengths} flops)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace", help="trace the chains and write the bench's settings")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--trace", required=True, help="JSON of the traced chains")
    trace_parser.add_argument("--plusargs", required=True, help="settings file for the bench")
    verdict_parser = commands.add_parser("verdict", help="judge the simulation log against the trace")
    verdict_parser.add_argument("--trace", required=True)
    verdict_parser.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "trace":
        return command_trace(args)
    return command_verdict(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {NAME}: cannot check: {error!r}")
        sys.exit(2)
