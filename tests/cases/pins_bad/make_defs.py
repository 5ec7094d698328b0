#!/usr/bin/env python3
"""Writes copies of a layout's frame with planted pin faults.

usage: make_defs.py REFERENCE_DEF OUT_FOLDER

same.def holds the reference's header, rows, pins and blockages as they
are. moved.def moves the first west pin by one track along the edge, and
swapped.def swaps the places of the two lowest east pins. Each case has a
.faults file of item:text lines that the pin check must print on a FAIL
line.
"""
import os
import re
import sys

PLACE = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")

# The pitch of the M4 tracks that the west pins stand on (dbu)
TRACK = 48


def frame(path):
    """Lines of the DEF up to its nets, without the components"""
    kept = []
    skipping = False
    with open(path) as lines:
        for line in lines:
            if line.startswith(("SPECIALNETS ", "NETS ")):
                break
            if line.startswith("COMPONENTS "):
                skipping = True
            if not skipping:
                kept.append(line)
            if line.startswith("END COMPONENTS"):
                skipping = False
    kept.append("END DESIGN\n")
    return kept


def pin_records(lines):
    """Index of the first line and the last line of each signal pin record"""
    records = {}
    start = None
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            inside = True
            continue
        if line.startswith("END PINS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*-\s+(\S+)\s", line)
        if match:
            start = (match.group(1), index)
        if line.rstrip().endswith(";") and start:
            name, first = start
            record = "".join(lines[first:index + 1])
            if not re.search(r"\+\s+USE\s+(POWER|GROUND)", record):
                records[name] = (first, index)
            start = None
    return records


def place_of(lines, span):
    for index in range(span[0], span[1] + 1):
        match = PLACE.search(lines[index])
        if match:
            return index, int(match.group(2)), int(match.group(4))
    raise ValueError(f"no place in the record at line {span[0]}")


def set_place(lines, index, x, y):
    lines[index] = PLACE.sub(lambda m: f"{m.group(1)}{x}{m.group(3)}{y}{m.group(5)}", lines[index], count=1)


def main():
    reference, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    lines = frame(reference)
    records = pin_records(lines)
    if not records:
        sys.exit(f"make_defs: no signal pins in {reference}")
    with open(os.path.join(folder, "same.def"), "w") as out:
        out.writelines(lines)

    places = {name: place_of(lines, span) for name, span in records.items()}
    west = sorted(name for name, (_, x, _) in places.items() if x == min(place[1] for place in places.values()))
    east = sorted((places[name][2], name) for name, (_, x, _) in places.items()
                  if x == max(place[1] for place in places.values()))

    moved = list(lines)
    index, x, y = places[west[0]]
    set_place(moved, index, x, y + TRACK)
    with open(os.path.join(folder, "moved.def"), "w") as out:
        out.writelines(moved)
    with open(os.path.join(folder, "moved.faults"), "w") as out:
        out.write(f"pins:{west[0]}\n")
    print(f"make_defs: moved {west[0]} from y {y / 1000:.3f} to {(y + TRACK) / 1000:.3f} um")

    swapped = list(lines)
    (_, low), (_, next_low) = east[0], east[1]
    first, second = places[low], places[next_low]
    set_place(swapped, first[0], second[1], second[2])
    set_place(swapped, second[0], first[1], first[2])
    with open(os.path.join(folder, "swapped.def"), "w") as out:
        out.writelines(swapped)
    with open(os.path.join(folder, "swapped.faults"), "w") as out:
        out.write(f"pins:{low}\npins:{next_low}\npin_order:'east'\n")
    print(f"make_defs: swapped {low} and {next_low} on the east edge")


if __name__ == "__main__":
    main()
