#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# EXCERPTS
# Each is the block that make signoff prints for one step, between its started and ended lines.
STEPS = {
    "engine_signoff.txt": "signoff-level-ufd_engine",
    "top_signoff.txt": "signoff-level-warta_ufd",
    "engine_targets.txt": "targets-ufd_engine",
    "top_targets.txt": "targets-warta_ufd",
    "engine_clocks.txt": "clocks-ufd_engine",
    "top_clocks.txt": "clocks-warta_ufd",
    "top_clocks_flat.txt": "clocks-flat",
    "engine_scan_shift.txt": "scan-shift-ufd_engine",
    "top_scan_shift.txt": "scan-shift-warta_ufd",
    "reset_sim.txt": "reset-sim",
    "expansion_rate.txt": "expansion-rate",
    "ir_sum.txt": "ir-sum",
    "flat_timing_summary.txt": "flat-timing",
}
FLAT = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]

START = re.compile(r"^signoff step (\S+) started (\S+)$")
END = re.compile(r"^signoff step (\S+) ended (\S+) with status (\d+)$")


def blocks(log_text):
    """Every step's lines, times and status, from the log of make signoff"""
    # A step's output is written in one piece by the inner make when the step finishes, right before its ended line,
    # while the started lines of other steps can come at any time. So a step's lines are the block above its ended
    # line, over any started lines, up to the line of another step.
    lines = log_text.splitlines()
    starts = {}
    found = {}
    for number, line in enumerate(lines):
        start = START.match(line)
        if start:
            starts[start.group(1)] = start.group(2)
            continue
        end = END.match(line)
        if not end:
            continue
        step = end.group(1)
        if step not in starts:
            raise ValueError(f"step {step} ends without a start")
        above = number - 1
        while above >= 0 and START.match(lines[above]):
            above -= 1
        top = above
        while top >= 0 and not START.match(lines[top]) and not END.match(lines[top]):
            top -= 1
        found[step] = {"lines": lines[top + 1:above + 1], "status": int(end.group(3)), "start": starts[step],
                       "end": end.group(2)}
    unfinished = sorted(set(starts) - set(found))
    if unfinished:
        raise ValueError(f"step {unfinished[0]} has no end")
    return found


def main():
    parser = argparse.ArgumentParser(description="runs/reports/ excerpts from the printed output of make signoff")
    parser.add_argument("log")
    parser.add_argument("--build", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", default="runs/reports")
    args = parser.parse_args()

    try:
        steps = blocks(pathlib.Path(args.log).read_text())
    except (OSError, ValueError) as error:
        print(f"report_excerpts: {error}", file=sys.stderr)
        return 1

    excerpts = {}
    missing = []
    for name, step in STEPS.items():
        block = steps.get(step)
        if block is None or block["status"] is None or not block["lines"]:
            missing.append(f"step {step}")
            continue
        head = (f"# Excerpt of {args.source}: make {step}, exit status {block['status']}, "
                f"{block['start']} to {block['end']}")
        excerpts[name] = "\n".join([head] + block["lines"]) + "\n"
    for mode, corner in FLAT:
        report = pathlib.Path(args.build) / "flat" / f"timing_{mode}_{corner}.rpt"
        if not report.is_file() or report.stat().st_size == 0:
            missing.append(str(report))
            continue
        head = f"# Excerpt of {args.source}: make flat-timing, build/flat/{report.name}"
        excerpts[f"flat_timing_{mode}_{corner}.txt"] = head + "\n" + report.read_text()

    if missing:
        for item in missing:
            print(f"report_excerpts: FAIL {item} not found", file=sys.stderr)
        return 1
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in excerpts.items():
        (out / name).write_text(text)
    print(f"report_excerpts: {len(excerpts)} excerpts written to {out}")
    for step, block in sorted(steps.items()):
        print(f"report_excerpts: step {step} status {block['status']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
