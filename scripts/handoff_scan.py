"""Scan description of olearia_hbe with its partitions, traced through both routed databases."""

import argparse
import re
import sys

import odb

TEST_PORTS = {"test_clk", "test_mode", "scan_en"}
CHAIN_LINE = re.compile(r"chain (\d+): (\d+) flops on (\w+), from scan_in\[(\d+)\] \((\S+)\) "
                        r"to scan_out\[(\d+)\] \((\S+)\)")


class ScanError(RuntimeError):
    pass


def master_name(inst):
    return inst.getMaster().getName()


def is_buffer(inst):
    return re.match(r"(BUF|HB\d|INV|CKINV)", master_name(inst)) is not None


def is_inverter(inst):
    return re.match(r"(INV|CKINV)", master_name(inst)) is not None


def is_storage(inst):
    return inst.getMaster().isBlock() or re.match(r"(DFF|SDF|DLL|DHL|ASYNC)", master_name(inst)) is not None


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise ScanError(f"{inst.getName()}/{pin} drives no net")
    return iterm.getNet()


class Level:
    """Chains and clock roots of one routed database."""

    def __init__(self, path):
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, path)
        self.block = self.database.getChip().getBlock()
        self.roots = {}

    def port_net(self, name):
        port = self.block.findBTerm(name)
        if port is None or port.getNet() is None:
            raise ScanError(f"{self.block.getName()}: no port {name}")
        return port.getNet()

    def next_stage(self, net, label):
        """The one scan stage that a net reaches through buffers and inverters.

        Returns (kind, object, inversions) where kind is flop, latch, port or partition.
        """
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            for port in current.getBTerms():
                if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out["):
                    found.append(("port", port, inversions))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                name = master_name(inst)
                if inst.getMaster().isBlock():
                    if pin.startswith("scan_in["):
                        found.append(("partition", iterm, inversions))
                elif name.startswith("SDF") and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif name.startswith("DLL") and pin == "D":
                    found.append(("latch", inst, inversions))
                elif is_buffer(inst):
                    pending.append((output_net(inst, "Y"), inversions + is_inverter(inst)))
        if len(found) != 1:
            names = [item[1].getName() if item[0] != "partition" else
                     f"{item[1].getInst().getName()}/{item[1].getMTerm().getName()}" for item in found]
            raise ScanError(f"{label}: net {net.getName()} reaches {len(found)} scan stages {names}")
        return found[0]

    def clock_roots(self, net):
        """Input ports whose edges reach this clock net, through any gate but a register."""
        key = net.getId()
        if key in self.roots:
            return self.roots[key]
        self.roots[key] = frozenset()
        roots = set()
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                roots.add(port.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_storage(inst):
                continue
            pins = ["CLK"] if master_name(inst).startswith("ICG") else None
            for source in inst.getITerms():
                if not source.isInputSignal() or source.getNet() is None:
                    continue
                if pins is None or source.getMTerm().getName() in pins:
                    roots |= self.clock_roots(source.getNet())
        self.roots[key] = frozenset(roots)
        return self.roots[key]

    def flop_clock(self, inst):
        roots = self.clock_roots(inst.findITerm("CLK").getNet())
        if "test_clk" not in roots:
            raise ScanError(f"{inst.getName()}: test_clk does not reach its clock pin")
        functional = sorted(roots - TEST_PORTS)
        if len(functional) != 1:
            raise ScanError(f"{inst.getName()}: clock pin reached from {sorted(roots)}")
        return functional[0]

    def trace(self, index, partitions=None):
        """Stages of the chain from scan_in[index]: (cells, clocks, latches, inversions, out index, levels)."""
        label = f"{self.block.getName()} chain {index}"
        net = self.port_net(f"scan_in[{index}]")
        cells, clocks, latches, inversions, levels = [], [], 0, 0, []
        while True:
            kind, item, steps = self.next_stage(net, label)
            inversions += steps
            if kind == "port":
                out = int(re.search(r"\[(\d+)\]", item.getName()).group(1))
                return cells, clocks, latches, inversions, out, levels
            if kind == "partition":
                if partitions is None:
                    raise ScanError(f"{label}: reaches a partition inside a partition")
                inst = item.getInst()
                entry = int(re.search(r"\[(\d+)\]", item.getMTerm().getName()).group(1))
                chain = partitions[entry]
                prefix = inst.getName() + "/"
                levels.append(inst.getName())
                cells += [prefix + name for name in chain["cells"]]
                roots = {clock: self.partition_clock(inst, clock) for clock in set(chain["clocks"])}
                clocks += [roots[clock] for clock in chain["clocks"]]
                latches += chain["latches"]
                inversions += chain["inversions"]
                net = output_net(inst, f"scan_out[{chain['out']}]")
                continue
            if kind == "latch":
                latches += 1
                net = output_net(item, "Q")
                continue
            cells.append(item.getName())
            if self.block.getName() not in levels:
                levels.append(self.block.getName())
            clocks.append(self.flop_clock(item))
            inversions += 1
            net = output_net(item, "QN")

    def partition_clock(self, inst, clock):
        roots = self.clock_roots(inst.findITerm(clock).getNet()) - TEST_PORTS
        if len(roots) != 1:
            raise ScanError(f"{inst.getName()}/{clock} reached from {sorted(roots)}")
        return next(iter(roots))


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line.strip())
            if not match:
                raise ScanError(f"{path}: line not understood: {line.strip()}")
            index, length, clock, scan_in, first, scan_out, last = match.groups()
            chains[int(index)] = dict(length=int(length), clock=clock, scan_in=int(scan_in), scan_out=int(scan_out),
                                      first=first, last=last)
    return chains


def check_against_list(level_name, traced, listed, errors):
    if sorted(traced) != sorted(listed):
        errors.append(f"{level_name}: chains {sorted(traced)} traced, {sorted(listed)} in the chain list")
        return
    for index, chain in traced.items():
        entry = listed[index]
        seen = [len(chain["cells"]), chain["clocks"][0], chain["out"], chain["cells"][0], chain["cells"][-1]]
        expected = [entry["length"], entry["clock"], entry["scan_out"], entry["first"], entry["last"]]
        for label, traced_value, listed_value in zip(["length", "clock", "scan_out", "first flop", "last flop"],
                                                     seen, expected):
            if traced_value != listed_value:
                errors.append(f"{level_name} chain {index}: {label} {traced_value} traced, {listed_value} in the list")


def describe(level, index, partitions=None):
    cells, clocks, latches, inversions, out, levels = level.trace(index, partitions)
    if not cells:
        raise ScanError(f"{level.block.getName()} chain {index} holds no flop")
    return dict(cells=cells, clocks=clocks, latches=latches, inversions=inversions, out=out, levels=levels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--chan-db", required=True)
    parser.add_argument("--chan-chains", required=True, help="chain list written by the partition's stitch")
    parser.add_argument("--top-chains", help="chain list of the top's stitch, where one is written")
    parser.add_argument("--out", required=True)
    parser.add_argument("--order", required=True)
    args = parser.parse_args()

    errors = []
    try:
        # Partition chains
        chan = Level(args.chan_db)
        chan_count = sum(1 for port in chan.block.getBTerms() if port.getName().startswith("scan_in["))
        partition_chains = {index: describe(chan, index) for index in range(chan_count)}
        earlier = len(errors)
        check_against_list("hbe_chan", partition_chains, read_chain_list(args.chan_chains), errors)
        agreement = "agree with" if len(errors) == earlier else "differ from"
        print(f"handoff scan: {chan_count} partition chains traced, and they {agreement} {args.chan_chains}")

        # Top chains, through the partitions
        top = Level(args.top_db)
        top_count = sum(1 for port in top.block.getBTerms() if port.getName().startswith("scan_in["))
        chains = {index: describe(top, index, partition_chains) for index in range(top_count)}
        if args.top_chains:
            earlier = len(errors)
            check_against_list("olearia_hbe", chains, read_chain_list(args.top_chains), errors)
            agreement = "agree with" if len(errors) == earlier else "differ from"
            print(f"handoff scan: {top_count} top chains traced, and they {agreement} {args.top_chains}")
        else:
            print("handoff scan: no chain list of the top's stitch, so its chains are compared with nothing")
    except ScanError as error:
        print(f"handoff scan: FAIL {error}")
        return 1

    # A chain that changes clock tree without a lockup latch would shift wrongly.
    rows = []
    for index, chain in sorted(chains.items()):
        domains = sorted(set(chain["clocks"]), key=chain["clocks"].index)
        changes = sum(1 for a, b in zip(chain["clocks"], chain["clocks"][1:]) if a != b)
        if changes > chain["latches"]:
            errors.append(f"chain {index}: {changes} clock changes and {chain['latches']} lockup latches")
        if chain["out"] != index:
            errors.append(f"chain {index}: scan_in[{index}] ends at scan_out[{chain['out']}]")
        rows.append([str(index), f"scan_in[{index}]", f"scan_out[{chain['out']}]", "+".join(chain["levels"]),
                     "+".join(domains),
                     str(len(chain["cells"])), str(chain["latches"]),
                     "inverted" if chain["inversions"] % 2 else "true", chain["cells"][0], chain["cells"][-1]])

    header = ["chain", "scan_in", "scan_out", "level", "functional_clock", "length", "lockup_latches",
              "scan_out_polarity", "first_flop", "last_flop"]
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header) - 1)]
    with open(args.out, "w") as handle:
        handle.write("# olearia_hbe scan chains, traced through the routed databases by scripts/handoff_scan.py\n")
        handle.write("# Shift: test_mode = 1, scan_en = 1, every chain clocked from test_clk. In func both are 0.\n")
        handle.write("# Polarity is that of scan_out against the bit shifted in at scan_in.\n")
        for row in [header] + rows:
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1] + "\n")
    with open(args.order, "w") as handle:
        handle.write("# olearia_hbe scan order from scan_in to scan_out: chain, position, flop\n")
        for index, chain in sorted(chains.items()):
            for position, cell in enumerate(chain["cells"]):
                handle.write(f"{index} {position} {cell}\n")

    total = sum(len(chain["cells"]) for chain in chains.values())
    print(f"handoff scan: {len(chains)} chains, {total} flops, "
          f"{sum(chain['latches'] for chain in chains.values())} lockup latches, written to {args.out}")
    for error in errors:
        print(f"handoff scan: FAIL {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
