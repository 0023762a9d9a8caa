#!/usr/bin/env python3
"""Trace every scan chain of a netlist from scan_out back to scan_in"""

import argparse
import sys

from netlist import Netlist, read_liberty

SCAN_DATA_PIN = "SCD"
LATCH_DATA_PIN = "D"
CLOCK_PIN = "CLK"
STATE_FUNCTIONS = ("IQ", "IQN")


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, netlist, cells, partitions):
        self.netlist = netlist
        self.cells = cells
        self.partitions = partitions
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    if net in self.drivers:
                        raise ChainError("net %s has two drivers" % net)
                    self.drivers[net] = (name, cell, pin)
        for left, right in netlist.assigns:
            self.drivers[left] = ("assign", "assign", right)
        self.scan_flops = {name for name, (cell, _) in netlist.instances.items()
                           if SCAN_DATA_PIN in cells.get(cell, {})}
        # A flop without a scan input is on no chain and would shorten none,
        # so it is reported here or not at all
        self.plain_flops = {name for name, (cell, _) in netlist.instances.items()
                            if CLOCK_PIN in cells.get(cell, {}) and SCAN_DATA_PIN not in cells[cell]
                            and any(function in STATE_FUNCTIONS for _, function in cells[cell].values())}

    def falling_edge(self, name):
        """Whether a flop's clock pin sees the clock inverted, through
        buffers, inverters and clock gates"""
        net = self.netlist.instances[name][1].get(CLOCK_PIN)
        inverted = False
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                break
            source, cell, pin = driver
            if cell == "assign":
                net = pin
                continue
            if cell in self.partitions:
                break
            source_pins = self.netlist.instances[source][1]
            cell_pins = self.cells.get(cell, {})
            if CLOCK_PIN in cell_pins and cell_pins.get(pin, ("", ""))[0] == "output":
                net = source_pins.get(CLOCK_PIN)
                continue
            inputs = [p for p, (direction, _) in cell_pins.items() if direction == "input"]
            function = cell_pins.get(pin, ("", ""))[1]
            function = function.replace("(", "").replace(")", "").replace(" ", "")
            if len(inputs) != 1 or function not in (inputs[0], "!" + inputs[0]):
                break
            inverted ^= function.startswith("!")
            net = source_pins.get(inputs[0])
        return inverted

    def is_output(self, cell, pin):
        if cell in self.partitions:
            return self.partitions[cell][0].ports.get(pin.split("[")[0]) == "output"
        return self.cells.get(cell, {}).get(pin, ("input",))[0] == "output"

    def trace(self, chain):
        """Walk from scan_out[chain] to scan_in[chain]: flops, latches,
        inversions and the partition segments passed on the way"""
        start = self.netlist.port_bit("scan_in", chain)
        net = self.netlist.port_bit("scan_out", chain)
        flops = []
        latches = 0
        inversions = 0
        segments = []
        seen = set()
        while net != start:
            if net in seen:
                raise ChainError("chain %d loops at net %s" % (chain, net))
            seen.add(net)
            if self.netlist.ports.get(net.split("[")[0]) == "input":
                raise ChainError("chain %d reaches input port %s" % (chain, net))
            if net not in self.drivers:
                raise ChainError("chain %d: net %s has no driver" % (chain, net))
            name, cell, pin = self.drivers[net]
            if cell == "assign":
                net = pin
                continue
            pins = self.netlist.instances[name][1]
            if cell in self.partitions:
                inner = self.partitions[cell][1]
                index = int(pin[pin.index("[") + 1:-1]) if "[" in pin else 0
                if not pin.startswith("scan_out") or index != chain:
                    raise ChainError("chain %d enters %s through %s" % (chain, name, pin))
                segments.append((name, inner[index]["length"]))
                inversions += inner[index]["inversions"]
                net = pins.get("scan_in[%d]" % index)
            elif name in self.scan_flops:
                flops.append(name)
                net = pins.get(SCAN_DATA_PIN)
            elif LATCH_DATA_PIN in pins and "GATE_N" in pins:
                latches += 1
                net = pins.get(LATCH_DATA_PIN)
            else:
                inputs = [p for p, (direction, _) in self.cells.get(cell, {}).items() if direction == "input"]
                function = self.cells.get(cell, {}).get(pin, ("", ""))[1]
                function = function.replace("(", "").replace(")", "").replace(" ", "")
                if len(inputs) != 1 or function not in (inputs[0], "!" + inputs[0]):
                    raise ChainError("chain %d reaches %s (%s) pin %s, which is not on a scan path"
                                     % (chain, name, cell, pin))
                inversions += function.startswith("!")
                net = pins.get(inputs[0])
            if net is None:
                raise ChainError("chain %d: %s has its scan input open" % (chain, name))
        flops.reverse()
        segments.reverse()
        # A flop on the falling edge between two on the rising edge takes
        # its bit half a cycle after the one before it and passes it on at
        # the next rising edge, so it adds no shift cycle.
        falling = [flop for flop in flops if self.falling_edge(flop)]
        for flop in falling:
            index = flops.index(flop)
            if index == 0 or index == len(flops) - 1:
                raise ChainError("chain %d has %s, a flop on the falling edge, at the end of a run of own flops"
                                 % (chain, flop))
        length = len(flops) - len(falling) + sum(length for _, length in segments)
        return {"length": length, "flops": flops, "falling": falling, "latches": latches,
                "inversions": inversions % 2, "segments": segments}

    def trace_all(self, chains):
        result = [self.trace(chain) for chain in range(chains)]
        on_chain = [flop for chain in result for flop in chain["flops"]]
        twice = len(on_chain) - len(set(on_chain))
        left = self.scan_flops - set(on_chain)
        if twice:
            raise ChainError("%d scan flops lie on more than one chain" % twice)
        if left:
            raise ChainError("%d of %d scan flops are on no chain, such as %s"
                             % (len(left), len(self.scan_flops), sorted(left)[0]))
        if self.plain_flops:
            raise ChainError("%d flops have no scan input, such as %s"
                             % (len(self.plain_flops), sorted(self.plain_flops)[0]))
        blocks = sorted(name for name, (cell, _) in self.netlist.instances.items() if cell in self.partitions)
        for chain, entry in enumerate(result):
            passed = sorted(name for name, _ in entry["segments"])
            if passed != blocks:
                raise ChainError("chain %d passes %s, not each of %s once"
                                 % (chain, " ".join(passed) or "no block", " ".join(blocks)))
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a hardened block that the chains pass through")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--plusargs", required=True, help="file of simulator arguments to write")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        partitions = {}
        for path in args.partition:
            block = Netlist(path)
            result = Tracer(block, cells, {}).trace_all(args.chains)
            partitions[block.name] = (block, result)
            for chain, entry in enumerate(result):
                print("%s chain %d: %d flops, %d lockup latches, %s" % (
                    block.name, chain, entry["length"], entry["latches"],
                    "inverting" if entry["inversions"] else "not inverting"))
        netlist = Netlist(args.netlist)
        result = Tracer(netlist, cells, partitions).trace_all(args.chains)
    except (ChainError, ValueError, OSError) as error:
        print("SCAN TRACE FAIL: %s" % error)
        return 1

    with open(args.plusargs, "w") as handle:
        for chain, entry in enumerate(result):
            through = " ".join("%s(%d)" % segment for segment in entry["segments"])
            print("%s chain %d: %d flops (%d own, %d on the falling edge), %d lockup latches, %s%s" % (
                netlist.name, chain, entry["length"], len(entry["flops"]), len(entry["falling"]), entry["latches"],
                "inverting" if entry["inversions"] else "not inverting",
                ", through " + through if through else ""))
            handle.write("+length%d=%d\n+invert%d=%d\n" % (chain, entry["length"], chain, entry["inversions"]))
    print("scan trace: %s, %d chains, %d flops in all" % (
        args.netlist, args.chains, sum(entry["length"] for entry in result)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
