#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def moved(name, folders):
    head, _, rest = name.partition("/")
    if head in folders and rest:
        return f"{folders[head]}/{rest}"
    return folders.get(name, name)


def main():
    parser = argparse.ArgumentParser(description="design description of one metal revision")
    parser.add_argument("--rtl", required=True, help="folder that replaces rtl/")
    parser.add_argument("--tb", required=True, help="folder that replaces tb/")
    parser.add_argument("--multiple", required=True, type=int, help="core clock as a multiple of the chip rate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    folders = {"rtl": arguments.rtl.rstrip("/"), "tb": arguments.tb.rstrip("/")}

    design["files"] = [moved(name, folders) for name in design["files"]]
    design["inc"] = [moved(name, folders) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name, folders) for name in bench["files"]]
    bench["inc"] = [moved(name, folders) for name in bench["inc"]]
    bench["defines"] = {**bench.get("defines", {}), "CHIP_RATE_MULTIPLE": arguments.multiple}

    missing = [name for name in design["files"] + bench["files"] if not Path(name).is_file()]
    if missing:
        raise SystemExit(f"missing in {arguments.out}: {', '.join(missing)}")

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
