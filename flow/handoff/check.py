#!/usr/bin/env python3
"""Checks the hand-off views of one level before they are listed."""

import argparse
import pathlib
import re
import statistics
import struct
import sys


class Unreadable(Exception):
    pass


# Liberty, line by line, as the timing model writer lays it out
LIB_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')
LIB_END = re.compile(r'^\s*\}\s*;?\s*$')
LIB_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
LIB_COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')


def read_liberty(path):
    root = {"kind": "file", "name": "", "attributes": {}, "groups": [], "index": [], "values": []}
    stack = [root]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = LIB_GROUP.match(line)
        if match:
            group = {"kind": match[1], "name": match[2], "attributes": {}, "groups": [], "index": [], "values": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        if LIB_END.match(line):
            if len(stack) == 1:
                raise Unreadable(f"{path}:{number}: closing brace outside any group")
            stack.pop()
            continue
        match = LIB_COMPLEX.match(line)
        if match:
            if match[1] in ("values", "index_1"):
                numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", match[2])
                stack[-1]["values" if match[1] == "values" else "index"] = [float(value) for value in numbers]
            continue
        match = LIB_ATTRIBUTE.match(line)
        if match:
            stack[-1]["attributes"][match[1]] = match[2].strip()
            continue
        raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open at the end")
    return root


def liberty_pins(cell):
    """Pins of a cell, with the bus pins taken out of their bus groups."""
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["name"]] = group
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    if "direction" not in member["attributes"]:
                        member["attributes"]["direction"] = group["attributes"].get("direction", "")
                    pins[member["name"]] = member
    return pins


def arcs(pin):
    found = []
    for group in pin["groups"]:
        if group["kind"] == "timing":
            tables = {table["kind"]: table for table in group["groups"]}
            found.append((group["attributes"].get("timing_type", "combinational"),
                          group["attributes"].get("related_pin", ""), tables))
    return found


# LEF, by statement
def read_lef(path, design):
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', path.read_text())
    macro = None
    index = 0

    def statement():
        nonlocal index
        words = []
        while index < len(tokens) and tokens[index] != ";":
            words.append(tokens[index])
            index += 1
        index += 1
        return words

    while index < len(tokens):
        if tokens[index] == "MACRO" and index + 1 < len(tokens) and tokens[index + 1] == design:
            macro = {"size": None, "pins": {}, "obstructions": {}}
            index += 2
            break
        index += 1
    if macro is None:
        raise Unreadable(f"{path}: no MACRO {design}")

    while index < len(tokens):
        word = tokens[index]
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == design:
            return macro
        if word == "PIN":
            name = tokens[index + 1]
            index += 2
            pin = {"direction": "", "use": "SIGNAL", "shapes": {}}
            layer = None
            while True:
                if index >= len(tokens):
                    raise Unreadable(f"{path}: PIN {name} has no END")
                word = tokens[index]
                if word == "END":
                    if index + 1 < len(tokens) and tokens[index + 1] == name:
                        index += 2
                        break
                    index += 1
                elif word == "PORT":
                    index += 1
                elif word == "LAYER":
                    layer = statement()[1]
                elif word in ("RECT", "POLYGON"):
                    statement()
                    if layer is None:
                        raise Unreadable(f"{path}: PIN {name} has a shape before any LAYER")
                    pin["shapes"][layer] = pin["shapes"].get(layer, 0) + 1
                elif word == "DIRECTION":
                    pin["direction"] = statement()[1]
                elif word == "USE":
                    pin["use"] = statement()[1]
                else:
                    statement()
            macro["pins"][name] = pin
        elif word == "OBS":
            index += 1
            layer = None
            while True:
                if index >= len(tokens):
                    raise Unreadable(f"{path}: OBS has no END")
                word = tokens[index]
                if word == "END":
                    index += 1
                    break
                if word == "LAYER":
                    layer = statement()[1]
                elif word in ("RECT", "POLYGON"):
                    statement()
                    macro["obstructions"][layer] = macro["obstructions"].get(layer, 0) + 1
                else:
                    statement()
        elif word == "SIZE":
            words = statement()
            macro["size"] = (float(words[1]), float(words[3]))
        else:
            statement()
    raise Unreadable(f"{path}: MACRO {design} has no END")


# netlist ports, bus bits spelled out
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


