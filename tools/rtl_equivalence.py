#!/usr/bin/env python3
"""eqcheck of one RTL against another: the job file, and the verdict read from eqcheck's report."""

import argparse
import json
import sys
from pathlib import Path

from eqcheck_job import clocks_and_resets, quoted


def write_job(args):
    design = json.loads(Path(args.design).read_text())
    clocks, _ = clocks_and_resets(design)
    constants = ", ".join(f"{port}: 0" for port in args.held_low)
    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/candidate.gates.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(args.libs)}",
        # Register by register from any state, with no reset assumed
        "registers: paired",
        "clock_gates: as_enables",
        "coarse_cells: true",
        "fine_cells: both",
        # The candidate has to agree whatever an x of the golden holds.
        "golden_x: free",
        f"clock: {quoted(clocks)}",
        # Three asynchronous clocks: glitches and crossings are left to the crossing checks.
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck_run.log",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


def read_verdict(args):
    """One line for the run; the exit status is 0 only for a pass whose report says so."""
    path = Path(args.report)
    if not path.exists():
        print(f"{args.name}: FAIL, eqcheck wrote no report (exit status {args.status})")
        return 1
    report = json.loads(path.read_text())
    verdict = report.get("verdict", "no verdict")
    diagnosis = report.get("diagnosis") or {}
    failing = [item.get("candidate") or item.get("golden") for item in diagnosis.get("failing", [])]
    if args.expect_failing:
        named = [point for point in failing if point and args.expect_failing in point]
        if args.status != 0 and verdict != "EQUIVALENT" and named:
            print(f"{args.name}: PASS, not proved equal ({verdict}, exit status {args.status}), "
                  f"{len(failing)} points differ, {len(named)} of them in {args.expect_failing}")
            return 0
        print(f"{args.name}: FAIL, expected points of {args.expect_failing} to differ, got {verdict} "
              f"(exit status {args.status}): {report.get('why', '')}")
        return 1
    if args.status == 0 and verdict == "EQUIVALENT":
        counted = report.get("counted", {})
        stores = counted.get("stores", ["?", "?"])
        print(f"{args.name}: PASS, EQUIVALENT register by register, {stores[0]} and {stores[1]} stores, "
              f"{counted.get('outputs_compared', '?')} outputs and {counted.get('box_pins_compared', '?')} "
              f"macro pins compared, assuming: {'; '.join(report.get('assumes', []))}")
        return 0
    undecided = diagnosis.get("undecided", 0)
    detail = f"{len(failing)} points differ" + (f", {undecided} undecided" if undecided else "")
    print(f"{args.name}: FAIL, {verdict} (exit status {args.status}), {detail}: {report.get('why', '')}")
    for point in failing[:args.listed]:
        print(f"  differs: {point}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    job = commands.add_parser("job")
    job.add_argument("--design", required=True, help="design file whose clocks and top are taken")
    job.add_argument("--libs", nargs="+", required=True)
    job.add_argument("--held-low", nargs="*", default=[], help="inputs held at 0, such as scan_en")
    job.add_argument("--budget", type=int, required=True, help="wall time in seconds")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--out", required=True)
    verdict = commands.add_parser("verdict")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--status", type=int, required=True, help="eqcheck's exit status")
    verdict.add_argument("--expect-failing", help="a bad input: points whose name holds this must differ")
    verdict.add_argument("--listed", type=int, default=20)
    args = parser.parse_args()
    return write_job(args) if args.command == "job" else read_verdict(args)


if __name__ == "__main__":
    sys.exit(main())
