# Structural netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate|dlyhold)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.widths = {}
        self.port_list = []

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def connections(self):
        loads = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    loads.setdefault(self.net(net), []).append((instance, cell, pin, bit, len(nets)))
        return loads


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expand_range(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(tokens, widths):
    # Return the bits of one connection, most significant first
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            if token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits += parse_expression(part, widths)
                part = []
            else:
                part.append(token)
        return bits + parse_expression(part, widths)
    if len(tokens) == 1:
        token = tokens[0].strip()
        if "'" in token:
            return [f"const:{token}"]
        if token in widths:
            return expand_range(token, *widths[token])
        return [token]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        return expand_range(tokens[0], int(tokens[2]), int(tokens[4]))
    raise NetlistError(f"connection not understood: {' '.join(tokens)}")


def parse(path):
    # Read every module of a written netlist
    text = strip_comments(open(path).read())
    modules = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "module":
            module = Module(tokens[1])
            widths = module.widths
            modules[module.name] = module
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] in ("input", "output", "inout", "wire"):
            names = [token for token in tokens[1:] if token not in (",",)]
            if names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                names = names[5:]
                for name in names:
                    widths[name] = (msb, lsb)
            if tokens[0] != "wire":
                for name in names:
                    module.port_list.append((name, tokens[0]))
                    bits = expand_range(name, *widths[name]) if name in widths else [name]
                    for bit in bits:
                        module.ports[bit] = tokens[0]
            continue
        if tokens[0] == "assign":
            equal = tokens.index("=")
            left = parse_expression(tokens[1:equal], widths)
            right = parse_expression(tokens[equal + 1:], widths)
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {statement.strip()}")
            for target, source in zip(left, right):
                if target != source:
                    module.aliases[target] = source
            continue
        if len(tokens) >= 3 and tokens[2] == "(":
            cell, instance = tokens[0], tokens[1]
            pins = {}
            body = tokens[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise NetlistError(f"instance {instance} not understood")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    if body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = parse_expression(body[index + 3:end], widths)
                index = end + 1
            module.instances[instance] = (cell, pins)
            continue
        raise NetlistError(f"statement not understood in {path}: {statement.strip()[:120]}")
    return modules
