#!/usr/bin/env python3
"""Groups the per-instance power of a sign-off power run by kind and unit."""

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|([()\[\]{}.,;:=])"
    r"|(\S)"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


class GroupsError(Exception):
    pass


# cell views

def read_lef_pins(paths):
    """Signal pin directions of every LEF macro, by pin name without its bit."""
    cells = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$", match.group(2), re.M):
                end = re.compile(r"^\s*END\s+" + re.escape(pin.group(1)) + r"\s*$", re.M).search(match.group(2), pin.end())
                if not end:
                    raise GroupsError(f"{path}: pin {pin.group(1)} of {match.group(1)} has no END")
                body = match.group(2)[pin.end():end.start()]
                direction = re.search(r"DIRECTION\s+(\w+)", body)
                use = re.search(r"USE\s+(\w+)", body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise GroupsError(f"{path}: pin {pin.group(1)} of {match.group(1)} has no direction")
                pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = direction.group(1).lower()
            cells[match.group(1)] = pins
    return cells


def read_liberty_kinds(paths):
    """Register, latch and clock gate cells and their clock pins, from Liberty."""
    kinds = {}
    clock_pins = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*clock\s*:\s*true\b", line) and pin:
                    clock_pins[cell].add(pin)
                elif re.match(r"\s*(ff|latch)\s*\(", line):
                    kinds.setdefault(cell, "register")
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    kinds[cell] = "gate"
    return kinds, clock_pins


# netlist

def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, name, constant, number, mark, other = match.groups()
        if other is not None:
            raise GroupsError(f"unexpected character {other!r} in the netlist")
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.place = 0

    def peek(self):
        return self.items[self.place] if self.place < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            near = " ".join(text for _, text in self.items[max(0, self.place - 6):self.place + 3])
            wanted = repr(value) if value else f"a {kind}"
            raise GroupsError(f"netlist: expected {wanted}, found {item[1]!r} near: {near}")
        self.place += 1
        return item[1]

    def range(self):
        self.take("mark", "[")
        high = int(self.take("number"))
        low = high
        if self.peek() == ("mark", ":"):
            self.take()
            low = int(self.take("number"))
        self.take("mark", "]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))


def read_netlist(path):
    """Instances, their pin connections and the ports of a flat netlist."""
    with open(path) as netlist:
        reader = Reader(netlist.read())
    buses = {}
    ports = {}
    instances = {}
    aliases = []

    def net_bits(name):
        if reader.peek() == ("mark", "["):
            return [f"{name}[{bit}]" for bit in reader.range()]
        if name in buses:
            return [f"{name}[{bit}]" for bit in buses[name]]
        return [name]

    def expression():
        if reader.peek() == ("mark", "{"):
            reader.take()
            bits = expression()
            while reader.peek() == ("mark", ","):
                reader.take()
                bits += expression()
            reader.take("mark", "}")
            return bits
        if reader.peek()[0] == "constant":
            reader.take()
            return [None]
        return net_bits(reader.take("name"))

    modules = 0
    while reader.peek()[0] != "end":
        word = reader.take("name")
        if word == "module":
            modules += 1
            if modules > 1:
                raise GroupsError(f"{path}: more than one module, a flat netlist is expected")
            reader.take("name")
            while reader.take() != ";":
                pass
        elif word == "endmodule":
            continue
        elif word in DECLARATIONS:
            bits = reader.range() if reader.peek() == ("mark", "[") else None
            while True:
                name = reader.take("name")
                if bits:
                    buses[name] = bits
                if word != "wire":
                    for bit in ([f"{name}[{b}]" for b in bits] if bits else [name]):
                        ports[bit] = word
                if reader.take("mark") == ";":
                    break
        elif word == "assign":
            left = expression()
            reader.take("mark", "=")
            right = expression()
            reader.take("mark", ";")
            if len(left) != len(right):
                raise GroupsError(f"{path}: assign of {len(right)} bits to {len(left)}")
            aliases += [(a, b) for a, b in zip(left, right) if a and b]
        else:
            name = reader.take("name")
            if name in instances:
                raise GroupsError(f"{path}: instance {name} appears twice")
            reader.take("mark", "(")
            pins = []
            while reader.peek() != ("mark", ")"):
                reader.take("mark", ".")
                pin = reader.take("name")
                reader.take("mark", "(")
                bits = [] if reader.peek() == ("mark", ")") else expression()
                reader.take("mark", ")")
                pins.append((pin, [bit for bit in bits if bit]))
                if reader.peek() != ("mark", ")"):
                    reader.take("mark", ",")
            reader.take("mark", ")")
            reader.take("mark", ";")
            instances[name] = (word, pins)
    if modules != 1:
        raise GroupsError(f"{path}: no module")

    # nets joined by assign statements take one name
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)
    for name, (cell, pins) in instances.items():
        instances[name] = (cell, [(pin, [root(bit) for bit in bits]) for pin, bits in pins])
    ports = {root(bit): direction for bit, direction in ports.items()}
    return instances, ports


# groups

def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    return name.split(".")[0] if "." in name else "top level"


def group_instances(instances, ports, lef, kinds, clock_pins):
    drivers = {}
    sinks = defaultdict(list)
    for net, direction in ports.items():
        if direction == "input":
            drivers[net] = ("port", net)
        else:
            sinks[net].append(("port", net))

    kind = {}
    for name, (cell, pins) in instances.items():
        if cell not in lef:
            raise GroupsError(f"netlist: cell {cell} of {name} is in no LEF")
        if not lef[cell]:
            kind[name] = "fill"
        elif not STANDARD_CELL.search(cell):
            kind[name] = "macro"
        else:
            kind[name] = kinds.get(cell, "logic")
        for pin, bits in pins:
            direction = lef[cell].get(pin)
            if direction is None:
                raise GroupsError(f"netlist: {name} connects pin {pin}, which {cell} does not have")
            for bit in bits:
                if direction == "output":
                    drivers[bit] = (name, pin)
                else:
                    sinks[bit].append((name, pin))

    # Clock cells are found upward from every clock pin: the buffers up to the
    # ports, each gate on the way and the gate that each buffer sits behind.
    def input_nets(name, only_clock=False):
        cell, pins = instances[name]
        return [bit for pin, bits in pins if lef[cell][pin] != "output"
                and (not only_clock or pin in clock_pins[cell]) for bit in bits]

    clock_cells = set()
    gate_above = {}
    gate_sinks = defaultdict(set)

    def gate_of(net):
        driver = drivers.get(net, ("port", net))[0]
        if driver == "port" or kind[driver] == "register":
            return None
        if kind[driver] == "gate":
            return driver
        if driver not in gate_above:
            clock_cells.add(driver)
            gate_above[driver] = None
            gates = sorted({gate_of(bit) for bit in input_nets(driver)} - {None})
            gate_above[driver] = gates[0] if gates else None
        return gate_above[driver]

    nested = set()
    for name, (cell, pins) in instances.items():
        if kind[name] in ("register", "gate", "macro"):
            for bit in input_nets(name, only_clock=True):
                above = gate_of(bit)
                gate_sinks[above].add(kind[name])
                if kind[name] == "gate" and above:
                    nested.add(name)

    # A macro gate drives macro clock pins alone, a register gate anything else.
    gate_kind = {}
    for name in instances:
        if kind[name] == "gate":
            gate_kind[name] = "macro" if gate_sinks[name] == {"macro"} else "register"

    # A combinational cell takes the unit that most of its fanout pins lead to, walking back from the endpoints.
    logic = [name for name in instances if kind[name] == "logic" and name not in clock_cells]
    label = {}
    fanout = {}
    waiting = Counter()
    for name in logic:
        cell, pins = instances[name]
        loads = [load for pin, bits in pins if lef[cell][pin] == "output" for bit in bits for load in sinks[bit]]
        fanout[name] = loads
        waiting[name] = sum(1 for load, _ in loads if load != "port" and kind[load] == "logic" and load not in clock_cells)
    feeding = defaultdict(list)
    for name in logic:
        for bit in input_nets(name):
            driver = drivers.get(bit, ("port", bit))[0]
            if driver != "port" and driver in fanout:
                feeding[name].append(driver)
    ready = [name for name in logic if waiting[name] == 0]
    while ready:
        name = ready.pop()
        votes = Counter()
        for load, _ in fanout[name]:
            if load == "port":
                votes["ports"] += 1
            elif load in fanout:
                if load in label and label[load] != "unattributed":
                    votes[label[load]] += 1
            elif load not in clock_cells:
                votes[unit_of(load)] += 1
        label[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "unattributed"
        for driver in feeding[name]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    for name in logic:
        label.setdefault(name, "unattributed")

    group = {}
    for name in instances:
        if kind[name] == "macro":
            group[name] = ("macros", instances[name][0])
        elif kind[name] == "fill":
            group[name] = ("taps and fill", "")
        elif kind[name] == "gate":
            where = ", behind a gate" if name in nested else ", free-running" if gate_kind[name] == "register" else ""
            group[name] = ("clock tree", f"{gate_kind[name]} clock gates{where}")
        elif name in clock_cells:
            above = gate_above[name]
            where = f"behind {gate_kind[above]} gates" if above else "free-running"
            group[name] = ("clock tree", f"buffers, {where}")
        elif kind[name] == "register":
            group[name] = ("flops by unit", unit_of(name))
        else:
            group[name] = ("combinational logic by unit", label[name])
    return group


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise GroupsError(f"{path}: no column {', '.join(missing)}")
        where = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise GroupsError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[where[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise GroupsError(f"{path}:{number}: a power that is not a number: {line.strip()}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise GroupsError(f"{path}:{number}: a negative or infinite power")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise GroupsError(f"{path}:{number}: total_w is not the sum of its parts")
            name = fields[where["instance"]]
            if name in rows:
                raise GroupsError(f"{path}:{number}: instance {name} appears twice")
            rows[name] = (fields[where["cell"]], values[3])
    if not rows:
        raise GroupsError(f"{path}: no instances")
    return rows


def read_run(path, table_mw):
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise GroupsError(f"{path}: no figure {', '.join(missing)}")

    # The per-instance table holds the cells' own power, so its sum must be the
    # run's internal, switching and leakage power. The rest of power_mw is the
    # fixed macro power that the run adds.
    parts = sum(figures[name] for name in names[1:])
    if abs(parts - table_mw) > 0.01:
        raise GroupsError(f"{path}: the run's cells sum to {parts:.3f} mW, the table to {table_mw:.3f} mW")
    return figures["power_mw"], figures["power_mw"] - parts


def groups_of_run(instances_path, netlist_path, report_path, lef, kinds, clock_pins):
    rows = read_instances(instances_path)
    netlist, ports = read_netlist(netlist_path)
    absent = [name for name in rows if name not in netlist]
    if absent:
        raise GroupsError(f"{netlist_path} lacks {len(absent)} instances of the table, such as {absent[0]}")
    unlisted = [name for name in netlist if name not in rows]
    if unlisted:
        raise GroupsError(f"{instances_path} lacks {len(unlisted)} instances of the netlist, such as {unlisted[0]}")
    for name, (cell, _) in rows.items():
        if netlist[name][0] != cell:
            raise GroupsError(f"{name} is a {cell} in the table and a {netlist[name][0]} in the netlist")

    group = group_instances(netlist, ports, lef, kinds, clock_pins)
    table = defaultdict(lambda: [0, 0.0])
    for name, (_, watts) in rows.items():
        table[group[name]][0] += 1
        table[group[name]][1] += watts * 1000.0
    table_mw = sum(mw for _, mw in table.values())
    figure, fixed = read_run(report_path, table_mw)
    return table, table_mw, figure, fixed


def print_tables(runs, titles):
    order = ("macros", "clock tree", "flops by unit", "combinational logic by unit", "taps and fill")
    keys = sorted({key for table, *_ in runs for key in table}, key=lambda key: (order.index(key[0]), key[1]))
    width = max(len(key[1]) for key in keys) + 4
    heading = f"{'':{width}}" + "".join(f"{title:>20}" for title in titles)
    if len(runs) == 2:
        heading += f"{'change':>10}"
    print(heading)
    print(f"{'':{width}}" + "".join(f"{'cells':>8}{'mW':>12}" for _ in runs) + ("" if len(runs) == 1 else f"{'mW':>10}"))

    def line(text, values):
        out = f"{text:{width}}" + "".join(f"{count:>8}{mw:>12.3f}" for count, mw in values)
        if len(values) == 2:
            out += f"{values[1][1] - values[0][1]:>+10.3f}"
        print(out)

    for section in order:
        section_keys = [key for key in keys if key[0] == section]
        totals = [(sum(table[key][0] for key in section_keys if key in table),
                   sum(table[key][1] for key in section_keys if key in table)) for table, *_ in runs]
        line(section, totals)
        if section != "taps and fill":
            for key in section_keys:
                line(f"  {key[1]}", [tuple(table.get(key, (0, 0.0))) for table, *_ in runs])
    print()
    for text, index in (("cells of the table", 1), ("fixed macro power of the run", 3), ("run power_mw", 2)):
        out = f"{text:{width}}" + "".join(f"{'':>8}{run[index]:>12.3f}" for run in runs)
        if len(runs) == 2:
            out += f"{runs[1][index] - runs[0][index]:>+10.3f}"
        print(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("netlist", help="the routed netlist that the run read")
    parser.add_argument("--report", help="the run's report.json (default: beside the power folder)")
    parser.add_argument("--against", nargs=2, metavar=("INSTANCES", "NETLIST"),
                        help="a second run, printed beside the first with the change")
    parser.add_argument("--against-report", help="the second run's report.json")
    parser.add_argument("--titles", nargs="+", help="column titles of the runs")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    def report_of(instances, given):
        return given or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(instances))), "report.json")

    try:
        lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
        libraries = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "*_SS_*.lib"))
                           + glob.glob(os.path.join(args.platform, "lib", "NLDM", "fake*.lib")))
        if not lefs or not libraries:
            raise GroupsError(f"no LEF or Liberty under {args.platform}")
        lef = read_lef_pins(lefs)
        kinds, clock_pins = read_liberty_kinds(libraries)

        runs = [groups_of_run(args.instances, args.netlist, report_of(args.instances, args.report),
                              lef, kinds, clock_pins)]
        if args.against:
            runs.append(groups_of_run(args.against[0], args.against[1],
                                      report_of(args.against[0], args.against_report), lef, kinds, clock_pins))
        titles = args.titles or [os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(path))))
                                 for path in [args.instances] + ([args.against[0]] if args.against else [])]
        if len(titles) != len(runs):
            raise GroupsError(f"{len(titles)} titles for {len(runs)} runs")
    except (GroupsError, OSError, json.JSONDecodeError) as error:
        print(f"power-groups: {error}", file=sys.stderr)
        return 1

    print_tables(runs, titles)
    return 0


if __name__ == "__main__":
    sys.exit(main())
