#!/usr/bin/env python3
"""Proof that no scan_in bit of a level is captured while scan_en is held low."""

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_models import ModelError, load_cells, verilog_expression
from netlist import NetlistError, Nets, bit_name, port_bits, read_netlists

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
CAPTURE_KEYS = ("next_state", "clocked_on", "clear", "preset", "data_in", "enable")
LISTED = 5


class CheckError(Exception):
    pass


def bits_text(bits):
    return ", ".join(bit_name(bit) for bit in sorted(bits, key=lambda bit: (bit[0], bit[1] or 0)))


class Expression:
    def __init__(self, text, known):
        python = verilog_expression(text, known, python=True)
        self.pins = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
        self.code = compile(python, text, "eval")

    def value(self, values):
        return eval(self.code, {}, values) & 1


class CellView:
    """Functions of a cell by what they drive: outputs, or the state it captures."""

    def __init__(self, cell):
        self.cell = cell
        self.inputs = sorted(pin for pin, direction in cell.pins.items() if direction == "input")
        self.outputs = sorted(pin for pin, direction in cell.pins.items() if direction == "output")
        self.captures = {}
        self.functions = {}
        known = set(self.inputs)
        inner = set(cell.pins) | set(cell.storage["names"] if cell.storage else [])
        if cell.clock_gate:
            roles = {}
            for pin, flags in cell.pin_flags.items():
                for flag in flags:
                    roles[flag] = pin
            try:
                enable = "%s | %s" % (roles["clock_gate_enable_pin"], roles["clock_gate_test_pin"])
                clock = roles["clock_gate_clock_pin"]
            except KeyError as missing:
                raise ModelError("%s: no %s" % (cell.name, missing))
            self.captures["enable"] = Expression(enable, known)
            self.captures["clock"] = Expression(clock, known)
        elif cell.storage:
            if cell.storage["kind"] not in ("ff", "latch"):
                raise ModelError("%s: %s storage" % (cell.name, cell.storage["kind"]))
            for key in CAPTURE_KEYS:
                if key in cell.storage:
                    self.captures[key] = Expression(cell.storage[key], known)
        if self.captures:
            # An output of a storage cell that reads an input pin directly
            # would pass a bit on without storing it, so it counts as a capture.
            for pin in self.outputs:
                expression = Expression(cell.functions.get(pin, "0"), inner)
                if set(expression.pins) & known:
                    self.captures["output %s" % pin] = expression
        else:
            for pin in self.outputs:
                if pin not in cell.functions:
                    raise ModelError("%s: output %s has no function" % (cell.name, pin))
                self.functions[pin] = Expression(cell.functions[pin], known)

    @property
    def sequential(self):
        return bool(self.captures)


ANSWERS = {}


def judge(name, key, expression, constants, tainted):
    """Constant value of an expression (0 or 1), 'tainted' when the tainted pins can change it, else None."""
    pins = expression.pins
    fixed = {pin: constants[pin] for pin in pins if pin in constants}
    moving = [pin for pin in pins if pin in tainted and pin not in fixed]
    free = [pin for pin in pins if pin not in fixed and pin not in moving]
    memo = (name, key, tuple(sorted(fixed.items())), tuple(moving))
    if memo in ANSWERS:
        return ANSWERS[memo]
    seen = set()
    answer = None
    for free_values in itertools.product((0, 1), repeat=len(free)):
        values = dict(fixed)
        values.update(zip(free, free_values))
        results = set()
        for moving_values in itertools.product((0, 1), repeat=len(moving)):
            values.update(zip(moving, moving_values))
            results.add(expression.value(values))
        if len(results) > 1:
            answer = "tainted"
            break
        seen |= results
    if answer is None and len(seen) == 1:
        answer = seen.pop()
    ANSWERS[memo] = answer
    return answer


