#!/usr/bin/env python3
"""Line coverage of the synthesizable sources from a merged Verilator info file.

usage: coverage_report.py INFO --root DIR [--target PERCENT] [--report FILE]
                          [--runs N] [--commit ID]

Only the files that flow/rtl_files.sh lists count; the primitive models and
the testbench are left out. Verilator puts line points only in procedural
code, so a listed file with an always block but no points was not built into
the testbench and fails the check, while a file of instances and assigns
alone is listed as structural. An unparsed line or an empty total fails too.
"""
import argparse
import os
import re
import subprocess
import sys


def read_info(path, root):
    files = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("SF:"):
            name = os.path.normpath(line[3:])
            if os.path.isabs(name):
                name = os.path.relpath(name, root)
            current = files.setdefault(name, {})
        elif line.startswith("DA:"):
            match = re.match(r"DA:(\d+),(\d+)", line)
            if not match or current is None:
                raise ValueError("%s:%d: cannot parse %r" % (path, number, line))
            source_line, count = int(match.group(1)), int(match.group(2))
            current[source_line] = current.get(source_line, 0) + count
        elif line == "end_of_record":
            current = None
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--root", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--report")
    parser.add_argument("--runs", default="?")
    parser.add_argument("--commit", default="unknown")
    options = parser.parse_args()
    root = os.path.abspath(options.root)

    faults = []
    try:
        files = read_info(options.info, root)
    except (OSError, ValueError) as error:
        print("FAIL cannot read coverage: %s" % error)
        print("coverage: 0 passed, 1 failed")
        return 1
    listed = subprocess.run([os.path.join(root, "flow", "rtl_files.sh"), "."], cwd=root,
                            capture_output=True, text=True).stdout.split()
    listed = [os.path.normpath(name) for name in listed]
    if not listed:
        faults.append("flow/rtl_files.sh lists no sources")

    # Per file and per unit folder
    rows = []
    units = {}
    structural = []
    for name in listed:
        lines = files.get(name)
        if not lines:
            if re.search(r"\balways\b", open(os.path.join(root, name)).read()):
                faults.append("%s has procedural code but no coverage points" % name)
            else:
                structural.append(name)
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((name, hit, len(lines)))
        unit = units.setdefault(os.path.dirname(name), [0, 0])
        unit[0] += hit
        unit[1] += len(lines)
    total_hit = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    if total == 0:
        faults.append("no coverable lines in rtl/")
    percent = 100.0 * total_hit / total if total else 0.0
    if percent < options.target:
        faults.append("line coverage %.1f%% is below %.0f%%" % (percent, options.target))

    text = ["# Line coverage of rtl/", ""]
    text.append("Verilator `--coverage-line`, %s scenario runs of the top-level testbench merged "
                "with verilator_coverage, commit %s. Target %.0f%%." % (options.runs, options.commit, options.target))
    text.append("")
    text.append("Total: %d of %d lines, %.1f%%." % (total_hit, total, percent))
    text.append("")
    text.append("| Unit | Lines hit | Lines | Coverage |")
    text.append("|---|---|---|---|")
    for unit in sorted(units):
        hit, count = units[unit]
        text.append("| %s | %d | %d | %.1f%% |" % (unit, hit, count, 100.0 * hit / count))
    text.append("")
    text.append("| File | Lines hit | Lines | Coverage |")
    text.append("|---|---|---|---|")
    for name, hit, count in sorted(rows):
        text.append("| %s | %d | %d | %.1f%% |" % (name, hit, count, 100.0 * hit / count))
    text.append("")
    if structural:
        text.append("Structural files without line points: %s." % ", ".join(structural))
        text.append("")
    report = "\n".join(text)
    print(report)
    if options.report:
        open(options.report, "w").write(report)

    for fault in faults:
        print("FAIL", fault)
    if not faults:
        print("PASS line coverage %.1f%% (target %.0f%%)" % (percent, options.target))
    print("coverage: %d passed, %d failed" % (0 if faults else 1, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
