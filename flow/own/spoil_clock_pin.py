"""Copy of a netlist with a chain of buffers in front of one register's clock pin"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--buffers", type=int, default=6)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_L")
    args = parser.parse_args()

    text = open(args.netlist).read()
    name = "\\" + args.instance + " "
    start = text.find(" " + name + " (")
    if start < 0:
        sys.exit(f"spoil: instance {args.instance} not found")
    match = re.compile(r"\.CLK\(([^()]*?)\s*\)").search(text, start)
    if not match or text.find(";", start) < match.start():
        sys.exit(f"spoil: no CLK pin on {args.instance}")
    clock = match.group(1).strip()
    chain = [f"spoiled_clock_{index}" for index in range(args.buffers)]
    text = text[:match.start(1)] + chain[-1] + text[match.end(1):]

    lines = [f" wire {net};" for net in chain]
    source = clock
    for index, net in enumerate(chain):
        lines.append(f" {args.cell} spoiled_clock_buffer_{index} (.A({source} ), .Y({net}));")
        source = net
    end = text.rfind("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(args.output, "w").write(text)
    print(f"spoil: {args.buffers} x {args.cell} in front of {args.instance}/CLK")


if __name__ == "__main__":
    main()
