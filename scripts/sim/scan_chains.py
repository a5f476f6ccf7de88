#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: length, inversion parity and flop accounting."""

import argparse
import json
import sys

import netlist

SCAN_FLOP = "SDFH"


class Level:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.driver = {}
        self.flops = set()
        self.unscanned = 0
        for cell, name, pins in module.instances:
            if cell.startswith(SCAN_FLOP):
                self.flops.add(name)
            elif cell.startswith("DFF"):
                self.unscanned += 1
            if cell == "assign":
                cell_outputs = {"Y"}
            elif cell in blocks:
                cell_outputs = {port for port, direction in blocks[cell].module.directions.items() if direction == "output"}
            else:
                cell_outputs = outputs.get(cell, set())
            for pin, bits in pins.items():
                if pin in cell_outputs:
                    for position, bit in enumerate(bits):
                        self.driver[bit] = (cell, name, pin, position, len(bits), pins)

    def from_port(self, net, port):
        """Whether net is the port itself or a buffered copy of it."""
        # The test_mode tree crosses the whole L, with more than eight
        # repeaters in series on its way to the chain output gates.
        for _ in range(64):
            if net == port:
                return True
            if net not in self.driver:
                return False
            cell, _, _, _, _, pins = self.driver[net]
            if not (cell == "assign" or cell.startswith("BUF")):
                return False
            net = pins["A"][0]
        return False

    def trace(self, index):
        """Length, parity and flop names of chain index, from scan_out back to scan_in."""
        net = f"scan_out[{index}]"
        length = 0
        parity = 0
        flops = []
        seen = set()
        while net != f"scan_in[{index}]":
            if net in seen:
                raise ValueError(f"chain {index} loops at net {net}")
            seen.add(net)
            if net.startswith("scan_in["):
                raise ValueError(f"chain {index} starts at {net}")
            if net not in self.driver:
                raise ValueError(f"chain {index} is broken: net {net} has no driver")
            cell, name, pin, position, width, pins = self.driver[net]
            if cell == "assign" or cell.startswith("BUF"):
                net = pins["A"][0]
            elif cell.startswith("INV"):
                parity ^= 1
                net = pins["A"][0]
            # chain output gate, an AND2 with test_mode
            elif cell.startswith("AND2") and self.from_port(pins["B"][0], "test_mode"):
                net = pins["A"][0]
            elif cell.startswith("AND2") and self.from_port(pins["A"][0], "test_mode"):
                net = pins["B"][0]
            elif cell.startswith(SCAN_FLOP) and pin == "QN":
                length += 1
                parity ^= 1
                flops.append(name)
                net = pins["SI"][0]
            elif cell in self.blocks and pin == "scan_out":
                inner = width - 1 - position
                block_length, block_parity, _ = self.blocks[cell].trace(inner)
                length += block_length
                parity ^= block_parity
                net = pins["scan_in"][width - 1 - inner]
            else:
                raise ValueError(f"chain {index} is broken: net {net} comes from {cell} {name} pin {pin}")
        return length, parity, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell models, for pin directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened block")
    parser.add_argument("--json", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    outputs = netlist.cell_directions(args.cells)
    blocks = {}
    for spec in args.block:
        name, path = spec.split("=", 1)
        modules = netlist.read(path)
        if name not in modules:
            sys.exit(f"scan_chains: {path} has no module {name}")
        blocks[name] = Level(modules[name], outputs, {})
    modules = netlist.read(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan_chains: {args.netlist} has no module {args.top}")
    level = Level(modules[args.top], outputs, blocks)

    ports = level.module.bits("scan_out")
    chains = []
    stitched = {}
    failed = False
    for index in range(len(ports)):
        try:
            length, parity, flops = level.trace(index)
        except ValueError as error:
            print(f"chain {index}: {error}")
            failed = True
            continue
        for flop in flops:
            if flop in stitched:
                print(f"chain {index}: flop {flop} is also on chain {stitched[flop]}")
                failed = True
            stitched[flop] = index
        chains.append({"index": index, "length": length, "parity": parity, "own_flops": len(flops)})
        print(f"chain {index}: {length} flops, parity {parity}, {len(flops)} of them in {args.top}")

    orphans = sorted(level.flops - set(stitched))
    print(f"{args.top}: {len(level.flops)} scan flops, {len(stitched)} on chains, {level.unscanned} unscanned flops")
    if orphans:
        print(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
        failed = True
    with open(args.json, "w") as stream:
        json.dump({"top": args.top, "chains": chains, "scan_flops": len(level.flops),
                   "unscanned": level.unscanned, "orphans": len(orphans), "failed": failed}, stream, indent=1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
