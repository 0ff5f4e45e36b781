#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file with the reset assignment of one register removed.")
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()

    # Only assignments inside an "if (rst ...)" branch, before its "end else", count as the reset.
    assignment = re.compile(rf"^\s*{re.escape(arguments.register)}\s*<=\s*[^;]+;\s*$")
    removed = []
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*(ring_)?rst\b", line):
            in_reset = True
        elif in_reset and re.search(r"\bend\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            removed.append(number)

    if len(removed) != 1:
        print(f"remove_reset: {len(removed)} reset assignments of {arguments.register} in {arguments.source}, "
              "expected one", file=sys.stderr)
        return 1

    with open(arguments.copy, "w") as handle:
        handle.writelines(line for number, line in enumerate(lines) if number != removed[0])
    print(f"remove_reset: {arguments.source}:{removed[0] + 1} removed: {lines[removed[0]].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
