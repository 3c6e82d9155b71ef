"""Runs a command and records its wall time and the memory of its process tree."""

import argparse
import json
import os
import resource
import subprocess
import sys
import time

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{entry}/statm") as handle:
                resident = int(handle.read().split()[1]) * PAGE_KB
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                words = handle.read().split(b"\0")
        except (FileNotFoundError, ProcessLookupError, PermissionError):
            continue
        parent = int(stat[stat.rindex(")") + 2:].split()[1])
        table[int(entry)] = (parent, resident, step_name(words))
    return table


# A step is named by its program and, for an interpreter, its script
def step_name(words):
    words = [word.decode(errors="replace") for word in words if word]
    if not words:
        return "?"
    program = os.path.basename(words[0])
    for word in words[1:]:
        if word.endswith((".py", ".tcl", ".drc", ".lvs", ".rb")):
            return f"{program} {os.path.basename(word)}"
    return program


def tree(table, root):
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    found, pending = [], [root]
    while pending:
        pid = pending.pop()
        if pid in table:
            found.append(pid)
        pending.extend(children.get(pid, []))
    return found


def available_kb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    raise RuntimeError("MemAvailable is missing from /proc/meminfo")


# One line a record: wall time, peaks and the machine's least free memory
def print_table(paths):
    print(f"{'run':24s} {'exit':>4s} {'wall s':>7s} {'peak GiB':>8s} {'heaviest step':>34s} {'least free GiB':>14s}")
    for path in paths:
        with open(path) as handle:
            record = json.load(handle)
        step, size = next(iter(record["heaviest_steps_gib"].items()), ("none", 0.0))
        print(f"{record['name']:24s} {record['exit']:4d} {record['wall_s']:7d} {record['peak_tree_gib']:8.2f} "
              f"{f'{step} {size:.2f}':>34s} {record['least_available_gib']:14.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="JSON record")
    parser.add_argument("--name")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("--table", nargs="+", metavar="RECORD", help="print these records and run nothing")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.table:
        print_table(args.table)
        return 0
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or not args.out or not args.name:
        parser.error("a run needs --out, --name and a command")

    start = time.time()
    child = subprocess.Popen(command)
    peak_total, peak_at, peak_steps = 0, 0.0, []
    heaviest = {}
    least_available = available_kb()
    samples = 0
    while child.poll() is None:
        table = processes()
        members = tree(table, child.pid)
        total = sum(table[pid][1] for pid in members)
        by_step = {}
        for pid in members:
            name = table[pid][2]
            by_step[name] = by_step.get(name, 0) + table[pid][1]
            heaviest[name] = max(heaviest.get(name, 0), table[pid][1])
        if total > peak_total:
            peak_total, peak_at = total, time.time() - start
            peak_steps = sorted(by_step.items(), key=lambda item: -item[1])[:6]
        least_available = min(least_available, available_kb())
        samples += 1
        time.sleep(args.interval)

    # The largest single process, as the kernel counts it, backs up the sampling
    largest_kb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    record = {
        "name": args.name,
        "command": command,
        "exit": child.returncode,
        "wall_s": round(time.time() - start),
        "samples": samples,
        "peak_tree_gib": round(peak_total / 2**20, 2),
        "peak_at_s": round(peak_at),
        "steps_at_peak_gib": {name: round(kb / 2**20, 2) for name, kb in peak_steps},
        "largest_process_gib": round(largest_kb / 2**20, 2),
        "heaviest_steps_gib": {name: round(kb / 2**20, 2)
                               for name, kb in sorted(heaviest.items(), key=lambda item: -item[1])[:8]},
        "least_available_gib": round(least_available / 2**20, 2),
    }
    with open(args.out, "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")
    print(f"{args.name}: exit {child.returncode}, {record['wall_s']} s, peak {record['peak_tree_gib']} GiB, "
          f"least available {record['least_available_gib']} GiB", file=sys.stderr)
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
