# Cell models from Liberty

import gzip
import re
from pathlib import Path

CELL_START = re.compile(r"^  cell \(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+()])")


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.functions = {}
        self.flop = None
        self.state_table = False
        self.latch = False
        self.gate_pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def library_files(platform):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for threshold in ("RVT", "LVT", "SLVT"):
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise LibertyError(f"no {family} {threshold} TT library in {folder}")
            files.append(found[-1])
    return files


def parse_cell(name, text, source):
    cell = Cell(name, source)
    stack = []
    pin = None
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            if len(stack) == 1 and kind == "pin":
                pin = argument
            elif len(stack) == 1 and kind == "ff":
                cell.flop = {"state": [part.strip() for part in argument.split(",")]}
            elif len(stack) == 1 and kind == "statetable":
                cell.state_table = True
            elif len(stack) == 1 and kind == "latch":
                cell.latch = True
            stack.append(kind)
            stack.extend(["other"] * (line.count("{") - 1))
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and len(stack) == 2:
                key, value = attribute.groups()
                if stack[1] == "pin" and key == "direction":
                    cell.pins[pin] = value.strip()
                elif stack[1] == "pin" and key == "function":
                    cell.functions[pin] = value.strip()
                elif stack[1] == "pin" and key in ("clock_gate_clock_pin", "clock_gate_out_pin"):
                    cell.gate_pins[key] = pin
                elif stack[1] == "ff":
                    cell.flop[key] = value.strip()
            stack.extend(["other"] * line.count("{"))
        for _ in range(line.count("}")):
            if stack:
                if stack[-1] == "pin" and len(stack) == 2:
                    pin = None
                stack.pop()
    return cell


def read_cells(files, wanted):
    """Return the Liberty description of every wanted cell, first file first."""
    cells = {}
    for path in files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start.start():end], Path(path).name)
    return cells


def expression(function, names):
    """Translate a Liberty function to Verilog; only !, *, + and brackets occur in ASAP7."""
    position = 0
    parts = []
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match:
            raise LibertyError(f"unsupported function '{function}'")
        token = match.group(1)
        position = match.end()
        if token in "!*+()":
            parts.append({"!": "~", "*": " & ", "+": " | "}.get(token, token))
        elif token in ("0", "1"):
            parts.append(f"1'b{token}")
        elif token in names:
            parts.append(token)
        else:
            raise LibertyError(f"function '{function}' uses unknown name {token}")
        if function[position:].strip() == "":
            break
    return "".join(parts)


def evaluate(function, values):
    """Evaluate a Liberty function for a dict of 0/1 values."""
    text = expression(function, set(values))
    text = text.replace("1'b", "").replace("~", " not ").replace("&", " and ").replace("|", " or ")
    return int(bool(eval(text, {}, dict(values))))


def scan_polarity(cell):
    """Return (scan input, scan output, inverting) of a scan flip-flop, or None."""
    if cell.flop is None or "SI" not in cell.pins or "SE" not in cell.pins:
        return None
    state = cell.flop["state"]
    outputs = cell.outputs()
    if len(outputs) != 1:
        raise LibertyError(f"{cell.name}: scan flip-flop with {len(outputs)} outputs")
    output = outputs[0]
    results = []
    for scan_value in (0, 1):
        values = {pin: 0 for pin in cell.inputs()}
        values.update(SE=1, SI=scan_value)
        next_state = evaluate(cell.flop["next_state"], values)
        internal = {state[0]: next_state}
        if len(state) > 1:
            internal[state[1]] = 1 - next_state
        results.append(evaluate(cell.functions[output], internal))
    if results[0] == results[1]:
        raise LibertyError(f"{cell.name}: output does not follow SI in shift")
    return "SI", output, results[0] == 1


def buffer_polarity(cell):
    """Return (input, output, inverting) of a buffer or inverter, or None."""
    inputs, outputs = cell.inputs(), cell.outputs()
    if cell.flop or cell.state_table or cell.latch or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return inputs[0], outputs[0], False
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
        return inputs[0], outputs[0], True
    return None


def gate_pins(cell):
    """Return (clock input, gated clock output) of an integrated clock gate, or None."""
    clock = cell.gate_pins.get("clock_gate_clock_pin")
    output = cell.gate_pins.get("clock_gate_out_pin")
    return (clock, output) if clock and output else None


def verilog_model(cell):
    """Write a zero-delay Verilog model of a combinational cell or an edge-triggered flip-flop."""
    if cell.state_table or cell.latch:
        raise LibertyError(f"{cell.name}: latch or state table, needs a model in sim/cells")
    ports = [f"input {pin}" for pin in cell.inputs()] + [f"output {pin}" for pin in cell.outputs()]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    names = set(cell.inputs())

    if cell.flop:
        flop = cell.flop
        if any(key in flop for key in ("clear", "preset")):
            raise LibertyError(f"{cell.name}: flip-flop with clear or preset")
        clock = flop.get("clocked_on", "")
        if clock not in names:
            raise LibertyError(f"{cell.name}: clock '{clock}' is not a plain input")
        state = flop["state"]
        lines.append(f"  reg {state[0]};")
        if len(state) > 1:
            lines.append(f"  wire {state[1]} = ~{state[0]};")
        lines.append(f"  always @(posedge {clock}) {state[0]} <= {expression(flop['next_state'], names)};")
        names.update(state)

    for pin in cell.outputs():
        if pin not in cell.functions:
            raise LibertyError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(cell.functions[pin], names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
