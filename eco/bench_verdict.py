#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="judges a sign-off run of the bench: all runs pass, or only the "
                                                 "given ones fail, on checks whose lines hold a given word")
    parser.add_argument("folder", help="the sign-off run's --out folder")
    parser.add_argument("--fail", nargs="+", default=[], metavar="RUN", help="runs that must fail, as the sign-off names them")
    parser.add_argument("--word", default="", help="a word that the line of every failed check must hold")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    checks = json.loads((folder / "report.json").read_text())["checks"]
    problems = []

    if checks.get("design", {}).get("status") != "pass":
        problems.append("the design item did not pass")
    items = {item["name"]: item["status"] for item in checks.get("bench", {}).get("items", [])}
    if not any(name.startswith("run/") for name in items):
        problems.append("the bench check has no runs")
    failed = [name.removeprefix("run/") for name, status in items.items() if name.startswith("run/") and status != "pass"]
    others = [name for name, status in items.items() if not name.startswith("run/") and status != "pass"]
    if others:
        problems.append(f"bench items other than runs failed: {', '.join(others)}")

    # failed checks of each failed run, without the closing count
    for run in failed:
        lines = (folder / "bench" / f"run.{run}.log").read_text(errors="replace").splitlines()
        failures = [line for line in lines if re.match(r"BENCH FAIL at ", line)]
        print(f"{run}: {len(failures)} failed checks")
        for line in failures:
            print(f"  {line}")
        unrelated = [line for line in failures if arguments.word not in line]
        if unrelated or not failures:
            problems.append(f"{run} failed on checks without {arguments.word!r}: {unrelated or lines[-3:]}")

    missing = [run for run in arguments.fail if run not in failed]
    extra = [run for run in failed if run not in arguments.fail]
    if missing:
        problems.append(f"runs that passed but must fail: {', '.join(missing)}")
    if extra:
        problems.append(f"runs that failed but must pass: {', '.join(extra)}")

    for problem in problems:
        print(f"error: {problem}")
    if problems:
        raise SystemExit(1)
    if failed:
        print(f"{folder}: {', '.join(failed)} failed, each on checks with {arguments.word!r} alone")
    else:
        print(f"{folder}: all {len(items)} bench items passed")


if __name__ == "__main__":
    main()
