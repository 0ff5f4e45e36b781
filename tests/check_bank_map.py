#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import ufd_model as model  # noqa: E402

BANKS = 8
ADDRESSES = 128
LAST_GROUP_ROUND = 16
EXPECTED_FREE = {0: 6, 1: 2}


def site_bank(a, c):
    return (a + 3 * c) % BANKS


def rank16(a, c):
    s = model.COLUMNS * a + c
    bank = site_bank(a, c)
    return sum(1 for other in range(s) if site_bank(*divmod(other, model.COLUMNS)) == bank)


def bank_map(time_coefficient):
    def location(v):
        t, a, c = model.coordinates(v)
        bank = (a + 3 * c + time_coefficient * t) % BANKS
        if t < LAST_GROUP_ROUND:
            address = 60 * (t >> 3) + model.COLUMNS * a + c
        else:
            address = 120 + rank16(a, c)
        return bank, address
    return location


def check(rounds, location, failures):
    g = model.graph(rounds)
    taken = {}
    for v in range(g.vertices):
        bank, address = location(v)
        if not 0 <= address < ADDRESSES:
            failures.append(f"R={rounds}: vertex {v} at address {address}")
        if (bank, address) in taken:
            failures.append(f"R={rounds}: vertices {taken[(bank, address)]} and {v} share bank {bank} "
                            f"address {address}")
        taken[(bank, address)] = v

    free = {0: set(range(BANKS)), 1: set(range(BANKS))}
    for v in range(g.vertices):
        bank = location(v)[0]
        banks = [bank] + [location(w)[0] for w in g.neighbours(v)]
        if len(banks) != len(set(banks)):
            failures.append(f"R={rounds}: vertex {v} and its neighbours use banks {banks}")
        _, a, _ = model.coordinates(v)
        free[a % 2] -= {(b - bank) % BANKS for b in banks}
    return free


def main():
    parser = argparse.ArgumentParser(description="Exhaustive check of the record bank map")
    parser.add_argument("--time-coefficient", type=int, default=3,
                        help="bank step from one round to the next (3 in the design)")
    arguments = parser.parse_args()
    location = bank_map(arguments.time_coefficient)

    failures = []
    free = {0: set(range(BANKS)), 1: set(range(BANKS))}
    for rounds in range(1, model.MAX_ROUNDS + 1):
        free_here = check(rounds, location, failures)
        for parity in free:
            free[parity] &= free_here[parity]

    occupancy = [sum(1 for s in range(model.SITES) if site_bank(*divmod(s, model.COLUMNS)) == b)
                 for b in range(BANKS)]
    print(f"round 16 sites per bank: {occupancy}, largest rank {max(occupancy) - 1}")
    for parity, name in ((0, "even"), (1, "odd")):
        offsets = ", ".join(f"h+{o}" for o in sorted(free[parity])) or "none"
        print(f"free bank in an {name} row: {offsets}")
        if sorted(free[parity]) != [EXPECTED_FREE[parity]]:
            failures.append(f"{name} rows: free banks {sorted(free[parity])}, "
                            f"expected h+{EXPECTED_FREE[parity]}")

    for line in failures[:20]:
        print(line)
    if failures:
        print(f"FAIL: {len(failures)} violations for time coefficient {arguments.time_coefficient}")
        return 1
    print(f"PASS: bank map injective within {ADDRESSES} addresses and neighbours in distinct banks, "
          f"R = 1 to {model.MAX_ROUNDS}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
