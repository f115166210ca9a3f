"""Floorplan and scan checks of a placed hbe_chan database and of the flow's settings."""

import argparse
import os
import re
import sys

import odb

TARGETS = {
    "CHAN_CORE_ROWS": "290",
    "CHAN_MAX_LAYER": "M5",
    "CHAN_FIFO_ORIENT": "MY",
    "CHAN_SCAN_CHAINS": "4",
}
# Starting utilization and outline of the specification: 54%, and at most 6,474 um2 of die.
STARTING_UTILIZATION = 54.0
DIE_AREA_MAX_UM2 = 6474.0
LAYERS = ["M1", "M2", "M3", "M4", "M5"]
CHAIN_CLOCKS = ["core_clk", "core_clk", "core_clk", "rx_clk"]
WEST_PORTS = re.compile(r"^(rx_data\[\d+\]|rx_valid|rx_clk|rx_rst_n)$")
SYNC_FIRST_STAGE = re.compile(r"_sync/meta")
CLOCK_INPUTS = (("ICG", "CLK"), ("AO22", "A1"), ("BUF", "A"), ("INV", "A"), ("HB", "A"))

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def iterm(inst, name):
    for term in inst.getITerms():
        if term.getMTerm().getName() == name:
            return term
    return None


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_root(inst):
    net = iterm(inst, "CLK").getNet()
    for _ in range(32):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            break
        cell = source.getInst()
        master = cell.getMaster().getName()
        pin = next((pin for prefix, pin in CLOCK_INPUTS if master.startswith(prefix)), None)
        if pin is None:
            break
        net = iterm(cell, pin).getNet()
    return None


def check_settings(settings):
    for name, target in TARGETS.items():
        check(settings.get(name) == target, f"setting {name} = {settings.get(name)} (target {target})")
    check(settings.get("CHAN_MIN_LAYER") in LAYERS, f"setting CHAN_MIN_LAYER = {settings.get('CHAN_MIN_LAYER')} within M1 to M5")


def check_floorplan(block, settings):
    core = block.getCoreArea()
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += size
        elif master.getType() != "CORE_WELLTAP":
            cells += size
    utilization = 100.0 * (cells + macros) / area(core)
    target = STARTING_UTILIZATION
    check(target - 1.0 <= utilization <= target + 0.5,
          f"floorplan utilization {utilization:.1f}% (target {target:.0f}%)")
    die = block.getDieArea()
    die_area = microns(block, die.dx()) * microns(block, die.dy())
    check(die_area <= DIE_AREA_MAX_UM2, f"die area {die_area:.0f} um2 (at most {DIE_AREA_MAX_UM2:.0f})")
    check(core.dx() == core.dy(), f"square core {microns(block, core.dx()):.2f} by {microns(block, core.dy()):.2f} um")


def check_pins(block):
    die = block.getDieArea()
    misplaced = []
    rx_bits = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        layers = {box.getTechLayer().getName() for box in boxes}
        if bterm.getSigType() in ("POWER", "GROUND"):
            check(layers == {"M5"}, f"supply pin {name} on {sorted(layers)}")
            continue
        west = WEST_PORTS.match(name) is not None
        on_edge = boxes and all((box.xMin() == die.xMin()) if west else (box.xMax() == die.xMax()) for box in boxes)
        if not on_edge or not layers <= set(LAYERS):
            misplaced.append(name)
        bit = re.match(r"rx_data\[(\d+)\]$", name)
        if bit and boxes:
            rx_bits.append((int(bit.group(1)), boxes[0].yMin()))
    check(not misplaced, f"receive pins on the west edge, core-side pins on the east, M1 to M5 ({len(misplaced)} misplaced)")
    heights = [y for _, y in sorted(rx_bits)]
    check(len(heights) == 64 and heights == sorted(heights), "rx_data pins in bit order from south to north")


def check_macro(block, settings, legal):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 1, f"{len(macros)} macro in the partition")
    if len(macros) != 1:
        return
    fifo = macros[0]
    box = fifo.getBBox()
    check(fifo.getOrient() == TARGETS["CHAN_FIFO_ORIENT"], f"FIFO orientation {fifo.getOrient()}")
    check(fifo.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"), f"FIFO is fixed ({fifo.getPlacementStatus()})")
    check(box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin()
          and box.yMax() <= core.yMax(), "FIFO inside the core")
    check(box.xMin() % 54 == 0 and box.yMin() % 48 == 0, "FIFO origin on the site grid and M4 tracks")

    expected = core.xMin() + (float(settings["CHAN_CAPTURE_WIDTH"]) + float(settings["CHAN_FIFO_HALO"])) * dbu
    check(abs(box.xMin() - expected) <= 0.054 * dbu,
          f"FIFO {microns(block, box.xMin() - core.xMin()):.2f} um from the west core edge, east of the capture column")

    signal_x = [term.getBBox().xMax() for term in fifo.getITerms() if term.getMTerm().getSigType() == "SIGNAL"]
    check(signal_x and min(signal_x) >= box.xMax() - 0.1 * dbu, "FIFO pins on its east edge")

    halo = float(settings["CHAN_FIFO_HALO"]) * dbu
    keep_out = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)

    def overlaps(other):
        return (other.xMax() > keep_out[0] and other.xMin() < keep_out[2]
                and other.yMax() > keep_out[1] and other.yMin() < keep_out[3])

    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox())]
    check(not rows, f"rows cut by the {settings['CHAN_FIFO_HALO']} um keep-out of the FIFO ({len(rows)} inside)")
    covered = any(blockage.getBBox().xMin() <= keep_out[0] and blockage.getBBox().yMin() <= keep_out[1]
                  and blockage.getBBox().xMax() >= keep_out[2] and blockage.getBBox().yMax() >= keep_out[3]
                  for blockage in block.getBlockages())
    check(covered, "placement blockage over the keep-out")
    if legal:
        inside = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and overlaps(inst.getBBox())]
        check(not inside, f"no legal cell within the keep-out ({len(inside)} found)")


