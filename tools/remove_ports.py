#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into plain wires, for the equivalence check."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    if len(kept) + len(args.port) != len(names):
        raise SystemExit(f"{args.netlist} lacks some of the ports {args.port}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in args.port:
        text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text,
                              count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no output declaration of {port} in {args.netlist}")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
