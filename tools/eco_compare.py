#!/usr/bin/env python3
"""One round of the functional change: eqcheck of the edited layout netlist against the patched synthesis.

Registers are paired by name and compared from reset, so every compare point that differs is a register input
whose cone the change has still to copy. Those points are added to the points file for the next round.
Exit 0 when the two are equivalent, 1 when new points were found, 2 when eqcheck gave no usable answer or the
same points differ again.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from eqcheck_job import clocks_and_resets, quoted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True, help="the patched synthesis")
    parser.add_argument("--candidate", required=True, help="the edited layout's netlist")
    parser.add_argument("--design", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--folder", required=True, help="a real folder, not behind a link")
    parser.add_argument("--points", required=True)
    parser.add_argument("--structural-only", required=True, help="points whose cones are copied gate for gate")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    (folder / "in").mkdir(parents=True, exist_ok=True)
    remove = Path(__file__).with_name("remove_ports.py")
    for source, target in ((args.golden, "golden.v"), (args.candidate, "candidate.v")):
        subprocess.run([sys.executable, str(remove), "--port", "scan_out", source, str(folder / "in" / target)],
                       check=True)

    design = json.loads(Path(args.design).read_text())
    clocks, levels = clocks_and_resets(design)
    job = [
        "input_paths:",
        "  - 'in/golden.v'",
        "  - 'in/candidate.v'",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(args.libs)}",
        "registers: paired",
        "mode: replace",
        f"clock: {quoted(clocks)}",
        f"reset: {{{levels}}}",
        "reset_cycles: 4",
        "control_rule: off",
        "constants: {scan_en: 0}",
        # One sweep that lists every point left, so that a round takes all that it can
        "search: points",
        "max_reported_differences: 100000",
        "budget_wall_s: 1800",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    # eqcheck's list of the points that differ comes from a diagnosis that a loaded machine can cut short, and
    # the report then has none: the run is repeated a few times before the round gives up.
    for attempt in range(1, 5):
        run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True)
        (folder / "eqcheck.out").write_text(run.stdout + run.stderr)
        report = json.loads((folder / "report.json").read_text())
        if report.get("verdict") == "EQUIVALENT" or report.get("diagnosis"):
            break
        print(f"eqcheck attempt {attempt} gave no list of the points that differ")
    verdict = report.get("verdict")
    print(f"eqcheck: {verdict}, {report.get('why', '')}")
    if verdict == "EQUIVALENT" and run.returncode == 0:
        return 0

    # The sweep names how many points differ and how many it left undecided.
    counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", report.get("why", ""))
    if not counts:
        print("eqcheck's report gives no count of the points that differ")
        return 2
    if int(counts.group(2)):
        print(f"eqcheck left {counts.group(2)} points undecided")
        return 2
    diagnosis = report.get("diagnosis")
    if not diagnosis:
        print("eqcheck's report lists no point that differs")
        return 2
    found = {item["golden"] for item in diagnosis.get("failing", [])}
    points = Path(args.points)
    known = set(points.read_text().split()) if points.exists() else set()
    new = sorted(found - known)
    if not new:
        # Points already copied still differ: their cones took logic matched by function that is not equal.
        # They are copied gate for gate in the next round, once.
        plain = Path(args.structural_only)
        copied = set(plain.read_text().split()) if plain.exists() else set()
        again = sorted(found - copied)
        if not again:
            print("compare points copied gate for gate still differ: the change cannot be mended")
            return 2
        with plain.open("a") as handle:
            handle.writelines(point + "\n" for point in again)
        print(f"{len(again)} compare points are copied gate for gate in the next round")
        return 1
    with points.open("a") as handle:
        handle.writelines(point + "\n" for point in new)
    print(f"{len(new)} compare points join the change ({len(known) + len(new)} in all)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
