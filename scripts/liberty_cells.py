# Liberty cell reader and simulation models

import gzip
import re
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def parse_group(tokens, position):
    """Parse one group starting at its name; return it and the next position."""
    kind = tokens[position]
    if tokens[position + 1] != "(":
        raise ValueError(f"group {kind} without arguments")
    position += 2
    args = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            args.append(tokens[position].strip('"'))
        position += 1
    position += 1
    group = Group(kind, args)
    if tokens[position] != "{":
        return group, position + (tokens[position] == ";")
    position += 1
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            value = tokens[position + 2].strip('"')
            group.attributes.setdefault(name, value)
            position += 3
            if tokens[position] == ";":
                position += 1
        elif tokens[position + 1] == "(":
            child, position = parse_group(tokens, position)
            group.groups.append(child)
        else:
            position += 1
    return group, position + 1


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.area = float(group.attributes.get("area", "0"))
        self.pins = {}
        for pin in group.children("pin"):
            for name in pin.args:
                self.pins[name] = {
                    "direction": pin.attributes.get("direction", ""),
                    "function": pin.attributes.get("function"),
                    "state_function": pin.attributes.get("state_function"),
                }
        self.ff = group.children("ff")
        self.latch = group.children("latch")
        self.statetable = bool(group.children("statetable"))
        self.clock_gating = group.attributes.get("clock_gating_integrated_cell")

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "output"]

    def is_sequential(self):
        return bool(self.ff or self.latch or self.statetable or self.clock_gating)


def cell_blocks(text):
    """Yield (name, text) of each cell group, tables left out."""
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.start():end]


TABLES = re.compile(r'\b(values|index_1|index_2|index_3)\s*\((?:[^()"]|"[^"]*")*\)\s*;', re.S)


def read_cells(paths, wanted=None):
    """Read the cells of the Liberty files, only the wanted ones if given."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, block in cell_blocks(text):
            if (wanted is not None and name not in wanted) or name in cells:
                continue
            block = TABLES.sub(";", block).replace("\\\n", " ")
            block = block[: block.rfind("}") + 1]
            tokens = TOKEN.findall(block)
            group, _ = parse_group(tokens, 0)
            cells[name] = Cell(group)
    return cells


def verilog_expression(function, variables):
    """Turn a Liberty function into a Verilog expression."""
    if "'" in function:
        raise ValueError(f"postfix negation is not handled: {function}")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", expression))
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"b0", "b1"}
    unknown = names - set(variables)
    if unknown:
        raise ValueError(f"function {function} names {sorted(unknown)}")
    return expression


def clock_gate_model(cell):
    """Latch-based clock gate, enable captured while the clock is low."""
    if sorted(cell.inputs()) != ["CLK", "ENA", "SE"] or cell.outputs() != ["GCLK"]:
        raise ValueError(f"{cell.name}: clock gate pins {cell.inputs()} {cell.outputs()} are not CLK ENA SE GCLK")
    return "\n".join([
        f"module {cell.name} (input CLK, input ENA, input SE, output GCLK);",
        "  reg enabled;",
        "  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;",
        "  assign GCLK = CLK & enabled;",
        "endmodule",
    ]) + "\n"


def cell_model(cell, delay):
    """Verilog model of one cell; sequential outputs change after the delay."""
    if cell.clock_gating:
        return clock_gate_model(cell)
    if cell.statetable:
        raise ValueError(f"{cell.name}: a statetable cell other than a clock gate has no model")
    ports = cell.inputs() + cell.outputs()
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in cell.inputs()]
    lines += [f"  output {pin};" for pin in cell.outputs()]
    variables = list(cell.inputs())
    for ff in cell.ff:
        state, inverse = ff.args[0], ff.args[1]
        for attribute in ("clear", "preset"):
            if attribute in ff.attributes:
                raise ValueError(f"{cell.name}: asynchronous {attribute} is not modelled")
        clock = verilog_expression(ff.attributes["clocked_on"], variables)
        next_state = verilog_expression(ff.attributes["next_state"], variables)
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  wire {state}_clock = {clock};",
                  f"  always @(posedge {state}_clock) {state} <= {next_state};"]
        variables += [state, inverse]
    for latch in cell.latch:
        state, inverse = latch.args[0], latch.args[1]
        enable = verilog_expression(latch.attributes["enable"], variables)
        data = verilog_expression(latch.attributes["data_in"], variables)
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @* if ({enable}) {state} = {data};"]
        variables += [state, inverse]
    for pin in cell.outputs():
        function = cell.pins[pin]["function"]
        if function is None:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        step = f"#{delay} " if cell.is_sequential() else ""
        lines.append(f"  assign {step}{pin} = {verilog_expression(function, variables)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, path, delay):
    text = ["// Cell models generated from the Liberty functions by scripts/liberty_cells.py",
            "`timescale 1ps/1ps"]
    for name in sorted(cells):
        text.append(cell_model(cells[name], delay))
    Path(path).write_text("\n".join(text))


NETLIST_CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def netlist_masters(paths):
    masters = set()
    for path in paths:
        masters.update(match.group(1) for match in NETLIST_CELL.finditer(Path(path).read_text()))
    return masters