class Level:
    def __init__(self, module, views):
        self.module = module
        self.nets = Nets(module)
        self.views = views
        self.loads = {}
        self.cells = []
        self.boxes = []
        for instance in module.instances:
            if not instance.pins:
                continue
            view = views.get(instance.master)
            connected = {}
            for pin, bits in instance.pins.items():
                if view is not None:
                    if len(bits) != 1:
                        raise CheckError("%s.%s: %d bits on a cell pin" % (instance.name, pin, len(bits)))
                    connected[pin] = self.nets.find(bits[0])
                    if pin in view.inputs:
                        self.loads.setdefault(connected[pin], []).append((instance, pin))
                else:
                    connected[pin] = [self.nets.find(bit) for bit in bits]
                    for position, net in enumerate(connected[pin]):
                        index = len(bits) - 1 - position if len(bits) > 1 else None
                        self.loads.setdefault(net, []).append((instance, (pin, index)))
            instance.nets = connected
            (self.cells if view is not None else self.boxes).append(instance)
        self.outputs = {}
        for port, direction in module.ports.items():
            if direction != "input":
                for bit in port_bits(module, port):
                    self.outputs.setdefault(self.nets.find(bit), []).append(bit)

    def pin_values(self, instance, values):
        found = {}
        for pin, net in instance.nets.items():
            if net in values:
                found[pin] = values[net]
        return found


def propagate_constants(level, held):
    constants = {level.nets.find(bit): value for bit, value in held.items()}
    for value in (0, 1):
        constants[level.nets.find(("1'b%d" % value, None))] = value
    queue = [instance for instance in level.cells if not level.views[instance.master].inputs]
    queue += [instance for net in list(constants) for instance, _ in level.loads.get(net, [])]
    while queue:
        instance = queue.pop()
        view = level.views.get(instance.master)
        if view is None or view.sequential:
            continue
        pin_constants = level.pin_values(instance, constants)
        for pin, expression in view.functions.items():
            net = instance.nets.get(pin)
            if net is None or net in constants:
                continue
            value = judge(instance.master, pin, expression, pin_constants, set())
            if value in (0, 1):
                constants[net] = value
                queue.extend(load for load, _ in level.loads.get(net, []))
    return constants


