#!/usr/bin/env python3
"""Checks that every first synchronizer flop of the link is loaded straight from a flop."""
import json
import sys

FLOPS = {"$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}

# to_rx, from_rx, to_framer, from_framer, and two in each crossing FIFO
SYNCHRONIZERS = 8


def main(path):
    module = json.load(open(path))["modules"]["link_tb_top"]

    # output bit -> cell
    driver = {}
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = cell

    # readable name of a bit
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].count("$"), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, f"{name}[{index}]")

    def flop_input(bit):
        cell = driver.get(bit)
        if cell is None or cell["type"] not in FLOPS:
            return None
        return cell["connections"]["D"][cell["connections"]["Q"].index(bit)]

    stages = {name: net for name, net in module["netnames"].items()
              if name.endswith(".stage1") and "async_reg" in net["attributes"]}
    failures = 0
    bits = 0
    for name, net in sorted(stages.items()):
        for index, bit in enumerate(net["bits"]):
            bits += 1
            source = flop_input(bit)
            if source is None:
                print(f"FAIL {name}[{index}] is not a flop")
                failures += 1
            elif isinstance(source, str) or flop_input(source) is None:
                cell = driver.get(source)
                kind = cell["type"] if cell else "module input or constant"
                print(f"FAIL {name}[{index}] loaded from {names.get(source, source)}, driven by {kind}")
                failures += 1

    print(f"{len(stages)} synchronizers, {bits} bits checked")
    if len(stages) != SYNCHRONIZERS:
        print(f"FAIL {SYNCHRONIZERS} synchronizers expected")
        failures += 1
    print("sync_inputs: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
