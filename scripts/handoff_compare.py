"""Port timing of the Liberty models in a top of their own against the block's own timing, by port group."""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = 9
# Differences under this many ns count as equal, the rounding of the reports
EQUAL = 0.0015


def read(paths):
    """{(view, mode, corner, group, check): (direction, slack, clock-to-output)} from the port timing files."""
    found = {}
    for path in paths:
        match = re.fullmatch(r"(block|model)_(\w+?)_(slow|typ|fast)\.tsv", Path(path).name)
        if not match:
            raise ValueError(f"{path}: not a block_ or model_MODE_CORNER.tsv file")
        view, mode, corner = match.groups()
        rows = 0
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != COLUMNS or fields[:2] != [mode, corner]:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            def number_or_none(text):
                return None if text == "none" else float(text)
            found[(view, mode, corner, fields[2], fields[4])] = (fields[3], number_or_none(fields[5]),
                                                                 number_or_none(fields[6]))
            rows += 1
        if not rows:
            raise ValueError(f"{path}: no row")
    return found


def cell(block, model):
    if block is None and model is None:
        return "untimed"
    if block is None or model is None:
        return f"{'-' if block is None else f'{block:.3f}'} / {'-' if model is None else f'{model:.3f}'}"
    return f"{block:.3f} / {model:.3f} ({model - block:+.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", nargs="+", required=True, help="block_ and model_MODE_CORNER.tsv files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        found = read(args.timing)
    except (OSError, ValueError) as error:
        print(f"handoff compare: {error}", file=sys.stderr)
        return 2
    keys = sorted({key[1:] for key in found}, key=lambda key: key)
    modes = sorted({key[0] for key in keys}, key=["func", "shift"].index)
    corners = [corner for corner in ("slow", "typ", "fast") if any(key[1] == corner for key in keys)]
    groups = list(dict.fromkeys(key[3] for key in sorted(found, key=lambda key: key[0])))
    missing = [key for key in keys if ("block",) + key not in found or ("model",) + key not in found]
    if missing:
        print(f"handoff compare: {len(missing)} rows in one view only, such as {missing[0]}", file=sys.stderr)
        return 2

    width = 30
    lines = ["Block (routed netlist with sign-off's parasitics) / model (Liberty in a top of its own), in ns;",
             "the difference is model minus block. Slack, then for outputs the clock-to-output delay.", "",
             f"{'mode':6} {'group':11} {'check':12}" + "".join(f" {corner:{width}}" for corner in corners)]
    tally = {"pessimistic": 0, "optimistic": 0, "equal": 0, "one view": 0}
    worst = None
    ordered = []
    for mode in modes:
        for group in groups:
            for check in ("setup", "hold"):
                if any((mode, corner, group, check) in {key for key in keys} for corner in corners):
                    ordered.append((mode, group, check))
    for mode, group, check in ordered:
        direction = found[("block", mode, corners[0], group, check)][0]
        slacks = []
        delays = []
        for corner in corners:
            _, block_slack, block_delay = found[("block", mode, corner, group, check)]
            _, model_slack, model_delay = found[("model", mode, corner, group, check)]
            slacks.append(cell(block_slack, model_slack))
            delays.append(cell(block_delay, model_delay))
            if block_slack is None and model_slack is None:
                continue
            if block_slack is None or model_slack is None:
                tally["one view"] += 1
                continue
            difference = model_slack - block_slack
            tally["equal" if abs(difference) < EQUAL else "pessimistic" if difference < 0 else "optimistic"] += 1
            if difference >= EQUAL and (worst is None or difference > worst[0]):
                worst = (difference, f"{mode} {group} {check} at {corner}")
        lines.append(f"{mode:6} {group:11} {check + ' slack':12}" + "".join(f" {text:{width}}" for text in slacks))
        if direction == "output":
            label = "max delay" if check == "setup" else "min delay"
            lines.append(f"{'':6} {'':11} {label:12}" + "".join(f" {text:{width}}" for text in delays))
    lines += ["", f"model slack lower (more pessimistic) in {tally['pessimistic']}, higher in {tally['optimistic']}, "
                  f"equal in {tally['equal']}, timed in one view only in {tally['one view']} of the comparisons"]
    if worst:
        lines.append(f"largest optimism of the model: {worst[0]:+.3f} ns, {worst[1]}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
