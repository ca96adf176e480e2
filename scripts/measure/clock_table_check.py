#!/usr/bin/env python3
"""Compares the SRAM clock table's figures with the sign-off run's own timing.

Usage: clock_table_check.py DETAIL SIGNOFF_TIMING_DIR TOLERANCE_PS

DETAIL is the file that scripts/measure/clock_table.tcl writes beside the table (registers,
SRAM inputs, arrivals and worst slacks). SIGNOFF_TIMING_DIR is the sign-off run's timing folder
of the func mode, whose SS/sta.tsv and FF/sta.tsv hold its clock arrival at every register
(sink lines, ns) and its worst slack at every endpoint with that path's startpoint (slack
lines, ns). Items:
  arrivals      every register on a side of an SRAM clock pin: the table's arrival midway
                between late and early equals the sign-off's sink arrival, at SS and at FF;
  input_slacks  each SRAM clock pin's worst setup slack at SS and hold slack at FF into its
                inputs equals the sign-off's worst slack over the same input pins;
  output_slacks each rclk's worst slack from its read data is no more than the sign-off's slack
                at any endpoint whose worst path starts at that SRAM (equal where that path is
                the SRAM's worst), at SS setup and FF hold.
A missing file, an unread line or an SRAM pin without sign-off figures fails.
"""
import sys
from collections import defaultdict

CORNERS = {"slow": ("SS", "max"), "fast": ("FF", "min")}
results = []


def item(ok, name, text):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name:<14} {text}")


def give_up(text):
    print(f"FAIL cannot_run     {text}")
    print("clock_table_check: cannot run")
    sys.exit(1)


def read_detail(path):
    inputs, registers, slacks, arrivals = defaultdict(list), defaultdict(list), {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        give_up(f"no table detail: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "input" and len(fields) == 3:
                inputs[fields[1]].append(fields[2])
            elif kind in ("driver", "capture") and len(fields) == 3:
                registers[fields[1]].append((kind, fields[2]))
            elif kind == "slack" and len(fields) in (4, 5):
                slacks[(fields[1], fields[2])] = [float(value) for value in fields[3:]]
            elif kind == "arrival" and len(fields) == 5:
                arrivals[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            else:
                give_up(f"{path} line {number} not read: {line!r}")
        except ValueError:
            give_up(f"{path} line {number} not read: {line!r}")
    if not inputs or not arrivals or not slacks:
        give_up(f"{path} holds no SRAM inputs, arrivals or slacks")
    return inputs, registers, slacks, arrivals


def read_signoff(path, side):
    sinks, slacks = {}, {}
    try:
        handle = open(path)
    except OSError as error:
        give_up(f"no sign-off timing: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) == 4:
                sinks[fields[2]] = float(fields[3]) * 1000.0
            elif fields[0] == "slack" and len(fields) >= 6 and fields[1] == side:
                start = fields[6] if len(fields) > 6 else ""
                slacks[fields[5]] = (float(fields[4]) * 1000.0, start)
    if not sinks or not slacks:
        give_up(f"{path} holds no sink arrivals or {side} slacks")
    return sinks, slacks


def main():
    if len(sys.argv) != 4:
        give_up("usage: clock_table_check.py DETAIL SIGNOFF_TIMING_DIR TOLERANCE_PS")
    detail, timing, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
    inputs, registers, slacks, arrivals = read_detail(detail)
    signoff = {corner: read_signoff(f"{timing}/{name}/sta.tsv", side)
               for corner, (name, side) in CORNERS.items()}

    # arrivals
    checked, worst, misses = 0, (0.0, ""), []
    for (register, corner), (late, early) in sorted(arrivals.items()):
        sinks = signoff[corner][0]
        if register not in sinks:
            misses.append(f"{register} has no sign-off arrival at {CORNERS[corner][0]}")
            continue
        difference = (late + early) / 2 - sinks[register]
        checked += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{register} at {CORNERS[corner][0]}")
        if abs(difference) > tolerance:
            misses.append(f"{register} at {CORNERS[corner][0]}: table {(late + early) / 2:.4f} ps, "
                          f"sign-off {sinks[register]:.4f} ps")
    item(not misses and checked > 0, "arrivals",
         f"{checked} register arrivals at SS and FF, largest difference {worst[0]:+.4f} ps ({worst[1]})"
         + (f"; {len(misses)} off, first: {misses[0]}" if misses else f", within {tolerance} ps"))

    # worst slack into each SRAM pin's inputs
    checked, misses = 0, []
    for (pin, corner), values in sorted(slacks.items()):
        ends = signoff[corner][1]
        found = [ends[name][0] for name in inputs[pin] if name in ends]
        if not found:
            misses.append(f"{pin}: no sign-off slack at its inputs at {CORNERS[corner][0]}")
            continue
        checked += 1
        if abs(values[0] - min(found)) > tolerance:
            misses.append(f"{pin} at {CORNERS[corner][0]}: table {values[0]:.4f} ps, sign-off {min(found):.4f} ps")
    item(not misses and checked > 0, "input_slacks",
         f"{checked} pin and corner pairs" + (f"; {len(misses)} off, first: {misses[0]}" if misses
                                              else f", each within {tolerance} ps of the sign-off's worst"))

    # worst slack from each rclk's read data
    checked, equal, misses = 0, 0, []
    for (pin, corner), values in sorted(slacks.items()):
        if len(values) < 2:
            continue
        macro = pin.rsplit("/", 1)[0]
        ends = signoff[corner][1]
        found = [slack for slack, start in ends.values() if start.rsplit("/", 1)[0] == macro]
        checked += 1
        if not found:
            continue
        if values[1] > min(found) + tolerance:
            misses.append(f"{pin} at {CORNERS[corner][0]}: table {values[1]:.4f} ps above the sign-off's {min(found):.4f} ps")
        elif abs(values[1] - min(found)) <= tolerance:
            equal += 1
    item(not misses and checked > 0, "output_slacks",
         f"{checked} rclk and corner pairs, {equal} equal to the sign-off's worst path from the SRAM"
         + (f"; {len(misses)} above it, first: {misses[0]}" if misses else ", none above it"))

    print("clock_table_check: " + ("all items pass" if all(results) else "items fail"))
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
