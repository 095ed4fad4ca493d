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

    # An x of the RTL (an index past the end of an array, say) lets the netlist
    # take any value there only under dont_care, which the tool asks for when
    # its findings name one. The pass line then says so.
    kinds = {line.split()[0] for line in pathlib.Path(args.findings).read_text().splitlines() if line.strip()}
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    golden_x = "dont_care" if loose else "free"
    if loose:
        print(f"equivalence_job: the reference has {', '.join(loose)}, so golden_x is dont_care")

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
        f"golden_x: {golden_x}",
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
