#!/usr/bin/env python3
"""Fails when a netlist still holds the output packer's closing flush register."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?)=(.*?);", re.M | re.S)
OUTPUT_PINS = {"Q", "QN"}


def cannot_judge(message):
    print(f"packer_flush: {message}")
    print("flush logic UNKNOWN")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--register", default="u_output_packer.flush_q",
                        help="flop instance of the flush register (default: %(default)s)")
    args = parser.parse_args()

    path = pathlib.Path(args.netlist)
    if not path.is_file():
        cannot_judge(f"no netlist {path}")
    text = path.read_text(errors="replace")

    # instances and their pins
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: "".join(net.split()) for pin, net in PIN.findall(body)}
        if pins:
            cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        cannot_judge(f"{path} holds no cell instance")
    print(f"netlist {path}: {len(cells)} instances")

    # The lane pointer is needed whatever the flush does, so without it the
    # names are not the ones looked for and a missing flush would prove nothing.
    sibling = re.sub(r"flush_q$", "lane_q[0]", args.register)
    if sibling not in cells:
        cannot_judge(f"neither {args.register} nor {sibling} is in {path}")

    if args.register not in cells:
        print(f"register {args.register}: absent ({sibling} is a {cells[sibling][0]})")
        print("flush logic REMOVED")
        return 0

    cell, pins = cells[args.register]
    outputs = {pin: net for pin, net in pins.items() if pin in OUTPUT_PINS}
    if not outputs:
        cannot_judge(f"{args.register} is a {cell} with no Q or QN pin")

    # loads of the flop outputs
    assigned = [right for _, right in ASSIGN.findall(text)]
    for pin, net in outputs.items():
        loads = [(name, other_cell, other_pin)
                 for name, (other_cell, other_pins) in cells.items() if name != args.register
                 for other_pin, other_net in other_pins.items() if other_net == net]
        assigns = sum(1 for right in assigned if re.search(rf"(?<![\w$\\]){re.escape(net)}(?![\w$\[])", right))
        print(f"register {args.register}: {cell}, D net {pins.get('D', '-')}, "
              f"{pin} net {net} with {len(loads)} cell loads and {assigns} assigns")
        for name, other_cell, other_pin in loads:
            print(f"  load {other_cell} {name} pin {other_pin}")

    print("flush logic PRESENT")
    return 1


if __name__ == "__main__":
    sys.exit(main())
