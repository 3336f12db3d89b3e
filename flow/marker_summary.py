#!/usr/bin/env python3
"""Counts the markers of a KLayout report database by rule, for the checks run beyond the release bar.

Each item is listed with its place and, for the antenna deck, the net's largest ratio of metal or via to gate area. With
--allow-ratio R, an antenna item whose largest ratio is at most R is counted as one that may stand; an item whose
ratio cannot be read is a miss. A missing or unreadable report fails (exit 2); any miss fails (exit 1)."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree



NAMED = re.compile(r"^\[#(\w+)\]\s*float:\s*(\S+)$")
SHAPE = re.compile(r"^(polygon|box|edge|edge-pair|path|point|text)\s*:\s*\((.*)\)$")


def figures(item):
    """The item's largest antenna ratio, from the values that the deck names as a ratio or a cumulative sum, and the
    centre of its first shape."""
    ratio = None
    where = ""
    for value in item.iter("value"):
        text = (value.text or "").strip()
        named = NAMED.match(text)
        shape = SHAPE.match(text)
        if named and (named.group(1).endswith("_ratio") or named.group(1).startswith("sum_")):
            number = float(named.group(2))
            ratio = number if ratio is None else max(ratio, number)
        elif shape and not where:
            points = [tuple(float(c) for c in pair.split(",")) for pair in re.split(r"[;/]", shape.group(2)) if "," in pair]
            if points:
                where = "({:.2f}, {:.2f})".format(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    return ratio, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--allow-ratio", type=float, default=None)
    args = parser.parse_args()
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"cannot read {args.report}: {error}")
        return 2
    if root.tag != "report-database" or root.find("items") is None:
        print(f"{args.report} is no report database with an items section")
        return 2
    categories = root.find("categories")
    rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
    counts = {}
    standing = 0
    misses = 0
    lines = []
    for item in root.find("items").iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        counts[rule] = counts.get(rule, 0) + 1
        ratio, where = figures(item)
        if args.allow_ratio is not None and rule.startswith("Ant") and ratio is not None and ratio <= args.allow_ratio:
            standing += 1
            verdict = "may stand"
        else:
            misses += 1
            verdict = "miss"
        reading = "no ratio read" if ratio is None else f"ratio {ratio:.1f}"
        lines.append(f"  {rule} {cell} at {where or 'no shape read'}: {reading}, {verdict}")
    print(f"{args.report}: {len(rules)} rules, {sum(counts.values())} markers")
    for rule in sorted(counts):
        print(f"  {rule}: {counts[rule]}")
    print("\n".join(lines[:200]))
    if len(lines) > 200:
        print(f"  ... {len(lines) - 200} more")
    if args.allow_ratio is not None:
        print(f"{standing} markers at a ratio of {args.allow_ratio:g} or less, which may stand; {misses} misses")
    else:
        print(f"{misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
