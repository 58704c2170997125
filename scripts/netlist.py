# Structural Verilog netlist reader

import re
from pathlib import Path

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


def clean(name):
    """Drop the escape of an escaped identifier."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def split_items(text):
    """Split on commas outside braces and parentheses."""
    items, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        items.append("".join(current))
    return items


def expand(expression, module):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in split_items(expression[1:-1]):
            bits += expand(item, module)
        return bits
    if CONSTANT.match(expression):
        width_text, value = expression.split("'")
        base, digits = value[0].lower(), value[1:]
        width = int(width_text) if width_text else 32
        if base == "b":
            text = digits.rjust(width, "0")
        else:
            text = format(int(digits, {"h": 16, "d": 10}[base]), "b").rjust(width, "0")
        return [f"1'b{bit}" for bit in text[-width:]]
    if expression.startswith("\\"):
        return [clean(expression)]
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expression)
    if match:
        name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*\]$", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if expression in module.ports and module.ports[expression][1] is not None:
        return module.port_bits(expression)
    return [expression]


def read_netlist(paths):
    """Modules of the netlists by name."""
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            header = re.match(r"\s*(" + NAME + r")", body)
            module = Module(clean(header.group(1)))
            statements = body[body.find(";") + 1:].split(";")
            for statement in statements:
                statement = statement.strip()
                if not statement:
                    continue
                words = statement.split(None, 1)
                if words[0] in ("input", "output", "inout"):
                    match = re.match(r"(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                    msb = int(match.group(2)) if match.group(2) else None
                    lsb = int(match.group(3)) if match.group(3) else None
                    for name in split_items(match.group(4)):
                        module.ports[clean(name)] = (match.group(1), msb, lsb)
                        module.port_order.append(clean(name))
                elif words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
                    continue
                elif words[0] == "assign":
                    left, right = words[1].split("=", 1)
                    left_bits, right_bits = expand(left, module), expand(right, module)
                    if len(left_bits) != len(right_bits):
                        raise ValueError(f"{module.name}: assign widths differ: {statement[:80]}")
                    module.assigns += list(zip(left_bits, right_bits))
                else:
                    match = re.match(r"(" + NAME + r")\s+(?:#\s*\(.*?\)\s*)?(" + NAME + r")\s*\((.*)\)\s*$", statement, re.S)
                    if not match:
                        raise ValueError(f"{module.name}: statement not understood: {statement[:80]}")
                    master, name, connection_text = clean(match.group(1)), clean(match.group(2)), match.group(3)
                    pins = {}
                    for item in split_items(connection_text):
                        item = item.strip()
                        pin = re.match(r"\.\s*(" + NAME + r")\s*\((.*)\)\s*$", item, re.S)
                        if not pin:
                            raise ValueError(f"{module.name}: connection not understood in {name}: {item[:60]}")
                        pins[clean(pin.group(1))] = expand(pin.group(2), module)
                    module.instances.append((master, name, pins))
            modules[module.name] = module
    return modules
