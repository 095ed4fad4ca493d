#!/usr/bin/env python3
"""Cells, area and power of the hold paths behind the register bank clock gates."""

import argparse
import glob
import gzip
import math
import os
import re
import sys
from collections import defaultdict

CUT_VARIABLES = 14
CUT_LEVELS = 6
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
COLUMNS_HELP = """columns:
  flops     flops that the gate clocks, through its clock tree buffers
  hold      flops whose D takes back their own QN within two gates
  dead      flops whose D ignores their own QN whenever the gate's enable is high
  cells     cells that can go with the enable taken as 1
  shrink    cells that stay but lose an input with the enable taken as 1
  um2       Liberty area of the cells that go
  uW        internal, switching, leakage and total power of the cells that go,
            and total power of the flops, from the power run's instance table"""


class CostError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self):
        self.area = None
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.register = False
        self.sequential = False
        self.gate_pins = {}


LIBERTY_GROUP = re.compile(r'\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            depth = 0
            cell = pin = None
            cell_depth = pin_depth = 0
            for line in liberty:
                group = LIBERTY_GROUP.match(line)
                attribute = LIBERTY_ATTRIBUTE.match(line)
                kind = group.group(1) if group else None
                if kind == "cell":
                    cell = cells.setdefault(group.group(2), Cell())
                    cell_depth = depth
                elif cell and kind in ("pin", "bus"):
                    if pin is None:
                        pin = group.group(2)
                        pin_depth = depth
                elif cell and kind:
                    cell.sequential = True
                    cell.register = cell.register or kind == "ff"
                elif cell and attribute:
                    key, value = attribute.groups()
                    if key == "area" and pin is None:
                        cell.area = float(value)
                    elif key == "direction" and pin:
                        cell.pins[pin] = value
                    elif key == "function" and pin:
                        cell.functions[pin] = value
                    elif key == "clocked_on":
                        cell.clock_pins.add(value)
                    elif key.startswith("clock_gate_") and key.endswith("_pin") and pin and value == "true":
                        cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = pin
                    elif key == "clock_gating_integrated_cell":
                        cell.sequential = True
                depth += line.count("{") - line.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return cells


# Liberty functions become Python expressions on truth tables held as integers

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*+^&|'])")


def compile_function(text, pins):
    tokens = []
    place = 0
    while place < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, place)
        if not match:
            raise CostError(f"Liberty function {text!r} cannot be read")
        tokens.append(match.group(1))
        place = match.end()
    tokens.append("")
    position = [0]

    def peek():
        return tokens[min(position[0], len(tokens) - 1)]

    def take():
        token = peek()
        position[0] += 1
        return token

    # precedence as in OpenSTA: postfix ', then !, ^, AND, OR
    def factor():
        token = take()
        if token == "!":
            value = f"(full ^ {factor()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                raise CostError(f"Liberty function {text!r} has unbalanced brackets")
        elif token in ("0", "1"):
            value = "0" if token == "0" else "full"
        elif token in pins:
            value = f"v[{token!r}]"
        else:
            raise CostError(f"Liberty function {text!r} names {token!r}, which is no pin")
        while peek() == "'":
            take()
            value = f"(full ^ {value})"
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = f"({value} ^ {factor()})"
        return value

    def term():
        value = exclusive()
        while peek() in ("*", "&") or re.match(r"[A-Za-z_(!01]", peek() or " "):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def expression():
        value = term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {term()})"
        return value

    source = expression()
    if peek() != "":
        raise CostError(f"Liberty function {text!r} has trailing text")
    return compile(source, text, "eval")


# netlist

