#!/usr/bin/env python3

import argparse
import re
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(
        description="Copy an engine netlist with the scan input of the middle flop of one chain moved to its D net.")
    parser.add_argument("netlist")
    parser.add_argument("chain", type=int)
    parser.add_argument("copy")
    parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()

    masters = {}
    for path in arguments.models:
        masters.update(netlist.read_directions(path))
    modules = netlist.read_modules(arguments.netlist)
    design = netlist.Design(modules["ufd_engine"], masters)
    chain = netlist.trace(design, arguments.chain)
    if chain.error or not chain.flops:
        print(f"break_chain: chain {arguments.chain} cannot be traced: {chain.error}", file=sys.stderr)
        return 1
    flop = chain.flops[len(chain.flops) // 2]

    with open(arguments.netlist) as handle:
        text = handle.read()

    # The instance statement, with its name written escaped or plain
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop):
        name = re.escape(flop) + r"\s"
    else:
        name = re.escape("\\" + flop + " ")
    found = list(re.finditer(rf"\bSDFH\w+\s+{name}\s*\((.*?)\);", text, flags=re.S))
    if len(found) != 1:
        print(f"break_chain: found {len(found)} statements for {flop}", file=sys.stderr)
        return 1
    statement = found[0]
    pins = statement.group(1)
    scan_input = re.search(r"\.SI\(([^()]*)\)", pins)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if not scan_input or not data or scan_input.group(1).strip() == data.group(1).strip():
        print(f"break_chain: cannot move SI of {flop}", file=sys.stderr)
        return 1

    start = statement.start(1) + scan_input.start(1)
    end = statement.start(1) + scan_input.end(1)
    with open(arguments.copy, "w") as handle:
        handle.write(text[:start] + data.group(1) + text[end:])
    print(f"break_chain: chain {arguments.chain}, flop {len(chain.flops) // 2 + 1} of {len(chain.flops)} ({flop}): "
          f"SI moved from {scan_input.group(1).strip()} to {data.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
