"""Compares a block's LEF abstract with an earlier release's: the outline, every pin's direction, use and shapes,
and the supply pins, which are the tap pads, must be the same. Obstructions are reported but may differ."""

import argparse
import sys

from views import ReadError, read_lef


def pin_record(pin):
    return pin.direction, pin.use, sorted(pin.shapes)


def compare(reference_path, lef_path):
    failures = []
    notes = []
    name, size, pins, obstructions = read_lef(lef_path)
    reference_name, reference_size, reference_pins, reference_obstructions = read_lef(reference_path)
    if name != reference_name:
        failures.append(f"macro {name}, the reference's {reference_name}")
    if size != reference_size:
        failures.append(f"outline {size[0] / 1000:g} x {size[1] / 1000:g} um, "
                        f"the reference's {reference_size[0] / 1000:g} x {reference_size[1] / 1000:g} um")
    for pin_name in sorted(set(reference_pins) - set(pins)):
        failures.append(f"pin {pin_name} is missing")
    for pin_name in sorted(set(pins) - set(reference_pins)):
        failures.append(f"pin {pin_name} is new")
    taps = 0
    for pin_name in sorted(set(pins) & set(reference_pins)):
        pin, reference = pins[pin_name], reference_pins[pin_name]
        if reference.supply:
            taps += len(reference.shapes)
        if pin_record(pin) != pin_record(reference):
            kind = "supply pin" if reference.supply else "pin"
            moved = [shape for shape in sorted(pin.shapes) if shape not in reference.shapes]
            failures.append(f"{kind} {pin_name} differs: {pin.direction} {pin.use} with {len(pin.shapes)} shapes, "
                            f"the reference's {reference.direction} {reference.use} with {len(reference.shapes)}"
                            + (f"; first new shape {moved[0][0]} {moved[0][1]}" if moved else ""))
    if sorted(obstructions) != sorted(reference_obstructions):
        notes.append(f"obstructions differ: {len(obstructions)} shapes, the reference's {len(reference_obstructions)}")
    else:
        notes.append(f"obstructions equal: {len(obstructions)} shapes")
    summary = (f"{len(reference_pins)} pins, {taps} supply pin shapes and the "
               f"{reference_size[0] / 1000:g} x {reference_size[1] / 1000:g} um outline")
    return failures, notes, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the earlier release's LEF")
    parser.add_argument("--lef", required=True, help="the LEF to compare")
    args = parser.parse_args()
    try:
        failures, notes, summary = compare(args.reference, args.lef)
    except (ReadError, OSError) as error:
        print(f"LEF FAIL: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    for note in notes:
        print(note)
    if failures:
        print(f"LEF FAIL: {args.lef} against {args.reference}, {len(failures)} differences")
        return 1
    print(f"LEF PASS: {args.lef} keeps {args.reference}'s {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
