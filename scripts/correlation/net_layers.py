# Per-layer routed length, via count and guide length of every signal and clock net in a database

import csv
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
metals = [f"M{index}" for index in range(1, 10)]
vias = [f"V{index}" for index in range(1, 9)]

# Guides are one gcell wide, and the router joins gcell centres, so a guide's length is its long
# side less its short side, and a single-gcell guide holds only vias.
def guide_lengths(net):
    lengths = dict.fromkeys(metals, 0.0)
    for guide in net.getGuides():
        box = guide.getBox()
        long_side = max(box.dx(), box.dy())
        short_side = min(box.dx(), box.dy())
        name = guide.getLayer().getName()
        if name in lengths:
            lengths[name] += (long_side - short_side) / dbu
    return lengths

def wire_lengths(net):
    lengths = dict.fromkeys(metals, 0.0)
    counts = dict.fromkeys(vias, 0)
    wire = net.getWire()
    if wire is None:
        return lengths, counts
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bottom = via.getBottomLayer().getName()
                if bottom in metals[:-1]:
                    counts[f"V{bottom[1:]}"] += 1
                continue
            name = shape.getTechLayer().getName()
            if name in lengths:
                long_side = max(shape.getDX(), shape.getDY())
                short_side = min(shape.getDX(), shape.getDY())
                lengths[name] += (long_side - short_side) / dbu
    return lengths, counts

with open(sys.argv[2], "w", newline="") as output:
    writer = csv.writer(output, delimiter="\t")
    writer.writerow(["net", "type"] + [f"route_{name}" for name in metals] + vias
                    + [f"guide_{name}" for name in metals])
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        routed, counts = wire_lengths(net)
        guides = guide_lengths(net)
        writer.writerow([net.getName().replace("\\", ""), net.getSigType()]
                        + [f"{routed[name]:.3f}" for name in metals]
                        + [counts[name] for name in vias]
                        + [f"{guides[name]:.3f}" for name in metals])
