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


def wire_commands(name, entry):
    # the routing of one net as wire encoder calls, in the DEF's own order of paths, points, vias and patches
    lines = [f"rewire {{{name}}}"]
    tokens = TOKEN.findall(entry)
    position = tokens.index("ROUTED") if "ROUTED" in tokens else len(tokens)
    in_path = False
    x = y = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW"):
            lines.append(f"  $encoder newPath [$tech findLayer {tokens[position + 1]}] ROUTED")
            in_path = True
            position += 2
        elif token == "(" and in_path:
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3) or (x is None and "*" in values[:2]):
                raise ValueError(f"unparsed point in {name}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            lines.append(f"  $encoder addPoint {x} {y}" + (f" {values[2]}" if len(values) == 3 else ""))
            position = close + 1
        elif token == "RECT":
            lines.append("  $encoder addRect " + " ".join(tokens[position + 2:position + 6]))
            position += 7
        elif token in (";", "+"):
            if token == "+" and position + 1 < len(tokens) and tokens[position + 1] not in ("ROUTED",):
                in_path = False
            position += 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL", "SHAPE"):
            raise ValueError(f"{token} in {name} is not read")
        elif token == "TAPER":
            position += 1
        elif in_path:
            lines.append(f"  add_via {{{token}}}")
            position += 1
        else:
            position += 1
    lines.append("  $encoder end")
    return lines


def write_wires(arguments):
    with open(arguments.routed) as handle:
        routed = handle.read()
    nets = read_names(arguments.nets)
    start, end = sections(routed, "NETS")
    found = 0
    with open(arguments.output, "w") as handle:
        for name, entry in net_entries(routed[start.end():end.start()]):
            if plain(name) in nets:
                raw = entry.split()[1]
                handle.write("\n".join(wire_commands(raw, entry)) + "\n")
                found += 1
    if found != len(nets):
        raise ValueError(f"{found} of {len(nets)} routed nets found in {arguments.routed}")
    print(f"wiring of {found} nets as encoder calls in {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("patches")
    command.add_argument("def_file")
    command.add_argument("changed")
    command.add_argument("output")
    command.add_argument("--changed-only", action="store_true")
    command = commands.add_parser("wires")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("output")
    arguments = parser.parse_args()
    try:
        if arguments.command == "patches":
            return write_patches(arguments)
        return write_wires(arguments)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
