#!/usr/bin/env python3
"""Write the eqcheck job that compares the flow's last netlist with the RTL."""

import argparse
import pathlib
import re
import shutil
import sys


def strip_scan_outputs(text):
    """Turn the scan_out port into a plain wire, as the reference has no such port."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError("no module header in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        raise ValueError("the netlist has no scan_out port")
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        raise ValueError("no scan_out declaration in the netlist")
    return text


# Kinds of finding that gatesyn ref writes. Those refused leave the RTL open
# to a value that the proof could not pin down.
FINDING_KINDS = {
    "wire", "memory", "module", "file", "box", "x", "z", "undriven", "init", "latch", "async",
    "full_case", "parallel_case", "case_equality", "timing", "checks", "library", "warning", "stop",
}
REFUSED_KINDS = {"z", "undriven", "full_case", "parallel_case", "stop"}
X_LITERAL = re.compile(r"\d+'[bh][0-9a-fA-F_xXzZ]*[xXzZ][0-9a-fA-F_xXzZ]*")
PMUX_DEFAULT = re.compile(r"\.A\(\d+'b[xX]+\)")


def x_outside_defaults(reference):
    """Cells of the reference that hold an x or z anywhere but the default of a $pmux."""
    cells = []
    for statement in reference.split(";"):
        if not X_LITERAL.search(statement):
            continue
        rest = PMUX_DEFAULT.sub("", statement, count=1)
        if re.search(r"\\\$pmux\b", statement) and not X_LITERAL.search(rest):
            continue
        name = re.search(r"\)\s*(\S+)\s*\(\s*\.", statement)
        cells.append(name.group(1) if name else " ".join(statement.split())[:80])
    return cells


def check_findings(findings_path, reference_path, top, expected_defaults):
    """Refuse a reference whose findings leave an x that the proof could read."""
    lines = [line.split(maxsplit=1) for line in findings_path.read_text().splitlines() if line.strip()]
    if not lines:
        raise ValueError(f"{findings_path} is empty")
    unknown = [" ".join(line) for line in lines if line[0] not in FINDING_KINDS]
    if unknown:
        raise ValueError(f"unknown finding of the reference: {unknown[0]}")
    refused = [" ".join(line) for line in lines if line[0] in REFUSED_KINDS]
    refused += [" ".join(line) for line in lines if line[0] == "x" and line[1:] != [f"Const in {top}"]]
    if refused:
        raise ValueError("the reference has " + "; ".join(refused) + ", which must be removed from the RTL")

    # Where branches exclude one another, the reference writes a register's hold
    # as a $pmux with an x default, which the proof covers for any value. A 'x
    # default arm takes the same shape, so their count is held to the reviewed
    # one rather than left to a proof that would run out of budget on it.
    reference = reference_path.read_text()
    outside = x_outside_defaults(reference)
    if outside:
        raise ValueError(f"the reference has x outside a $pmux default, in {', '.join(outside[:5])}, "
                         "which must be removed from the RTL")
    defaults = len(PMUX_DEFAULT.findall(reference))
    if defaults != expected_defaults:
        raise ValueError(f"the reference has {defaults} x defaults of $pmux cells where {expected_defaults} "
                         "were reviewed as register holds, so look for an x of the RTL")
    return defaults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True, help="PORT=LEVEL in reset")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--findings", required=True, help="findings of gatesyn ref")
    parser.add_argument("--x-defaults", type=int, required=True, help="x defaults of $pmux cells reviewed as holds")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs beside the job, so every
    # input is copied one folder below the real work folder.
    work = pathlib.Path(args.work).resolve()
    inputs = work / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(strip_scan_outputs(netlist))
    boxes = pathlib.Path(args.reference + ".boxes")
    if not boxes.exists():
        raise FileNotFoundError(boxes)
    hints = inputs / "hints"
    shutil.rmtree(hints, ignore_errors=True)
    shutil.copytree(pathlib.Path(args.hints).resolve(), hints)

    defaults = check_findings(pathlib.Path(args.findings), pathlib.Path(args.reference), args.top, args.x_defaults)
    print(f"equivalence_job: {defaults} x defaults of $pmux cells in the reference, as reviewed, "
          "proved for every value under golden_x: free")

    libs = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.libs)
    resets = ", ".join(f"{port}: {level}" for port, level in (item.split("=") for item in args.resets))
    clocks = ", ".join(args.clocks)
    job = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"reset: {{{resets}}}",
        f"reset_cycles: {args.reset_cycles}",
        "unset_registers: chosen_after_reset",
        "ignored_cells: [TAPCELL_ASAP7_75t_R]",
        "hints: ['inputs/hints']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"equivalence_job: {error}", file=sys.stderr)
        sys.exit(2)
