#!/usr/bin/env python3
import argparse
import sys
import tomllib

# the layers that the scratch router may draw on
ROUTED = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}


def layers_in(path):
    found = set()
    with open(path) as handle:
        for line in handle:
            if line.split():
                found.add(line.split()[0])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("layer_lists", nargs="+")
    arguments = parser.parse_args()
    try:
        with open(arguments.config, "rb") as handle:
            frozen = set(tomllib.load(handle)["frozen"]["layers"])
        touched = set(ROUTED)
        for path in arguments.layer_lists:
            touched |= layers_in(path)
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL frozen layers: {error}")
        return 1
    clash = sorted(frozen & touched)
    print(f"frozen layers in {arguments.config}: {', '.join(sorted(frozen))}")
    print(f"layers that the change may alter: {', '.join(sorted(touched))}")
    if clash:
        print(f"FAIL frozen layers: the change alters {', '.join(clash)}, which the sign-off holds unchanged")
        return 1
    print("frozen layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
