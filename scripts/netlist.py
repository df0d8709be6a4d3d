"""Gate-level netlist reader"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=#]")
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")


class Netlist:
    """One flat module: its ports, its cell instances and their pin nets"""

    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}


def tokens(text):
    return TOKEN.findall(text)


def net_name(items):
    """Join an identifier and an optional bit select into one net name"""
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return f"{items[0]}[{items[2]}]"
    if len(items) == 1:
        return items[0]
    raise ValueError("unexpected net expression " + " ".join(items))


def split_list(items):
    """Split a token list at its top-level commas"""
    parts = [[]]
    depth = 0
    for item in items:
        if item in "({":
            depth += 1
        elif item in ")}":
            depth -= 1
        if item == "," and depth == 0:
            parts.append([])
        else:
            parts[-1].append(item)
    return [part for part in parts if part]


def pin_nets(items):
    """Nets of one pin connection, most significant bit first"""
    if not items:
        return []
    if items[0] == "{":
        return [net_name(part) for part in split_list(items[1:-1])]
    return [net_name(items)]


def read_netlist(path, top):
    """Read the named module of a netlist as written by OpenROAD or Yosys"""
    with open(path) as stream:
        stream_tokens = tokens(stream.read())
    netlist = None
    statement = []
    for token in stream_tokens:
        if token == "endmodule":
            if netlist is not None and netlist.name == top:
                return netlist
            netlist = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head == "module":
            netlist = Netlist()
            netlist.name = statement[1]
        elif netlist is None or netlist.name != top:
            pass
        elif head in ("input", "output", "inout"):
            rest = statement[1:-1]
            width = None
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                rest = rest[5:]
            for name in [item for item in rest if item != ","]:
                if width is None:
                    netlist.ports[name] = head
                else:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        netlist.ports[f"{name}[{bit}]"] = head
        elif head in ("wire", "reg", "supply0", "supply1"):
            pass
        elif head == "assign":
            equals = statement.index("=")
            left = pin_nets(statement[1:equals])
            right = pin_nets(statement[equals + 1:-1])
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            cell = head
            instance = statement[1]
            body = statement[3:-2]
            pins = {}
            for part in split_list(body):
                if part[0] != "." or part[2] != "(" or part[-1] != ")":
                    raise ValueError(f"{instance}: unexpected pin connection " + " ".join(part))
                pins[part[1]] = pin_nets(part[3:-1])
            netlist.instances[instance] = (cell, pins)
        statement = []
    raise ValueError(f"module {top} not found in {path}")


def read_directions(paths):
    """Pin directions of every cell model: {cell: {pin: direction}}"""
    directions = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule\b", text, re.S):
            cell, body = match.group(1), match.group(2)
            pins = {}
            for port in ANSI_PORT.finditer(body):
                pins[port.group(4)] = port.group(1)
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", body, re.M):
                for name in declaration.group(2).replace(",", " ").split():
                    pins[name] = declaration.group(1)
            directions[cell] = pins
    return directions
