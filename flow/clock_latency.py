#!/usr/bin/env python3
"""Clock latency from each clock pin to the clock pins of the registers, per corner, as the sign-off's timing
run reported it (the 'sink' rows of OUT/timing/MODE/CORNER/sta.tsv), for the integration notes of a revision.

Fails on a missing corner, a corner without sink rows, or a row that it cannot read."""
import argparse
import pathlib
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="the sign-off run's folder, such as build/signoff/nandina_slic")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    corners = pathlib.Path(args.signoff_dir) / "timing" / args.mode
    if not corners.is_dir():
        print(f"no timing folder {corners}")
        return 2
    found = False
    print(f"{'corner':<20} {'clock':<10} {'sinks':>6} {'min ns':>8} {'mean ns':>8} {'max ns':>8}")
    for corner in sorted(path.name for path in corners.iterdir() if path.is_dir()):
        table = corners / corner / "sta.tsv"
        if not table.is_file():
            print(f"no {table}")
            return 2
        latencies = {}
        for number, line in enumerate(table.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "sink":
                continue
            try:
                latencies.setdefault(fields[1], []).append(float(fields[3]))
            except (IndexError, ValueError):
                print(f"{table}:{number}: unread sink row: {line}")
                return 2
        if not latencies:
            print(f"{table} has no sink rows")
            return 2
        for clock, values in sorted(latencies.items()):
            found = True
            print(f"{corner:<20} {clock:<10} {len(values):>6} {min(values):>8.3f} {statistics.mean(values):>8.3f} {max(values):>8.3f}")
    return 0 if found else 2


if __name__ == "__main__":
    sys.exit(main())
