#!/usr/bin/env python3
"""Where the markers of a KLayout DRC report lie: inside the outline of an SRAM macro of the routed DEF, or in the
block's own layout. Prints the count by rule and place. A report, not a check: it reads a marker database that a deck
wrote and the DEF of the same layout, and stops with exit 2 on a marker whose shape it cannot read.

usage: markers_in_macros.py DEF LYRDB
"""
import collections
import re
import sys
import xml.etree.ElementTree as ET

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WIDTH, HEIGHT = 784.48, 191.34  # the macro's SIZE in the kit's LEF


def macro_boxes(def_path):
    boxes = []
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.search(r"- (\S+) " + MACRO + r" .*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                x, y = int(found.group(2)) / units, int(found.group(3)) / units
                orient = found.group(4)
                w, h = (HEIGHT, WIDTH) if orient in ("E", "W", "FE", "FW") else (WIDTH, HEIGHT)
                boxes.append((found.group(1), x, y, x + w, y + h))
    return boxes


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    boxes = macro_boxes(sys.argv[1])
    if not boxes:
        print(f"no {MACRO} in {sys.argv[1]}")
        return 2
    counts = collections.Counter()
    for item in ET.parse(sys.argv[2]).getroot().iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        text = " ".join(value.text or "" for value in item.iter("value"))
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text)]
        if len(numbers) < 2 or len(numbers) % 2:
            print(f"unread marker of {rule}: {text[:120]}")
            return 2
        xs, ys = numbers[0::2], numbers[1::2]
        inside = any(min(xs) >= b[1] - 1e-6 and max(xs) <= b[3] + 1e-6 and min(ys) >= b[2] - 1e-6 and max(ys) <= b[4] + 1e-6
                     for b in boxes)
        counts[(rule, "inside an SRAM outline" if inside else "in the block's own layout")] += 1
    print(f"{len(boxes)} macros; {sum(counts.values())} markers")
    for (rule, place), count in sorted(counts.items()):
        print(f"{rule}: {count} {place}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
