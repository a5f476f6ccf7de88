"""Reader of the flat structural Verilog that OpenROAD writes."""

import re

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{},;.:=])", re.S)


def tokens(text):
    position = 0
    length = len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"netlist: cannot read {text[position:position + 40]!r}")
            return
        position = match.end()
        token = match.group(1)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token
        if position >= length:
            return


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []

    def bits(self, name):
        """Bit names of a port or wire, MSB first."""
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read(path):
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    modules = {}
    position = 0

    def take():
        nonlocal position
        token = stream_tokens[position]
        position += 1
        return token

    def peek():
        return stream_tokens[position]

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                separator = take()
                if separator == "}":
                    return bits
        if re.match(r"^\d+'", token):
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            value = bin(int(digits, {"b": 2, "h": 16, "d": 10}[base]))[2:].zfill(width)
            return [f"1'b{bit}" for bit in value[-width:]]
        if peek() == "[":
            take()
            index = take()
            if peek() == ":":
                take()
                low = take()
                take()
                high = int(index)
                low = int(low)
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            take()
            return [f"{token}[{index}]"]
        return module.bits(token)

    while position < len(stream_tokens):
        token = take()
        if token != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take()
            while take() != ")":
                pass
        take()
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = take()
                    if width is not None:
                        module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
                        module.ports.append(name)
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = expression(module)
                take()
                right = expression(module)
                take()
                for target, source in zip(left, right):
                    module.instances.append(("assign", f"assign_{target}", {"Y": [target], "A": [source]}))
                continue
            cell = token
            name = take()
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token == ".":
                    pin = take()
                    take()
                    if peek() == ")":
                        take()
                        pins[pin] = []
                        continue
                    pins[pin] = expression(module)
                    take()
            take()
            module.instances.append((cell, name, pins))
    return modules


def cell_directions(path):
    """Output pins of every module in a Verilog model file, by module name."""
    outputs = {}
    current = None
    declaration = re.compile(r"^\s*module\s+(\w+)")
    port = re.compile(r"^\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
    with open(path) as stream:
        for line in stream:
            match = declaration.match(line)
            if match:
                current = match.group(1)
                outputs[current] = set()
                continue
            match = port.match(line)
            if match and current is not None:
                outputs[current].add(match.group(1))
    return outputs
