#!/usr/bin/env python3

import argparse
import re
import sys

import netlist

ENGINE = "ufd_engine"
ENGINE_CHAINS = 20


# INTERFACE
def expected_clock(level, index):
    if level == ENGINE:
        return "ring_clk" if index == ENGINE_CHAINS - 1 else "core_clk"
    if index < 8 * ENGINE_CHAINS:
        return "ring_clk" if index % ENGINE_CHAINS == ENGINE_CHAINS - 1 else "core_clk"
    return "ring_clk" if index == 179 else "core_clk"


def engine_chain(instance, index):
    found = re.fullmatch(r"u_engine(\d)", instance)
    if found and index // ENGINE_CHAINS == int(found.group(1)):
        return index % ENGINE_CHAINS
    return None


# CHAIN REPORT
def read_report(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "clock", "flops", "first", "last"]:
            raise SystemExit(f"scan-shift: {path} has no chain table header")
        for line in handle:
            if not line.strip():
                continue
            found = re.fullmatch(r"(\d+) (\S+) (\d+) (\{[^}]*\}|\S+) (\{[^}]*\}|\S+)", line.strip())
            if not found:
                raise SystemExit(f"scan-shift: cannot read '{line.strip()}' in {path}")
            index, clock, flops, first, last = found.groups()
            names = [re.sub(r"\\(.)", r"\1", name.strip("{}")) for name in (first, last)]
            chains[int(index)] = (clock, int(flops), *names)
    return chains


def port_bits(module):
    bits = set()
    for name, direction, msb, lsb in module.ports:
        if msb is None:
            bits.add(name)
        else:
            bits.update(f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1))
    return bits


# The ECO stage gives a register named exactly after a port bit a _reg suffix (edge_data[95] becomes
# edge_data_reg[95]), after the chain report was written.
def routed_name(name, ports):
    return re.sub(r"^(.*?)(\[\d+\])?$", r"\1_reg\2", name) if name in ports else name


def compare_report(chain, entry, ports):
    if entry is None:
        return "not in the chain report"
    clock, flops, first, last = entry
    first, last = routed_name(first, ports), routed_name(last, ports)
    found = []
    if flops != chain.length:
        found.append(f"report gives {flops} flops")
    if chain.clocks != {clock}:
        found.append(f"report gives {clock}")
    if chain.flops and (chain.flops[0] != first or chain.flops[-1] != last):
        found.append(f"report gives ends {first} and {last}")
    return ", ".join(found) or None


# TRACE
def flat_cells(top, block, physical):
    """Cells of the flat design, each block instance counted with its own cells, physical-only cells left out."""
    def count(design):
        return sum(1 for master, _ in design.module.instances.values() if master not in physical)
    inside = count(block) if block else 0
    copies = sum(1 for master, _ in top.module.instances.values() if master == ENGINE)
    return count(top) - copies + copies * inside


def trace(arguments):
    masters = {}
    for path in arguments.models:
        masters.update(netlist.read_directions(path))

    reports = {}
    for item in arguments.report:
        module, path = item.split("=", 1)
        reports[module] = read_report(path)

    block = None
    blocks = {}
    report_issues = {}
    if arguments.block_netlist:
        modules = netlist.read_modules(arguments.block_netlist)
        if ENGINE not in modules:
            raise SystemExit(f"scan-shift: no module {ENGINE} in {arguments.block_netlist}")
        block = netlist.Design(modules[ENGINE], masters)
        masters[ENGINE] = {name: (direction, 1 if msb is None else abs(msb - lsb) + 1)
                           for name, direction, msb, lsb in block.module.ports}
        blocks[ENGINE] = [netlist.trace(block, k) for k in range(ENGINE_CHAINS)]
        if ENGINE in reports:
            for chain in blocks[ENGINE]:
                report_issues[chain.index] = compare_report(chain, reports[ENGINE].get(chain.index),
                                                             port_bits(block.module))

    modules = netlist.read_modules(arguments.netlist)
    if arguments.level not in modules:
        raise SystemExit(f"scan-shift: no module {arguments.level} in {arguments.netlist}")
    top = netlist.Design(modules[arguments.level], masters)
    designs = [top] + ([block] if block else [])
    chains = [netlist.trace(top, k, blocks, engine_chain) for k in range(arguments.chains)]

    # Issues of the report are kept apart from the trace, so that a chain still has its traced length.
    issues = {}
    for chain in chains:
        if arguments.level != ENGINE and chain.index < 8 * ENGINE_CHAINS:
            inner = report_issues.get(chain.index % ENGINE_CHAINS)
            issues[chain.index] = f"{ENGINE} chain {chain.index % ENGINE_CHAINS}: {inner}" if inner else None
        elif arguments.level in reports:
            issues[chain.index] = compare_report(chain, reports[arguments.level].get(chain.index), port_bits(top.module))

    # Flops that no chain reaches
    unchained = []
    for design, traced in zip(designs, [chains, blocks.get(ENGINE)]):
        on_chain = {flop for chain in traced for flop in chain.flops}
        for instance, (master, _) in design.module.instances.items():
            if netlist.SEQUENTIAL.match(master) and instance not in on_chain:
                unchained.append(f"{design.module.name}/{instance} ({master})")

    # Cells without a model must be physical only, and get an empty one.
    physical = set()
    for design in designs:
        for master in design.missing:
            connected = [name for name, (cell, pins) in design.module.instances.items()
                         if cell == master and any(pins.values())]
            if connected:
                raise SystemExit(f"scan-shift: no model for {master}, used by {connected[0]}")
            physical.add(master)
    with open(arguments.physical, "w") as handle:
        handle.write("// Generated by tb/scan/scan_check.py: empty models of physical-only cells.\n")
        for master in sorted(physical):
            handle.write(f"module {master};\nendmodule\n")

    with open(arguments.out, "w") as handle:
        for chain in chains:
            clocks = ",".join(sorted(clock for clock in chain.clocks if clock)) or "-"
            problem = chain.error or issues.get(chain.index) or "-"
            handle.write(f"chain\t{chain.index}\t{clocks}\t{chain.length}\t{chain.inverted}\t{problem}\n")
        handle.write(f"unchained\t{len(unchained)}\t{unchained[0] if unchained else '-'}\n")
        handle.write(f"cells\t{flat_cells(top, block, physical)}\n")
    flops = sum(chain.length for chain in chains)
    print(f"scan-shift {arguments.level}: traced {len(chains)} chains, {flops} flops, "
          f"{sum(1 for chain in chains if chain.error)} broken, {len(unchained)} flops on no chain")


