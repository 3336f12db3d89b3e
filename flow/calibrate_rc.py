import argparse
import re
import sys

import numpy

layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
cuts = ["via_Metal1", "via_Metal2", "via_Metal3", "via_Metal4"]

parser = argparse.ArgumentParser(description="per-layer wire resistance and capacitance fitted to an extraction")
parser.add_argument("lengths", help="routed length per layer and vias per cut of each net")
parser.add_argument("spef", help="extraction of the same routed database")
parser.add_argument("--scale", type=float, default=1.0, help="capacitance factor of the corner")
arguments = parser.parse_args()

figures = {}
for line in open(arguments.lengths):
    name, kind, pins, *pairs = line.split()
    if kind != "SIGNAL":
        continue
    values = dict(zip(pairs[0::2], (float(value) for value in pairs[1::2])))
    figures[name] = values

names = {}
extracted = {}
net = None
section = None
with open(arguments.spef) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            found = re.match(r"\*(\d+) (\S+)", line)
            if found:
                names["*" + found.group(1)] = found.group(2).replace("\\", "")
                continue
            if line.strip():
                section = None
        if line.startswith("*D_NET"):
            _, key, total = line.split()
            net = names.get(key, key)
            extracted[net] = [float(total), 0.0]
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = None
        elif section == "res" and net is not None:
            parts = line.split()
            if len(parts) == 4:
                extracted[net][1] += float(parts[3])

rows = []
capacitance = []
resistance = []
for name, values in figures.items():
    key = name.replace("\\", "")
    if key not in extracted or sum(values.get(layer, 0.0) for layer in layers) < 20.0:
        continue
    rows.append([values.get(layer, 0.0) for layer in layers] + [values.get(cut, 0.0) for cut in cuts])
    capacitance.append(extracted[key][0])
    resistance.append(extracted[key][1])
if len(rows) < 1000:
    sys.exit("calibrate_rc: only %d nets matched between the lengths and the extraction" % len(rows))

matrix = numpy.array(rows)
wire_capacitance, *_ = numpy.linalg.lstsq(matrix[:, :len(layers)], numpy.array(capacitance), rcond=None)
wire_resistance, *_ = numpy.linalg.lstsq(matrix, numpy.array(resistance), rcond=None)
fitted = matrix[:, :len(layers)] @ wire_capacitance
error = numpy.abs(fitted - capacitance) / numpy.maximum(capacitance, 1e-6)

print("%d nets, capacitance fit within %.0f%% on half of them, %.0f%% on nine in ten" %
      (len(rows), 100 * numpy.median(error), 100 * numpy.percentile(error, 90)))
print("layer   pF/um        kohm/um      (capacitance x %.2f)" % arguments.scale)
for index, layer in enumerate(layers):
    print("%-7s %.5e  %.5e" % (layer, arguments.scale * wire_capacitance[index], wire_resistance[index] / 1000.0))
for index, cut in enumerate(cuts):
    print("%-11s %.2f ohm a cut" % (cut, wire_resistance[len(layers) + index]))
lengths = matrix[:, :len(layers)].sum(axis=0)
average = arguments.scale * float(numpy.sum(capacitance)) / float(lengths.sum())
print("all layers %.5e pF/um, length share %s" % (average, " ".join("%s %.2f" % (layer, share) for layer, share in
                                                                      zip(layers, lengths / lengths.sum()))))
