#!/usr/bin/env python3
"""LUT levels at the ports of a synth_ecp5 netlist.

Usage: levels.py NETLIST.json TOP [--registered PORT...] [--input PORT...] [--flop NET...]
                 [--deepest N [CLOCK]]
Exits 1 when a --registered output has logic in front of it or a name is not found.
"""
import json
import sys
from collections import defaultdict

COMB = {
    "LUT4": ({"A", "B", "C", "D"}, {"Z"}),
    "CCU2C": ({"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"}, {"S0", "S1", "COUT"}),
    "PFUMX": ({"ALUT", "BLUT", "C0"}, {"Z"}),
    "L6MUX21": ({"D0", "D1", "SD"}, {"Z"}),
}


def parse_args(argv):
    if len(argv) < 3:
        print(__doc__)
        sys.exit(2)
    groups = {"--registered": [], "--input": [], "--flop": [], "--deepest": []}
    key = None
    for arg in argv[3:]:
        if arg in groups:
            key = arg
        elif key is None:
            print("levels: unexpected argument " + arg)
            sys.exit(2)
        else:
            groups[key].append(arg)
    return argv[1], argv[2], groups


def main():
    path, top, groups = parse_args(sys.argv)
    with open(path) as handle:
        module = json.load(handle)["modules"][top]

    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names[bit].append("%s[%d]" % (name, index) if len(net["bits"]) > 1 else name)

    def label(bit):
        return min(names.get(bit, ["?"]), key=len)

    # each bit's driver, and each comb cell's inputs
    driver = {}
    sinks = defaultdict(list)
    flop_d = {}
    flop_clock = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = (cell_name, kind, pin)
                else:
                    sinks[bit].append((cell_name, kind, pin))
        if kind == "TRELLIS_FF":
            conn = cell["connections"]
            flop_d[conn["Q"][0]] = {pin: conn[pin][0] for pin in ("DI", "CE", "LSR", "M") if pin in conn}
            flop_clock[conn["Q"][0]] = conn["CLK"][0]

    memo = {}

    def depth(bit, stack=()):
        """Levels in front of a bit, and the start bit of the deepest path."""
        if bit in memo:
            return memo[bit]
        source = driver.get(bit)
        if source is None or source[1] not in COMB:
            memo[bit] = (0, bit)
            return memo[bit]
        cell_name, kind, pin = source
        cell = module["cells"][cell_name]
        best = (0, bit)
        for in_pin in COMB[kind][0]:
            for in_bit in cell["connections"].get(in_pin, []):
                if not isinstance(in_bit, int) or in_bit in stack:
                    continue
                levels, start = depth(in_bit, stack + (bit,))
                step = 0 if in_pin == "CIN" or kind in ("PFUMX", "L6MUX21") else 1
                if levels + step > best[0] or best[0] == 0 and levels + step == 0:
                    best = (levels + step, start)
        memo[bit] = best
        return best

    def forward(bit, seen=None):
        """Levels behind a bit to the deepest flip-flop or RAM input."""
        seen = set() if seen is None else seen
        deepest = (-1, "nothing")
        for cell_name, kind, pin in sinks.get(bit, []):
            if kind in COMB:
                if (cell_name, pin) in seen:
                    continue
                seen.add((cell_name, pin))
                step = 0 if pin == "CIN" or kind in ("PFUMX", "L6MUX21") else 1
                for out_pin in COMB[kind][1]:
                    for out_bit in module["cells"][cell_name]["connections"][out_pin]:
                        levels, end = forward(out_bit, seen)
                        if levels >= 0 and levels + step > deepest[0]:
                            deepest = (levels + step, end)
            elif deepest[0] < 0:
                deepest = (0, "%s.%s" % (cell_name, pin))
        return deepest

    failed = False
    ports = module["ports"]

    for port in groups["--registered"]:
        if port not in ports:
            print("FAIL %s: no such port" % port)
            failed = True
            continue
        worst = max((depth(bit) for bit in ports[port]["bits"] if isinstance(bit, int)), default=(0, None))
        flops = all(driver.get(bit, ("", ""))[1] == "TRELLIS_FF" for bit in ports[port]["bits"]
                    if isinstance(bit, int))
        if worst[0] == 0 and flops:
            print("PASS %s: straight from flip-flops" % port)
        else:
            print("FAIL %s: %d levels from %s" % (port, worst[0], label(worst[1]) if worst[1] else "?"))
            failed = True

    for port in groups["--input"]:
        if port not in ports:
            print("FAIL %s: no such port" % port)
            failed = True
            continue
        worst = (0, "nothing")
        for bit in ports[port]["bits"]:
            if isinstance(bit, int):
                result = forward(bit)
                if result[0] >= worst[0]:
                    worst = result
        print("%s: %d levels to %s" % (port, worst[0], worst[1]))

    for net in groups["--flop"]:
        found = False
        for q_bit, pins in flop_d.items():
            if not any(n == net or n.startswith(net + "[") for n in names.get(q_bit, [])):
                continue
            found = True
            for pin, bit in sorted(pins.items()):
                if not isinstance(bit, int):
                    continue
                levels, start = depth(bit)
                print("%s %s: %d levels from %s" % (label(q_bit), pin, levels, label(start)))
        if not found:
            print("FAIL %s: no flip-flop drives it" % net)
            failed = True

    if groups["--deepest"]:
        ranked = []
        for q_bit, pins in flop_d.items():
            if len(groups["--deepest"]) > 1 and label(flop_clock[q_bit]) != groups["--deepest"][1]:
                continue
            for pin, bit in pins.items():
                if isinstance(bit, int):
                    levels, start = depth(bit)
                    ranked.append((levels, label(q_bit), pin, label(start)))
        ranked.sort(reverse=True)
        for levels, flop, pin, start in ranked[:int(groups["--deepest"][0])]:
            print("%s %s: %d levels from %s" % (flop, pin, levels, start))

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
