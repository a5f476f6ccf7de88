#!/usr/bin/env python3
"""Latency figures of the bench's latency run: all port and slice pairs present, equal and within the bound."""

import argparse
import re
import sys

LINE = re.compile(r"^latency port (\d+), index slice 0-3 by vertex slice 0-3:((?: -?\d+)*)\s*$")
FIGURE = re.compile(r"^FIGURE (latency_max_cycles|latency_spread_cycles) (-?\d+)\s*$")
NUMBER = re.compile(r"\b(?=\w*\d)[0-9a-fA-FxXzZ]+\b")
PORTS = 4
SLICES = 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--bound", type=int, required=True)
    parser.add_argument("--netlists", default="")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    figures = {}
    printed = {}
    problems = []
    verdict = None
    failures = {}
    with open(args.log) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("latency port"):
                match = LINE.match(line)
                if not match:
                    problems.append(f"unparsed line {line!r}")
                    continue
                port = int(match.group(1))
                values = [int(value) for value in match.group(2).split()]
                if port in figures:
                    problems.append(f"port {port} printed twice")
                if port >= PORTS or len(values) != SLICES * SLICES:
                    problems.append(f"port {port} has {len(values)} figures, {SLICES * SLICES} expected")
                    continue
                figures[port] = values
            elif line.startswith("FIGURE latency"):
                match = FIGURE.match(line)
                if not match:
                    problems.append(f"unparsed line {line!r}")
                    continue
                printed[match.group(1)] = int(match.group(2))
            elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdict = line
            elif "CHECK FAILED" in line:
                message = NUMBER.sub("#", line.split("CHECK FAILED", 1)[1].strip())
                failures[message] = failures.get(message, 0) + 1

    for port in range(PORTS):
        if port not in figures:
            problems.append(f"port {port} not printed")
    values = [value for port in sorted(figures) for value in figures[port]]
    if values:
        highest, lowest = max(values), min(values)
        if highest != lowest:
            problems.append(f"figures differ, {lowest} to {highest} cycles")
        if highest > args.bound:
            problems.append(f"{highest} cycles is above the bound of {args.bound}")
        for name, value in (("latency_max_cycles", highest), ("latency_spread_cycles", highest - lowest)):
            if name not in printed:
                problems.append(f"FIGURE {name} not printed")
            elif printed[name] != value:
                problems.append(f"FIGURE {name} {printed[name]} disagrees with the table ({value})")

    lines = [f"Latency in core cycles from the accepting edge to beat 0 valid ({args.netlists or args.log})", ""]
    lines.append(f"{'port':<6}{'index slice':<13}" + "".join(f"{'vertex ' + str(v):>10}" for v in range(SLICES)))
    for port in sorted(figures):
        for index in range(SLICES):
            row = figures[port][index * SLICES:(index + 1) * SLICES]
            lines.append(f"{port:<6}{index:<13}" + "".join(f"{value:>10}" for value in row))
    lines.append("")
    if values:
        lines.append(f"{len(values)} figures, lowest {min(values)}, highest {max(values)}, bound {args.bound}")
    lines.append(f"bench: {verdict or 'no verdict line'}")
    lines += [f"bench: {count} x CHECK FAILED {message}" for message, count in sorted(failures.items())]
    lines.append("result: " + ("PASS" if not problems else "FAIL, " + "; ".join(problems)))
    with open(args.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
