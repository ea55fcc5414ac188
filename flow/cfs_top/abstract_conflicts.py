#!/usr/bin/env python3
"""List the top's nets whose routed wires lie on a partition's obstruction.

A routed top carries the partitions' abstracts from the time it was placed. When a partition is
routed again its abstract can change: the slice of run slice-route-5 covers its layers up to
204.803 um, the one that the fifth top was routed on up to 204.755 um. This reads the top's DEF
(placement of the partitions and every routed net) and the partitions' current LEFs, and writes
the names of the nets that have a wire or via on a partition's obstruction, or closer to it than
the margin, one a line. With the LEFs that the top was routed on given after --old, only the
parts of the new obstructions that the old ones did not cover count, so that wires to the
partitions' pins, which reach into the pins' notches, are not listed. The ECO routes those nets
again (eco.tcl, ECO_REROUTE_NETS).

Usage: abstract_conflicts.py TOP.def OUT.txt NEW.lef [NEW.lef ...] [--old OLD.lef [OLD.lef ...]]
"""

import re
import sys

# Half the widest signal wire of M2 to M7 and the layers' spacing, in um, rounded up
MARGIN_UM = 0.08


def fail(message):
    print(f"abstract_conflicts: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    """Macro name -> (width, height, {layer: [boxes]}) for the OBS of each macro, in um."""
    macros = {}
    name = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = [0.0, 0.0, {}]
            elif name and words[0] == "SIZE":
                macros[name][0] = float(words[1])
                macros[name][1] = float(words[3])
            elif name and words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT":
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                macros[name][2].setdefault(layer, []).append((x0, y0, x1, y1))
            elif in_obs and words[0] == "END":
                in_obs = False
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def place(box, origin, orient, size):
    """Box of a macro in the top's coordinates, for the orientations the top uses."""
    x0, y0, x1, y1 = box
    ox, oy = origin
    width, height = size
    if orient == "N":
        return (ox + x0, oy + y0, ox + x1, oy + y1)
    if orient == "FS":
        return (ox + x0, oy + height - y1, ox + x1, oy + height - y0)
    if orient == "FN":
        return (ox + width - x1, oy + y0, ox + width - x0, oy + y1)
    if orient == "S":
        return (ox + width - x1, oy + height - y1, ox + width - x0, oy + height - y0)
    fail(f"orientation {orient} is not handled")


def subtract(box, others):
    """Parts of box that none of others covers, as boxes on the grid of all their edges."""
    xs = sorted({box[0], box[2]} | {o[0] for o in others} | {o[2] for o in others})
    ys = sorted({box[1], box[3]} | {o[1] for o in others} | {o[3] for o in others})
    xs = [x for x in xs if box[0] <= x <= box[2]]
    ys = [y for y in ys if box[1] <= y <= box[3]]
    parts = []
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            cx, cy = (xa + xb) / 2, (ya + yb) / 2
            if not any(o[0] <= cx <= o[2] and o[1] <= cy <= o[3] for o in others):
                parts.append((xa, ya, xb, yb))
    return parts


def placed_obstructions(text, dbu, macros):
    """Layer -> [(instance, box)] of each partition instance's obstructions in the top."""
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        fail("no COMPONENTS in the DEF")
    obstructions = {}
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match or match.group(2) not in macros:
            continue
        inst, master, x, y, orient = match.groups()
        width, height, layers = macros[master]
        origin = (int(x) / dbu, int(y) / dbu)
        for layer, boxes in layers.items():
            for box in boxes:
                obstructions.setdefault(layer, []).append((inst, place(box, origin, orient, (width, height))))
    return obstructions


def conflicts(text, dbu, macros, old_macros=None):
    """Net -> {(instance, layer)} for nets with a wire within the margin of an obstruction,
    or only of the part of it that the old obstructions did not cover."""
    obstructions = placed_obstructions(text, dbu, macros)
    placed = len({inst for boxes in obstructions.values() for inst, _ in boxes})
    if not placed:
        fail("no partition instance of the LEFs' macros in the DEF")
    if old_macros is not None:
        old = placed_obstructions(text, dbu, old_macros)
        changed = {}
        for layer, boxes in obstructions.items():
            for inst, box in boxes:
                others = [b for i, b in old.get(layer, []) if i == inst]
                for part in subtract(box, others):
                    changed.setdefault(layer, []).append((inst, part))
        obstructions = changed

    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        fail("no NETS in the DEF")
    found = {}
    for entry in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1)
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", entry)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    coords = []
                    index += 1
                    while tokens[index] != ")":
                        coords.append(tokens[index])
                        index += 1
                    x = points[-1][0] if coords[0] == "*" else int(coords[0]) / dbu
                    y = points[-1][1] if coords[1] == "*" else int(coords[1]) / dbu
                    points.append((x, y))
                elif token in ("+", "SHAPE", "STRIPE", "RECT", "VIRTUAL", "MASK"):
                    break
                index += 1
            if not points or layer not in obstructions:
                continue
            x0 = min(p[0] for p in points) - MARGIN_UM
            x1 = max(p[0] for p in points) + MARGIN_UM
            y0 = min(p[1] for p in points) - MARGIN_UM
            y1 = max(p[1] for p in points) + MARGIN_UM
            for inst, (bx0, by0, bx1, by1) in obstructions[layer]:
                if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                    found.setdefault(net, set()).add((inst, layer))
                    break
    return placed, found


def main():
    args = sys.argv[1:]
    if len(args) < 3:
        fail(__doc__.strip().splitlines()[-1])
    def_path, out_path = args[0], args[1]
    lefs = args[2:]
    old_lefs = []
    if "--old" in lefs:
        cut = lefs.index("--old")
        lefs, old_lefs = lefs[:cut], lefs[cut + 1:]
        if not old_lefs:
            fail("--old needs at least one LEF")
    macros = {}
    for lef in lefs:
        macros.update(read_lef(lef))
    if not macros:
        fail("no macro in the LEFs")

    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS in {def_path}")
    dbu = float(units.group(1))

    old_macros = None
    if old_lefs:
        old_macros = {}
        for lef in old_lefs:
            old_macros.update(read_lef(lef))
    placed, reached = conflicts(text, dbu, macros, old_macros)

    with open(out_path, "w") as out:
        for net in sorted(reached):
            out.write(net + "\n")
    by_place = {}
    for places in reached.values():
        for place_name in places:
            by_place[place_name] = by_place.get(place_name, 0) + 1
    scope = "the new parts of the obstructions" if old_lefs else "an obstruction"
    print(f"abstract_conflicts: {placed} partitions, {len(reached)} nets on or beside {scope}")
    for (inst, layer), count in sorted(by_place.items()):
        print(f"abstract_conflicts:   {inst} {layer}: {count} nets")


if __name__ == "__main__":
    main()
