#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from fractions import Fraction

COLUMNS = ["name", "direction", "use", "edge", "order", "layer",
           "x_um", "y_um", "width_um", "height_um"]

# FW and FE as OpenDB reads them (MXR90 and MYR90), checked against read_def
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


def statements(path):
    tokens = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0]
            for token in line.split():
                if token == ";":
                    yield tokens
                    tokens = []
                elif token.endswith(";") and not token.startswith('"'):
                    tokens.append(token[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(token)
    if tokens:
        yield tokens


def points(tokens, start):
    found = []
    index = start
    previous = None
    while index < len(tokens) and tokens[index] == "(":
        x, y = tokens[index + 1], tokens[index + 2]
        if tokens[index + 3] != ")":
            raise TableError("malformed point near %s" % " ".join(tokens[index:index + 4]))
        # '*' repeats the coordinate of the previous point
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        previous = (x, y)
        found.append(previous)
        index += 4
    return found, index


def parse_pin(tokens):
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = {"shapes": [], "place": None}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        index += 2

        if keyword == "DIRECTION":
            pin["direction"] = tokens[index]
        elif keyword == "USE":
            pin["use"] = tokens[index]
        elif keyword == "PORT":
            if port["shapes"] or port["place"]:
                pin["ports"].append(port)
            port = {"shapes": [], "place": None}
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(tokens, index)
            if len(corners) < 2:
                raise TableError("pin %s has a %s shape without two points" % (pin["name"], layer))
            port["shapes"].append((layer, corners))
        elif keyword == "VIA":
            # the via's layers are in its own definition, which this table does not read
            raise TableError("pin %s has a VIA shape, which is not supported" % pin["name"])
        elif keyword in ("PLACED", "FIXED", "COVER"):
            place, index = points(tokens, index)
            orientation = tokens[index] if index < len(tokens) else ""
            if len(place) != 1 or orientation not in ORIENTATIONS:
                raise TableError("pin %s has a malformed %s" % (pin["name"], keyword))
            port["place"] = (place[0], orientation)

    if port["shapes"] or port["place"]:
        pin["ports"].append(port)
    return pin


def read_def(path):
    units = None
    die = None
    pins = None
    declared = None
    in_pins = False

    for tokens in statements(path):
        # END of a section carries no semicolon, so it heads the next statement
        while tokens[:1] == ["END"]:
            if tokens[1:2] == ["PINS"]:
                in_pins = False
            tokens = tokens[2:]
        if pins is not None and not in_pins:
            break
        if not tokens:
            continue

        if in_pins:
            if tokens[0] == "-":
                pins.append(parse_pin(tokens))
            continue

        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            corners, _ = points(tokens, 1)
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif tokens[0] == "PINS":
            pins = []
            declared = int(tokens[1])
            in_pins = True

    if units is None:
        raise TableError("%s has no UNITS DISTANCE MICRONS" % path)
    if die is None:
        raise TableError("%s has no DIEAREA" % path)
    if pins is None:
        raise TableError("%s has no PINS section" % path)
    if in_pins:
        raise TableError("%s has a PINS section without END PINS" % path)
    if not pins:
        raise TableError("%s has an empty PINS section" % path)
    if len(pins) != declared:
        raise TableError("%s declares %d pins and lists %d" % (path, declared, len(pins)))
    return units, die, pins


def clock_ports(path):
    found = set()
    with open(path) as stream:
        text = stream.read()
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        if not re.match(r"\s*create_clock\b", line):
            continue
        match = re.search(r"\[get_ports\s+(\{[^}]*\}|[^\]]+)\]", line)
        if match:
            found.update(match.group(1).strip("{} ").split())
    if not found:
        raise TableError("%s has no create_clock on a port" % path)
    return found


def place_shape(corners, place):
    (origin_x, origin_y), orientation = place
    moved = [ORIENTATIONS[orientation](x, y) for x, y in corners]
    xs = [origin_x + x for x, _ in moved]
    ys = [origin_y + y for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


def which_edge(box, die):
    left, bottom, right, top = box
    gaps = {
        "west": left - die[0],
        "south": bottom - die[1],
        "east": die[2] - right,
        "north": die[3] - top,
    }
    touched = [edge for edge, gap in gaps.items() if gap <= 0]
    if not touched:
        return "interior"
    if len(touched) == 1:
        return touched[0]

    # a shape in a corner goes to the side nearest its centre
    centre_x = Fraction(left + right, 2)
    centre_y = Fraction(bottom + top, 2)
    distance = {
        "west": centre_x - die[0],
        "south": centre_y - die[1],
        "east": die[2] - centre_x,
        "north": die[3] - centre_y,
    }
    return min(touched, key=lambda edge: distance[edge])


def microns(value, units):
    text = "%.6f" % (Fraction(value) / units)
    return text.rstrip("0").rstrip(".")


def build_table(def_path, sdc_path):
    units, die, pins = read_def(def_path)
    clocks = clock_ports(sdc_path) if sdc_path else set()

    names = {pin["name"] for pin in pins}
    missing = sorted(clocks - names)
    if missing:
        raise TableError("clock ports not among the DEF pins: %s" % " ".join(missing))

    rows = []
    for pin in pins:
        if not pin["ports"]:
            raise TableError("pin %s has no placed shape" % pin["name"])
        use = pin["use"].lower()
        if pin["name"] in clocks:
            use = "clock"

        for port in pin["ports"]:
            if not port["shapes"]:
                raise TableError("pin %s has a port without a shape" % pin["name"])
            if port["place"] is None:
                raise TableError("pin %s has no placed shape, its port lacks PLACED or FIXED" % pin["name"])
            for layer, corners in port["shapes"]:
                box = place_shape(corners, port["place"])
                rows.append({
                    "name": pin["name"],
                    "direction": pin["direction"].lower(),
                    "use": use,
                    "edge": which_edge(box, die),
                    "layer": layer,
                    "box": box,
                })

    # order along each edge, and per net for interior shapes
    groups = {}
    for row in rows:
        key = row["edge"] if row["edge"] != "interior" else ("interior", row["name"])
        groups.setdefault(key, []).append(row)
    for key, members in groups.items():
        if key in ("north", "south"):
            members.sort(key=lambda row: (row["box"][0] + row["box"][2], row["name"]))
        else:
            members.sort(key=lambda row: (row["box"][1] + row["box"][3],
                                          row["box"][0] + row["box"][2], row["name"]))
        for position, row in enumerate(members, 1):
            row["order"] = position

    edge_rank = {"north": 0, "east": 1, "south": 2, "west": 3, "interior": 4}
    rows.sort(key=lambda row: (edge_rank[row["edge"]], row["name"] if row["edge"] == "interior" else "",
                               row["order"]))

    table = []
    for row in rows:
        left, bottom, right, top = row["box"]
        table.append({
            "name": row["name"],
            "direction": row["direction"],
            "use": row["use"],
            "edge": row["edge"],
            "order": str(row["order"]),
            "layer": row["layer"],
            "x_um": microns(Fraction(left + right, 2), units),
            "y_um": microns(Fraction(bottom + top, 2), units),
            "width_um": microns(right - left, units),
            "height_um": microns(top - bottom, units),
        })
    return table


def write_csv(table, path, def_path, sdc_path):
    source = def_path + (" and " + sdc_path if sdc_path else "")
    with open(path, "w", newline="") as stream:
        stream.write("# generated by flow/pin_table.py from %s, do not edit by hand\n" % source)
        stream.write("# one row per pin shape, so a supply pin has one row for every strap of its net\n")
        stream.write("# edge is the side of the die area that the shape touches, or interior for a shape that touches none\n")
        stream.write("# order counts west to east on north and south, south to north on east and west,"
                     " and south to north within the net for interior shapes\n")
        stream.write("# x_um and y_um give the centre of the shape in um from the origin of the die area\n")
        stream.write("# use is clock for a port of create_clock, otherwise the USE of the DEF pin\n")
        writer = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)


def read_csv(path):
    with open(path, newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise TableError("%s does not have the pin table columns %s" % (path, ",".join(COLUMNS)))
    table = list(reader)
    if not table:
        raise TableError("%s has no rows" % path)
    return table


def keyed(table):
    count = {}
    result = {}
    for row in table:
        count[row["name"]] = count.get(row["name"], 0) + 1
        result[(row["name"], count[row["name"]])] = row
    labels = {}
    for name, shape in result:
        labels[(name, shape)] = name if count[name] == 1 else "%s shape %d" % (name, shape)
    return result, labels


def compare(table, other, label, other_label):
    differences = []
    mine, names = keyed(table)
    theirs, other_names = keyed(other)

    for key in theirs:
        if key not in mine:
            differences.append("%s is only in %s" % (other_names[key], other_label))
    for key, row in mine.items():
        if key not in theirs:
            differences.append("%s is only in %s" % (names[key], label))
            continue
        for column in COLUMNS:
            if row[column] != theirs[key][column]:
                differences.append("%s %s: %s in %s, %s in %s" % (
                    names[key], column, row[column], label, theirs[key][column], other_label))

    if not differences and [row["name"] for row in table] != [row["name"] for row in other]:
        differences.append("the rows are in a different sequence")
    return differences


def main():
    parser = argparse.ArgumentParser(
        description="Pin table of a block from its DEF, or comparison of two pin tables.")
    parser.add_argument("source", help="final DEF of the block, or a pin table (.csv) with --compare")
    parser.add_argument("--sdc", help="constraints whose create_clock ports are given use clock")
    parser.add_argument("-o", "--output", help="CSV file to write")
    parser.add_argument("--compare", metavar="OTHER.csv",
                        help="pin table to compare against, exit 1 on any difference")
    arguments = parser.parse_args()

    if not (arguments.output or arguments.compare):
        parser.error("give --output or --compare")

    try:
        if arguments.source.endswith(".csv"):
            if not arguments.compare:
                parser.error("a pin table as source is only read with --compare")
            table = read_csv(arguments.source)
        else:
            table = build_table(arguments.source, arguments.sdc)

        if arguments.output:
            write_csv(table, arguments.output, arguments.source, arguments.sdc)
            print("pin_table: %d rows written to %s" % (len(table), arguments.output))

        if arguments.compare:
            other = read_csv(arguments.compare)
            differences = compare(table, other, arguments.source, arguments.compare)
            for line in differences[:50]:
                print("pin_table: differs: " + line)
            if len(differences) > 50:
                print("pin_table: %d more differences" % (len(differences) - 50))
            if differences:
                print("pin_table: FAIL, %d differences between %s and %s" % (
                    len(differences), arguments.source, arguments.compare))
                return 1
            print("pin_table: PASS, %d rows of %s match %s" % (
                len(table), arguments.source, arguments.compare))
    except (TableError, OSError, ValueError, IndexError) as error:
        print("pin_table: error: %s" % error, file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