def netlist_ports(path, design):
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{re.escape(design)}\s*\(", text, re.M)
    if not start:
        raise Unreadable(f"{path}: no module {design}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise Unreadable(f"{path}: module {design} has no endmodule")
    ports = {}
    for line in text[start.end():end].splitlines():
        match = PORT_DECLARATION.match(line)
        if not match:
            continue
        direction, high, low = match[1], match[2], match[3]
        for name in (part.strip() for part in match[4].split(",")):
            if high is None:
                ports[name] = direction
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise Unreadable(f"{path}: module {design} declares no port")
    return ports


def gds_structures(path, names):
    data = path.read_bytes()
    if data[:4] != b"\x00\x06\x00\x02":
        return None, "does not begin with a GDSII header"
    if b"\x00\x04\x04\x00" not in data[-4096:]:
        return None, "has no ENDLIB record at its end"
    missing = []
    for name in names:
        text = name.encode()
        if len(text) % 2:
            text += b"\0"
        if struct.pack(">HBB", 4 + len(text), 6, 6) + text not in data:
            missing.append(name)
    return missing, ""


# Each SDC may source files beside it or an absolute path. Anything else
# is not understood.
SOURCE_BESIDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
SOURCE_ABSOLUTE = re.compile(r"^\s*source\s+(/\S+)\s*$")


def sdc_sources(path):
    beside = []
    outside = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not re.match(r"^\s*source\b", line):
            continue
        match = SOURCE_BESIDE.match(line)
        if match:
            beside.append(match[1])
            continue
        match = SOURCE_ABSOLUTE.match(line)
        if match:
            outside.append(match[1])
            continue
        raise Unreadable(f"{path}:{number}: unparsed source line: {line.strip()}")
    return beside, outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--supply-layer", required=True, help="layer of the VDD and VSS pins")
    parser.add_argument("--slow", default="ss")
    parser.add_argument("--fast", default="ff")
    parser.add_argument("--gds-cells", nargs="*", default=[], help="structures the GDS must hold besides the design")
    args = parser.parse_args()
    folder = args.folder
    design = args.design
    misses = []

    def miss(text):
        misses.append(text)
        print(f"  miss: {text}")

    # presence
    views = {
        "gds": folder / f"{design}.gds",
        "lef": folder / f"{design}.lef",
        args.slow: folder / f"{design}_{args.slow}.lib",
        args.fast: folder / f"{design}_{args.fast}.lib",
        "netlist": folder / f"{design}.v",
        "spef": folder / f"{design}.spef",
        "pins": folder / f"{design}_pins.rst",
        "func sdc": folder / f"{design}_func.sdc",
        "shift sdc": folder / f"{design}_shift.sdc",
    }
    if not folder.is_dir():
        raise Unreadable(f"no folder {folder}")
    present = {}
    for view, path in views.items():
        if not path.is_file():
            miss(f"{view}: {path.name} is missing")
        elif path.stat().st_size == 0:
            miss(f"{view}: {path.name} is empty")
        else:
            present[view] = path
            print(f"{view:10} {path.name} {path.stat().st_size:,} bytes")

    # GDS
    if "gds" in present:
        missing, fault = gds_structures(present["gds"], [design] + args.gds_cells)
        if fault:
            miss(f"gds: {present['gds'].name} {fault}")
        elif missing:
            miss(f"gds: no structure {', '.join(missing)}")
        else:
            print(f"gds        structures {', '.join([design] + args.gds_cells)} present")

    # LEF
    lef_signals = None
    if "lef" in present:
        macro = read_lef(present["lef"], design)
        if not macro["size"]:
            miss("lef: no SIZE")
        if not macro["obstructions"]:
            miss("lef: no obstruction")
        supplies = {"VDD": "POWER", "VSS": "GROUND"}
        for name, use in supplies.items():
            pin = macro["pins"].get(name)
            if pin is None:
                miss(f"lef: no supply pin {name}")
            elif pin["use"] != use:
                miss(f"lef: {name} is USE {pin['use']}, not {use}")
            elif args.supply_layer not in pin["shapes"]:
                miss(f"lef: {name} has no shape on {args.supply_layer} (only {', '.join(pin['shapes']) or 'none'})")
            else:
                print(f"lef        {name} USE {use}, {pin['shapes'][args.supply_layer]} shapes on {args.supply_layer}")
        lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        unshaped = sorted(name for name in lef_signals if not macro["pins"][name]["shapes"])
        if unshaped:
            miss(f"lef: {len(unshaped)} pins without a shape, first {unshaped[0]}")
        size = macro["size"] or (0, 0)
        print(f"lef        {size[0]} x {size[1]} um, {len(lef_signals)} signal pins, "
              f"obstructions on {', '.join(sorted(macro['obstructions']))}")

    # netlist
    ports = None
    if "netlist" in present:
        ports = netlist_ports(present["netlist"], design)
        print(f"netlist    {len(ports)} port bits")

    # Liberty: arcs of every data port at both corners
    clock_to_output = {}
    lib_signals = None
    for corner in (args.slow, args.fast):
        if corner not in present:
            continue
        library = read_liberty(present[corner])
        cells = [group for library_group in library["groups"] for group in library_group["groups"]
                 if group["kind"] == "cell" and group["name"] == design]
        if len(cells) != 1:
            miss(f"{corner}: {len(cells)} cells named {design}")
            continue
        pins = liberty_pins(cells[0])
        clocks = [name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"]
        if len(clocks) != 1:
            miss(f"{corner}: {len(clocks)} clock pins")
            continue
        clock = clocks[0]
        signals = {name for name in pins if name not in ("VDD", "VSS")}
        if lib_signals is None:
            lib_signals = signals
        elif signals != lib_signals:
            miss(f"{corner}: {len(signals ^ lib_signals)} pins differ from the {args.slow} model")
        inputs_without = []
        outputs_without = []
        delays = []
        for name in sorted(signals - {clock}):
            pin = pins[name]
            timing = arcs(pin)
            types = {kind for kind, related, tables in timing if related == clock}
            direction = pin["attributes"].get("direction")
            if direction == "input":
                if not ({"setup_rising", "setup_falling"} & types and {"hold_rising", "hold_falling"} & types):
                    inputs_without.append(name)
            elif direction == "output":
                edges = [tables for kind, related, tables in timing
                         if related == clock and kind in ("rising_edge", "falling_edge")]
                if not edges:
                    outputs_without.append(name)
                for tables in edges:
                    if "cell_rise" in tables and tables["cell_rise"]["values"]:
                        delays.append(tables["cell_rise"]["values"][0])
            else:
                miss(f"{corner}: {name} has direction {direction}")
        if inputs_without:
            miss(f"{corner}: {len(inputs_without)} inputs without setup and hold arcs to {clock}, "
                 f"first {inputs_without[0]}")
        if outputs_without:
            miss(f"{corner}: {len(outputs_without)} outputs without a clock-to-output arc, first {outputs_without[0]}")
        insertion = {kind: tables["cell_rise"]["values"][0] for kind, related, tables in arcs(pins[clock])
                     if kind in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables}
        if delays:
            clock_to_output[corner] = statistics.median(delays)
        inputs = sum(1 for name in signals if pins[name]["attributes"].get("direction") == "input") - 1
        outputs = sum(1 for name in signals if pins[name]["attributes"].get("direction") == "output")
        print(f"{corner:10} {inputs} inputs and {outputs} outputs timed to {clock}, "
              f"clock-to-output median {clock_to_output.get(corner, float('nan')):.1f} ps at the smallest load, "
              f"clock tree path {insertion.get('min_clock_tree_path')} to {insertion.get('max_clock_tree_path')} ps")

    # Loaded with both corners, a writer gives the fast view the slow
    # clock-to-output, which this catches.
    if args.slow in clock_to_output and args.fast in clock_to_output:
        if not clock_to_output[args.fast] < clock_to_output[args.slow]:
            miss(f"{args.fast}: clock-to-output {clock_to_output[args.fast]:.1f} ps is not below "
                 f"{args.slow}'s {clock_to_output[args.slow]:.1f} ps")
    elif args.slow in present and args.fast in present:
        miss("no clock-to-output arc to compare between the corners")

    # same ports everywhere
    sets = {"lef": lef_signals, "liberty": lib_signals, "netlist": set(ports) if ports else None}
    named = {view: names for view, names in sets.items() if names is not None}
    if len(named) == len(sets):
        reference = named["netlist"]
        alike = True
        for view, names in named.items():
            if names != reference:
                alike = False
                extra = sorted(names - reference)
                lacking = sorted(reference - names)
                miss(f"{view}: ports differ from the netlist ({len(extra)} extra, {len(lacking)} missing, "
                     f"first {(extra + lacking)[0]})")
        if alike:
            print(f"ports      {len(reference)} port bits alike in LEF, Liberty and netlist")

    # SPEF
    if "spef" in present:
        with present["spef"].open() as stream:
            head = [stream.readline() for _ in range(20)]
        if not head[0].startswith("*SPEF"):
            miss("spef: no *SPEF header")
        elif not any(re.match(rf'^\*DESIGN\s+"?{re.escape(design)}"?\s*$', line) for line in head):
            miss(f"spef: *DESIGN is not {design}")
        else:
            print(f"spef       header of {design}")

    # constraints and the files they source
    for view in ("func sdc", "shift sdc"):
        if view not in present:
            continue
        beside, outside = sdc_sources(present[view])
        for name in beside:
            if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
                miss(f"{view}: sources {name}, which is missing or empty")
        for name in outside:
            if not pathlib.Path(name).is_file():
                miss(f"{view}: sources {name}, which does not exist")
        print(f"{view:10} sources {', '.join(beside + outside) or 'nothing'}")

    if misses:
        print(f"HANDOFF CHECK FAIL {design}: {len(misses)} misses")
        return 1
    print(f"HANDOFF CHECK PASS {design}")
    return 0


# Exit status 0 on a pass, 1 on a miss, and 2 when a file cannot be read or
# holds a line that the parsers do not know.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"HANDOFF CHECK ERROR: {error}")
        sys.exit(2)
