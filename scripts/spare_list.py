#!/usr/bin/env python3
"""Writes the list of spare cells of a placed or routed DEF for metal-only changes."""

import argparse
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")


class ListError(Exception):
    pass


def read_spares(path):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not design or not units or not section:
        raise ListError(f"{path} has no DESIGN, UNITS or COMPONENTS")
    dbu = int(units.group(1))

    spares = []
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match or not match.group(1).startswith("spare_"):
            continue
        name, master = match.group(1), match.group(2)
        island = SPARE_NAME.match(name)
        if not island:
            raise ListError(f"{name} is not named as a spare of an island")
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        if not place:
            raise ListError(f"{name} is not placed")
        spares.append({
            "name": name,
            "master": master,
            "x": int(place.group(1)) / dbu,
            "y": int(place.group(2)) / dbu,
            "orient": place.group(3),
            "island": int(island.group(1)),
            "kind": island.group(2),
            "number": int(island.group(3)),
        })
    if not spares:
        raise ListError(f"{path} has no spare cell")
    mark_use(text, spares)
    spares.sort(key=lambda spare: (spare["island"], spare["kind"], spare["number"]))
    return design.group(1), spares


# Use
# A gate is used once its output drives a net, the flop once its D leaves
# the tie net. Tie cells hold the inputs of the others.
def mark_use(text, spares):
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not section:
        raise ListError("the DEF has no NETS section")
    names = {spare["name"] for spare in spares}
    pins = {}
    ties = set()
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        head = statement.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance in names:
                pins[(instance, pin)] = match.group(1)
                if SPARE_NAME.match(instance).group(2) == "tie":
                    ties.add(match.group(1))
    for spare in spares:
        if spare["kind"] == "tie":
            spare["use"] = "tie"
        elif spare["kind"] == "flop":
            spare["use"] = "free" if pins.get((spare["name"], "D")) in ties else "used"
        else:
            outputs = [pin for (instance, pin) in pins if instance == spare["name"] and pin == "Y"]
            spare["use"] = "used" if outputs else "free"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--output", help="list to write, standard output if not given")
    args = parser.parse_args()

    design, spares = read_spares(args.def_file)
    islands = len({spare["island"] for spare in spares})
    used = [spare for spare in spares if spare["use"] == "used"]
    free = [spare for spare in spares if spare["use"] == "free"]
    lines = [
        f"# Spare cells of {design} for metal-only changes, {len(spares)} in {islands} islands, "
        f"from {args.def_file}",
        f"# {len(used)} used, {len(free)} free, {len(spares) - len(used) - len(free)} tie cells",
        "# x and y give the lower-left corner of the cell.",
        f"# {'instance':<22} {'cell':<22} {'x_um':>9} {'y_um':>9} {'orient':<6} {'island':>6} use",
    ]
    for spare in spares:
        lines.append(f"  {spare['name']:<22} {spare['master']:<22} {spare['x']:9.3f} {spare['y']:9.3f} "
                     f"{spare['orient']:<6} {spare['island']:>6} {spare['use']}")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)
    print(f"spare_list: {len(spares)} spare cells in {islands} islands, {len(used)} used", file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ListError) as error:
        print(f"spare_list: {error}", file=sys.stderr)
        sys.exit(1)
