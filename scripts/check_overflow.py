#!/usr/bin/env python3
"""Fails on any overflow in the last global route of a stage.

Reads the last congestion table of the stage's log (one row a layer, the
overflow last) and, where the router wrote one, its congestion report (one
entry a gcell edge over capacity). A log without the table, or a stage
without its DEF, fails: a route that stopped early is never read as clean.
"""
import pathlib
import re
import sys


def last_table(log_text):
    tables = log_text.split("Final congestion report:")
    if len(tables) < 2:
        return None
    rows = {}
    for line in tables[-1].splitlines()[3:]:
        if line.startswith("---"):
            continue
        fields = line.split()
        if not fields:
            break
        match = re.match(r"^(\w+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$", line.strip())
        if not match:
            return None
        rows[match.group(1)] = int(match.group(6))
        if match.group(1) == "Total":
            return rows
    return None


def main():
    if len(sys.argv) != 4:
        print("usage: check_overflow.py STAGE_LOG CONGESTION_REPORT STAGE_DEF")
        return 2
    log, report, stage_def = (pathlib.Path(arg) for arg in sys.argv[1:])
    if not stage_def.is_file():
        print(f"check_overflow: FAIL, no routed DEF at {stage_def}")
        return 1
    if not log.is_file():
        print(f"check_overflow: FAIL, no log at {log}")
        return 1
    rows = last_table(log.read_text())
    if rows is None:
        print(f"check_overflow: FAIL, no complete congestion table in {log}")
        return 1
    for layer, overflow in rows.items():
        if layer != "Total" and overflow:
            print(f"check_overflow: {layer} overflow {overflow} tracks")

    entries = []
    if report.is_file():
        text = report.read_text()
        entry = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\)", re.S)
        entries = entry.findall(text)
        if text.strip() and not entries:
            print(f"check_overflow: FAIL, {report} could not be read")
            return 1
        for direction, overflow, x, y in sorted(entries, key=lambda item: -int(item[1]))[:5]:
            print(f"check_overflow: {direction.lower()} {overflow} at ({x}, {y}) um")

    total = rows["Total"]
    if total or entries:
        print(f"check_overflow: FAIL, {total} tracks of overflow, {len(entries)} gcell edges listed")
        return 1
    print("check_overflow: pass, no overflow on any layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
