#!/usr/bin/env python3
"""Wiring of a metal-only change, read from and written to routed DEF files"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict


class WireError(Exception):
    pass


# Technology
def read_tech(path):
    layers = {}
    vias = {}
    order = []
    units = 1000
    current = None
    via_name = None
    via_layer = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif words[0] == "LAYER" and via_name is None and current is None and len(words) == 2:
                current = words[1]
                layers[current] = {"type": None, "width": None}
                order.append(current)
            elif current is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
                elif words[0] == "TYPE":
                    layers[current]["type"] = words[1]
                elif words[0] == "WIDTH" and layers[current]["width"] is None and len(words) >= 3 and words[2] == ";":
                    layers[current]["width"] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via_name = words[1]
                vias[via_name] = []
            elif via_name is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == via_name:
                    via_name = None
                elif words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT":
                    x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                    vias[via_name].append((via_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    widths = {name: round(info["width"] * units) for name, info in layers.items()
              if info["type"] == "ROUTING" and info["width"] is not None}
    levels = {name: index for index, name in enumerate(order)}
    return {"widths": widths, "vias": vias, "levels": levels, "units": units,
            "cuts": {name for name, info in layers.items() if info["type"] == "CUT"}}


# DEF
class Def:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.units = None
        self.rules = {}
        self.vias = {}
        self.via_lines = {}
        self.nets = {}
        self.sections = {}
        section = None
        start = None
        entry = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = int(words[3])
            if words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") and len(words) == 3:
                section = words[0]
                start = index
                continue
            if section and words[0] == "END" and len(words) == 2 and words[1] == section:
                self.sections[section] = (start, index)
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    entry = words[1]
                    self.via_lines[entry] = [line]
                else:
                    self.via_lines[entry].append(line)
            elif section == "NETS":
                if words[0] == "-":
                    entry = words[1]
                    self.nets[entry] = [index, index]
                else:
                    self.nets[entry][1] = index
        if self.units is None or "NETS" not in self.sections:
            raise WireError(f"{path}: no UNITS or NETS section")
        for name, lines in self.via_lines.items():
            self.vias[name] = parse_def_via(" ".join(lines))

    def net_text(self, name):
        if name not in self.nets:
            raise WireError(f"no net {name}")
        first, last = self.nets[name]
        return "\n".join(self.lines[first:last + 1])


def parse_def_via(text):
    words = text.replace(";", " ").split()
    shapes = []
    if "VIARULE" in words:
        def values(key, count):
            index = words.index(key)
            return [int(value) if key != "LAYERS" else value for value in words[index + 1:index + 1 + count]]
        cut_x, cut_y = values("CUTSIZE", 2)
        bottom, cut, top = values("LAYERS", 3)
        space_x, space_y = values("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
        rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        origin = values("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
        offset = values("OFFSET", 4) if "OFFSET" in words else (0, 0, 0, 0)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        x0, y0 = origin[0] - width // 2, origin[1] - height // 2
        for row in range(rows):
            for column in range(columns):
                x = x0 + column * (cut_x + space_x)
                y = y0 + row * (cut_y + space_y)
                shapes.append((cut, x, y, x + cut_x, y + cut_y))
        shapes.append((bottom, x0 - bottom_x + offset[0], y0 - bottom_y + offset[1],
                       x0 + width + bottom_x + offset[0], y0 + height + bottom_y + offset[1]))
        shapes.append((top, x0 - top_x + offset[2], y0 - top_y + offset[3],
                       x0 + width + top_x + offset[2], y0 + height + top_y + offset[3]))
    else:
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            layer, *corner = match.groups()
            x1, y1, x2, y2 = (int(value) for value in corner)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not shapes:
        raise WireError(f"via definition not understood: {text[:80]}")
    return shapes


# Routing of a net
# Every element is one segment, one via or one patch, kept with the text
# that draws it alone.
class Element:
    __slots__ = ("kind", "layer", "text", "shapes", "index")

    def __init__(self, kind, layer, text, shapes):
        self.kind = kind
        self.layer = layer
        self.text = text
        self.shapes = shapes
        self.index = None

    def key(self):
        return (self.kind, self.layer, tuple(sorted(self.shapes)))


def via_shapes(tech, design, name, x, y):
    if name in design.vias:
        base = design.vias[name]
    elif name in tech["vias"]:
        base = tech["vias"][name]
    else:
        raise WireError(f"unknown via {name}")
    return [(layer, x1 + x, y1 + y, x2 + x, y2 + y) for layer, x1, y1, x2, y2 in base]


def split_net(text):
    """Header before the routing, and the routing words"""
    match = re.search(r"\+ (ROUTED|FIXED|COVER)\b", text)
    body = text.rstrip()
    if not body.endswith(";"):
        raise WireError(f"net entry does not end with ';': {body[-60:]}")
    body = body[:-1]
    if match is None:
        return body.rstrip(), []
    header = body[:match.start()].rstrip()
    routing = body[match.start():]
    if re.search(r"\+ (?!ROUTED|FIXED|COVER)[A-Z]", routing):
        raise WireError(f"net attribute after the routing: {routing[:80]}")
    return header, routing.replace("(", " ( ").replace(")", " ) ").split()


def parse_routing(tech, design, words, rule_widths=None):
    """Elements of a net's routing; a non-default rule's widths apply outside TAPER paths"""
    elements = []
    index = 0
    layer = None
    last = None
    status = None
    taper = False
    while index < len(words):
        word = words[index]
        if word in ("+", "NEW"):
            if word == "+":
                status = words[index + 1]
                index += 1
            layer = words[index + 1]
            last = None
            taper = False
            index += 2
            continue
        if word == "TAPER":
            taper = True
            index += 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
            raise WireError(f"routing keyword {word} is not handled")
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if last is not None:
                width = tech["widths"][layer]
                if rule_widths and not taper:
                    width = rule_widths.get(layer, width)
                elements.append(wire_element(layer, width, last, point, taper and bool(rule_widths)))
            last = point
            index = close + 1
            continue
        if word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            x, y = last[0], last[1]
            shape = (layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))
            elements.append(Element("rect", layer, f"{layer} ( {x} {y} ) RECT ( {dx1} {dy1} {dx2} {dy2} )", [shape]))
            index += 7
            continue
        # a via at the last point
        x, y = last[0], last[1]
        shapes = via_shapes(tech, design, word, x, y)
        elements.append(Element("via", layer, f"{layer} ( {x} {y} ) {word}", shapes))
        metals = [shape[0] for shape in shapes if shape[0] in tech["widths"]]
        others = [metal for metal in metals if metal != layer]
        if others:
            layer = others[0]
        index += 1
    if status not in (None, "ROUTED"):
        raise WireError(f"routing status {status} is not handled")
    return elements


def wire_element(layer, width, start, end, taper=False):
    half = width // 2
    x1, y1, e1 = start
    x2, y2, e2 = end
    if x1 != x2 and y1 != y2:
        raise WireError(f"diagonal segment on {layer}")
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if (x1, y1) > (x2, y2):
        x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
    if y1 == y2:
        shape = (layer, x1 - e1, y1 - half, x2 + e2, y2 + half)
    else:
        shape = (layer, x1 - half, y1 - e1, x2 + half, y2 + e2)

    def point(x, y, extension):
        return f"( {x} {y} )" if extension == half else f"( {x} {y} {extension} )"
    start_point = point(start[0], start[1], half if start[2] is None else start[2])
    end_point = point(end[0], end[1], half if end[2] is None else end[2])
    text = f"{layer} {'TAPER ' if taper else ''}{start_point} {end_point}"
    return Element("wire", layer, text, [shape])


def net_elements(tech, design, name):
    header, words = split_net(design.net_text(name))
    if re.search(r"\+ NONDEFAULTRULE (\S+)", header):
        raise WireError(f"{name} has a non-default rule, which an edit does not handle")
    elements = parse_routing(tech, design, words)
    for index, element in enumerate(elements):
        element.index = index
    return header, elements


def routing_text(elements):
    lines = []
    for number, element in enumerate(elements):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + element.text)
    return "\n".join(lines)


def entry_text(header, elements):
    if not elements:
        return header + " ;"
    return header + "\n" + routing_text(elements) + " ;"


# Connectivity
def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def metal_shapes(tech, element):
    return [shape for shape in element.shapes if shape[0] in tech["widths"]]


def blocks(nodes, edges):
    """Biconnected components of an undirected graph, as sets of nodes"""
    index = {}
    low = {}
    found = []
    counter = 0
    for root in nodes:
        if root in index:
            continue
        index[root] = low[root] = counter
        counter += 1
        stack = [(root, None, iter(edges[root]))]
        edge_stack = []
        while stack:
            node, parent, children = stack[-1]
            advanced = False
            for child in children:
                if child == parent:
                    continue
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    edge_stack.append((node, child))
                    stack.append((child, node, iter(edges[child])))
                    advanced = True
                    break
                if index[child] < index[node]:
                    low[node] = min(low[node], index[child])
                    edge_stack.append((node, child))
            if advanced:
                continue
            stack.pop()
            if parent is not None:
                low[parent] = min(low[parent], low[node])
                if low[node] >= index[parent]:
                    component = set()
                    while True:
                        edge = edge_stack.pop()
                        component.update(edge)
                        if edge == (parent, node):
                            break
                    found.append(component)
        if not edges[root]:
            found.append({root})
    return found


def prune(tech, elements, kept_pins, gone_pins):
    """Elements that serve only the pins in gone_pins

    An element stays while it lies on a path between two pins that the net
    keeps. Wiring that forms loops (a patch over a via and a segment) is
    taken block by block, and a via whose one side reaches nothing goes.
    """
    shapes = [metal_shapes(tech, element) for element in elements]
    count = len(elements)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if any(touches(a, b) for a in shapes[first] for b in shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)

    def contacts_of(pins):
        contacts = [set() for _ in range(count)]
        for pin, pin_shapes in pins.items():
            for index in range(count):
                for shape in shapes[index]:
                    if any(touches(shape, pin_shape) for pin_shape in pin_shapes):
                        contacts[index].add((pin, shape[0]))
        return contacts

    def needed(pins):
        contacts = contacts_of(pins)
        alive = set(range(count))
        while True:
            removed = set()
            for index in alive:
                if elements[index].kind != "via":
                    continue
                for side in {shape[0] for shape in shapes[index]}:
                    side_shapes = [shape for shape in shapes[index] if shape[0] == side]
                    reached = any(other in alive and any(touches(a, b) for a in side_shapes for b in shapes[other])
                                  for other in neighbours[index])
                    if not reached and not any(layer == side for _, layer in contacts[index]):
                        removed.add(index)
            nodes = sorted(alive - removed) + sorted(pins)
            edges = {node: set() for node in nodes}
            for index in alive - removed:
                for other in neighbours[index]:
                    if other in alive and other not in removed:
                        edges[index].add(other)
                for pin, _ in contacts[index]:
                    edges[index].add(pin)
                    edges[pin].add(index)
            membership = defaultdict(set)
            components = blocks(nodes, edges)
            for number, component in enumerate(components):
                for node in component:
                    membership[node].add(number)
            for number, component in enumerate(components):
                if any(isinstance(node, str) for node in component):
                    continue
                joints = [node for node in component if len(membership[node]) > 1]
                if len(joints) <= 1:
                    removed.update(node for node in component if node not in joints)
            if not removed:
                return alive
            alive -= removed

    before = needed({**kept_pins, **gone_pins})
    after = needed(kept_pins)
    removed = sorted(before - after)
    shorts = []
    for index in after:
        for shape in shapes[index]:
            for pin, pin_shapes in gone_pins.items():
                if any(touches(shape, pin_shape) for pin_shape in pin_shapes):
                    shorts.append((pin, elements[index].text))
    loose = sorted(set(range(count)) - before)
    return removed, shorts, loose


def layer_set(tech, elements):
    layers = set()
    for element in elements:
        layers.update(shape[0] for shape in element.shapes)
    return layers


def held(tech, layer, lowest):
    return tech["levels"][layer] >= tech["levels"][lowest]


def pin_shapes(entry):
    return {pin: [tuple(shape) for shape in shapes] for pin, shapes in entry.items()}


# Commands
def command_branch(arguments):
    """For each pin, the wiring that serves it alone and the layers of that wiring"""
    tech = read_tech(arguments.tech)
    design = Def(arguments.design)
    query = json.load(open(arguments.pins))
    answer = {}
    for net, pins in query.items():
        header, elements = net_elements(tech, design, net)
        all_pins = pin_shapes(pins)
        for pin in all_pins:
            gone = {pin: all_pins[pin]}
            kept = {other: shapes for other, shapes in all_pins.items() if other != pin}
            removed, shorts, loose = prune(tech, elements, kept, gone)
            layers = sorted(layer_set(tech, [elements[index] for index in removed]),
                            key=lambda layer: tech["levels"][layer])
            answer.setdefault(net, {})[pin] = {
                "elements": len(removed), "layers": layers, "shorts": len(shorts),
                "held": any(held(tech, layer, arguments.lowest_held) for layer in layers) or bool(shorts)}
    with open(arguments.output, "w") as handle:
        for net in sorted(answer):
            for pin, branch in sorted(answer[net].items()):
                handle.write(f"{{{net}}} {{{pin}}} {branch['elements']} {int(branch['held'])} "
                             f"{{{' '.join(branch['layers'])}}}\n")
    return 0


def command_prune(arguments):
    """Removes the wiring of the pins that leave their nets"""
    tech = read_tech(arguments.tech)
    design = Def(arguments.design)
    edits = json.load(open(arguments.edits))
    replaced = {}
    report = []
    failed = False
    for net, entry in sorted(edits["leaving"].items()):
        header, elements = net_elements(tech, design, net)
        kept = pin_shapes(entry["kept"])
        gone = pin_shapes(entry["gone"])
        removed, shorts, loose = prune(tech, elements, kept, gone)
        if loose:
            report.append(f"prune {net}: {len(loose)} elements already loose in the start, kept")
        layers = layer_set(tech, [elements[index] for index in removed])
        upper = sorted(layer for layer in layers if held(tech, layer, arguments.lowest_held))
        if upper:
            report.append(f"prune {net}: FAIL removing wiring on {' '.join(upper)}")
            failed = True
        if shorts:
            for pin, text in shorts:
                report.append(f"prune {net}: FAIL {text} still touches {pin}")
            failed = True
        if not removed:
            report.append(f"prune {net}: FAIL nothing served {' '.join(sorted(gone))}")
            failed = True
        report.append(f"prune {net}: {len(removed)} of {len(elements)} elements removed for "
                      f"{' '.join(sorted(gone))}")
        for index in removed:
            report.append(f"  - {elements[index].text}")
        keep = [element for index, element in enumerate(elements) if index not in set(removed)]
        replaced[net] = entry_text(header, keep)
    write_def(design, replaced, {}, arguments.output)
    print("\n".join(report))
    return 1 if failed else 0


def write_def(design, replaced, extra_vias, path):
    lines = list(design.lines)
    for net, text in replaced.items():
        first, last = design.nets[net]
        lines[first] = text
        for index in range(first + 1, last + 1):
            lines[index] = None
    if extra_vias:
        start, end = design.sections["VIAS"]
        count = len(design.via_lines) + len(extra_vias)
        lines[start] = f"VIAS {count} ;"
        lines[end] = "\n".join(extra_vias) + "\n" + lines[end]
    with open(path, "w") as handle:
        handle.write("\n".join(line for line in lines if line is not None))


def command_splice(arguments):
    """Takes the routed nets' wiring into the pruned design

    A new net has no wiring before. A tapped net was shown to the router
    with all its wiring, and the count of its elements that came back
    unchanged is reported.
    """
    tech = read_tech(arguments.tech)
    design = Def(arguments.design)
    routed = Def(arguments.routed)
    edits = json.load(open(arguments.edits))
    replaced = {}
    extra_vias = []
    report = []
    used_vias = set()
    for net in sorted(set(edits["new"]) | set(edits["tapped"]) | set(arguments.rip)):
        _, routed_elements = net_elements(tech, routed, net)
        if not routed_elements:
            raise WireError(f"the router left {net} without wiring")
        top = max((shape[0] for element in routed_elements for shape in element.shapes),
                  key=lambda layer: tech["levels"][layer])
        if held(tech, top, arguments.lowest_held):
            raise WireError(f"{net} was routed up to {top}")
        header, elements = net_elements(tech, design, net)
        if net in edits["new"] and elements:
            raise WireError(f"new net {net} already has wiring in the pruned design")
        before = Counter(element.key() for element in elements)
        after = Counter(element.key() for element in routed_elements)
        unchanged = sum((before & after).values())
        replaced[net] = entry_text(header, routed_elements)
        for element in routed_elements:
            if element.kind == "via":
                used_vias.add(element.text.split()[-1])
        report.append(f"splice {net}: {unchanged} of {len(elements)} elements unchanged, "
                      f"{len(routed_elements) - unchanged} added, up to {top}")
    for name in sorted(used_vias):
        if name in design.vias or name in tech["vias"]:
            continue
        if name not in routed.via_lines:
            raise WireError(f"via {name} is defined nowhere")
        extra_vias.extend(routed.via_lines[name])
    write_def(design, replaced, extra_vias, arguments.output)
    print("\n".join(report))
    return 0


def all_shapes(tech, design, lowest=None, highest=None):
    """(net, layer, shape) of every regular net, by layer"""
    found = Counter()
    for net in design.nets:
        _, words = split_net(design.net_text(net))
        if not words:
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", design.net_text(net))
        elements = parse_routing(tech, design, words, rule_widths(design, rule.group(1)) if rule else None)
        for element in elements:
            for shape in element.shapes:
                found[(net,) + tuple(shape)] += 1
    return found


def rule_widths(design, rule):
    if rule in design.rules:
        return design.rules[rule]
    text = "\n".join(design.lines)
    match = re.search(r"- " + re.escape(rule) + r"\s+(.*?);", text, re.S)
    if match is None:
        raise WireError(f"no non-default rule {rule}")
    design.rules[rule] = {layer: int(width)
                          for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(1))}
    return design.rules[rule]


def outside_text(design):
    """The DEF without its NETS and VIAS sections"""
    skip = set()
    for name in ("NETS", "VIAS"):
        start, end = design.sections[name]
        skip.update(range(start, end + 1))
    return [line for index, line in enumerate(design.lines) if index not in skip]


def command_compare(arguments):
    """Shapes that differ between two routed designs, by layer"""
    tech = read_tech(arguments.tech)
    start = Def(arguments.start)
    final = Def(arguments.final)
    before = all_shapes(tech, start)
    after = all_shapes(tech, final)
    removed = before - after
    added = after - before
    by_layer = defaultdict(lambda: [0, 0])
    for key, count in removed.items():
        by_layer[key[1]][0] += count
    for key, count in added.items():
        by_layer[key[1]][1] += count
    levels = tech["levels"]
    failed = False
    lines = [f"{'layer':6} {'removed':>8} {'added':>8}"]
    for layer in sorted(set(by_layer) | set(arguments.report), key=lambda name: levels[name]):
        gone, new = by_layer.get(layer, (0, 0))
        mark = ""
        if held(tech, layer, arguments.lowest_held) and (gone or new):
            mark = "  held layer changed"
            failed = True
        lines.append(f"{layer:6} {gone:8d} {new:8d}{mark}")
    nets = sorted({key[0] for key in removed} | {key[0] for key in added})
    upper_nets = sorted({key[0] for key in list(removed) + list(added) if held(tech, key[1], arguments.lowest_held)})
    outside = [outside_text(start), outside_text(final)]
    if outside[0] != outside[1]:
        lines.append("components, pins, special nets and the rest outside the nets: differ")
        failed = True
    else:
        lines.append("components, pins, special nets and the rest outside the nets: the same")
    lost = sorted(set(start.via_lines) - set(final.via_lines))
    changed = sorted(name for name in start.via_lines
                     if name in final.via_lines and start.via_lines[name] != final.via_lines[name])
    if lost or changed:
        lines.append(f"via definitions lost or changed: {' '.join(lost + changed)}")
        failed = True
    lines.append(f"via definitions added: {len(set(final.via_lines) - set(start.via_lines))}")
    lines.append(f"nets with changed shapes: {len(nets)}")
    for net in upper_nets:
        lines.append(f"  held layers changed on {net}")
    lines.append("compare: " + ("FAIL" if failed else "PASS") +
                 f" (layers {arguments.lowest_held} and above the same)" * (not failed))
    text = "\n".join(lines)
    print(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


def boxes_of(elements):
    boxes = []
    for element in elements:
        if element.kind == "via":
            _, x, y, name = element.text.replace("(", " ").replace(")", " ").split()[-4:]
            boxes.append(f"{{via {name} {x} {y}}}")
        else:
            layer, x1, y1, x2, y2 = element.shapes[0]
            boxes.append(f"{{box {layer} {x1} {y1} {x2} {y2}}}")
    return " ".join(boxes)


def command_wiring(arguments):
    """Tcl data that draws the changed nets' wiring, element by element, in a database"""
    tech = read_tech(arguments.tech)
    design = Def(arguments.design)
    edits = json.load(open(arguments.edits))
    nets = sorted(set(edits["leaving"]) | set(edits["new"]) | set(edits["tapped"]))
    with open(arguments.output, "w") as handle:
        for net in nets:
            _, elements = net_elements(tech, design, net)
            paths = []
            for element in elements:
                words = element.text.replace("(", " ").replace(")", " ").split()
                if element.kind == "wire":
                    if "TAPER" in words or len(words) != 5:
                        raise WireError(f"{net}: segment {element.text} has a taper or an extension")
                    paths.append("{wire " + " ".join(words) + "}")
                elif element.kind == "via":
                    paths.append("{via " + " ".join(words) + "}")
                else:
                    paths.append("{rect " + " ".join(word for word in words if word != "RECT") + "}")
            handle.write(f"set_wiring {{{net}}} {{{' '.join(paths)}}}\n")
    print(f"wiring: {len(nets)} nets")
    return 0


