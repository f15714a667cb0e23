#!/usr/bin/env python3
"""Four-state reset simulation of a level's RTL in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_models import ModelError, write_models

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
DESIGN_FILES = {"dot_tile": "designs/dot_tile.json", "dot_engine": "design.json"}


class CheckError(Exception):
    pass


def strip_concurrent_assertions(text):
    """The text with every concurrent assertion blanked, lines kept, and the count."""
    pattern = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\s*\(")
    removed = []
    position = 0
    result = ""
    while True:
        match = pattern.search(text, position)
        if not match:
            result += text[position:]
            return result, removed
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find(";", index)
        if depth != 0 or end < 0:
            raise CheckError("unbalanced assertion at line %d" % (text.count("\n", 0, match.start()) + 1))
        statement = text[match.start():end + 1]
        removed.append(text.count("\n", 0, match.start()) + 1)
        result += text[position:match.start()] + re.sub(r"[^\n]", " ", statement)
        position = end + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(DESIGN_FILES))
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="read COPY in place of the design file FILE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    work = arguments.work
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, DESIGN_FILES[arguments.level])) as stream:
        design = json.load(stream)
    if design["top"] != arguments.level:
        raise CheckError("%s names top %s" % (DESIGN_FILES[arguments.level], design["top"]))
    bench = os.path.join(HERE, "xprop_%s.sv" % arguments.level)

    # Icarus 13 reads no property with an implication, so concurrent
    # assertions are blanked in a copy of the RTL. They do not act on the
    # design, and the bench judges only its outputs.
    replacements = dict(entry.split("=", 1) for entry in arguments.replace)
    unknown = set(replacements) - set(design["files"])
    if unknown:
        raise CheckError("%s is not a file of %s" % (", ".join(sorted(unknown)), arguments.level))
    sources = []
    kit_cells = set()
    for name in design["files"]:
        path = replacements.get(name, os.path.join(ROOT, name))
        if name in replacements:
            print("note: %s read from %s" % (name, path))
        with open(path) as stream:
            text = stream.read()
        kit_cells |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|R|SL))\b", text))
        text, removed = strip_concurrent_assertions(text)
        if removed:
            print("note: %s, concurrent assertions at lines %s left out" % (name, ", ".join(map(str, removed))))
        copy = os.path.join(work, os.path.basename(name))
        with open(copy, "w") as stream:
            stream.write(text)
        sources.append(copy)
    for path in arguments.model:
        if not os.path.isfile(path):
            raise CheckError("missing model %s" % path)
    if kit_cells:
        models = os.path.join(work, "cells.v")
        write_models(sorted(kit_cells), models)
        sources.append(models)

    image = os.path.join(work, "bench.vvp")
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "xprop_%s" % arguments.level]
                                + sources + arguments.model + [bench],
                                stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if result.returncode:
        with open(compile_log) as stream:
            print(stream.read().rstrip())
        raise CheckError("Icarus could not read the RTL, see %s" % compile_log)

    simulation_log = os.path.join(work, "simulation.log")
    try:
        with open(simulation_log, "w") as log:
            result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("simulation timed out after %d s" % arguments.timeout)

    # every line is a cycle, the end marker or a failure
    signals = {}
    order = []
    done = False
    problems = []
    with open(simulation_log) as stream:
        for line in stream:
            line = line.strip()
            if line == "DONE":
                done = True
                continue
            if re.match(r"^\S+: \$finish called at", line):
                continue
            match = re.match(r"^CYCLE (\d+) (\w+) (.*)$", line)
            if not match:
                problems.append("unexpected line: %s" % line[:100])
                continue
            cycle, phase = int(match.group(1)), match.group(2)
            for field in match.group(3).split():
                name, _, value = field.partition("=")
                if not re.match(r"^[01xz]+$", value):
                    problems.append("cannot read %s in cycle %d" % (field[:60], cycle))
                    continue
                if name not in signals:
                    signals[name] = {"checked": 0, "unknown": 0, "first": None}
                    order.append(name)
                if phase == "reset" or (phase == "flush" and name.endswith("_tags")):
                    continue
                record = signals[name]
                record["checked"] += 1
                if re.search(r"[xz]", value):
                    record["unknown"] += 1
                    if record["first"] is None:
                        record["first"] = "cycle %d (%s)" % (cycle, phase)
    if result.returncode or not done:
        problems.append("simulation did not finish, see %s" % simulation_log)

    print("%-16s %8s %8s  %s" % ("signal", "cycles", "unknown", "first unknown"))
    failed = 0
    for name in order:
        record = signals[name]
        print("%-16s %8d %8d  %s" % (name, record["checked"], record["unknown"], record["first"] or "-"))
        if record["unknown"] or record["checked"] == 0:
            failed += 1
    for problem in problems:
        print(problem)
    if not order:
        problems.append("no cycle was printed")
    if failed or problems:
        print("XPROP FAIL: %s, %d signals unknown after reset, %d other problems" % (
            arguments.level, failed, len(problems)))
        return 1
    print("XPROP PASS: %s, %d signals known in every cycle after reset" % (arguments.level, len(order)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, ModelError, OSError, subprocess.SubprocessError, KeyError, ValueError) as error:
        print("XPROP ERROR: %s" % error)
        sys.exit(2)