# JUDGE
def read_dump(path):
    streams = {}
    with open(path) as handle:
        for line in handle:
            found = re.fullmatch(r"(in|out) (\d+) ([01]+)", line.strip())
            if not found:
                raise SystemExit(f"scan-shift: cannot read dump line '{line.strip()[:60]}'")
            streams[(found.group(1), int(found.group(2)))] = found.group(3)
    return streams


def measure(sent, received, window):
    """The delay and inversion at which the received stream repeats the sent one over the last `window` bits."""
    cycles = len(received)
    latest = cycles - window
    flipped = sent.translate(str.maketrans("01", "10"))
    tail = received[latest:]
    for delay in range(latest + 1):
        if sent[latest - delay:cycles - delay] == tail:
            return delay, 0
        if flipped[latest - delay:cycles - delay] == tail:
            return delay, 1
    return None, None


def judge(arguments):
    chains = []
    unchained = None
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "chain":
                chains.append((int(fields[1]), fields[2], int(fields[3]), int(fields[4]), fields[5]))
            elif fields[0] == "unchained":
                unchained = (int(fields[1]), fields[2])
    if len(chains) != arguments.count or unchained is None:
        raise SystemExit(f"scan-shift {arguments.level}: chain table incomplete")

    try:
        streams = read_dump(arguments.dump)
    except FileNotFoundError:
        streams = {}

    passed = failed = 0
    for index, clocks, length, inverted, problem in chains:
        expected = expected_clock(arguments.level, index)
        sent = streams.get(("in", index))
        received = streams.get(("out", index))
        faults = [] if problem == "-" else [problem]
        if clocks != expected:
            faults.append(f"clock {clocks}, expected {expected}")
        if sent is None or received is None or len(sent) != len(received):
            faults.append("not simulated")
            result = "not simulated"
        elif len(received) < length + arguments.window:
            faults.append(f"{len(received)} cycles shifted, too few")
            result = "too short"
        else:
            delay, flip = measure(sent, received, arguments.window)
            if delay is None:
                faults.append(f"pattern not received within {len(received) - arguments.window} cycles")
                result = "no pattern"
            else:
                result = f"measured {delay} inverted {flip}"
                if (delay, flip) != (length, inverted):
                    faults.append("measured differs from traced")
        verdict = "FAIL" if faults else "PASS"
        passed += not faults
        failed += bool(faults)
        detail = f"  ({'; '.join(faults)})" if faults else ""
        print(f"{verdict} chain {index:3d} {expected:8s} traced {length:3d} inverted {inverted}  {result}{detail}")

    if unchained[0]:
        print(f"FAIL {unchained[0]} flops on no chain, for example {unchained[1]}")
    status = "" if not unchained[0] else f", {unchained[0]} flops on no chain"
    print(f"scan-shift {arguments.level}: {passed} chains passed, {failed} failed{status}")
    return 1 if failed or unchained[0] or passed != arguments.count else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace")
    command.add_argument("--level", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--block-netlist")
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--report", action="append", default=[], help="MODULE=PATH of a scan_chains.rpt")
    command.add_argument("--physical", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--level", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--dump", required=True)
    command.add_argument("--window", type=int, default=256)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            trace(arguments)
            return 0
        return judge(arguments)
    except netlist.NetlistError as error:
        print(f"scan-shift {arguments.level}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
