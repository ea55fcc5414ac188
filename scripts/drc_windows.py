#!/usr/bin/env python3
"""Own DRC stand-in for the top: the flow's KLayout deck on sampled windows of a GDS.

The sign-off command's DRC step cannot finish on the top on this machine (its process is killed
for memory, runs/top-drc-1.rst), so this script stands in for it until it can. It is a smaller
check than the command's:

- It reads the merged GDS once, cuts square windows (10 um, with a 1 um margin so that no cut
  edge reads as a fault) and runs the flow's KLayout deck flat on each, in a process of its own.
- Windows are drawn at random (seeded) from those that are not wholly inside a partition, since
  the partitions have their own sign-off runs. --inside adds windows inside the partitions.
- A marker counts where its box touches the window itself, not only its margin.
- Every rule that shows markers is listed. The check fails on a marker of a rule that the
  baseline does not list, on a window whose deck run stopped or left no report, and on a GDS
  or top cell that it cannot read. The baseline is a file of rule names, one a line, written
  by --write-baseline from a run on a layout that passed the sign-off command's DRC (the
  encoder's): rules that the kit's cells and the platform's grid break there.

Usage:
  drc_windows.py --gds G --top NAME --out DIR [--windows N] [--seed S] [-j CORES] [--at X,Y]
                 [--partitions a,b] [--inside N] [--baseline FILE | --write-baseline FILE]
"""

import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 1.0
DECK = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc"


