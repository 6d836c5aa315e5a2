#!/usr/bin/env python3
"""Judge one routed nextpnr run: every clock, every hold check and every crossing.

usage: check_timing.py RUNDIR [--summary FILE]

RUNDIR holds report.json and nextpnr.log from flow/pnr.sh.
"""
import json
import os
import re
import sys

# Clocks of the clock plan: nextpnr net name and frequency (MHz)
CLOCKS = {
    "core": ("clk_core", 90.0),
    "tx125": ("clk_tx125", 125.0),
    "sram125": ("clk_sram", 125.0),
    "sram_capture": ("clk_sram_cap", 125.0),
    "link_tx": ("clk_link_tx", 150.0),
    "link_rx": ("clk_link_rx", 150.0),
    "rx0": ("clk_rx[0]", 125.0),
    "rx1": ("clk_rx[1]", 125.0),
    "rx2": ("clk_rx[2]", 125.0),
    "rx3": ("clk_rx[3]", 125.0),
    "ref": ("clk_ref", 25.0),
}

# Earlier netlists named some clocks after their pins
ALIASES = {"rgmii_rxc[0]": "rx0", "rgmii_rxc[1]": "rx1", "rgmii_rxc[2]": "rx2", "ref_clk_25": "ref"}

# Skew between two primary networks (0.2 ns) and PLL output jitter (0.1 ns),
# the allowances of the SRAM timing budget
UNCERTAINTY = 0.3

# Crossings of the clock plan, as (launch, capture): how each is bounded.
#   cycle  sram125 and its capture clock, one whole period
#   gray   synchronizers, Gray pointers and counts, the FIFO words behind
#          them, and reset causes: the faster clock's period
#   pin    a pin into a synchronizer or a reset: the capturing clock's period
#   output registers to pins, timed by the I/O budgets, so not bounded here
RX = ("rx0", "rx1", "rx2", "rx3")
CROSSINGS = {("sram125", "sram_capture"): "cycle", ("sram_capture", "sram125"): "cycle"}
for rx in RX:
    CROSSINGS.update({(rx, "core"): "gray", ("core", rx): "gray", (rx, "ref"): "gray",
                      ("ref", rx): "gray"})
for domain in ("tx125", "sram125", "link_tx", "link_rx"):
    CROSSINGS.update({("core", domain): "gray", (domain, "core"): "gray", ("ref", domain): "gray"})
CROSSINGS.update({("ref", "core"): "gray", ("link_rx", "ref"): "gray", ("link_rx", "link_tx"): "gray",
                  ("async", "core"): "pin", ("async", "ref"): "pin",
                  ("core", "async"): "output", ("ref", "async"): "output"})


def period(name):
    return 1000.0 / CLOCKS[name][1]


def bound(launch, capture):
    kind = CROSSINGS[(launch, capture)]
    if kind == "cycle":
        return period(capture) - UNCERTAINTY
    if kind == "gray":
        return min(period(launch), period(capture)) - UNCERTAINTY
    if kind == "pin":
        return period(capture) - UNCERTAINTY
    return None


def clock_name(event):
    """'posedge clk_rx[0]' or '<async>' to a clock of the plan, or None."""
    event = event.strip()
    if event == "<async>":
        return "async"
    match = re.fullmatch(r"posedge (\S+)", event)
    if not match:
        return None
    net = match.group(1)
    for name, (clock, _) in CLOCKS.items():
        if net == clock:
            return name
    return ALIASES.get(net)


def final_section(log):
    """The last timing summary of the log, from its first Fmax line on."""
    lines = log.splitlines()
    marks = [index for index, line in enumerate(lines) if "Max frequency for clock" in line]
    if not marks:
        return []
    start = marks[-1]
    while start > 0 and "Max frequency for clock" in lines[start - 1]:
        start -= 1
    return lines[start:]


def judge_clocks(report, section, faults):
    rows = []
    fmax = report.get("fmax")
    if not fmax:
        faults.append("report.json has no fmax section")
        fmax = {}
    for name, (net, _) in CLOCKS.items():
        nets = [key for key in fmax if key == net or ALIASES.get(key) == name]
        if not nets:
            empty = "Clock '%s' has no interior paths" % net
            if any(empty in line for line in section):
                rows.append((name, net, "", "", "no path within the clock"))
            else:
                faults.append("clock %s has no timing figure in the report" % name)
            continue
        for key in nets:
            achieved = fmax[key]["achieved"]
            target = fmax[key]["constraint"]
            status = "met" if achieved >= target else "MISSED"
            rows.append((name, key, "%.2f" % target, "%.2f" % achieved, status))
            if achieved < target:
                faults.append("clock %s (%s) reaches %.2f MHz against %.2f" % (name, key, achieved, target))
    return rows


