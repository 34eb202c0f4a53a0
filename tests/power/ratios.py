#!/usr/bin/env python3
# Idle and partial-load power as shares of full load

import json
import os
import re
import sys

LIMITS = {"idle": 14.0, "partial": 48.0}
RUNS = ("workload", "idle", "partial")
UNJUDGED_RUNS = ("idle_still",)
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
MIN_ANNOTATED = 0.90
PART_LINE = re.compile(r"^(?:  |([a-z]) )(.+?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
CELLS_LINE = re.compile(r"^standard cells\s+(-?[\d.]+)\s+(-?[\d.]+)$")


def fail(message):
    print(f"power: {message}")
    sys.exit(1)


def read_run(folder, run):
    """Give the standard-cell power of one run and the share of pins that its activity annotated."""
    try:
        with open(f"{folder}/{run}_power.json") as handle:
            groups = json.load(handle)
        with open(f"{folder}/{run}_power.log") as handle:
            log = handle.read()
        with open(f"{folder}/{run}_capture.log") as handle:
            capture = handle.read()
    except (OSError, ValueError) as error:
        fail(f"{run}: {error}")
    try:
        cells = sum(float(groups[group]["total"]) for group in CELL_GROUPS)
        total = float(groups["Total"]["total"])
        macros = float(groups["Macro"]["total"]) + float(groups["Pad"]["total"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{run}: power report without {error}")
    if abs(cells + macros - total) > 1e-4 * total + 1e-9:
        fail(f"{run}: the groups do not add up to the total")
    annotated = re.search(r"^power: annotated_pins (\d+)$", log, re.MULTILINE)
    unannotated = re.search(r"^power: unannotated_pins (\d+)$", log, re.MULTILINE)
    window = re.search(r"^power: window closes at ([\d.]+) ns, (.*), (\d+) core cycles$", capture, re.MULTILINE)
    if not annotated or not unannotated or not window:
        fail(f"{run}: annotation or window lines missing")
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    return {"cells": cells, "macros": macros, "annotated": share, "cycles": int(window.group(3))}


def read_parts(folder, run, cells):
    """Give the power in mW of each group and part of one run, keyed by group letter and name."""
    parts = {}
    members = []
    total = None
    try:
        with open(f"{folder}/{run}_groups.rpt") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{run}: {error}")
    if not lines or not lines[0].startswith("part "):
        fail(f"{run}: power by part without its header")
    for line in lines[1:]:
        match = PART_LINE.match(line)
        if match and not match.group(1):
            members.append((match.group(2), float(match.group(7))))
            continue
        if match:
            group = match.group(1)
            for name, value in members:
                parts[(group, name)] = value
            parts[(group, "")] = float(match.group(7))
            members = []
            continue
        match = CELLS_LINE.match(line)
        if not match:
            fail(f"{run}: line not read in power by part: {line}")
        total = float(match.group(2))
    if members or total is None or abs(total - 1e3 * cells) > 1e-4 * total:
        fail(f"{run}: power by part gives {total} mW of standard cells, the timer {1e3 * cells:.4f} mW")
    titles = {key[0]: line[2:54].strip() for line in lines for key in parts if key[1] == "" and line.startswith(key[0] + " ")}
    return parts, titles


def compare_parts(folder, runs, full):
    """Print every group and part of every run as a share of full load and write them to a file."""
    shares = {}
    for run in runs:
        shares[run], titles = read_parts(folder, run, runs[run]["cells"])
    keys = list(shares["workload"])
    for run in runs:
        if sorted(shares[run]) != sorted(keys):
            fail(f"{run}: the parts differ from those at full load")
    header = f"{'part, % of full-load standard-cell power':54s}" + "".join(f"{run:>11s}" for run in runs)
    lines = [header]
    for key in keys:
        group, name = key
        if group == "h":
            continue
        label = f"{group} {titles[group]}" if name == "" else f"  {name}"
        lines.append(f"{label[:54]:54s}" + "".join(f"{100 * shares[run][key] / (1e3 * full):11.2f}" for run in runs))
    with open(f"{folder}/parts.rpt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"power: {line}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ratios.py FOLDER")
    folder = sys.argv[1]
    runs = {run: read_run(folder, run) for run in RUNS}
    for run in UNJUDGED_RUNS:
        if os.path.exists(f"{folder}/{run}_power.json"):
            runs[run] = read_run(folder, run)
    full = runs["workload"]["cells"]
    if full <= 0:
        fail("no standard-cell power at full load")

    failed = False
    lines = []
    print("power: run        window_cycles  annotated  cells_mW  macros_mW  share_of_full")
    for run in runs:
        entry = runs[run]
        share = 100.0 * entry["cells"] / full
        print(f"power: {run:10s} {entry['cycles']:13d} {100 * entry['annotated']:9.1f}% {1e3 * entry['cells']:9.3f} "
              f"{1e3 * entry['macros']:10.3f} {share:13.1f}%")
        lines.append(f"{run}_cells_mw {1e3 * entry['cells']:.4f}")
        lines.append(f"{run}_window_cycles {entry['cycles']}")
        lines.append(f"{run}_annotated_pct {100 * entry['annotated']:.1f}")
        if entry["annotated"] < MIN_ANNOTATED:
            print(f"power: {run}: only {100 * entry['annotated']:.1f}% of the pins have simulated activity")
            failed = True
        if run in LIMITS:
            lines.append(f"{run}_share_pct {share:.2f}")
            verdict = "met" if share <= LIMITS[run] else "MISSED"
            print(f"power: {run} {share:.2f}% of full load, limit at most {LIMITS[run]:.0f}%: {verdict}")
            failed = failed or share > LIMITS[run]
        else:
            lines.append(f"{run}_share_pct {share:.2f}")
    with open(f"{folder}/power.rpt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if all(os.path.exists(f"{folder}/{run}_groups.rpt") for run in runs):
        compare_parts(folder, runs, full)
    elif any(os.path.exists(f"{folder}/{run}_groups.rpt") for run in runs):
        fail("power by part is missing for some runs")
    if failed:
        fail("limits missed")


if __name__ == "__main__":
    main()
