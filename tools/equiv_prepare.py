#!/usr/bin/env python3
"""Inputs of an eqcheck run: a netlist copy and the job file"""

import argparse
import os
import re
import shutil
import sys


def strip_netlist(text, top, ports):
    # Turn the scan outputs into inner wires: the reference has none
    header = re.search(rf"module {re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"no module {top} in the netlist")
    names = [n.strip() for n in header.group(1).split(",")]
    kept = [n for n in names if n not in ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no output {port} in the netlist")
    # Drop the tap cells, which have no function and no Liberty
    text, taps = re.subn(r"^\s*TAPCELL\w*\s+\S+\s*\([^;]*\);\n", "", text, flags=re.M)
    print(f"removed ports {', '.join(ports)} and {taps} tap cells")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(strip_netlist(text, args.top, args.remove_port))
    stages = os.path.join(inputs, "stages")
    shutil.rmtree(stages, ignore_errors=True)
    shutil.copytree(args.stages, stages)

    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "hints: ['in/stages']",
        "constants: {scan_en: 0}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {folder}/job.yaml")
    return 0


if __name__ == "__main__":
    sys.exit(main())