def judge_crossings(report, section, faults):
    """Each crossing's worst routed path against its bound."""
    logged = {}
    for line in section:
        if "Max delay" not in line:
            continue
        match = re.fullmatch(r"Info: Max delay (.+?)\s*->\s*(.+?)\s*: (\d+\.\d+) ns", line.strip())
        if not match:
            faults.append("unparsed line in the log: %s" % line.strip())
            continue
        logged[(match.group(1).strip(), match.group(2).strip())] = float(match.group(3))

    paths = {}
    for path in report.get("critical_paths", []):
        if path.get("from") == path.get("to"):
            continue
        try:
            delay = sum(segment["delay"] for segment in path["path"])
            start = path["path"][0]["from"]["cell"]
            end = path["path"][-1]["to"]["cell"]
        except (KeyError, IndexError, TypeError):
            faults.append("unparsed critical path %s -> %s in report.json" % (path.get("from"), path.get("to")))
            continue
        paths[(path["from"], path["to"])] = (delay, start, end)

    for pair in sorted(set(logged) | set(paths)):
        if pair not in paths:
            faults.append("the log has %s -> %s but report.json has no path for it" % pair)
        elif pair not in logged:
            faults.append("report.json has %s -> %s but the log has no Max delay line for it" % pair)
        elif abs(logged[pair] - paths[pair][0]) > 0.006:
            faults.append("%s -> %s: the log says %.2f ns, report.json %.3f ns"
                          % (pair + (logged[pair], paths[pair][0])))

    rows, seen = [], set()
    for (launch_event, capture_event), (delay, start, end) in sorted(paths.items()):
        launch, capture = clock_name(launch_event), clock_name(capture_event)
        if launch is None or capture is None or (launch, capture) not in CROSSINGS:
            faults.append("clock pair %s -> %s is not a crossing of the clock plan"
                          % (launch_event, capture_event))
            continue
        seen.add((launch, capture))
        limit = bound(launch, capture)
        kind = CROSSINGS[(launch, capture)]
        if limit is None:
            status = "not a crossing"
        elif delay <= limit:
            status = "met"
        else:
            status = "OVER"
            faults.append("crossing %s -> %s: %.2f ns against a bound of %.2f ns (%s to %s)"
                          % (launch, capture, delay, limit, start, end))
        rows.append((launch, capture, kind, "%.2f" % delay, "%.2f" % limit if limit else "",
                     "`%s` to `%s`" % (start, end), status))
    for pair in sorted(set(CROSSINGS) - seen):
        faults.append("crossing %s -> %s of the clock plan has no figure in the run" % pair)
    return rows


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_timing.py RUNDIR [--summary FILE]")
    run = sys.argv[1]
    summary = sys.argv[sys.argv.index("--summary") + 1] if "--summary" in sys.argv else None
    faults = []
    stopped = os.path.join(run, "stopped")
    if os.path.exists(stopped):
        text = "Did not route: %s" % open(stopped).read().strip()
        print(text)
        if summary:
            open(summary, "w").write(text + "\n")
        print("FAIL %s" % text)
        return 1
    try:
        report = json.load(open(os.path.join(run, "report.json")))
        log = open(os.path.join(run, "nextpnr.log")).read()
    except (OSError, ValueError) as error:
        print("FAIL cannot read the run: %s" % error)
        return 1
    section = final_section(log)
    if not section:
        faults.append("the log has no timing summary")
    clocks = judge_clocks(report, section, faults)
    crossings = judge_crossings(report, section, faults)
    holds = re.findall(r"(\d+) Hold/min time violations", log)
    if holds and any(int(count) for count in holds):
        faults.append("hold violations: %s" % ", ".join(holds))
    if re.search(r"ERROR", log):
        faults.append("the log reports an error")

    lines = ["| Clock | Net | Target (MHz) | Achieved (MHz) | Status |", "|---|---|---|---|---|"]
    lines += ["| %s | `%s` | %s | %s | %s |" % row for row in clocks]
    lines += ["", "| Launch | Capture | Kind | Max delay (ns) | Bound (ns) | Worst path | Status |",
              "|---|---|---|---|---|---|---|"]
    lines += ["| %s | %s | %s | %s | %s | %s | %s |" % row for row in crossings]
    lines.append("")
    utilisation = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA"):
        if cell in utilisation:
            lines.append("- %s: %d of %d" % (cell, utilisation[cell]["used"], utilisation[cell]["available"]))
    lines.append("- hold check: %s" % ("%s violations" % "+".join(holds) if holds else "no violation reported"))
    text = "\n".join(lines)
    print(text)
    if summary:
        open(summary, "w").write(text + "\n")
    for fault in faults:
        print("FAIL", fault)
    print("check_timing: %d clocks, %d crossings, %d faults" % (len(clocks), len(crossings), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
