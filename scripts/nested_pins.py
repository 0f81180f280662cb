#!/usr/bin/env python3
# ============================================================================
# nested_pins.py : tile DRC markers on the memories inside the partitions
# ============================================================================
# The sign-off's drc run at a partition takes each memory, which has no
# layout, as its LEF pins; at the tile it does so for the tile's own
# memory only, and the memories inside the partitions stay empty cells. The
# supply vias that the partitions' grids drop onto a memory's M4 pin bars
# then stand alone at the tile, where their pads, as tall as the bars, break
# M4.W.3, while the same GDS passes the partition's own run. This check
# stands in for that rule at the tile: each of the rule's markers must lie
# on an M4 supply pin of a memory inside a partition, with the partition's
# and the memory's placements taken from the DEFs.
#
#   nested_pins.py --violations VIOLATIONS --rule M4.W.3 --layer M4 \
#       --top TOP.def --partition NAME=PART.def,PART.lef [...] \
#       --memory-lef MEM.lef [...]
#
# Exit 0 when every marker of the rule lies on such a pin, 1 otherwise or
# when an input is missing or cannot be read.
import argparse
import os
import re
import sys


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# LEF: macro sizes and supply pin rectangles on one layer
# ----------------------------------------------------------------------------
def lef_macros(path, layer):
    macros = {}
    name = None
    pin = None
    use = None
    current = None
    for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            name = words[1]
            macros[name] = {"size": None, "pins": []}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            try:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: SIZE cannot be read: {line.strip()!r}")
        elif words[0] == "PIN" and len(words) > 1:
            pin, use, current = words[1], None, None
        elif words[0] == "USE" and pin is not None:
            use = words[1]
        elif words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and pin is not None and use in ("POWER", "GROUND") and current == layer:
            try:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
            except ValueError:
                fail(f"{path}:{number}: RECT cannot be read: {line.strip()!r}")
            macros[name]["pins"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None
    return macros


# ----------------------------------------------------------------------------
# DEF: placed components
# ----------------------------------------------------------------------------
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def def_components(path, masters):
    text = read_text(path, "DEF")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"DEF {path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    placed = []
    for line in section.group(1).splitlines():
        found = PLACED.match(line)
        if found and found.group(2) in masters:
            name, master, x, y, orient = found.groups()
            placed.append((name, master, int(x) / scale, int(y) / scale, orient))
    return placed


# A rectangle of a master placed at (x, y) in DEF orientation, lower left
def place_rect(rect, size, x, y, orient):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    fail(f"orientation {orient} is not handled")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--top", required=True, help="the tile's DEF")
    parser.add_argument("--partition", action="append", required=True, help="NAME=DEF,LEF")
    parser.add_argument("--memory-lef", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=0.002, help="um")
    args = parser.parse_args()

    memories = {}
    for path in args.memory_lef:
        for name, macro in lef_macros(path, args.layer).items():
            if macro["size"] is None or not macro["pins"]:
                fail(f"LEF {path} gives {name} no size or no supply pin on {args.layer}")
            memories[name] = macro

    partitions = {}
    for entry in args.partition:
        name, _, files = entry.partition("=")
        def_path, _, lef_path = files.partition(",")
        if not name or not def_path or not lef_path:
            fail(f"--partition {entry!r} is not NAME=DEF,LEF")
        macro = lef_macros(lef_path, args.layer).get(name)
        if macro is None or macro["size"] is None:
            fail(f"LEF {lef_path} has no size for {name}")
        placed = def_components(def_path, memories)
        if not placed:
            fail(f"DEF {def_path} places none of the memories {sorted(memories)}")
        pins = []
        for _, master, x, y, orient in placed:
            for rect in memories[master]["pins"]:
                pins.append(place_rect(rect, memories[master]["size"], x, y, orient))
        partitions[name] = {"size": macro["size"], "pins": pins, "memories": len(placed)}

    # Supply pins of every memory inside every placed partition, in the
    # tile's coordinates
    pins = []
    memory_count = 0
    placed = def_components(args.top, partitions)
    if not placed:
        fail(f"DEF {args.top} places none of the partitions {sorted(partitions)}")
    for _, master, x, y, orient in placed:
        for rect in partitions[master]["pins"]:
            pins.append(place_rect(rect, partitions[master]["size"], x, y, orient))
        memory_count += partitions[master]["memories"]

    markers = []
    for number, line in enumerate(read_text(args.violations, "violations file").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            fail(f"{args.violations}:{number} cannot be read: {line.strip()!r}")
        if words[0] != args.rule:
            continue
        try:
            markers.append(tuple(float(value) for value in words[1:]))
        except ValueError:
            fail(f"{args.violations}:{number} cannot be read: {line.strip()!r}")

    tolerance = args.tolerance
    off = []
    for marker in markers:
        x1, y1, x2, y2 = marker
        if not any(px1 - tolerance <= min(x1, x2) and max(x1, x2) <= px2 + tolerance and
                   py1 - tolerance <= min(y1, y2) and max(y1, y2) <= py2 + tolerance
                   for px1, py1, px2, py2 in pins):
            off.append(marker)
    for marker in off[:20]:
        print("OFF   %s at (%.3f, %.3f) - (%.3f, %.3f): on no memory supply pin inside a partition"
              % (args.rule, *marker))
    if off:
        print(f"nested_pins: FAIL ({len(off)} of {len(markers)} {args.rule} markers lie on no "
              f"{args.layer} supply pin of the {memory_count} memories inside the partitions)")
        return 1
    print(f"nested_pins: PASS ({len(markers)} {args.rule} markers, each on an {args.layer} supply pin "
          f"of one of the {memory_count} memories inside the partitions)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"nested_pins: FAIL ({error})")
        sys.exit(1)