def say(text):
    print(f"drc_windows: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def run_deck(deck, gds, report, log, minutes):
    """Run the deck on one window; return (rules declared, [(rule, box)]) or raise RuntimeError."""
    report.unlink(missing_ok=True)
    argv = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(log, "wb") as stream:
        try:
            done = subprocess.run(argv, stdout=stream, stderr=subprocess.STDOUT, timeout=minutes * 60,
                                  env=os.environ | {"QT_QPA_PLATFORM": "offscreen"})
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the deck timed out after {minutes} minutes on {gds.name}")
    if done.returncode != 0:
        raise RuntimeError(f"klayout exited {done.returncode} on {gds.name}; see {log}")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise RuntimeError(f"no readable report for {gds.name}: {error}")
    rules = {(entry.findtext("name") or "").strip() for entry in root.iterfind(".//categories/category")}
    found = []
    for item in root.iterfind("items/item"):
        rule = (item.findtext("category") or "").strip().strip("'\"").strip()
        # The deck runs some names into their text, and writes some twice
        rule = rule.split(" :")[0].strip()
        half = len(rule) // 2
        if half and rule == rule[:half] * 2:
            rule = rule[:half]
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
        if not points:
            raise RuntimeError(f"a marker of {rule} in {report.name} has no coordinates")
        xs, ys = zip(*points)
        found.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return rules, found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--windows", type=int, default=120)
    parser.add_argument("--inside", type=int, default=0)
    parser.add_argument("--at", action="append", default=[], help="X,Y in um: also check the window there")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--partitions", default="cfs_slice,cfs_encoder")
    parser.add_argument("-j", type=int, default=8)
    parser.add_argument("--minutes", type=int, default=20)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--baseline")
    group.add_argument("--write-baseline")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("window*"):
        old.unlink()
    if not DECK.is_file():
        fail(f"the flow's deck {DECK} is missing")
    allowed = None
    if args.baseline:
        try:
            allowed = {line.split("#")[0].strip() for line in Path(args.baseline).read_text().splitlines()} - {""}
        except OSError as error:
            fail(f"cannot read the baseline: {error}")

    # A run-time copy of the deck on one thread, since the windows run side by side
    text = ElementTree.parse(DECK).getroot().findtext("text")
    if text is None:
        fail(f"{DECK} holds no deck text")
    # Flat, on one thread: in deep mode the deck reports markers inside cells in the cells' own
    # coordinates, which no window can place; and the windows run side by side.
    text = re.sub(r"^threads\(.*\)$", "threads(1)", text, flags=re.M)
    text = re.sub(r"^(deep|verbose\(.*\)|tiles\(.*\)|tile_borders\(.*\))$", "", text, flags=re.M)
    deck = out / "deck.drc"
    deck.write_text(text + '\nputs "DECK FINISHED"\n')

    say(f"reading {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    units = layout.dbu
    names = set(args.partitions.split(",")) - {""}
    boxes = [inst.dbbox() for inst in top.each_inst() if inst.cell.name in names]
    outline = top.dbbox()
    say(f"die {outline.width():.1f} x {outline.height():.1f} um, {len(boxes)} partitions")

    columns = int(outline.width() // WINDOW_UM)
    lines = int(outline.height() // WINDOW_UM)
    inside, outside = [], []
    for i in range(columns):
        for j in range(lines):
            window = db.DBox(outline.left + i * WINDOW_UM, outline.bottom + j * WINDOW_UM,
                             outline.left + (i + 1) * WINDOW_UM, outline.bottom + (j + 1) * WINDOW_UM)
            (inside if any(box.enlarged(-MARGIN_UM, -MARGIN_UM).contains(window.p1) and
                           box.enlarged(-MARGIN_UM, -MARGIN_UM).contains(window.p2) for box in boxes)
             else outside).append(window)
    draw = random.Random(args.seed)
    chosen = draw.sample(outside, min(args.windows, len(outside)))
    chosen += draw.sample(inside, min(args.inside, len(inside)))
    for place in args.at:
        try:
            x, y = (float(value) for value in place.split(","))
        except ValueError:
            fail(f"--at {place} is no X,Y pair")
        i, j = int((x - outline.left) // WINDOW_UM), int((y - outline.bottom) // WINDOW_UM)
        chosen.append(db.DBox(outline.left + i * WINDOW_UM, outline.bottom + j * WINDOW_UM,
                              outline.left + (i + 1) * WINDOW_UM, outline.bottom + (j + 1) * WINDOW_UM))
    if not chosen:
        fail("no window to check")
    say(f"{len(chosen)} windows of {WINDOW_UM:.0f} um drawn (seed {args.seed}) from {len(outside)} outside "
        f"and {len(inside)} inside the partitions")

    files = []
    for index, window in enumerate(chosen):
        clip = layout.clip(top.cell_index(), window.enlarged(MARGIN_UM, MARGIN_UM))
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        path = out / f"window{index}.gds"
        layout.write(str(path), options)
        files.append(path)
    say(f"{len(files)} windows written to {out}")

    def one(index):
        path = files[index]
        return run_deck(deck, path.resolve(), path.with_suffix(".lyrdb"), path.with_suffix(".log"), args.minutes)

    results, errors = {}, []
    with concurrent.futures.ThreadPoolExecutor(args.j) as pool:
        futures = {pool.submit(one, index): index for index in range(len(files))}
        for count, future in enumerate(concurrent.futures.as_completed(futures), 1):
            index = futures[future]
            try:
                results[index] = future.result()
            except RuntimeError as error:
                errors.append(str(error))
            if count % 10 == 0 or count == len(files):
                say(f"{count} of {len(files)} windows checked")
    if errors:
        for error in errors:
            say(error)
        fail(f"{len(errors)} of {len(files)} windows could not be checked")

    declared = set.union(*(rules for rules, _ in results.values()))
    counts, places = {}, {}
    for index, (_, found) in results.items():
        window = chosen[index]
        for rule, (x0, y0, x1, y1) in found:
            if not db.DBox(x0, y0, x1, y1).touches(window):
                continue
            rule = rule or "(unnamed)"
            counts[rule] = counts.get(rule, 0) + 1
            places.setdefault(rule, []).append((x0, y0))
    with open(out / "summary.txt", "w") as summary:
        summary.write(f"gds {args.gds}\nwindows {len(files)} seed {args.seed}\nrules declared {len(declared)}\n")
        for rule in sorted(counts):
            where = " ".join(f"({x:.3f},{y:.3f})" for x, y in places[rule][:4])
            state = "baseline" if allowed is not None and rule in allowed else ("new" if allowed is not None else "seen")
            summary.write(f"{rule} {counts[rule]} {state} {where}\n")
    say(f"deck declared {len(declared)} rules; markers in the windows:")
    for rule in sorted(counts):
        say(f"  {rule}: {counts[rule]} at {places[rule][0][0]:.3f} {places[rule][0][1]:.3f}")
    if len(declared) < 50:
        fail(f"the deck declared only {len(declared)} rules")

    if args.write_baseline:
        Path(args.write_baseline).write_text(
            "# Rules whose markers the flow's deck shows on a layout that passed the sign-off command's DRC.\n"
            f"# Generated by scripts/drc_windows.py --write-baseline from {Path(args.gds).name}, "
            f"{len(files)} windows, seed {args.seed}.\n" + "".join(f"{rule}\n" for rule in sorted(counts)))
        say(f"baseline of {len(counts)} rules written to {args.write_baseline}")
        return
    new = sorted(rule for rule in counts if rule not in allowed)
    if new:
        fail("markers of rules outside the baseline: " + ", ".join(f"{rule} ({counts[rule]})" for rule in new))
    say(f"PASS: {len(files)} windows, no marker outside the baseline's {len(allowed)} rules")


if __name__ == "__main__":
    main()
