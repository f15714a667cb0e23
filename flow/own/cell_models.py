"""Zero-delay Verilog models of ASAP7 standard cells, built from their Liberty functions."""

import gzip
import os
import re
import sys

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
VT_TAGS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_KINDS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]


class ModelError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.pin_flags = {}
        self.storage = None
        self.clock_gate = None


def library_files(vt_tag):
    vt = VT_TAGS[vt_tag]
    files = []
    for kind in LIBRARY_KINDS:
        pattern = re.compile(r"asap7sc7p5t_%s_%s_SS_nldm_\d+\.lib(\.gz)?$" % (kind, vt))
        matches = sorted(name for name in os.listdir(LIBRARY_DIR) if pattern.match(name))
        if not matches:
            raise ModelError("no %s %s library in %s" % (kind, vt, LIBRARY_DIR))
        files.append(os.path.join(LIBRARY_DIR, matches[-1]))
    return files


def open_text(path):
    with open(path, "rb") as stream:
        magic = stream.read(2)
    if magic == b"\x1f\x8b":
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_library(path, wanted):
    """Cells of one Liberty file whose names are in wanted."""
    cells = {}
    stack = []
    cell = None
    with open_text(path) as stream:
        for line in stream:
            group = GROUP.match(line)
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, argument))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(argument) if argument in wanted else None
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    cell.storage = {"kind": kind, "names": [part.strip() for part in argument.split(",")]}
                elif cell is not None and kind == "statetable" and len(stack) == 3 and not cell.clock_gate:
                    cell.storage = {"kind": "statetable"}
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    depth = len(stack)
                    scope = stack[-1]
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell.clock_gate = value
                    elif depth == 3 and scope[0] == "pin":
                        pin = scope[1]
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key in ("function", "state_function"):
                            cell.functions[pin] = value
                        elif value == "true":
                            cell.pin_flags.setdefault(pin, set()).add(key)
                    elif depth == 3 and scope[0] in ("ff", "latch") and cell.storage:
                        cell.storage[key] = value

            # braces other than the group header's own
            for _ in range(line.count("{") - (1 if group else 0)):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if not stack:
                    raise ModelError("%s: unbalanced braces" % path)
                kind, argument = stack.pop()
                if kind == "cell" and cell is not None:
                    cells[cell.name] = cell
                    cell = None
    return cells


def load_cells(names):
    """Liberty view of every named cell, or ModelError for one that is missing."""
    by_tag = {}
    for name in names:
        match = re.match(r"^\w+_ASAP7_75t_(L|R|SL)$", name)
        if not match:
            raise ModelError("%s is not an ASAP7 standard cell name" % name)
        by_tag.setdefault(match.group(1), set()).add(name)
    cells = {}
    for tag, wanted in sorted(by_tag.items()):
        for path in library_files(tag):
            cells.update(read_library(path, wanted))
    missing = sorted(set(names) - set(cells))
    if missing:
        raise ModelError("no Liberty view for %s" % ", ".join(missing))
    return cells


TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def verilog_expression(text, known, python=False):
    """Liberty Boolean expression as a Verilog (or Python) expression over the known names."""
    invert = "(1 ^ %s)" if python else "~%s"
    tokens = []
    for name, constant, symbol in TOKEN.findall(text.strip()):
        if name:
            if name not in known:
                raise ModelError("unknown name %s in '%s'" % (name, text))
            tokens.append(("name", name))
        elif constant:
            tokens.append(("name", constant if python else "1'b" + constant))
        elif symbol.strip():
            tokens.append(("symbol", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ("end", "")

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "name":
            result = value
        elif value == "(":
            result = "(" + either() + ")"
            if take() != ("symbol", ")"):
                raise ModelError("unbalanced '%s'" % text)
        elif value == "!":
            result = invert % primary()
        else:
            raise ModelError("cannot read '%s'" % text)
        while peek() == ("symbol", "'"):
            take()
            result = invert % result
        return result

    def both():
        terms = [primary()]
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                take()
                terms.append(primary())
            elif kind == "name" or value in ("(", "!"):
                terms.append(primary())
            else:
                break
        return " & ".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == ("symbol", "^"):
            take()
            terms.append(both())
        return " ^ ".join(terms)

    def either():
        terms = [exclusive()]
        while peek()[1] in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = either()
    if position[0] != len(tokens):
        raise ModelError("trailing text in '%s'" % text)
    return result


def cell_model(cell):
    inputs = sorted(pin for pin, direction in cell.pins.items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell.pins.items() if direction == "output")
    lines = ["module %s (%s);" % (cell.name, ", ".join(inputs + outputs))]
    for pin in inputs:
        lines.append("  input %s;" % pin)
    for pin in outputs:
        lines.append("  output %s;" % pin)

    if cell.clock_gate:
        if cell.clock_gate != "latch_posedge_precontrol":
            raise ModelError("%s: clock gate style %s" % (cell.name, cell.clock_gate))
        roles = {}
        for pin, flags in cell.pin_flags.items():
            for flag in flags:
                roles[flag] = pin
        try:
            clock = roles["clock_gate_clock_pin"]
            enable = roles["clock_gate_enable_pin"]
            test = roles["clock_gate_test_pin"]
            gated = roles["clock_gate_out_pin"]
        except KeyError as missing:
            raise ModelError("%s: no %s" % (cell.name, missing))
        lines.append("  reg open;")
        lines.append("  always @(%s or %s or %s)" % (clock, enable, test))
        lines.append("    if (!%s) open = %s | %s;" % (clock, enable, test))
        lines.append("  assign %s = %s & open;" % (gated, clock))
        lines.append("endmodule")
        return "\n".join(lines)

    known = set(inputs)
    storage = cell.storage
    if storage:
        if storage["kind"] not in ("ff", "latch"):
            raise ModelError("%s: %s storage" % (cell.name, storage["kind"]))
        for unsupported in ("clear", "preset"):
            if unsupported in storage:
                raise ModelError("%s: asynchronous %s" % (cell.name, unsupported))
        state, inverse = storage["names"]
        known |= {state, inverse}
        lines.append("  reg %s;" % state)
        if any(re.search(r"\b%s\b" % inverse, function) for function in cell.functions.values()):
            lines.append("  wire %s = ~%s;" % (inverse, state))
        if storage["kind"] == "ff":
            clock = verilog_expression(storage["clocked_on"], set(inputs))
            if not re.match(r"^~?\w+$", clock):
                raise ModelError("%s: clock expression %s" % (cell.name, clock))
            edge = "negedge %s" % clock[1:] if clock.startswith("~") else "posedge %s" % clock
            lines.append("  always @(%s)" % edge)
            lines.append("    %s <= %s;" % (state, verilog_expression(storage["next_state"], set(inputs))))
        else:
            enable = verilog_expression(storage["enable"], set(inputs))
            data = verilog_expression(storage["data_in"], set(inputs))
            lines.append("  always @*")
            lines.append("    if (%s) %s = %s;" % (enable, state, data))
    for pin in outputs:
        if pin not in cell.functions:
            raise ModelError("%s: output %s has no function" % (cell.name, pin))
        lines.append("  assign %s = %s;" % (pin, verilog_expression(cell.functions[pin], known)))
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(names, path):
    cells = load_cells(names)
    with open(path, "w") as stream:
        stream.write("// zero-delay cell models from the SS Liberty functions\n")
        for name in sorted(cells):
            stream.write(cell_model(cells[name]) + "\n\n")
    return cells


def is_sequential(cell):
    return cell.storage is not None and not cell.clock_gate


def repeater_sense(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if cell.storage or cell.clock_gate or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function in (inputs[0], "(%s)" % inputs[0]):
        return 0
    if function in ("!" + inputs[0], "(!%s)" % inputs[0], inputs[0] + "'"):
        return 1
    return None



def evaluate(cell, expression, values):
    return eval(verilog_expression(expression, set(values), python=True), {}, dict(values))


def shift_sense(cell):
    """Output pin of a scan flop and whether it inverts SI in shift (0 or 1)."""
    storage = cell.storage
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if not storage or storage["kind"] != "ff" or "SI" not in cell.pins or "SE" not in cell.pins:
        raise ModelError("%s is not a scan flop" % cell.name)
    if len(outputs) != 1:
        raise ModelError("%s: scan flop with %d outputs" % (cell.name, len(outputs)))
    state, inverse = storage["names"]
    senses = set()
    for scan_in in (0, 1):
        for data in (0, 1):
            values = {pin: 0 for pin, direction in cell.pins.items() if direction == "input"}
            values.update({"SE": 1, "SI": scan_in, "D": data})
            stored = evaluate(cell, storage["next_state"], values)
            output = evaluate(cell, cell.functions[outputs[0]], {state: stored, inverse: 1 - stored})
            senses.add(output ^ scan_in)
    if len(senses) != 1:
        raise ModelError("%s: shift output does not follow SI alone" % cell.name)
    return outputs[0], senses.pop()

if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUTPUT.v CELL...")
    try:
        write_models(sys.argv[2:], sys.argv[1])
    except ModelError as error:
        sys.exit("cell_models: %s" % error)