def check_capture(block, settings):
    core = block.getCoreArea()
    column = core.xMin() + float(settings["CHAN_CAPTURE_WIDTH"]) * block.getDbUnitsPerMicron()
    flops = []
    for bterm in block.getBTerms():
        if re.match(r"^(rx_data\[\d+\]|rx_valid)$", bterm.getName()):
            for term in bterm.getNet().getITerms():
                cell = term.getInst()
                candidates = [cell] if cell.getMaster().isSequential() else [
                    load.getInst() for out in cell.getITerms() if out.isOutputSignal() and out.getNet()
                    for load in out.getNet().getITerms() if load.getInst().getMaster().isSequential()]
                flops.extend(candidates[:1])
    outside = [flop.getName() for flop in flops if flop.getBBox().xMax() > column or flop.getPlacementStatus() != "FIRM"]
    check(len(flops) == 65 and not outside, f"{len(flops)} capture flops fixed in the west column ({len(outside)} elsewhere)")


def check_supplies(block):
    loose = [f"{inst.getName()}/{term.getMTerm().getName()}" for inst in block.getInsts() for term in inst.getITerms()
             if term.getSigType() in ("POWER", "GROUND")
             and (term.getNet() is None or term.getNet().getSigType() != term.getSigType())]
    check(not loose, f"every supply pin on VDD or VSS ({len(loose)} loose{': ' + loose[0] if loose else ''})")


def check_layers(block):
    high = [wire.getNet().getName() for net in block.getNets() for wire in net.getSWires()
            for shape in wire.getWires() if shape.getTechLayer() and shape.getTechLayer().getName() not in LAYERS]
    check(not high, "no supply wire above M5")


def forward(net):
    """SI pins and ports that a net reaches, through the buffers that repair put on it."""
    scan_inputs, ports, pending = [], [], [net]
    while pending:
        current = pending.pop()
        ports.extend(bterm.getName() for bterm in current.getBTerms())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            cell = term.getInst()
            if term.getMTerm().getName() == "SI":
                scan_inputs.append(cell)
            elif cell.getMaster().getName().startswith(("BUF", "HB")):
                pending.append(iterm(cell, "Y").getNet())
    return scan_inputs, ports


def check_chains(block):
    scan_enable = block.findBTerm("scan_en").getNet()
    on_chain = set()
    count = 0
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        chain = []
        while True:
            loads, ports = forward(net)
            if len(loads) != 1 or loads[0].getName() in on_chain:
                break
            chain.append(loads[0])
            on_chain.add(loads[0].getName())
            net = iterm(loads[0], "QN").getNet()
        closed = not loads and f"scan_out[{index}]" in ports
        roots = {clock_root(flop) for flop in chain}
        enables = all(iterm(flop, "SE").getNet() == scan_enable for flop in chain)
        last = chain[-1].getName() if chain else ""
        check(chain and closed, f"chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}]")
        check(roots == {clock}, f"chain {index} clocked by {sorted(str(root) for root in roots)} (target {clock})")
        check(enables, f"chain {index} shifts on scan_en")
        check(not SYNC_FIRST_STAGE.search(last), f"chain {index} does not end on a synchronizer's first stage")
        count += 1 if chain and closed else 0
    check(count == int(TARGETS["CHAN_SCAN_CHAINS"]), f"{count} chains stitched")

    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    check(scan_flops == on_chain, f"every scan flop is on a chain ({len(scan_flops - on_chain)} left over)")
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(("SDFH", "DFFASRHQN", "ICG"))
             and not inst.getMaster().isBlock()]
    check(not plain, f"no functional flop left without scan ({len(plain)} found)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--legal", action="store_true", help="the database is legalized")
    arguments = parser.parse_args()

    settings = {name: value for name, value in os.environ.items() if name.startswith("CHAN_")}
    for item in arguments.set:
        name, _, value = item.partition("=")
        settings[name] = value
    missing = [name for name in list(TARGETS) + ["CHAN_MIN_LAYER", "CHAN_FIFO_HALO", "CHAN_CAPTURE_WIDTH"]
               if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: settings missing: {' '.join(missing)}")

    check_settings(settings)
    check_floorplan(load(arguments.floorplan), settings)
    block = load(arguments.db)
    check_pins(block)
    check_macro(block, settings, arguments.legal)
    check_capture(block, settings)
    check_supplies(block)
    check_layers(block)
    check_chains(block)

    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failed")
    print("check_floorplan: all passed")


main()