STATEMENT = re.compile(r"^(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    if not header or text.count("endmodule") != 1:
        raise CostError(f"{path}: one flat module is expected")
    body = text[header.end():text.rindex("endmodule")]

    buses = {}
    ports = {}
    instances = {}
    for number, statement in enumerate(body.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, bus, high, low, names = declaration.groups()
            for name in (plain(word.strip()) for word in names.split(",")):
                bits = [name]
                if bus:
                    step = -1 if int(high) >= int(low) else 1
                    buses[name] = range(int(high), int(low) + step, step)
                    bits = [f"{name}[{bit}]" for bit in buses[name]]
                if kind != "wire":
                    ports.update((bit, kind) for bit in bits)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise CostError(f"{path}: statement {number} cannot be read: {statement[:120]}")
        cell, name, body_text = match.groups()
        pins = {}
        for pin, value in CONNECTION.findall(body_text):
            bits = []
            for item in value.strip("{}").split(","):
                item = plain(item.strip())
                if not item:
                    continue
                bits += [f"{item}[{bit}]" for bit in buses[item]] if item in buses else [item]
            pins[pin] = bits
        if CONNECTION.sub("", body_text).strip(" \n\t,"):
            raise CostError(f"{path}: connections of {plain(name)} cannot be read")
        if plain(name) in instances:
            raise CostError(f"{path}: instance {plain(name)} appears twice")
        instances[plain(name)] = (cell, pins)
    return instances, ports


# the gates that the release added

def gate_names(path):
    """Each unit gate name that the patch adds, with the number of files that add it."""
    files = defaultdict(set)
    source = None
    for line in open(path):
        if line.startswith("+++ "):
            source = line.split()[1]
        match = re.match(r"^\+\s*segura_clock_gate\s+(\w+)\s*\(", line)
        if match:
            files[match.group(1)].add(source)
    if not files:
        raise CostError(f"{path} adds no segura_clock_gate instance")
    return {name: len(sources) for name, sources in files.items()}


# connectivity

class Design:
    def __init__(self, instances, ports, cells):
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = ports
        for name, (cell, pins) in instances.items():
            if cell not in cells:
                raise CostError(f"cell {cell} of {name} is in no Liberty file")
            for pin, bits in pins.items():
                direction = cells[cell].pins.get(pin)
                if direction is None:
                    raise CostError(f"{name} connects pin {pin}, which {cell} does not have")
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.compiled = {}

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def net(self, name, pin):
        bits = self.instances[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def inputs(self, name):
        cell = self.cell(name)
        # an open input pin becomes a net of its own, so it stays a free variable
        connected = self.instances[name][1]
        return {pin: connected[pin][0] if connected.get(pin) else f"{name}/{pin}"
                for pin, direction in cell.pins.items() if direction == "input"}

    def outputs(self, name):
        cell = self.cell(name)
        return [bits[0] for pin, bits in self.instances[name][1].items() if cell.pins[pin] == "output" and bits]

    def logic(self, name):
        """The function of a combinational single-output cell, or None."""
        cell = self.cell(name)
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if cell.sequential or len(outputs) != 1 or outputs[0] not in cell.functions:
            return None
        key = self.instances[name][0]
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell.functions[outputs[0]], cell.pins)
        return self.compiled[key]

    def single_input(self, name):
        """True for a buffer or an inverter."""
        return self.logic(name) is not None and len(self.inputs(name)) == 1


# truth tables over a cut

def variable_tables(count):
    size = 1 << count
    full = (1 << size) - 1
    tables = []
    for index in range(count):
        width = 1 << index
        pattern = ((1 << width) - 1) << width
        span = 2 * width
        while span < size:
            pattern |= pattern << span
            span *= 2
        tables.append(pattern & full)
    return full, tables


TABLES = [variable_tables(count) for count in range(CUT_VARIABLES + 1)]


def evaluate(code, pins, values, full):
    return eval(code, {}, {"v": {pin: values[pin] for pin in pins}, "full": full})


def cone(design, roots, keep=frozenset()):
    """Truth tables of the roots over a cut of at most CUT_VARIABLES nets.

    Nets in keep are expanded regardless of the budget. Returns the tables,
    the full mask and the cut, or None where the cut would be too wide.
    """
    queue = [(net, 0) for net in dict.fromkeys(roots)]
    seen = {net for net, _ in queue}
    expanded = {}
    leaves = []
    place = 0
    while place < len(queue):
        net, level = queue[place]
        place += 1
        driver = design.drivers.get(net)
        code = design.logic(driver[0]) if driver else None
        if code is None:
            leaves.append(net)
            continue
        fresh = [bit for bit in dict.fromkeys(design.inputs(driver[0]).values()) if bit not in seen]
        estimate = len(leaves) + len(queue) - place + len(fresh)
        free = len(fresh) <= 1 or net in keep
        if not free and (level >= CUT_LEVELS or estimate > CUT_VARIABLES):
            leaves.append(net)
            continue
        expanded[net] = driver[0]
        for bit in fresh:
            seen.add(bit)
            queue.append((bit, level + 1))
    if len(leaves) > CUT_VARIABLES:
        return None
    full, patterns = TABLES[len(leaves)]
    values = dict(zip(leaves, patterns))

    def table(net):
        if net not in values:
            name = expanded[net]
            pins = design.inputs(name)
            values[net] = evaluate(design.logic(name), pins, {pin: table(bit) for pin, bit in pins.items()}, full)
        return values[net]

    for net in list(expanded):
        table(net)
    return values, full, leaves


# the analysis of one gate

def clock_sinks(design, gate):
    out = design.net(gate, design.cell(gate).gate_pins.get("out", "GCLK"))
    if out is None:
        raise CostError(f"{gate} has no gated clock output")
    flops = []
    nets = [out]
    while nets:
        net = nets.pop()
        for name, pin in design.loads[net]:
            cell = design.cell(name)
            if cell.register and pin in cell.clock_pins:
                flops.append(name)
            elif design.single_input(name):
                nets += design.outputs(name)
            else:
                raise CostError(f"{gate} clocks pin {pin} of {name}, neither a buffer nor a flop")
    if not flops:
        raise CostError(f"{gate} clocks no flop")
    return flops


def region_of(design, flops):
    """Combinational cells whose whole fanout ends at the D pins of the flops."""
    ends = {(name, "D") for name in flops}
    missing = [name for name in flops if design.net(name, "D") is None]
    if missing:
        raise CostError(f"flop {missing[0]} has no D pin")
    region = set()
    work = [design.drivers[design.net(name, "D")][0] for name in flops if design.net(name, "D") in design.drivers]
    while work:
        name = work.pop()
        if name in region or design.logic(name) is None:
            continue
        net = design.outputs(name)[0]
        if net in design.ports:
            continue
        if all(load in ends or load[0] in region for load in design.loads[net]):
            region.add(name)
            work += [design.drivers[bit][0] for bit in design.inputs(name).values() if bit in design.drivers]
    return region


def hold_path(design, flop):
    """True where QN, or a buffered or inverted copy of it, reaches D within two gates."""
    held = set(design.outputs(flop))
    work = list(held)
    while work:
        for name, _ in design.loads[work.pop()]:
            if design.single_input(name):
                for net in design.outputs(name):
                    if net not in held:
                        held.add(net)
                        work.append(net)

    def behind(net):
        """The net and the nets behind the buffers that drive it."""
        nets = [net]
        while net in design.drivers and design.single_input(design.drivers[net][0]):
            name = design.drivers[net][0]
            if evaluate(design.logic(name), design.inputs(name), {pin: 1 for pin in design.inputs(name)}, 1) != 1:
                break
            net = list(design.inputs(name).values())[0]
            nets.append(net)
        return nets

    level = behind(design.net(flop, "D"))
    for _ in range(3):
        if held.intersection(level):
            return True
        drivers = {design.drivers[net][0] for net in level if net in design.drivers}
        level = [near for name in drivers if design.logic(name) is not None
                 for net in design.inputs(name).values() for near in behind(net)]
    return False


def dead_hold(design, flop, enable, region):
    """True where D cannot depend on the flop's own output while the gate is open."""
    data = design.net(flop, "D")
    own = design.outputs(flop)
    keep = set(own)
    work = list(own)
    while work:
        for name, _ in design.loads[work.pop()]:
            if name in region:
                for net in design.outputs(name):
                    if net not in keep:
                        keep.add(net)
                        work.append(net)
    result = cone(design, [data, enable], frozenset(keep))
    if result is None:
        return False
    values, full, leaves = result

    # A cut net that the flop's output reaches could hide the hold path.
    cut = [net for net in leaves if net not in own and net in design.drivers
           and not design.cell(design.drivers[net][0]).sequential]
    if cut and reaches(design, own, cut):
        return False

    difference = 0
    open_gate = 0
    for net in own:
        if net not in leaves:
            continue
        index = leaves.index(net)
        pattern = TABLES[len(leaves)][1][index]
        shift = 1 << index
        low = values[data] & ~pattern & full
        high = (values[data] & pattern) >> shift
        difference |= low ^ high
        open_gate |= (values[enable] & ~pattern & full) | ((values[enable] & pattern) >> shift)
    return difference & open_gate == 0


def reaches(design, sources, targets, limit=20000):
    """True where a combinational path may run from the sources to the targets."""
    targets = set(targets)
    seen = set(sources)
    work = list(sources)
    while work:
        for name, _ in design.loads[work.pop()]:
            if design.cell(name).sequential:
                continue
            for net in design.outputs(name):
                if net in targets or len(seen) > limit:
                    return True
                if net not in seen:
                    seen.add(net)
                    work.append(net)
    return False


def simplify(design, region, enable):
    """How each region cell reduces while the enable is high.

    A cell is constant, or equal to one of its inputs, or keeps its function
    with some inputs tied. Only reductions that need the enable count, so a
    buffer or an input that was redundant already is left alone.
    """
    status = {}
    for name in region:
        pins = design.inputs(name)
        result = cone(design, list(pins.values()) + [enable])
        if result is None:
            status[name] = ("keep", {})
            continue
        values, full, _ = result
        care = values[enable]
        if care == 0:
            raise CostError(f"enable net {enable} is never high")
        code = design.logic(name)
        inputs = {pin: values[net] for pin, net in pins.items()}
        function = evaluate(code, pins, inputs, full)
        first = function
        original = function & care
        if (original == 0 or original == care) and function not in (0, full):
            status[name] = ("constant", 1 if original else 0)
            continue
        source = next((pin for pin, table in inputs.items() if table & care == original and table != function), None)
        if source:
            status[name] = ("bypass", source)
            continue
        tied = {}
        for pin in pins:
            for constant in (0, full):
                trial = dict(inputs, **{pin: constant})
                reduced = evaluate(code, pins, trial, full)
                if reduced & care == original and reduced != first:
                    inputs = trial
                    tied[pin] = 1 if constant else 0
                    break
        status[name] = ("keep", tied)
    return status


def removable(design, region, status):
    """Region cells that go once the reductions are made, and cells that only shrink."""
    live = {}

    def pin_live(name, pin):
        if name not in region:
            return True
        kind, detail = status[name]
        if kind == "constant":
            return False
        if kind == "bypass":
            return pin == detail and output_live(name)
        return pin not in detail and output_live(name)

    def output_live(name):
        if name not in live:
            live[name] = any(pin_live(load, pin) for net in design.outputs(name) for load, pin in design.loads[net])
        return live[name]

    gone = {name for name in region if status[name][0] != "keep" or not output_live(name)}
    shrunk = {name for name in region - gone if status[name][1]}
    return gone, shrunk


# power of the sign-off check

def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in ("instance", "cell") + POWER_COLUMNS if column not in header]
        if missing:
            raise CostError(f"{path}: no column {', '.join(missing)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CostError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            row = dict(zip(header, fields))
            try:
                values = [float(row[column]) for column in POWER_COLUMNS]
            except ValueError:
                raise CostError(f"{path}:{number}: a power that is not a number")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise CostError(f"{path}:{number}: a negative or infinite power")
            rows[plain(row["instance"])] = (row["cell"], values)
    if not rows:
        raise CostError(f"{path}: no instances")
    return rows


def power_of(names, design, power):
    total = [0.0] * len(POWER_COLUMNS)
    for name in names:
        if name not in power:
            raise CostError(f"instance {name} is not in the power table")
        if power[name][0] != design.instances[name][0]:
            raise CostError(f"{name} is a {power[name][0]} in the power table and a {design.instances[name][0]} in the netlist")
        total = [sum(pair) for pair in zip(total, power[name][1])]
    return [watts * 1e6 for watts in total]


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=COLUMNS_HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", default="build/segura_tq_lp/final.v")
    parser.add_argument("--patch", default="eco/release_1_3_rtl.patch")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--power", help="power/instances.tsv of a sign-off power run on the same layout")
    parser.add_argument("--list", help="write the cells that go or shrink to this file")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        names = gate_names(args.patch)
        instances, ports = read_netlist(args.netlist)
        used = {cell for cell, _ in instances.values()}
        threshold = {re.sub(r".*_ASAP7_75t_", "", cell) for cell in used if "_ASAP7_75t_" in cell}
        kinds = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
        libraries = []
        for suffix in sorted(threshold):
            if suffix not in kinds:
                raise CostError(f"no library for cells ending in _{suffix}")
            libraries += glob.glob(os.path.join(args.platform, "lib", "NLDM", f"asap7sc7p5t_*_{kinds[suffix]}_SS_*.lib*"))
        libraries += [path for path in glob.glob(os.path.join(args.platform, "lib", "NLDM", "*.lib"))
                      if os.path.basename(path)[:-4] in used]
        if not libraries:
            raise CostError(f"no Liberty under {args.platform}/lib/NLDM")
        cells = read_liberty(libraries)
        unsized = sorted(cell for cell in used if cell in cells and cells[cell].area is None)
        if unsized:
            raise CostError(f"Liberty gives no area for {', '.join(unsized[:3])}")

        # fill and tap cells have no pins and no Liberty
        instances = {name: item for name, item in instances.items() if item[1] or item[0] in cells}
        design = Design(instances, ports, cells)
        power = read_power(args.power) if args.power else None

        gates = sorted(name for name in instances if cells[instances[name][0]].gate_pins
                       and {re.sub(r"\[\d+\]$", "", part) for part in name.split(".")} & set(names))
        found = defaultdict(int)
        for gate in gates:
            for part in {re.sub(r"\[\d+\]$", "", part) for part in gate.split(".")} & set(names):
                found[part] += 1
        short = sorted(name for name in names if found[name] < names[name])
        if short:
            raise CostError(f"{args.netlist} lacks gates of the patch: "
                            + ", ".join(f"{name} ({found[name]} of at least {names[name]})" for name in short))

        rows = []
        listing = []
        for gate in gates:
            enable = design.net(gate, cells[instances[gate][0]].gate_pins.get("enable", "ENA"))
            if enable is None:
                raise CostError(f"{gate} has no enable net")
            flops = clock_sinks(design, gate)
            region = region_of(design, flops)
            held = [flop for flop in flops if hold_path(design, flop)]
            dead = [flop for flop in held if dead_hold(design, flop, enable, region)]
            gone, shrunk = removable(design, region, simplify(design, region, enable))
            area = sum(design.cell(name).area for name in gone)
            label = re.sub(r"\.u_icg$", "", gate)
            listing += [f"{label}\t{kind}\t{name}\t{instances[name][0]}\t{design.cell(name).area:.5f}"
                        for kind, group in (("goes", gone), ("shrinks", shrunk)) for name in sorted(group)]
            counts = [len(flops), len(held), len(dead), len(gone), len(shrunk)]
            cost = power_of(gone, design, power) + power_of(flops, design, power)[3:] if power else []
            rows.append((label, counts, area, cost))
    except (CostError, OSError, EOFError, KeyError, ValueError) as error:
        print(f"hold-mux-cost: {error}", file=sys.stderr)
        return 1

    if args.list:
        with open(args.list, "w") as out:
            out.write("\n".join(listing) + "\n")

    # table
    width = max(len(label) for label, *_ in rows) + 2
    heading = f"{'gate':{width}}{'flops':>7}{'hold':>7}{'dead':>7}{'cells':>7}{'shrink':>8}{'um2':>9}"
    if power:
        heading += f"{'int uW':>9}{'sw uW':>9}{'leak uW':>9}{'uW':>9}{'flops uW':>10}"
    print(heading)
    total = ("total", [sum(column) for column in zip(*(row[1] for row in rows))], sum(row[2] for row in rows),
             [sum(column) for column in zip(*(row[3] for row in rows))])
    for label, counts, area, cost in rows + [total]:
        line = f"{label:{width}}" + "".join(f"{count:>7}" for count in counts[:4]) + f"{counts[4]:>8}{area:>9.2f}"
        if cost:
            line += "".join(f"{value:>9.2f}" for value in cost[:4]) + f"{cost[4]:>10.1f}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
