#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def plain(name):
    return name.replace("\\", "")


def read_names(path):
    with open(path) as handle:
        return {plain(line.strip()) for line in handle if line.strip()}


def sections(text, name):
    start = re.search(rf"^{name} \d+ ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        raise ValueError(f"no {name} section")
    return start, end


def net_entries(body):
    # each entry runs from '- name' to the line that ends with ';'
    entries = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.strip().startswith("- "):
            if line.strip():
                raise ValueError(f"unparsed line in NETS: {line.strip()[:60]}")
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(current)
            entries.append((plain(text.split()[1]), text))
            current = []
    if current:
        raise ValueError("NETS ends inside an entry")
    return entries


def patches(entry):
    # RECT offsets are relative to the last point of their path
    found = []
    tokens = TOKEN.findall(entry)
    layer = None
    x = y = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[position + 1]
            position += 2
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) < 2:
                raise ValueError(f"unparsed point in {entry.split()[1]}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            position = close + 1
            continue
        if token == "RECT":
            if tokens[position + 1] != "(" or tokens[position + 6] != ")" or x is None:
                raise ValueError(f"unparsed RECT in {entry.split()[1]}")
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[position + 2:position + 6])
            found.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
            position += 7
            continue
        if token == "+" and position + 1 < len(tokens) and tokens[position + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        position += 1
    return found


def write_patches(arguments):
    with open(arguments.def_file) as handle:
        text = handle.read()
    changed = read_names(arguments.changed)
    start, end = sections(text, "NETS")
    count = 0
    with open(arguments.output, "w") as handle:
        for name, entry in net_entries(text[start.end():end.start()]):
            if (name in changed) != arguments.changed_only:
                continue
            for layer, x0, y0, x1, y1 in patches(entry):
                handle.write(f"{name} {layer} {x0} {y0} {x1} {y1}\n")
                count += 1
    print(f"{count} patches of {'changed' if arguments.changed_only else 'held'} nets in {arguments.output}")
    return 0


def splice(arguments):
    with open(arguments.patched) as handle:
        patched = handle.read()
    with open(arguments.routed) as handle:
        routed = handle.read()
    changed = read_names(arguments.changed)

    start, end = sections(routed, "NETS")
    routed_entries = {name: entry for name, entry in net_entries(routed[start.end():end.start()]) if name in changed}
    missing = changed - set(routed_entries)
    if missing:
        raise ValueError(f"{len(missing)} changed nets not in the routed DEF, first {sorted(missing)[0]}")
    unrouted = [name for name, entry in routed_entries.items() if "ROUTED" not in entry and len(entry.split("(")) > 2]
    if unrouted:
        raise ValueError(f"{len(unrouted)} changed nets left unrouted, first {unrouted[0]}")

    start, end = sections(patched, "NETS")
    pieces = []
    replaced = 0
    for name, entry in net_entries(patched[start.end():end.start()]):
        if name in changed:
            pieces.append(routed_entries[name])
            replaced += 1
        else:
            pieces.append(entry)
    if replaced != len(changed):
        raise ValueError(f"{replaced} of {len(changed)} changed nets found in the patched DEF")
    result = patched[:start.end()] + "\n" + "".join(pieces) + patched[end.start():]

    # vias that the router made for the change
    vias = {}
    if re.search(r"^VIAS \d+ ;", routed, re.M):
        via_start, via_end = sections(routed, "VIAS")
        for block in re.findall(r"^\s*- .*?;\s*$", routed[via_start.end():via_end.start()], re.M | re.S):
            vias[block.split()[1]] = block
    used = set()
    for entry in routed_entries.values():
        used.update(TOKEN.findall(entry))
    needed = {name: block for name, block in vias.items() if name in used}
    if needed:
        if re.search(r"^VIAS \d+ ;", result, re.M):
            via_start, via_end = sections(result, "VIAS")
            present = {block.split()[1] for block in re.findall(r"^\s*- .*?;\s*$", result[via_start.end():via_end.start()], re.M | re.S)}
            added = [block for name, block in sorted(needed.items()) if name not in present]
            count = len(present) + len(added)
            result = (result[:via_start.start()] + f"VIAS {count} ;\n" + result[via_start.end():via_end.start()].lstrip("\n")
                      + "".join(line if line.endswith("\n") else line + "\n" for line in added) + result[via_end.start():])
        else:
            components = re.search(r"^COMPONENTS \d+ ;", result, re.M)
            added = sorted(needed.values())
            result = (result[:components.start()] + f"VIAS {len(added)} ;\n"
                      + "".join(line if line.endswith("\n") else line + "\n" for line in added) + "END VIAS\n\n"
                      + result[components.start():])
    with open(arguments.output, "w") as handle:
        handle.write(result)
    print(f"{replaced} changed nets spliced into {arguments.output}, {len(needed)} vias of the router's")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("patches")
    command.add_argument("def_file")
    command.add_argument("changed")
    command.add_argument("output")
    command.add_argument("--changed-only", action="store_true")
    command = commands.add_parser("splice")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("changed")
    command.add_argument("output")
    arguments = parser.parse_args()
    try:
        return write_patches(arguments) if arguments.command == "patches" else splice(arguments)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
