#!/usr/bin/env python3
"""LUT levels into the data, enable and reset pins of each flip-flop of a
synth_ecp5 JSON netlist, deepest first.

  lut_levels.py NETLIST [--clock NAME] [--match REGEX] [--min N] [--path]

A carry chain counts as one level, entered at its deepest input. A register
bus is listed once per pin and depth. --path prints the cells of each path.
"""
import argparse
import json
import re
import sys


def top_module(netlist):
    for module in netlist["modules"].values():
        if module.get("attributes", {}).get("top"):
            return module
    sys.exit("no top module in the netlist")


def net_names(module):
    # every name of each bit; the first is a user name nearest the top of the hierarchy
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                names.setdefault(bit, []).append(label)
    for labels in names.values():
        labels.sort(key=lambda label: (label.startswith("$"), label.count("."), len(label)))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", help="only flip-flops whose clock net name contains this")
    parser.add_argument("--match", help="only flip-flops whose name matches this")
    parser.add_argument("--min", type=int, default=0)
    parser.add_argument("--path", action="store_true")
    args = parser.parse_args()

    module = top_module(json.load(open(args.netlist)))
    cells = module["cells"]
    all_names = net_names(module)
    names = {bit: labels[0] for bit, labels in all_names.items()}
    driver = {}
    for cell_name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)

    sys.setrecursionlimit(200000)
    memo = {}

    def deepest(bits):
        # ties go to a path that starts at a register rather than a constant
        return max((depth(bit) for bit in bits), key=lambda item: (item[0], len(item[1]) > 0))

    def depth(bit):
        if not isinstance(bit, int):
            return (0, [])
        if bit in memo:
            return memo[bit]
        memo[bit] = (0, [])
        source = driver.get(bit)
        label = names.get(bit, str(bit))
        if source is None:
            result = (0, ["input " + label])
        else:
            cell = cells[source[0]]
            pins = cell["connections"]
            if cell["type"] == "LUT4":
                levels, path = deepest([pins[pin][0] for pin in "ABCD"])
                result = (levels + 1, path + ["LUT4 " + label])
            elif cell["type"] == "CCU2C":
                levels, path = deepest([pins[pin][0] for pin in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")])
                levels += 1
                carry = depth(pins["CIN"][0])
                if carry[0] > levels:
                    levels, path = carry
                result = (levels, path + ["CCU2C " + label])
            elif cell["type"] in ("PFUMX", "L6MUX21"):
                inputs = [pins[pin][0] for pin, direction in cell["port_directions"].items() if direction == "input"]
                levels, path = deepest(inputs)
                result = (levels + 1, path + [cell["type"] + " " + label])
            else:
                result = (0, [cell["type"] + " " + label])
        memo[bit] = result
        return result

    match = re.compile(args.match) if args.match else None
    rows = []
    for cell in cells.values():
        if cell["type"] != "TRELLIS_FF":
            continue
        pins = cell["connections"]
        name = names.get(pins["Q"][0], "?")
        if args.clock and args.clock not in names.get(pins["CLK"][0], ""):
            continue
        if match:
            found = [label for label in all_names.get(pins["Q"][0], []) if match.search(label)]
            if not found:
                continue
            name = found[0]
        for pin in ("DI", "CE", "LSR"):
            if pin in pins:
                levels, path = depth(pins[pin][0])
                if levels >= args.min:
                    rows.append((levels, name, pin, path))

    seen = set()
    for levels, name, pin, path in sorted(rows, key=lambda row: (-row[0], row[1], row[2])):
        key = (re.sub(r"\[\d+\]", "", name), pin, levels)
        if key in seen:
            continue
        seen.add(key)
        start = path[0] if path else "constant"
        print(f"{levels:2d} {pin:3s} {name} from {start}")
        if args.path:
            for step in path[1:]:
                print("      " + step)


if __name__ == "__main__":
    main()