def command_tops(arguments):
    """The highest wiring layer of each given net"""
    tech = read_tech(arguments.tech)
    design = Def(arguments.design)
    with open(arguments.output, "w") as handle:
        for net in arguments.nets:
            header, words = split_net(design.net_text(net))
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
            layers = layer_set(tech, parse_routing(tech, design, words, rule_widths(design, rule.group(1)) if rule else None))
            top = max(layers, key=lambda layer: tech["levels"][layer]) if layers else "none"
            above = int(any(held(tech, layer, arguments.lowest_held) for layer in layers))
            handle.write(f"{{{net}}} {top} {above}\n")
    return 0


def command_scratch(arguments):
    """Tcl data that holds the wiring of every net but the changed ones as special wiring

    A new net is routed whole. A tapped net keeps all its wiring in the
    router's view, which is why it must lie below the held layers: the
    router routes anew any net with wiring above its top layer.
    """
    tech = read_tech(arguments.tech)
    design = Def(arguments.design)
    edits = json.load(open(arguments.edits))
    free = set(edits["new"]) | set(edits["tapped"])
    report = []
    with open(arguments.hold, "w") as handle:
        for net in design.nets:
            header, words = split_net(design.net_text(net))
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
            elements = parse_routing(tech, design, words, rule_widths(design, rule.group(1)) if rule else None)
            if net in arguments.rip:
                handle.write(f"rip_net {{{net}}}\n")
                report.append(f"route {net}: ripped up whole, {len(elements)} elements")
                continue
            if net not in free:
                handle.write(f"hold_net {{{net}}} {{{boxes_of(elements)}}}\n")
                continue
            layers = layer_set(tech, elements)
            upper = sorted(layer for layer in layers if held(tech, layer, arguments.lowest_held))
            if upper:
                raise WireError(f"changed net {net} has wiring on {' '.join(upper)}")
            report.append(f"route {net}: {len(elements)} elements kept in view, "
                          f"{'new' if net in edits['new'] else 'tapped by ' + ' '.join(edits['tapped'][net]['added'])}")
    print("\n".join(report))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lowest-held", default="V4", help="the lowest layer that must not change")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("branch", command_branch), ("prune", command_prune), ("splice", command_splice),
                           ("compare", command_compare), ("scratch", command_scratch),
                           ("tops", command_tops), ("wiring", command_wiring)):
        sub = commands.add_parser(name, help=function.__doc__)
        sub.set_defaults(function=function)
        if name == "compare":
            sub.add_argument("--start", required=True)
            sub.add_argument("--final", required=True)
            sub.add_argument("--report", nargs="*", default=[])
            sub.add_argument("--output")
        else:
            sub.add_argument("--design", required=True)
        if name not in ("compare", "scratch"):
            sub.add_argument("--output", required=True)
        if name == "branch":
            sub.add_argument("--pins", required=True)
        if name == "scratch":
            sub.add_argument("--hold", required=True)
        if name == "tops":
            sub.add_argument("--nets", nargs="+", required=True)
        if name in ("prune", "splice", "scratch", "wiring"):
            sub.add_argument("--edits", required=True)
        if name in ("splice", "scratch"):
            sub.add_argument("--rip", nargs="*", default=[],
                             help="nets ripped up whole and routed again, to see the comparison fail")
        if name == "splice":
            sub.add_argument("--routed", required=True)
    arguments = parser.parse_args()
    try:
        return arguments.function(arguments)
    except (WireError, KeyError, ValueError, IndexError) as error:
        print(f"eco wires: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
