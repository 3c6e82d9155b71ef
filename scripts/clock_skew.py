#!/usr/bin/env python3
"""Clock insertion delay and skew at every corner, from the arrivals that scripts/clock_arrivals.tcl writes."""

import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


class ReadError(Exception):
    pass


def read_arrivals(path):
    header = {}
    sources = {}
    sinks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "source" and len(fields) == 5:
                sources[fields[1]] = float(fields[3])
            elif fields[0] == "sink" and len(fields) == 6:
                late = None if fields[4] == "none" else float(fields[4])
                early = None if fields[5] == "none" else float(fields[5])
                sinks.setdefault(fields[1], []).append((fields[2], fields[3], late, early))
            else:
                raise ValueError
        except ValueError:
            raise ReadError(f"{path}:{number}: cannot read '{line}'") from None
    for key in ("corner", "parasitics", "routed"):
        if key not in header:
            raise ReadError(f"{path}: no '{key}' line")
    return header, sources, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", nargs="+", required=True, help="one file a corner")
    parser.add_argument("--clock", default="core_clk", help="the clock held to the limits")
    parser.add_argument("--max-insertion", type=float, default=3.0)
    parser.add_argument("--max-skew", type=float, default=0.6)
    parser.add_argument("--report", help="the summary as a file too")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        corners = {}
        for path in args.arrivals:
            header, sources, sinks = read_arrivals(path)
            corners[header["corner"]] = (header, sources, sinks)
    except (ReadError, OSError) as error:
        print(f"clock skew: cannot read: {error}")
        return 2
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        print(f"clock skew: no arrivals for the corners {', '.join(missing)}")
        return 2

    lines.append(f"{'corner':6} {'clock':9} {'sinks':>6} {'macros':>6} {'min ns':>7} {'max ns':>7} {'skew ns':>7}"
                 f" {'spread':>7}  limits")
    for corner in CORNERS:
        header, sources, sinks = corners[corner]
        if header["routed"] != "1" or header["parasitics"] == "placement estimate":
            faults.append(f"{corner}: no routed database ({header['parasitics']}), so the figures are not final")
        for clock in sorted(sinks):
            pins = sinks[clock]
            if clock == "none":
                faults.append(f"{corner}: {len(pins)} register clock pins are reached by no clock, "
                              f"such as {pins[0][0]}")
                continue
            unknown = [pin for pin, _, late, early in pins if late is None or early is None]
            if unknown:
                faults.append(f"{corner}: {len(unknown)} sinks of {clock} have no arrival, such as {unknown[0]}")
                continue
            if clock not in sources:
                faults.append(f"{corner}: {clock} has no source arrival")
                continue
            insertion = [late - sources[clock] for _, _, late, _ in pins]
            low, high = min(insertion), max(insertion)
            spread = high - min(early - sources[clock] for _, _, _, early in pins)
            macros = sum(1 for _, kind, _, _ in pins if kind == "macro")
            limits = ""
            if clock == args.clock:
                limits = f"insertion {args.max_insertion:g}, skew {args.max_skew:g}"
                if high > args.max_insertion:
                    latest = max(pins, key=lambda pin: pin[2])[0]
                    faults.append(f"{corner}: {clock} insertion {high:.3f} ns at {latest}, "
                                  f"over {args.max_insertion:g} ns")
                if high - low > args.max_skew:
                    faults.append(f"{corner}: {clock} skew {high - low:.3f} ns, over {args.max_skew:g} ns")
            lines.append(f"{corner:6} {clock:9} {len(pins):6d} {macros:6d} {low:7.3f} {high:7.3f} {high - low:7.3f}"
                         f" {spread:7.3f}  {limits}")
        if args.clock not in sinks:
            faults.append(f"{corner}: {args.clock} reaches no register")
    parasitics = sorted({corners[corner][0]["parasitics"] for corner in CORNERS})
    lines.append("Rising arrivals from the clock port with the constraints' derates. Insertion and skew take the late "
                 "arrivals, the spread the latest late one less the earliest early one.")
    lines.append(f"Parasitics: {'; '.join(parasitics)}")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"clock skew: {'FAIL' if faults else 'PASS'}")
    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
