#!/usr/bin/env python3
import argparse
import os
import re
import sys

CLASSES = ("inside an engine", "top to engine", "engine to top", "between engines", "inside the top", "port paths")
CHECKS = ("setup", "hold")
TITLE = re.compile(r"^(Abstract|Flat) timing of (\S+), mode (\S+), corner (\S+)$")
SUMMARY = re.compile(r"^(setup|hold)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")
HEADER = re.compile(r"^class\s+setup \(ps\)\s+endpoints\s+failing\s+hold \(ps\)\s+endpoints\s+failing$")
VALUE = r"(-?[0-9]+\.[0-9]|none)\s+([0-9]+)\s+([0-9]+)"
ROW = re.compile(rf"^(.+?)\s+{VALUE}\s+{VALUE}$")


def read_table(path, kind, mode, corner):
    """Worst slack in ps (or None where a class has no endpoint) by (class, check)."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines:
        raise ValueError(f"{path}: empty")
    title = TITLE.match(lines[0])
    if not title:
        raise ValueError(f"{path}:1: not a timing table title: {lines[0]!r}")
    if (title.group(1), title.group(3), title.group(4)) != (kind, mode, corner):
        raise ValueError(f"{path}:1: expected {kind} timing, mode {mode}, corner {corner}: {lines[0]!r}")

    summary = {}
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            summary[match.group(1)] = float(match.group(2))
    if set(summary) != set(CHECKS):
        raise ValueError(f"{path}: no WNS line for {', '.join(set(CHECKS) - set(summary))}")

    headers = [number for number, line in enumerate(lines) if HEADER.match(line)]
    if len(headers) != 1:
        raise ValueError(f"{path}: {len(headers)} class table headers, expected one")
    worst = {}
    number = headers[0] + 1
    while number < len(lines) and lines[number].strip():
        line = lines[number]
        number += 1
        match = ROW.match(line)
        if not match or match.group(1) not in CLASSES:
            raise ValueError(f"{path}:{number}: cannot read the class row {line!r}")
        name = match.group(1)
        if (name, "setup") in worst:
            raise ValueError(f"{path}:{number}: {name} appears twice")
        for check, (slack, endpoints) in zip(CHECKS, ((match.group(2), match.group(3)), (match.group(5), match.group(6)))):
            if (slack == "none") != (endpoints == "0"):
                raise ValueError(f"{path}:{number}: {name} {check} has {endpoints} endpoints and slack {slack}")
            worst[(name, check)] = None if slack == "none" else float(slack)
    missing = [name for name in CLASSES if (name, "setup") not in worst]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")

    # The classes split the endpoints, so the worst class must be the design's WNS. A mismatch means a damaged table.
    for check in CHECKS:
        values = [worst[(name, check)] for name in CLASSES if worst[(name, check)] is not None]
        if values and abs(min(values) - summary[check]) > 0.05:
            raise ValueError(f"{path}: worst {check} class {min(values):.1f} ps, WNS line {summary[check]:.1f} ps")
    return worst


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="folder of scripts/abstract_timing.tcl tables")
    parser.add_argument("--flat", required=True, help="folder of scripts/flat_timing.tcl excerpts")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    tables = {}
    try:
        for mode in args.modes:
            for corner in args.corners:
                name = f"timing_{mode}_{corner}.rpt"
                tables[(mode, corner)] = (read_table(os.path.join(args.abstract, name), "Abstract", mode, corner),
                                          read_table(os.path.join(args.flat, name), "Flat", mode, corner))
    except (OSError, ValueError) as error:
        print(f"correlation: FAIL {error}")
        return 1

    print("Worst slack by path class, the top with the partition views against flat timing. The difference is")
    print("abstract minus flat, so a positive difference is optimism of the views.")
    layout = "{:<6} {:<18} {:<6} {:<6} {:>14} {:>10} {:>16}"
    for mode in args.modes:
        print()
        print(layout.format("mode", "class", "corner", "check", "abstract (ps)", "flat (ps)", "difference (ps)"))
        for name in CLASSES:
            for corner in args.corners:
                abstract, flat = tables[(mode, corner)]
                for check in CHECKS:
                    ours, theirs = abstract[(name, check)], flat[(name, check)]
                    difference = "-" if ours is None or theirs is None else f"{ours - theirs:+.1f}"
                    print(layout.format(mode, name, corner, check, text(ours), text(theirs), difference))
    print(f"\ncorrelation: {len(tables)} tables of each kind read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
