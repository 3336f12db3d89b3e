#!/usr/bin/env python3
"""Digest of a layout written as DEF, so that a flow step whose result follows the machine, the checkout path or the
environment shows up as a changed layout.

The digest is the SHA-256 of the DEF without its comment lines, and one SHA-256 for each section (COMPONENTS, PINS,
NETS, SPECIALNETS, ROWS and the statements before the first section), so that a failing check names the part that
changed.

  layout_digest.py DEF --write DIGEST [--source TEXT]   renew the digest file (a generated file)
  layout_digest.py DEF --check DIGEST                   compare with a digest file

--check exits 1 when the layout differs, and 2 when the DEF or the digest file is missing or cannot be read, when the
DEF has no COMPONENTS or NETS section, or when a line of the digest file is not understood."""
import argparse
import hashlib
import re
import sys

SECTION_START = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|FILLS|VIAS|GROUPS|REGIONS|NONDEFAULTRULES)\s+(\d+)\s*;")
SECTION_END = re.compile(r"^END\s+(\w+)")
ROW = re.compile(r"^(ROW|TRACKS|GCELLGRID)\s")
REQUIRED = ("COMPONENTS", "NETS")


class Unreadable(Exception):
    pass


def digest_def(path):
    """Whole-file digest and per-section digests with their declared counts."""
    whole = hashlib.sha256()
    sections = {}
    counts = {}
    current = None
    try:
        handle = open(path, encoding="ascii")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        try:
            for line in handle:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                whole.update(text.encode() + b"\n")
                if current is None:
                    start = SECTION_START.match(text)
                    if start:
                        current = start.group(1)
                        counts[current] = int(start.group(2))
                        name = current
                    elif ROW.match(text):
                        name = "ROWS"
                    else:
                        name = "HEADER"
                else:
                    name = current
                    end = SECTION_END.match(text)
                    if end and end.group(1) == current:
                        current = None
                sections.setdefault(name, hashlib.sha256()).update(text.encode() + b"\n")
        except UnicodeDecodeError:
            raise Unreadable(f"{path}: not a text DEF")
    if current is not None:
        raise Unreadable(f"{path}: section {current} has no END")
    for name in REQUIRED:
        if name not in sections:
            raise Unreadable(f"{path}: no {name} section")
    return whole.hexdigest(), {name: (counts.get(name, 0), value.hexdigest()) for name, value in sections.items()}


def write_digest(def_path, digest_path, source):
    whole, sections = digest_def(def_path)
    with open(digest_path, "w") as handle:
        handle.write("# Generated file: written by flow/layout_digest.py --write (make place-digest-renew), not by hand.\n")
        handle.write(f"# Source: {source}\n")
        handle.write("# Renewed only when the flow is changed on purpose; CI compares its own placed database with it.\n")
        handle.write(f"layout {whole}\n")
        for name in sorted(sections):
            count, value = sections[name]
            handle.write(f"section {name} {count} {value}\n")
    print(f"{digest_path}: layout {whole[:16]}, {len(sections)} sections")


def read_digest(path):
    whole = None
    sections = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if fields[0] == "layout" and len(fields) == 2 and re.fullmatch(r"[0-9a-f]{64}", fields[1]):
                whole = fields[1]
            elif fields[0] == "section" and len(fields) == 4 and fields[2].isdigit() and re.fullmatch(r"[0-9a-f]{64}", fields[3]):
                sections[fields[1]] = (int(fields[2]), fields[3])
            else:
                raise Unreadable(f"{path}:{number}: line not understood: {text}")
    if whole is None or not sections:
        raise Unreadable(f"{path}: no layout or section digest")
    return whole, sections


def check_digest(def_path, digest_path):
    expected_whole, expected = read_digest(digest_path)
    whole, found = digest_def(def_path)
    if whole == expected_whole and found == expected:
        print(f"layout digest: PASS, {def_path} matches {digest_path} ({whole[:16]})")
        return 0
    print(f"layout digest: FAIL, {def_path} differs from {digest_path}")
    print(f"  layout: {whole[:16]} built, {expected_whole[:16]} committed")
    for name in sorted(set(expected) | set(found)):
        built = found.get(name)
        committed = expected.get(name)
        if built != committed:
            describe = lambda entry: "absent" if entry is None else f"{entry[0]} items, {entry[1][:16]}"
            print(f"  {name}: built {describe(built)}; committed {describe(committed)}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="DIGEST")
    group.add_argument("--check", metavar="DIGEST")
    parser.add_argument("--source", default="", help="what the DEF was written from, for the generated file's header")
    arguments = parser.parse_args()
    try:
        if arguments.write:
            write_digest(arguments.def_file, arguments.write, arguments.source or arguments.def_file)
            return 0
        return check_digest(arguments.def_file, arguments.check)
    except Unreadable as error:
        print(f"layout digest: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
