#!/usr/bin/env python3
"""Job file for eqcheck: the placed netlist against the RTL reference, with the synthesis hints."""

import argparse
import json
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def clocks_and_resets(design):
    """The design's clock ports, and its resets as a map of their asserted levels, for a job file."""
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    levels = ", ".join(f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in resets)
    return clocks, levels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    clocks, levels = clocks_and_resets(design)
    # Where the reference holds x (a read past the end of an array, say), any value of the netlist passes.
    kinds = {line.split()[0] for line in Path(args.findings).read_text().splitlines() if line.strip()}
    dont_care = bool(kinds & {"x", "undriven", "full_case", "parallel_case"})
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"reset: {{{levels}}}",
        "reset_cycles: 4",
        # Several asynchronous clocks: glitches and crossings are left to the crossing checks.
        "control_rule: off",
        # Scan shift is off; the chains are flushed by their own simulation.
        "constants: {scan_en: 0}",
        "hints: ['in/stages', 'in/hints']",
        "budget_wall_s: 3600",
        "threads: 8",
        "report_json: report.json",
        "log_file: eqcheck_run.log",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
