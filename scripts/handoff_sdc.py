"""Constraints of a mode for timing the block from its Liberty model, and those for writing the model, derived by
running the block's own SDC with recording commands in place of a timer's."""

import argparse
import re
import sys
import tkinter
from pathlib import Path

HELPER = "/opt/signoff/sdc.tcl"
CORNERS = ("slow", "typ", "fast")

# SDC commands that are kept as called; any other stops the run
RECORDED = ["create_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis", "set_driving_cell",
            "set_load", "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path"]


class ReadError(Exception):
    pass


class Recorder:
    """Runs an SDC in a Tcl interpreter and keeps each constraint as a list of words."""

    def __init__(self):
        self.tcl = tkinter.Tcl()
        self.commands = []
        self.periods = {}
        self.mean_referenced = False
        for name in RECORDED:
            self.tcl.createcommand(name, lambda *words, name=name: self.record(name, words))
        for name in ("get_ports", "get_clocks"):
            self.tcl.createcommand(name, lambda *words, name=name: self.query(name, words))
        self.tcl.createcommand("all_inputs", lambda: "@all_inputs")
        self.tcl.createcommand("all_outputs", lambda: "@all_outputs")
        self.tcl.createcommand("get_property", self.get_property)
        self.tcl.createcommand("helper_sourced", self.helper_sourced)
        self.tcl.eval(f"""
            rename source original_source
            proc source {{path}} {{
                if {{$path eq "{HELPER}"}} {{
                    helper_sourced
                    proc at_mean_arrival {{clock}} {{ list -clock $clock }}
                    return
                }}
                uplevel 1 [list original_source $path]
            }}
        """)

    def helper_sourced(self):
        self.mean_referenced = True
        return ""

    def query(self, name, words):
        patterns = [word for word in words if not word.startswith("-")]
        if len(patterns) != 1:
            raise ReadError(f"{name} {' '.join(words)}: one argument expected")
        return f"@{name} {{{patterns[0]}}}"

    def get_property(self, target, name):
        match = re.fullmatch(r"@get_clocks \{(\S+)\}", target)
        if not match or name != "period" or match.group(1) not in self.periods:
            raise ReadError(f"get_property {target} {name} is not handled")
        return repr(self.periods[match.group(1)])

    def record(self, name, words):
        words = list(words)
        if name == "create_clock":
            self.periods[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        self.commands.append((name, words))
        return ""

    def run(self, path):
        try:
            self.tcl.eval(f"source {{{Path(path).resolve()}}}")
        except tkinter.TclError as error:
            raise ReadError(f"{path}: {error}") from None
        if not self.commands:
            raise ReadError(f"{path}: no constraint")


def objects(word):
    """An argument as SDC text: queries back to commands, numbers and options as they are."""
    if word.startswith("@"):
        return f"[{word[1:]}]"
    if re.fullmatch(r"[-+]?\d+(\.\d*)?([eE][-+]?\d+)?", word):
        return f"{float(word):g}"
    return word if re.fullmatch(r"[-\w.]+", word) else "{" + word + "}"


def derates(commands):
    """The early and late factors of the clock paths, which must be the same on cells and nets."""
    found = {}
    for name, words in commands:
        if name == "set_timing_derate" and len(words) == 3:
            found[(words[0], words[1])] = float(words[2])
    try:
        early = {found[("-early", "-cell_delay")], found[("-early", "-net_delay")]}
        late = {found[("-late", "-cell_delay")], found[("-late", "-net_delay")]}
    except KeyError:
        raise ReadError("early and late derates on cells and nets expected") from None
    if len(early) != 1 or len(late) != 1:
        raise ReadError("cells and nets have different derates")
    return early.pop(), late.pop()


def port_delay(name, words):
    """A port delay counted from the mean clock arrival, as one against the clock port. The neighbour's launch is
    late for setup and early for hold, its capture the other way round, as sign-off derates the arrival."""
    clock = words[words.index("-clock") + 1]
    if "-reference_pin" in words:
        raise ReadError(f"{name} names a reference pin")
    options = []
    value = None
    position = 0
    while position < len(words) - 1:
        word = words[position]
        if word == "-clock":
            position += 2
            continue
        if re.fullmatch(r"[-+]?\d+(\.\d*)?", word):
            value = float(word)
        else:
            options.append(word)
        position += 1
    if value is None or ("-max" in options) == ("-min" in options):
        raise ReadError(f"{name} {' '.join(words)}: one delay with -max or -min expected")
    if name == "set_input_delay":
        delay = f"[expr {{{value:g} + $mvr_{'late' if '-max' in options else 'early'}({clock})}}]"
    else:
        delay = f"[expr {{{value:g} - $mvr_{'early' if '-max' in options else 'late'}({clock})}}]"
    return " ".join([name, "-clock", clock] + options + [delay, objects(words[-1])])


def chip_constraints(commands, mode, source, insertion):
    """The mode's constraints for a top that holds the block's Liberty model."""
    early, late = derates(commands)
    lines = [f"# mvr, {mode} mode, for a top that holds the block's Liberty model",
             f"# Generated by scripts/handoff_sdc.py from {source}; do not edit.",
             "#",
             "# The block's port budgets count from the mean clock arrival at its registers. Here the arrival is added to",
             "# each input budget and taken from each output budget, late or early by the block's derates of",
             f"# {early:g} and {late:g}, so that the delays count from the clock ports. Set mvr_corner to slow, typ or",
             "# fast before reading this file. The model's setup and hold tables already hold the block's derates, and",
             "# its delays are nominal, so the derates below apply to its clock-to-output delays alone.",
             "",
             "if {![info exists mvr_corner] || $mvr_corner ni {slow typ fast}} {",
             '    error "set mvr_corner to slow, typ or fast before reading the constraints of mvr"',
             "}",
             "# Mean clock arrival at the block's registers, ns"]
    for corner in CORNERS:
        values = " ".join(f"{clock} {value:.3f}" for clock, value in insertion[corner].items())
        lines.append(f"set mvr_insertion_{corner} {{{values}}}")
    lines += ["foreach {clock arrival} [set mvr_insertion_$mvr_corner] {",
              f"    set mvr_early($clock) [expr {{{early:g} * $arrival}}]",
              f"    set mvr_late($clock) [expr {{{late:g} * $arrival}}]",
              "}"]
    titles = {"create_clock": "Clocks", "set_clock_uncertainty": "Uncertainty", "set_timing_derate": "On-chip variation",
              "set_case_analysis": "Test control",
              "set_driving_cell": "Drivers and loads", "set_load": "Drivers and loads",
              "set_input_delay": "Port budgets", "set_output_delay": "Port budgets",
              "set_max_delay": "Resets and crossings", "set_false_path": "Resets and crossings"}
    title = None
    for name, words in commands:
        if titles[name] != title:
            title = titles[name]
            lines += ["", f"# {title}"]
        if name in ("set_input_delay", "set_output_delay"):
            lines.append(port_delay(name, words))
        else:
            lines.append(" ".join([name] + [objects(word) for word in words]))
    return "\n".join(lines) + "\n"


def model_constraints(commands, source):
    """Clocks and derates for writing the model. Budgets, uncertainty and case analysis are left out, so that every
    port keeps its arcs in both modes, and so are the driving cells, so that no clock port gets one."""
    lines = ["# mvr, constraints for writing the Liberty model at one corner",
             f"# Generated by scripts/handoff_sdc.py from {source}; do not edit.", "", "# Clocks"]
    lines += [" ".join([name] + [objects(word) for word in words]) for name, words in commands if name == "create_clock"]
    lines += ["", "# On-chip variation, which the model keeps in its setup and hold tables"]
    lines += [" ".join([name] + [objects(word) for word in words]) for name, words in commands
              if name == "set_timing_derate"]
    return "\n".join(lines) + "\n"


def read_insertion(paths):
    """{corner: {clock: ns}} from the block timing's insertion files, one a corner."""
    found = {}
    for path in paths:
        corner = None
        clocks = {}
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["corner"]:
                corner = words[1]
            elif words[:1] == ["insertion"] and len(words) == 3:
                clocks[words[1]] = float(words[2])
            elif words:
                raise ReadError(f"{path}: cannot read '{line}'")
        if corner not in CORNERS or not clocks:
            raise ReadError(f"{path}: no corner or no clock")
        found[corner] = clocks
    missing = [corner for corner in CORNERS if corner not in found]
    if missing:
        raise ReadError(f"no insertion for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the block's SDC of one mode")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--insertion", nargs="*", default=[], help="mean clock arrival of each corner")
    parser.add_argument("--model", action="store_true", help="write the constraints for the model instead")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        recorder = Recorder()
        recorder.run(args.sdc)
        if args.model:
            text = model_constraints(recorder.commands, args.sdc)
        else:
            if not recorder.mean_referenced:
                raise ReadError(f"{args.sdc} does not count its budgets from the mean clock arrival")
            text = chip_constraints(recorder.commands, args.mode, args.sdc, read_insertion(args.insertion))
    except (ReadError, OSError, ValueError, KeyError) as error:
        print(f"handoff constraints: {error}", file=sys.stderr)
        return 2
    Path(args.out).write_text(text)
    print(f"handoff constraints: {args.out}, {len(recorder.commands)} constraints of {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
