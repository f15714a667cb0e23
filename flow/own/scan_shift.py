#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist through every chain."""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_models import ModelError, cell_model, load_cells, is_sequential, repeater_sense, shift_sense
from netlist import NetlistError, Nets, bit_name, port_bits, read_netlists

MAX_CHAIN_FLOPS = 1000
SEARCH_DEPTH = 200


class CheckError(Exception):
    pass


class Level:
    """One module with its loads indexed by net, for tracing."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.nets = Nets(module)
        self.loads = {}
        self.flops = []
        for instance in module.instances:
            cell = cells.get(instance.master)
            child = modules.get(instance.master)
            for pin, bits in instance.pins.items():
                if cell is not None:
                    direction = cell.pins.get(pin)
                    pin_bits = [(pin, None)]
                elif child is not None:
                    direction = child.ports.get(pin)
                    pin_bits = port_bits(child, pin)
                elif pin == "scan_in":
                    direction = "input"
                    pin_bits = [(pin, len(bits) - 1 - position) for position in range(len(bits))]
                else:
                    continue
                if direction != "input":
                    continue
                if len(pin_bits) != len(bits):
                    raise CheckError("%s.%s: %d bits on a %d-bit pin" % (instance.name, pin, len(bits), len(pin_bits)))
                for pin_bit, net in zip(pin_bits, bits):
                    self.loads.setdefault(self.nets.find(net), []).append((instance, pin_bit))
            if cell is not None and is_sequential(cell):
                self.flops.append(instance)
        self.output_bits = {}
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in port_bits(module, port):
                    self.output_bits.setdefault(self.nets.find(bit), []).append(bit)

    def net(self, bit):
        return self.nets.find(bit)

    def pin_net(self, instance, pin_bit, modules):
        pin, index = pin_bit
        bits = instance.pins.get(pin)
        if not bits:
            return None
        child = modules.get(instance.master)
        pin_bits = port_bits(child, pin) if child is not None else [(pin, None)]
        return self.net(bits[pin_bits.index(pin_bit)])


def next_links(level, net, cells, modules):
    """Scan links reached from a net through buffers and inverters: (kind, object, pin, parity)."""
    found = []
    frontier = [(net, 0)]
    seen = {net}
    for _ in range(SEARCH_DEPTH):
        if not frontier:
            return found
        following = []
        for current, parity in frontier:
            for bit in level.output_bits.get(current, []):
                if bit[0] == "scan_out":
                    found.append(("port", bit, None, parity))
            for instance, pin_bit in level.loads.get(current, []):
                cell = cells.get(instance.master)
                if cell is None:
                    if pin_bit[0] == "scan_in":
                        found.append(("block", instance, pin_bit, parity))
                    continue
                if is_sequential(cell) and pin_bit[0] == "SI":
                    found.append(("flop", instance, None, parity))
                    continue
                sense = repeater_sense(cell)
                if sense is None:
                    continue
                output = [pin for pin, direction in cell.pins.items() if direction == "output"][0]
                output_net = level.pin_net(instance, (output, None), modules)
                if output_net is not None and output_net not in seen:
                    seen.add(output_net)
                    following.append((output_net, parity ^ sense))
        frontier = following
    raise CheckError("scan path search from %s did not end" % bit_name(net))


def trace_chains(level, cells, modules, blocks):
    """Chains of a level from scan_in[k]: list of dicts with length, parity and path."""
    chains = []
    on_chain = {}
    for start in sorted(port_bits(level.module, "scan_in"), key=lambda bit: bit[1] or 0):
        chain = {"name": bit_name(start), "start": start, "length": 0, "parity": 0, "blocks": [],
                 "error": None, "misrouted": None}
        net = level.net(start)
        while True:
            links = next_links(level, net, cells, modules)
            if len(links) != 1:
                targets = ", ".join(bit_name(link[1]) if link[0] == "port" else link[1].name for link in links[:4])
                chain["error"] = "%s after %d flops (%s)" % ("fork" if links else "break", chain["length"], targets)
                break
            kind, target, pin_bit, parity = links[0]
            chain["parity"] ^= parity
            if kind == "port":
                chain["end"] = target[1] or 0
                if target[1] != start[1]:
                    chain["misrouted"] = "ends at %s" % bit_name(target)
                break
            if kind == "flop":
                if target.name in on_chain:
                    chain["error"] = "%s is also on %s" % (target.name, on_chain[target.name])
                    break
                on_chain[target.name] = chain["name"]
                output, sense = shift_sense(cells[target.master])
                chain["length"] += 1
                chain["parity"] ^= sense
                net = level.pin_net(target, (output, None), modules)
            else:
                inner = blocks.get(target.master)
                if inner is None:
                    chain["error"] = "enters %s, whose netlist is not given" % target.name
                    break
                key = "%s/%s" % (target.name, bit_name(pin_bit))
                if key in on_chain:
                    chain["error"] = "%s is also on %s" % (key, on_chain[key])
                    break
                on_chain[key] = chain["name"]
                inner_chain = inner[bit_name(pin_bit)]
                chain["length"] += inner_chain["length"]
                chain["parity"] ^= inner_chain["parity"]
                chain["blocks"].append(key)
                net = level.pin_net(target, ("scan_out", inner_chain["end"]), modules)
            if net is None:
                chain["error"] = "open output after %d flops" % chain["length"]
                break
        chains.append(chain)
    off_chain = [flop.name for flop in level.flops if flop.name not in on_chain]
    return chains, off_chain, on_chain


def write_bench(path, module, chains, cycles, pattern_file):
    width = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", ""]
    lines.append("  reg clk = 1'b0;")
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        size = len(port_bits(module, port))
        declaration = "[%d:0] " % (size - 1) if size > 1 else ""
        if port == "clk":
            connections.append(".clk(clk)")
            continue
        if direction == "input":
            value = "1'b1" if port == "scan_en" else "'0"
            lines.append("  reg %sport_%s = %s;" % (declaration, port, value))
        else:
            lines.append("  wire %sport_%s;" % (declaration, port))
        connections.append(".%s(port_%s)" % (port, port))
    lines.append("  reg [%d:0] pattern [0:%d];" % (width - 1, cycles - 1))
    lines.append("  integer cycle;")
    lines.append("")
    lines.append("  %s dut (" % module.name)
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    $readmemb(\"%s\", pattern);" % pattern_file)
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      port_scan_in = pattern[cycle];")
    lines.append("      #5 clk = 1'b1;")
    lines.append("      #4 $display(\"OUT %0d %b\", cycle, port_scan_out);")
    lines.append("      #1 clk = 1'b0;")
    lines.append("    end")
    lines.append("    $display(\"DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside the level")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--own-chains-only", action="store_true",
                        help="leave out chains that enter a block whose netlist is not given")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--work", required=True, help="folder for the bench and the simulation")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    for path in [arguments.netlist] + arguments.block + arguments.model:
        if not os.path.isfile(path):
            raise CheckError("missing %s" % path)

    modules = read_netlists([arguments.netlist] + arguments.block)
    if arguments.top not in modules:
        raise CheckError("no module %s in %s" % (arguments.top, arguments.netlist))
    block_names = set(modules) - {arguments.top}

    # cells and their models
    masters = set()
    empty = set()
    macro_names = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.master in modules:
                continue
            if re.match(r"^\w+_ASAP7_75t_(L|R|SL)$", instance.master) and not instance.master.startswith(("TAPCELL", "FILLER", "DECAP")):
                masters.add(instance.master)
            elif not instance.pins:
                empty.add(instance.master)
            else:
                macro_names.add(instance.master)
    cells = load_cells(sorted(masters))
    models_path = os.path.join(arguments.work, "cells.v")
    with open(models_path, "w") as stream:
        for name in sorted(cells):
            stream.write(cell_model(cells[name]) + "\n\n")
        for name in sorted(empty):
            stream.write("module %s ();\nendmodule\n\n" % name)

    model_text = ""
    for path in arguments.model:
        with open(path) as stream:
            model_text += stream.read()

    # A block whose netlist is not given gets a stub of inout ports, which
    # leaves its outputs floating, when only the level's own chains count.
    stubs = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master in macro_names:
                widths = stubs.setdefault(instance.master, {})
                for pin, bits in instance.pins.items():
                    widths[pin] = max(widths.get(pin, 0), len(bits))
    with open(models_path, "a") as stream:
        for name in sorted(macro_names):
            if re.search(r"\bmodule\s+%s\b" % re.escape(name), model_text):
                continue
            if not arguments.own_chains_only:
                raise CheckError("no model or netlist for %s" % name)
            ports = sorted(stubs[name])
            stream.write("module %s (%s);\n" % (name, ", ".join(ports)))
            for pin in ports:
                width = stubs[name][pin]
                stream.write("  inout %s%s;\n" % ("[%d:0] " % (width - 1) if width > 1 else "", pin))
            stream.write("endmodule\n\n")

    # chains, blocks first
    blocks = {}
    block_problems = []
    for name in sorted(block_names):
        level = Level(modules[name], modules, cells)
        chains, off_chain, _ = trace_chains(level, cells, modules, {})
        print("block %s: %d flops, chains %s" % (name, len(level.flops),
                                                ", ".join("%d" % chain["length"] for chain in chains)))
        if off_chain:
            block_problems.append("block %s: %d flops on no chain, first %s" % (name, len(off_chain), off_chain[0]))
        broken = [chain for chain in chains if chain["error"]]
        if broken:
            raise CheckError("block %s: chain %s: %s" % (name, broken[0]["name"], broken[0]["error"]))
        for chain in chains:
            if chain["misrouted"]:
                block_problems.append("block %s: %s %s" % (name, chain["name"], chain["misrouted"]))
        blocks[name] = {chain["name"]: chain for chain in chains}

    level = Level(modules[arguments.top], modules, cells)
    chains, off_chain, _ = trace_chains(level, cells, modules, blocks)
    for chain in chains:
        if chain["error"] and "whose netlist is not given" in chain["error"] and arguments.own_chains_only:
            chain["skipped"] = True

    # pattern and bench
    simulated = [chain for chain in chains if not chain["error"] and chain["length"] > 0]
    longest = max([chain["length"] for chain in simulated] or [0])
    cycles = longest + arguments.margin
    generator = random.Random(7)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    if [chain["start"][1] or 0 for chain in chains] != list(range(len(chains))):
        raise CheckError("scan_in of %s is not a vector from bit 0" % arguments.top)
    pattern_path = os.path.join(arguments.work, "pattern.txt")
    with open(pattern_path, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    bench_path = os.path.join(arguments.work, "bench.v")
    write_bench(bench_path, modules[arguments.top], chains, cycles, pattern_path)

    # simulation
    image = os.path.join(arguments.work, "bench.vvp")
    sources = [bench_path, models_path, arguments.netlist] + arguments.block + arguments.model
    compile_log = os.path.join(arguments.work, "compile.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_bench"] + sources,
                                stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if result.returncode:
        raise CheckError("iverilog failed, see %s" % compile_log)
    simulation_log = os.path.join(arguments.work, "simulation.log")
    try:
        with open(simulation_log, "w") as log:
            result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("simulation timed out after %d s" % arguments.timeout)
    outputs = {}
    done = False
    with open(simulation_log) as stream:
        for line in stream:
            match = re.match(r"^OUT (\d+) ([01xz]+)$", line.strip())
            if match:
                outputs[int(match.group(1))] = match.group(2)[::-1]
            elif line.strip() == "DONE":
                done = True
    if result.returncode or not done or len(outputs) != cycles:
        raise CheckError("simulation did not finish, see %s" % simulation_log)

    # comparison
    failures = 0
    print("%-14s %6s %7s %-28s %s" % ("chain", "flops", "parity", "blocks", "result"))
    for index, chain in enumerate(chains):
        blocks_text = ",".join(key.split("/")[0] for key in chain["blocks"]) or "-"
        if chain.get("skipped"):
            print("%-14s %6s %7s %-28s %s" % (chain["name"], "-", "-", "-", "not simulated, block netlist not given"))
            continue
        if chain["error"]:
            failures += 1
            print("%-14s %6d %7s %-28s FAIL %s" % (chain["name"], chain["length"], "-", blocks_text, chain["error"]))
            continue
        length = chain["length"]
        if length == 0:
            failures += 1
            print("%-14s %6d %7s %-28s FAIL no flop on the chain" % (chain["name"], 0, "-", blocks_text))
            continue
        mismatches = 0
        unknown = 0
        first = None
        for cycle in range(length - 1, cycles):
            expected = patterns[index][cycle - length + 1] ^ chain["parity"]
            seen = outputs[cycle][chain["end"]]
            if seen in "xz":
                unknown += 1
            if seen != str(expected):
                mismatches += 1
                if first is None:
                    first = cycle
        compared = cycles - length + 1
        status = "pass, %d bits" % compared
        if mismatches:
            status = "FAIL, %d of %d bits wrong (%d unknown), first in cycle %d" % (mismatches, compared, unknown, first)
        elif length > MAX_CHAIN_FLOPS:
            status = "FAIL, over %d flops" % MAX_CHAIN_FLOPS
        elif chain["misrouted"]:
            status = "FAIL, %d bits right but %s" % (compared, chain["misrouted"])
        if status.startswith("FAIL"):
            failures += 1
        parity = "inv" if chain["parity"] else "same"
        print("%-14s %6d %7s %-28s %s" % (chain["name"], length, parity, blocks_text, status))

    for problem in block_problems:
        print("FAIL %s" % problem)
        failures += 1
    skipped = sum(1 for chain in chains if chain.get("skipped"))
    print("flops of %s: %d, on no chain: %d" % (arguments.top, len(level.flops), len(off_chain)))
    for name in off_chain[:5]:
        print("  on no chain: %s" % name)
    if off_chain:
        failures += 1
    if not chains:
        raise CheckError("%s has no scan_in port" % arguments.top)
    checked = len(chains) - skipped
    if failures:
        print("SCAN SHIFT FAIL: %d problems over %d chains" % (failures, checked))
        return 1
    print("SCAN SHIFT PASS: %d chains of %s shifted %d cycles%s" % (
        checked, arguments.top, cycles, ", %d left out" % skipped if skipped else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, ModelError, NetlistError, OSError, subprocess.SubprocessError) as error:
        print("SCAN SHIFT ERROR: %s" % error)
        sys.exit(2)
