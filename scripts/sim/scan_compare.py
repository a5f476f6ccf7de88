#!/usr/bin/env python3
"""Checks a shift log of scan_tb against the chain lengths and parities of scan_chains.py."""

import argparse
import json
import re
import sys

ROW = re.compile(r"^ROW (\d+) ([01xzXZ]+) ([01xzXZ]+)$")
WINDOW = 128


def measured_delay(outputs, inputs):
    """Delay and parity at which the last WINDOW outputs appear in the inputs, if anywhere."""
    if len(outputs) < WINDOW:
        return None
    tail = "".join(outputs[-WINDOW:])
    stream = "".join(inputs)
    for parity in (0, 1):
        pattern = tail if parity == 0 else tail.translate(str.maketrans("01", "10"))
        start = stream.rfind(pattern)
        if start >= 0:
            return len(outputs) - WINDOW - start, parity
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    with open(args.chains) as stream:
        chains = json.load(stream)["chains"]
    rows = []
    finished = False
    with open(args.log) as stream:
        for line in stream:
            line = line.strip()
            match = ROW.match(line)
            if match:
                if int(match.group(1)) != len(rows):
                    sys.exit(f"scan_compare: row {match.group(1)} out of order")
                rows.append((match.group(2)[::-1], match.group(3)[::-1]))
            elif line.startswith("SHIFT DONE"):
                finished = True
    if not finished or not rows:
        sys.exit(f"scan_compare: {args.log} has no complete shift")

    count = len(rows[0][0])
    if count != len(chains) or count != len(rows[0][1]):
        sys.exit(f"scan_compare: the log has {count} chains, the netlist {len(chains)}")
    failed = False
    print(f"{'level':<10} {'chain':>5} {'length':>7} {'parity':>6} {'compared':>8} {'errors':>6}  result")
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        parity = chain["parity"]
        outputs = [row[0][index] for row in rows]
        inputs = [row[1][index] for row in rows]
        compared = len(rows) - length
        if compared <= length:
            print(f"{args.level:<10} {index:>5} {length:>7} {parity:>6} {max(compared, 0):>8} {'':>6}  FAIL, pattern not longer than the chain")
            failed = True
            continue
        errors = 0
        first = None
        for row in range(length, len(rows)):
            expected = str(int(inputs[row - length]) ^ parity) if inputs[row - length] in "01" else "?"
            if outputs[row] != expected:
                errors += 1
                if first is None:
                    first = row
        result = "PASS"
        if errors:
            failed = True
            found = measured_delay(outputs, inputs)
            seen = f"output follows input after {found[0]} cycles, parity {found[1]}" if found else "output follows no delay of the input"
            result = f"FAIL from row {first}, {seen}"
        print(f"{args.level:<10} {index:>5} {length:>7} {parity:>6} {compared:>8} {errors:>6}  {result}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