def propagate_scan(level, constants, allowed):
    """Scan_in bits that reach each net, and the places they stop or must not reach."""
    sources = {}
    for bit in port_bits(level.module, "scan_in"):
        net = level.nets.find(bit)
        if net in constants:
            continue
        sources.setdefault(net, set()).add(bit)
    reached = {net: set(bits) for net, bits in sources.items()}
    blocked = {}
    passed = {}
    handed = {}
    violations = []
    queue = list(reached)
    while queue:
        net = queue.pop()
        bits = reached[net]
        for port in level.outputs.get(net, []):
            violations.append((bits, "output %s" % bit_name(port)))
        for instance, pin in level.loads.get(net, []):
            view = level.views.get(instance.master)
            if view is None:
                pin_name = pin[0]
                if instance.master in allowed and pin_name == "scan_in":
                    handed.setdefault("%s/%s" % (instance.name, bit_name(pin)), set()).update(bits)
                else:
                    violations.append((bits, "pin %s of macro %s (%s)" % (bit_name(pin), instance.name,
                                                                         instance.master)))
                continue
            pin_constants = level.pin_values(instance, constants)
            tainted = {other for other, other_net in instance.nets.items() if other_net in reached}

            # Pins that reach an output together carry the bits of all of them.
            def arriving(expression):
                found = set()
                for other in tainted & set(expression.pins):
                    found |= reached[instance.nets[other]]
                return found

            if view.sequential:
                captured = [key for key, expression in view.captures.items()
                            if pin in expression.pins
                            and judge(instance.master, key, expression, pin_constants, tainted) == "tainted"]
                if captured:
                    violations.append((arriving(view.captures[captured[0]]), "%s of %s (%s, pin %s)" % (
                        " and ".join(captured), instance.name, instance.master, pin)))
                else:
                    blocked.setdefault((instance.name, pin), set()).update(bits)
                continue
            for output, expression in view.functions.items():
                if pin not in expression.pins:
                    continue
                out_net = instance.nets.get(output)
                if out_net is None:
                    continue
                if out_net in constants or judge(instance.master, output, expression, pin_constants,
                                                  tainted) != "tainted":
                    blocked.setdefault((instance.name, pin), set()).update(bits)
                    continue
                carried = arriving(expression)
                passed.setdefault(instance.name, set()).update(carried)
                known = reached.setdefault(out_net, set())
                if not carried <= known:
                    known |= carried
                    queue.append(out_net)
    return passed, blocked, handed, violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block whose own proof covers its scan_in pins")
    parser.add_argument("--scan-en", type=int, choices=(0, 1), default=0, help="value held on scan_en")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        raise CheckError("missing %s" % arguments.netlist)
    modules = read_netlists([arguments.netlist])
    if arguments.top not in modules:
        raise CheckError("no module %s in %s" % (arguments.top, arguments.netlist))
    module = modules[arguments.top]
    for port in ("scan_en", "scan_in"):
        if module.ports.get(port) != "input":
            raise CheckError("%s has no input %s" % (arguments.top, port))

    masters = {instance.master for instance in module.instances if instance.pins}
    if masters & set(modules):
        raise CheckError("%s is not flat" % arguments.top)
    cells = load_cells(sorted(name for name in masters if STANDARD_CELL.match(name)))
    views = {name: CellView(cell) for name, cell in cells.items()}
    missing = sorted(set(arguments.block) - masters)
    if missing:
        raise CheckError("no instance of %s in %s" % (", ".join(missing), arguments.top))

    level = Level(module, views)
    scan_en = ("scan_en", None)
    constants = propagate_constants(level, {scan_en: arguments.scan_en})
    print("%s: %d cells, %d macros, scan_en held at %d" % (arguments.top, len(level.cells), len(level.boxes),
                                                          arguments.scan_en))

    # A free SE pin matters only where a scan_in bit arrives, which is
    # judged below, so this count is shown and not judged.
    enables = [instance for instance in level.cells if "SE" in instance.nets]
    held = sum(1 for instance in enables if constants.get(instance.nets["SE"]) == arguments.scan_en)
    print("SE pins held at %d: %d of %d" % (arguments.scan_en, held, len(enables)))

    passed, blocked, handed, violations = propagate_scan(level, constants, set(arguments.block))

    # per scan_in bit
    problems = 0
    print()
    print("%-12s %6s %8s %-26s %s" % ("scan_in", "cells", "stopped", "handed to", "reaches"))
    scan_bits = sorted(port_bits(module, "scan_in"), key=lambda bit: bit[1] or 0)
    for bit in scan_bits:
        cone = sum(1 for bits in passed.values() if bit in bits)
        stops = sum(1 for bits in blocked.values() if bit in bits)
        inner = [key for key, bits in sorted(handed.items()) if bit in bits]
        reaches = sum(1 for bits, _ in violations if bit in bits)
        status = "FAIL, %d place%s" % (reaches, "s" if reaches > 1 else "") if reaches else "nothing"
        print("%-12s %6d %8d %-26s %s" % (bit_name(bit), cone, stops, ", ".join(inner) or "-", status))

    for bits, place in violations[:LISTED]:
        print("FAIL %s reaches the %s" % (bits_text(bits), place))
    if len(violations) > LISTED:
        print("  and %d more" % (len(violations) - LISTED))
    problems += len(violations)

    # The blocks' scan enables must be held too, or their own proof, made
    # with scan_en at 0, says nothing about them.
    for instance in level.boxes:
        if instance.master not in arguments.block:
            continue
        nets = instance.nets.get("scan_en")
        values = [constants.get(net) for net in nets or []]
        if values != [0]:
            state = "free" if None in values else "held at %d" % values[0]
            print("FAIL scan_en of %s is %s" % (instance.name, state if values else "not connected"))
            problems += 1
        else:
            print("%s: scan_en held at 0, its scan_in pins are covered by the proof of %s" % (
                instance.name, instance.master))

    if problems:
        print("SCAN FUNC FAIL: %d problem%s with scan_en at %d" % (problems, "s" if problems > 1 else "",
                                                                  arguments.scan_en))
        return 1
    print("SCAN FUNC PASS: no scan_in bit of %s reaches a register, macro or output with scan_en at 0" % (
        arguments.top))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, ModelError, NetlistError, OSError) as error:
        print("SCAN FUNC ERROR: %s" % error)
        sys.exit(2)
