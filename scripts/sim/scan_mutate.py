#!/usr/bin/env python3
"""Writes a copy of a level's netlist with one scan chain broken or shortened, for the self-test."""

import argparse
import re
import sys

import netlist
import scan_chains


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.match(r"^[A-Za-z_]\w*$", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"scan_mutate: instance {name} not found")
    end = text.index(");", start) + 2
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", choices=["broken", "short"], required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    level = scan_chains.Level(modules[args.top], netlist.cell_directions(args.cells), {})
    _, _, flops = level.trace(args.chain)
    if len(flops) < 3:
        sys.exit("scan_mutate: chain too short to mutate")
    # flops run from scan_out back to scan_in
    victim = flops[len(flops) // 2]
    follower = flops[len(flops) // 2 - 1]
    pins = {name: pins for _, name, pins in level.module.instances}

    with open(args.netlist) as stream:
        text = stream.read()
    if args.mode == "broken":
        # The flop loses its scan enable and captures its functional input.
        start, end = instance_span(text, victim)
        block = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end])
        text = text[:start] + block + text[end:]
        print(f"scan_mutate: {victim} on chain {args.chain} has its SE tied low")
    else:
        # The follower takes the victim's scan input, so the victim drops out of the chain.
        source = pins[victim]["SI"][0]
        start, end = instance_span(text, follower)
        written = "\\" + source + " " if not re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", source) else source
        block = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({written})", text[start:end])
        text = text[:start] + block + text[end:]
        print(f"scan_mutate: {victim} bypassed on chain {args.chain}, {follower} now shifts from {source}")
    with open(args.out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
