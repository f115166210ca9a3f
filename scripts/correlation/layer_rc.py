# Top-level layer RC fitted to the routed extraction: layer_rc.py LAYERS.tsv NETS.tsv [C_NETS] > layer_rc.tcl

import csv
import sys

import numpy

metals = [f"M{index}" for index in range(2, 8)]
vias = [f"V{index}" for index in range(1, 7)]
shortest = 5.0

extracted = {row["net"]: row for row in csv.DictReader(open(sys.argv[2]), delimiter="\t")}
selected = set(open(sys.argv[3]).read().split()) if len(sys.argv) > 3 else None

# Signal nets of some length, each a row of per-layer lengths (um) and via counts
rows = []
for row in csv.DictReader(open(sys.argv[1]), delimiter="\t"):
    net = extracted.get(row["net"])
    if row["type"] != "SIGNAL" or net is None:
        continue
    wire = [float(row[f"route_{name}"]) for name in metals]
    if sum(wire) < shortest:
        continue
    rows.append((row["net"], wire + [int(row[name]) for name in vias], float(net["total_c"]),
                 float(net["res"])))

def fit(samples, column):
    lengths = numpy.array([sample[1] for sample in samples])
    values = numpy.array([sample[column] for sample in samples])
    solution, *_ = numpy.linalg.lstsq(lengths, values, rcond=None)
    error = numpy.sqrt(numpy.mean((lengths @ solution - values) ** 2))
    return solution, error, len(samples)

# Least squares without an offset. R is fitted to every signal net, C to the listed nets if given,
# because the design's average coupling leaves the bundled write-data nets low. Via capacitance is
# fitted only to keep it out of the wire terms.
per_unit_r, error_r, count_r = fit(rows, 3)
critical = [sample for sample in rows if selected is None or sample[0] in selected]
per_unit_c, error_c, count_c = fit(critical, 2)

print("# Top-level layer RC fitted to OpenRCX on the routed database (kohm/um, fF/um, kohm a via)")
print(f"# R from {count_r} signal nets (rms {error_r:.1f} ohm), C from {count_c} "
      f"{'critical ' if selected else ''}nets (rms {error_c:.2f} fF)")
for index, name in enumerate(metals):
    print(f"set_layer_rc -layer {name} -resistance {per_unit_r[index] / 1e3:.4E} "
          f"-capacitance {per_unit_c[index]:.4E}")
for index, name in enumerate(vias):
    print(f"set_layer_rc -via {name} -resistance {per_unit_r[len(metals) + index] / 1e3:.3E}")
