#!/usr/bin/env python3
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) %")


def worst_drops(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ValueError(f"{report_path}: no ir check in the report")
    # "open" is a failing check that a pending row covers: it ran and its drops stand in its items.
    if check.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"{report_path}: the ir check did not run ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{report_path}: cannot read the drop of {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{report_path}: no drop for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="per cent of the supply")
    args = parser.parse_args()

    try:
        levels = [(path, worst_drops(path)) for path in args.reports]
    except (OSError, ValueError) as error:
        print(f"ir-sum: FAIL {error}")
        return 1

    failed = 0
    for rail in RAILS:
        total = sum(drops[rail] for _, drops in levels)
        parts = " + ".join(f"{drops[rail]:.3f}" for _, drops in levels)
        verdict = "pass" if total <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"ir-sum {rail}: {parts} = {total:.3f} % (at most {args.limit}) {verdict}")
    print(f"ir-sum: {len(RAILS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
