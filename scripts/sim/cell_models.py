#!/usr/bin/env python3
"""Zero-delay Verilog models of the ASAP7 standard cells, built from the kit's Liberty."""

import argparse
import glob
import gzip
import os
import re
import sys

LIBERTY_GLOB = "lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths, wanted):
    """Pins, directions, functions and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            stack = []
            cell = None
            for line in stream:
                text = re.sub(r'"[^"]*"', '""', line)
                match = GROUP.match(line)
                if match:
                    kind, args = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        name = args
                        cell = {"name": name, "pins": {}, "state": None} if name in wanted else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        cell["pins"][args] = {}
                        cell["current"] = cell["pins"][args]
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        cell["state"] = {"kind": kind, "vars": [v.strip() for v in args.split(",")]}
                        cell["current"] = cell["state"]
                    elif cell is not None and kind == "statetable" and len(stack) == 3:
                        cell["state"] = {"kind": "statetable", "vars": [args]}
                        cell["current"] = None
                    elif cell is not None and len(stack) == 3:
                        cell["current"] = None
                    opened = text.count("{") - 1
                else:
                    opened = text.count("{")
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell is not None and len(stack) == 3 and cell.get("current") is not None:
                        cell["current"][attribute.group(1)] = attribute.group(2).strip()
                    if attribute and cell is not None and len(stack) == 2:
                        cell[attribute.group(1)] = attribute.group(2).strip()
                for _ in range(opened):
                    stack.append("?")
                for _ in range(text.count("}")):
                    if stack:
                        stack.pop()
                if cell is not None and not stack[1:]:
                    cell.pop("current", None)
                    cell = None
    return cells


class Expression:
    """Liberty boolean function to a Verilog expression."""

    TOKEN = re.compile(r"\s*(\w+|[!'*&+|^()])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"trailing {self.peek()!r} in function")
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            result = "~" + self.parse_unary()
        elif token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis in function")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token is not None and re.match(r"^[A-Za-z_]\w*$", token):
            result = token
        else:
            raise ValueError(f"unexpected {token!r} in function")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(text):
    return Expression(text).parse()


def edge(clock):
    clock = clock.strip()
    if clock.startswith("!"):
        return "negedge " + clock[1:].strip()
    return "posedge " + clock


def model(cell):
    name = cell["name"]
    pins = {pin: attrs for pin, attrs in cell["pins"].items() if attrs.get("direction") in ("input", "output")}
    inputs = sorted(pin for pin, attrs in pins.items() if attrs["direction"] == "input")
    outputs = sorted(pin for pin, attrs in pins.items() if attrs["direction"] == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    state = cell["state"]

    if state is None:
        pass
    elif state["kind"] == "ff":
        if any(key in state for key in ("clear", "preset")):
            raise ValueError(f"{name}: flip-flops with clear or preset are not modelled")
        first, second = state["vars"]
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        lines.append(f"  always @({edge(state['clocked_on'])}) {first} <= {verilog(state['next_state'])};")
    elif state["kind"] == "latch":
        first, second = state["vars"]
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        lines.append(f"  always_latch if ({verilog(state['enable'])}) {first} = {verilog(state['data_in'])};")
    elif state["kind"] == "statetable" and cell.get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        # The kit's table is that of a low-transparent latch on ENA | SE.
        lines.append("  reg IQ;")
        lines.append("  always_latch if (~CLK) IQ = ENA | SE;")
    else:
        raise ValueError(f"{name}: state group {state['kind']} is not modelled")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if not function:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    modules = set()
    instances = set()
    declaration = re.compile(r"^\s*module\s+(\w+)")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for path in netlists:
        with open(path) as stream:
            for line in stream:
                match = declaration.match(line)
                if match:
                    modules.add(match.group(1))
                    continue
                match = instance.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    instances.add(match.group(1))
    return instances - modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--skip", nargs="*", default=[], help="modules that come from elsewhere (macros, blocks)")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    liberty = sorted(glob.glob(os.path.join(args.platform, LIBERTY_GLOB)))
    if not liberty:
        sys.exit(f"cell_models: no Liberty under {args.platform}")
    wanted = used_cells(args.netlists) - set(args.skip)
    physical = {name for name in wanted if PHYSICAL_ONLY.match(name)}
    cells = read_cells(liberty, wanted - physical)
    missing = sorted(wanted - physical - set(cells))
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {', '.join(missing)}")

    text = ["// Generated by scripts/sim/cell_models.py, zero delay", "`timescale 1ns/1ps"]
    for name in sorted(physical):
        text.append(f"module {name};\nendmodule")
    try:
        for name in sorted(cells):
            text.append(model(cells[name]))
    except ValueError as error:
        sys.exit(f"cell_models: {error}")
    with open(args.out, "w") as stream:
        stream.write("\n\n".join(text) + "\n")
    print(f"cell_models: {len(cells)} cells, {len(physical)} physical-only, from {len(liberty)} Liberty files")


if __name__ == "__main__":
    main()
