"""Read-back of the hand-off GDS in KLayout against the outline that the hand-off LEF states."""

import argparse
import os
import re
import sys

import klayout.db as kdb


def lef_outline(path, design):
    """Die size and outline rectangles (um) of one macro: its OVERLAP shapes, or the SIZE box."""
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no macro {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: macro {design} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    overlap = re.search(r"LAYER OVERLAP ;\s*\n((?:\s*RECT[^;]*;\s*\n)+)", body)
    if not overlap:
        return width, height, [(0.0, 0.0, width, height)]
    rects = [tuple(float(v) for v in m.split()) for m in re.findall(r"RECT\s+([-\d. ]+?)\s*;", overlap.group(1))]
    return width, height, rects


def kit_layers(path):
    """(layer, datatype) to name, from the kit's KLayout layer properties."""
    text = open(path).read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split("/")[-1].split()[1:]) or name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--partition", default="hbe_chan", help="cell that must be merged in with content")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/KLayout/asap7.lyp"))
    args = parser.parse_args()
    tag = f"handoff gds {args.design}"
    failures = []

    width, height, outline = lef_outline(args.lef, args.design)
    names = kit_layers(args.layers)
    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    print(f"{tag}: {args.gds} read, database unit {dbu} um, {layout.cells()} cells")

    # Top cell and bounding box
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        failures.append(f"top cells {tops}, expected [{args.design}]")
        top = layout.cell(args.design)
        if top is None:
            for failure in failures:
                print(f"{tag}: FAIL {failure}")
            return 1
    else:
        top = layout.top_cell()
    box = top.dbbox()
    die = kdb.DBox(0, 0, width, height)
    if box != die:
        failures.append(f"bounding box {box} differs from the LEF's die {die}")
    print(f"{tag}: top cell {top.name}, bounding box {box}, LEF die {die}")

    # Merged partition and empty cells
    partition = layout.cell(args.partition)
    if partition is None or partition.is_empty():
        failures.append(f"cell {args.partition} is missing or empty")
    else:
        copies = sum(1 for instance in top.each_inst() if instance.cell.name == args.partition)
        print(f"{tag}: {args.partition} merged in, {copies} placements, bounding box {partition.dbbox()}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f"{tag}: empty cells (no GDS in the kit): {', '.join(empty) if empty else 'none'}")

    # Notch
    # Every shape of the layout, through the hierarchy, that reaches into the die outside the L.
    # A layer in the kit's table fails the check; any other layer is a marker that carries no
    # mask and is listed with what it holds there.
    region_l = kdb.Region()
    for rect in outline:
        region_l.insert(kdb.DBox(*rect).to_itype(dbu))
    outside = kdb.Region(die.to_itype(dbu)) - region_l
    outside.merge()
    print(f"{tag}: outline from the LEF {[tuple(rect) for rect in outline]}, outside area "
          f"{outside.area() * dbu * dbu:.3f} um2")
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = kdb.Region()
        for part in outside.each():
            shapes.insert(kdb.Region(top.begin_shapes_rec_touching(index, part.bbox())))
        inside = shapes & outside
        inside.merge()
        area = inside.area() * dbu * dbu
        if area <= 0:
            continue
        found += 1
        key = (info.layer, info.datatype)
        if key in names:
            failures.append(f"layer {info.layer}/{info.datatype} ({names[key]}) has {area:.3f} um2 outside the L, "
                            f"bounding box {inside.bbox().to_dtype(dbu)}")
        else:
            print(f"{tag}: marker layer {info.layer}/{info.datatype}, not in the kit's table, has {area:.3f} um2 "
                  f"outside the L in {inside.count()} polygons, bounding box {inside.bbox().to_dtype(dbu)}")
    if not found:
        print(f"{tag}: nothing drawn outside the L on any layer")

    for failure in failures:
        print(f"{tag}: FAIL {failure}")
    if failures:
        return 1
    print(f"{tag}: PASS (no layer of the kit's table outside the L)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
