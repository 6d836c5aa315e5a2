#!/usr/bin/env python3
"""Check what feeds each synchronizer and asynchronous reset in a flat netlist.

usage: check_crossings.py NETLIST.json [--top huningue_toe]
       check_crossings.py --elaborate OUTDIR [--top huningue_toe]
"""
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Flop cells: (clock port, data port, output port)
FLOPS = {name: ("CLK", "D", "Q") for name in (
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$aldff", "$aldffe")}
FLOPS["TRELLIS_FF"] = ("CLK", "DI", "Q")
for name in ("IFS1P3DX", "IFS1P3BX", "OFS1P3DX", "OFS1P3BX", "IFS1P3IX", "IFS1P3JX",
             "OFS1P3IX", "OFS1P3JX"):
    FLOPS[name] = ("SCLK", "D", "Q")

# Asynchronous set and reset pins of the flop cells above
ASYNC_PINS = {"$adff": ("ARST",), "$adffe": ("ARST",), "$dffsr": ("SET", "CLR"),
              "$dffsre": ("SET", "CLR"), "$aldff": ("ALOAD",), "$aldffe": ("ALOAD",),
              "IFS1P3DX": ("CD",), "OFS1P3DX": ("CD",), "IFS1P3BX": ("PD",),
              "OFS1P3BX": ("PD",)}

# Sources that cannot glitch on their own: pins and the cells right behind them,
# and PLL lock outputs.
PIN_CELLS = {"TRELLIS_IO", "BB", "IB", "DELAYG", "DELAYF", "IDDRX1F", "IDDRX2F"}
LOCK_PORTS = {("EHXPLLL", "LOCK")}

# Gates that may join the causes of an asynchronous reset. An OR of glitch-free
# causes cannot pulse high while every cause is low.
RESET_GATES = {"$or", "$reduce_or", "$logic_or", "$not", "$logic_not", "LUT4"}

# Synchronizer stages carry this attribute in the RTL, and Yosys keeps it on
# their nets through synthesis.
MARK = "async_reg"

# The only clock pair crossed by plain flops: the write data and drive enable
# into the SRAM capture clock, whole cycles between two outputs of one PLL.
SYNCHRONOUS_PAIRS = {("clk_sram", "clk_sram_cap"), ("clk_sram_cap", "clk_sram")}


def elaborate(outdir, top):
    os.makedirs(outdir, exist_ok=True)
    files = subprocess.run([os.path.join(ROOT, "flow", "rtl_files.sh"), "."], cwd=ROOT,
                           capture_output=True, text=True, check=True).stdout.split()
    netlist = os.path.join(outdir, "elaborated.json")
    script = "\n".join([
        "read_verilog -DSYNTHESIS " + " ".join(files),
        "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v",
        "hierarchy -check -top " + top,
        "proc",
        "flatten",
        "opt_expr",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        "select -module " + top,
        "write_json -selected " + netlist,
    ])
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(outdir, "elaborate.log"), "-p", script],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return None
    return netlist


def marked(attributes):
    value = attributes.get(MARK)
    if value is None:
        return False
    if isinstance(value, str) and set(value) <= {"0", "1"} and value:
        return int(value, 2) != 0
    return str(value).lower() not in ("false", "0", "")


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.names = {}
        self.pins = set()
        for name, port in module.get("ports", {}).items():
            if port["direction"] in ("input", "inout"):
                self.pins.update(bit for bit in port["bits"] if isinstance(bit, int))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.marks = set()
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                best = self.names.get(bit)
                label = "%s[%d]" % (name, index) if len(net["bits"]) > 1 else name
                public = not net.get("hide_name", 0)
                if public and (best is None or len(label) < len(best)):
                    self.names[bit] = label
                elif best is None:
                    self.names.setdefault(bit, label)
                if marked(net.get("attributes", {})):
                    self.marks.add(bit)

    def name(self, bit):
        if not isinstance(bit, int):
            return "constant %s" % bit
        return self.names.get(bit, "net %d" % bit)

    def flop_of(self, bit):
        """The flop cell whose output is bit, with its clock bit and data bit."""
        source = self.driver.get(bit)
        if source is None:
            return None
        cell_name, port, index = source
        cell = self.cells[cell_name]
        ports = FLOPS.get(cell["type"])
        if ports is None or port != ports[2]:
            return None
        clock = cell["connections"].get(ports[0], [None])[0]
        if cell["type"] == "TRELLIS_FF" and cell.get("parameters", {}).get("CLKMUX") == "INV":
            edge = "negedge"
        elif str(cell.get("parameters", {}).get("CLK_POLARITY", "1")).strip("0") == "":
            edge = "negedge"
        else:
            edge = "posedge"
        data = cell["connections"][ports[1]]
        return cell_name, clock, edge, data[index] if index < len(data) else data[0]

    def kind(self, bit):
        """What drives bit: flop, pin, lock, constant, logic or memory."""
        if not isinstance(bit, int):
            return "constant"
        if bit in self.pins:
            return "pin"
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        cell = self.cells[source[0]]
        if (cell["type"], source[1]) in LOCK_PORTS:
            return "lock"
        if cell["type"] in PIN_CELLS:
            return "pin"
        if self.flop_of(bit):
            return "flop"
        if "mem" in cell["type"] or cell["type"] in ("DP16KD", "TRELLIS_DPR16X4"):
            return "memory"
        return "logic"

    def past_reset(self, bit):
        """Follow a mux that only forces a constant, as a synchronous reset does.

        Synthesis moves such a reset onto the flop's LSR pin. In the elaborated
        design it still stands in front of D.
        """
        while isinstance(bit, int) and bit in self.driver:
            cell_name, port, index = self.driver[bit]
            cell = self.cells[cell_name]
            if cell["type"] != "$mux" or port != "Y":
                break
            a = cell["connections"]["A"][index]
            b = cell["connections"]["B"][index]
            if not isinstance(b, int):
                bit = a
            elif not isinstance(a, int):
                bit = b
            else:
                break
        return bit

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    yield bit


def check_synchronizers(netlist):
    faults, stages, firsts = [], 0, []
    for bit in sorted(netlist.marks):
        flop = netlist.flop_of(bit)
        if flop is None:
            faults.append("%s carries %s but is not a flop output" % (netlist.name(bit), MARK))
            continue
        stages += 1
        cell_name, clock, edge, data = flop
        data = netlist.past_reset(data)
        kind = netlist.kind(data)
        if kind == "flop":
            _, source_clock, _, _ = netlist.flop_of(data)
            if source_clock == clock:
                if data in netlist.marks:
                    continue
                faults.append("synchronizer %s is fed by %s, a flop of its own clock %s"
                              % (netlist.name(bit), netlist.name(data), netlist.name(clock)))
            else:
                firsts.append((netlist.name(bit), netlist.name(data), netlist.name(source_clock),
                               netlist.name(clock)))
            continue
        if kind in ("pin", "lock", "constant"):
            firsts.append((netlist.name(bit), netlist.name(data), kind, netlist.name(clock)))
            continue
        source = netlist.driver.get(data)
        what = "%s cell %s" % (netlist.cells[source[0]]["type"], source[0]) if source else kind
        faults.append("synchronizer %s (clock %s) is fed by %s through %s, not by a flop"
                      % (netlist.name(bit), netlist.name(clock), netlist.name(data), what))
    return stages, firsts, faults


def unmarked_crossings(netlist):
    """Flops that take a flop of another clock through logic, with no mark."""
    found = {}
    for cell_name, cell in netlist.cells.items():
        ports = FLOPS.get(cell["type"])
        if ports is None:
            continue
        clock = cell["connections"].get(ports[0], [None])[0]
        outputs = cell["connections"].get(ports[2], [])
        if any(bit in netlist.marks for bit in outputs):
            continue
        stack, visited = list(cell["connections"].get(ports[1], [])), set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in visited or len(visited) > 2000:
                continue
            visited.add(bit)
            kind = netlist.kind(bit)
            if kind == "flop":
                _, source_clock, _, _ = netlist.flop_of(bit)
                if source_clock != clock:
                    key = (netlist.name(source_clock), netlist.name(clock))
                    sink = netlist.name(outputs[0])
                    if len(outputs) > 1:
                        sink = sink.rsplit("[", 1)[0]
                    found.setdefault(key, []).append((sink, netlist.name(bit)))
            elif kind == "logic":
                stack.extend(netlist.inputs(netlist.driver[bit][0]))
    return found


def check_reset_inputs(netlist):
    """Every asynchronous set or reset is an OR of flops, locks and pins."""
    faults, seen, count = [], {}, 0
    for cell_name, cell in netlist.cells.items():
        pins = ASYNC_PINS.get(cell["type"], ())
        if cell["type"] == "TRELLIS_FF" and cell.get("parameters", {}).get("SRMODE") == "ASYNC":
            pins = ("LSR",)
        for pin in pins:
            for bit in cell["connections"].get(pin, []):
                if not isinstance(bit, int):
                    continue
                count += 1
                if bit not in seen:
                    seen[bit] = reset_cone(netlist, bit)
                if seen[bit]:
                    faults.append("asynchronous %s of %s: %s" % (pin, cell_name, seen[bit]))
                    seen[bit] = ""
    return count, faults


def reset_cone(netlist, bit):
    stack, visited = [bit], set()
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in visited:
            continue
        visited.add(bit)
        kind = netlist.kind(bit)
        if kind in ("flop", "lock", "pin", "constant"):
            continue
        if kind != "logic":
            return "%s is driven by %s" % (netlist.name(bit), kind)
        cell_name = netlist.driver[bit][0]
        cell_type = netlist.cells[cell_name]["type"]
        if cell_type not in RESET_GATES:
            return "%s comes from a %s cell (%s)" % (netlist.name(bit), cell_type, cell_name)
        stack.extend(netlist.inputs(cell_name))
    return None


def main():
    args = sys.argv[1:]
    top = args[args.index("--top") + 1] if "--top" in args else "huningue_toe"
    if "--elaborate" in args:
        path = elaborate(args[args.index("--elaborate") + 1], top)
        if path is None:
            print("FAIL check_crossings: the design did not elaborate")
            return 1
    elif args and not args[0].startswith("--"):
        path = args[0]
    else:
        print(__doc__.strip())
        return 2
    try:
        design = json.load(open(path))
        module = design["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        print("FAIL check_crossings: cannot read %s: %s" % (path, error))
        return 1
    netlist = Netlist(module)
    stages, firsts, faults = check_synchronizers(netlist)
    resets, reset_faults = check_reset_inputs(netlist)
    faults += reset_faults
    for pair, paths in sorted(unmarked_crossings(netlist).items()):
        if pair in SYNCHRONOUS_PAIRS:
            print("synchronous %s -> %s: %d flops" % (pair + (len(paths),)))
            continue
        for sink, source in paths[:5]:
            faults.append("%s (%s) takes %s (%s) with no synchronizer" % (sink, pair[1], source, pair[0]))
        if len(paths) > 5:
            faults.append("%d more unsynchronized paths %s -> %s" % ((len(paths) - 5,) + pair))
    by_pair = {}
    for _, _, source, clock in firsts:
        by_pair[(source, clock)] = by_pair.get((source, clock), 0) + 1
    print("| From | Into | First-stage bits |")
    print("|---|---|---|")
    for (source, clock), count in sorted(by_pair.items()):
        print("| %s | %s | %d |" % (source, clock, count))
    if not firsts:
        faults.append("no synchronizer found (no flop carries %s)" % MARK)
    if not resets:
        faults.append("no asynchronous reset input found")
    for fault in faults:
        print("FAIL", fault)
    print("check_crossings: %d marked stages, %d first stages, %d asynchronous reset pins, %d faults"
          % (stages, len(firsts), resets, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
