#!/usr/bin/env python3
"""Writes the simulation models of the kit cells that a netlist uses."""

import argparse
import glob
import os
import re
import sys

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.S | re.M)


def netlist_masters(path):
    with open(path) as netlist:
        masters = {match.group(1) for match in INSTANCE.finditer(netlist.read())}
    return {name for name in masters if CELL_NAME.match(name)}


def read_models(paths):
    modules = {}
    primitives = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def renamed(text, old, new):
    return re.sub(rf"^module\s+{old}\b", f"module {new}", text, count=1, flags=re.M)


def write_models(platform, netlist, out_path):
    kit_files = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    if not kit_files:
        raise ValueError(f"no cell models under {platform}/verilog/stdcell")
    kit_modules, primitives = read_models(kit_files)

    masters = netlist_masters(netlist)
    if not masters:
        raise ValueError(f"no kit cells found in {netlist}")

    # The kit models every cell in its RVT flavour only. The other flavours
    # have the same function, so each takes the RVT model under its own name.
    blocks = []
    missing = []
    for name in sorted(masters):
        base = CELL_NAME.match(name).group(1)
        if PHYSICAL_ONLY.match(base):
            blocks.append(f"module {name};\nendmodule")
        elif f"{base}_ASAP7_75t_R" in kit_modules:
            text = kit_modules[f"{base}_ASAP7_75t_R"]
            blocks.append("`celldefine\n" + renamed(text, f"{base}_ASAP7_75t_R", name) + "\n`endcelldefine")
        else:
            missing.append(name)
    if missing:
        raise ValueError(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")

    used = set()
    for block in blocks:
        used.update(re.findall(r"\b(altos_\w+)\s*\(", block))
    with open(out_path, "w") as out:
        out.write("`timescale 1ns / 1ps\n\n")
        for name in sorted(used):
            if name not in primitives:
                raise ValueError(f"no primitive {name}")
            out.write(primitives[name] + "\n\n")
        for block in blocks:
            out.write(block + "\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", default="cell_models", help="the check that the models serve")
    args = parser.parse_args()
    try:
        write_models(args.platform, args.netlist, args.out)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.check}: cell models: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
