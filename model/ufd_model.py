#!/usr/bin/env python3

import argparse
import random
import sys
from dataclasses import dataclass
from functools import lru_cache

ROWS = 12
COLUMNS = 5
SITES = ROWS * COLUMNS
MAX_ROUNDS = 17
SLOTS = 3
WORD_VERTICES = 10
WORD_BITS = 32
BEAT_WORDS = 4
ROUND_FIELD_LOW = 120
ROUND_FIELD_MASK = 0x1F

ABSENT = 0
EDGE = 1
BOUNDARY = 2


# VERTEX NUMBERING

def vertex(t, a, c):
    return SITES * t + COLUMNS * a + c


def coordinates(v):
    t, s = divmod(v, SITES)
    a, c = divmod(s, COLUMNS)
    return t, a, c


def lattice_column(a, c):
    return 2 * c + 2 if a % 2 == 0 else 2 * c + 1


def owned_slots(rounds, v):
    t, a, c = coordinates(v)
    even = a % 2 == 0

    if even:
        e0 = (EDGE, vertex(t, a + 1, c))
    elif c == 0:
        e0 = (BOUNDARY, None)
    elif a < ROWS - 1:
        e0 = (EDGE, vertex(t, a + 1, c - 1))
    else:
        e0 = (ABSENT, None)

    if a == ROWS - 1:
        e1 = (ABSENT, None)
    elif even and c == COLUMNS - 1:
        e1 = (BOUNDARY, None)
    elif even:
        e1 = (EDGE, vertex(t, a + 1, c + 1))
    else:
        e1 = (EDGE, vertex(t, a + 1, c))

    if t < rounds - 1:
        e2 = (EDGE, vertex(t + 1, a, c))
    else:
        e2 = (ABSENT, None)

    return (e0, e1, e2)


def owners(v):
    t, a, c = coordinates(v)
    even = a % 2 == 0

    if a == 0 or (even and c == COLUMNS - 1):
        m0 = None
    elif even:
        m0 = vertex(t, a - 1, c + 1)
    else:
        m0 = vertex(t, a - 1, c)

    if a == 0 or (not even and c == 0):
        m1 = None
    elif even:
        m1 = vertex(t, a - 1, c)
    else:
        m1 = vertex(t, a - 1, c - 1)

    m2 = vertex(t - 1, a, c) if t > 0 else None
    return (m0, m1, m2)


class Graph:
    def __init__(self, rounds, slot_function=owned_slots):
        self.rounds = rounds
        self.vertices = SITES * rounds
        self.slots = [slot_function(rounds, v) for v in range(self.vertices)]
        self.edges = []
        self.edges_by_id = {}
        self.incident = [[] for _ in range(self.vertices)]
        for v, slots in enumerate(self.slots):
            for i, (kind, far) in enumerate(slots):
                if kind == ABSENT:
                    continue
                edge = SLOTS * v + i
                self.edges.append((edge, v, far))
                self.edges_by_id[edge] = (v, far)
                self.incident[v].append(edge)
                if kind == EDGE:
                    self.incident[far].append(edge)

    def neighbours(self, v):
        result = [far for kind, far in self.slots[v] if kind == EDGE]
        result += [m for m in owners(v) if m is not None and m < self.vertices]
        return result


@lru_cache(maxsize=None)
def graph(rounds):
    return Graph(rounds)


# GRAPH SELF-TEST

# edges and boundary vertices straight from the lattice sites (a, b)
def lattice_reference(rounds):
    detectors = {}
    for t in range(rounds):
        for a in range(ROWS):
            for c in range(COLUMNS):
                detectors[(t, a, lattice_column(a, c))] = vertex(t, a, c)
    pairs = set()
    boundary = set()
    for (t, a, b), v in detectors.items():
        for da in (-1, 1):
            for db in (-1, 1):
                far = detectors.get((t, a + da, b + db))
                if far is not None:
                    pairs.add(frozenset((v, far)))
        later = detectors.get((t + 1, a, b))
        if later is not None:
            pairs.add(frozenset((v, later)))
        if b in (1, 10):
            boundary.add(v)
    return pairs, boundary


def check_graph(rounds, slot_function=owned_slots):
    g = Graph(rounds, slot_function)
    reference_pairs, reference_boundary = lattice_reference(rounds)

    owned_pairs = {}
    boundary_owners = {}
    for edge, v, far in g.edges:
        if far is None:
            assert v not in boundary_owners, f"R={rounds}: vertex {v} owns two boundary edges"
            boundary_owners[v] = edge
            continue
        pair = frozenset((v, far))
        assert pair not in owned_pairs, f"R={rounds}: edge {sorted(pair)} has two owners"
        owned_pairs[pair] = edge

    for v, slots in enumerate(g.slots):
        assert len(slots) == SLOTS, f"R={rounds}: vertex {v} has {len(slots)} slots"
    assert set(owned_pairs) == reference_pairs, f"R={rounds}: owned edges differ from the lattice"
    assert set(boundary_owners) == reference_boundary, f"R={rounds}: boundary owners differ from the lattice"

    adjacent = {v: set() for v in range(g.vertices)}
    for pair in reference_pairs:
        u, w = pair
        adjacent[u].add(w)
        adjacent[w].add(u)
    for v in range(g.vertices):
        for i, m in enumerate(owners(v)):
            if m is None or m >= g.vertices:
                continue
            kind, far = g.slots[m][i]
            assert kind == EDGE and far == v, f"R={rounds}: m{i} of vertex {v} does not own e{i} towards it"
        neighbours = g.neighbours(v)
        assert len(neighbours) == len(set(neighbours)), f"R={rounds}: vertex {v} repeats a neighbour"
        assert set(neighbours) == adjacent[v], f"R={rounds}: neighbours of vertex {v} differ from the lattice"

    spatial = sum(1 for _, v, far in g.edges if far is not None and far - v < SITES)
    boundary = sum(1 for _, _, far in g.edges if far is None)
    time = sum(1 for _, v, far in g.edges if far is not None and far - v == SITES)
    assert (spatial, boundary, time) == (99 * rounds, 12 * rounds, 60 * (rounds - 1)), \
        f"R={rounds}: {spatial} spatial, {boundary} boundary, {time} time edges"


def check_all_graphs(slot_function=owned_slots):
    for rounds in range(1, MAX_ROUNDS + 1):
        check_graph(rounds, slot_function)


check_all_graphs()


# DECODING RULE

@dataclass
class Decoded:
    rounds: int
    full: list
    defects: int
    growth_steps: int
    fusions: int
    boundary_fusions: int
    per_round: list


def decode(rounds, defects):
    defects = set(defects)
    g = graph(rounds)
    n = g.vertices
    parent = list(range(n))
    size = [1] * n
    parity = [0] * n
    touches = [False] * n
    for v in defects:
        parity[v] ^= 1
    growth = [0] * (SLOTS * n)

    def find(v):
        root = v
        while parent[root] != root:
            root = parent[root]
        while parent[v] != root:
            parent[v], v = root, parent[v]
        return root

    def union(u, w):
        u = find(u)
        w = find(w)
        if u == w:
            return
        if size[u] < size[w]:
            u, w = w, u
        parent[w] = u
        size[u] += size[w]
        parity[u] ^= parity[w]
        touches[u] = touches[u] or touches[w]

    rounds_run = 0
    growth_steps = 0
    fusions = 0
    boundary_fusions = 0
    per_round = []
    while True:
        active = [parity[r] == 1 and not touches[r] for r in map(find, range(n))]
        if not any(active):
            break
        rounds_run += 1

        # growth
        steps = sum(1 for v in range(n) if active[v] and any(growth[e] < 2 for e in g.incident[v]))
        became_full = []
        for edge, v, far in g.edges:
            if growth[edge] == 2:
                continue
            step = active[v] + (active[far] if far is not None else 0)
            if step == 0:
                continue
            growth[edge] = min(2, growth[edge] + step)
            if growth[edge] == 2:
                became_full.append((v, far))

        # merge
        for v, far in became_full:
            if far is None:
                touches[find(v)] = True
            else:
                union(v, far)
        to_boundary = sum(1 for _, far in became_full if far is None)
        per_round.append((steps, len(became_full), to_boundary))
        growth_steps += steps
        fusions += len(became_full)
        boundary_fusions += to_boundary

    full = [0] * n
    for edge, v, _ in g.edges:
        if growth[edge] == 2:
            full[v] |= 1 << (edge % SLOTS)
    return Decoded(rounds_run, full, len(defects), growth_steps, fusions, boundary_fusions, per_round)


# SYNDROME LINK

def syndrome_beat_count(rounds):
    return (rounds + 1) // 2


def effective_rounds(field):
    field &= ROUND_FIELD_MASK
    return min(max(field, 1), MAX_ROUNDS)


# field overrides the round count sent in beat 0
def pack_syndrome(rounds, defects, field=None):
    beats = [0] * syndrome_beat_count(rounds)
    for v in defects:
        t, s = divmod(v, SITES)
        assert t < rounds
        beats[t // 2] |= 1 << (SITES * (t % 2) + s)
    beats[0] |= ((rounds if field is None else field) & ROUND_FIELD_MASK) << ROUND_FIELD_LOW
    return beats


def unpack_syndrome(beats):
    field = (beats[0] >> ROUND_FIELD_LOW) & ROUND_FIELD_MASK
    rounds = effective_rounds(field)
    expected = syndrome_beat_count(rounds)
    header_error = field == 0 or field > MAX_ROUNDS or len(beats) != expected
    defects = set()
    for k, beat in enumerate(beats[:expected]):
        for half in range(2):
            t = 2 * k + half
            if t >= rounds:
                continue
            bits = (beat >> (SITES * half)) & ((1 << SITES) - 1)
            for s in range(SITES):
                if bits >> s & 1:
                    defects.add(SITES * t + s)
    return rounds, defects, header_error


# GROWN-EDGE LINK

def edge_beat_count(rounds):
    return (3 * rounds + 1) // 2


def pack_edges(rounds, full):
    beats = []
    for n in range(edge_beat_count(rounds)):
        beat = 0
        for k in range(BEAT_WORDS):
            w = BEAT_WORDS * n + k
            word = 0
            for j in range(WORD_VERTICES):
                v = WORD_VERTICES * w + j
                if v < len(full):
                    word |= full[v] << (SLOTS * j)
            beat |= word << (WORD_BITS * k)
        beats.append(beat)
    return beats


# CASE FILES

@dataclass
class Window:
    field: int
    syndrome: list
    edges: list
    rounds_run: int
    header_error: bool
    defects: int


def header_word(window):
    word = window.field & 0xFF
    word |= len(window.syndrome) << 8
    word |= len(window.edges) << 16
    word |= window.rounds_run << 24
    word |= int(window.header_error) << 40
    word |= window.defects << 48
    return word


def expected_window(syndrome):
    field = (syndrome[0] >> ROUND_FIELD_LOW) & ROUND_FIELD_MASK
    rounds, defects, header_error = unpack_syndrome(syndrome)
    result = decode(rounds, defects)
    return Window(field, list(syndrome), pack_edges(rounds, result.full), result.rounds,
                  header_error, result.defects), result


def write_case_file(path, windows, comments):
    words = [0]
    for window in windows:
        assert len(window.syndrome) < 256 and len(window.edges) < 256
        words.append(header_word(window))
        words += window.syndrome
        words += window.edges
    words[0] = len(windows) | len(words) << 32
    with open(path, "w") as stream:
        for line in comments:
            stream.write(f"// {line}\n")
        for word in words:
            stream.write(f"{word:032x}\n")


def read_words(path):
    words = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if len(text) != 32:
                raise ValueError(f"{path}:{number}: expected 32 hex digits, found {text!r}")
            words.append(int(text, 16))
    return words


def read_case_file(path):
    words = read_words(path)
    if not words:
        raise ValueError(f"{path}: no words")
    count = words[0] & 0xFFFFFFFF
    total = (words[0] >> 32) & 0xFFFFFFFF
    if words[0] >> 64 or total != len(words):
        raise ValueError(f"{path}: word 0 gives {total} words, file has {len(words)}")
    windows = []
    position = 1
    for index in range(count):
        if position >= len(words):
            raise ValueError(f"{path}: window {index} missing")
        header = words[position]
        if (header >> 41) & 0x7F or header >> 64:
            raise ValueError(f"{path}: window {index} header has nonzero reserved bits")
        beats_in = (header >> 8) & 0xFF
        beats_out = (header >> 16) & 0xFF
        start = position + 1
        syndrome = words[start:start + beats_in]
        edges = words[start + beats_in:start + beats_in + beats_out]
        if beats_in == 0 or len(syndrome) + len(edges) != beats_in + beats_out:
            raise ValueError(f"{path}: window {index} is truncated")
        windows.append(Window(header & 0xFF, syndrome, edges, (header >> 24) & 0xFFFF,
                              bool(header >> 40 & 1), (header >> 48) & 0xFFFF))
        position = start + beats_in + beats_out
    if position != len(words):
        raise ValueError(f"{path}: {len(words) - position} words after the last window")
    return windows


def check_case_file(path):
    errors = []
    for index, stored in enumerate(read_case_file(path)):
        expected, _ = expected_window(stored.syndrome)
        for name in ("field", "rounds_run", "header_error", "defects"):
            if getattr(stored, name) != getattr(expected, name):
                errors.append(f"{path}: window {index}: {name} is {getattr(stored, name)}, "
                              f"model gives {getattr(expected, name)}")
        if len(stored.edges) != len(expected.edges):
            errors.append(f"{path}: window {index}: {len(stored.edges)} grown-edge beats, "
                          f"model gives {len(expected.edges)}")
            continue
        for n, (got, want) in enumerate(zip(stored.edges, expected.edges)):
            if got != want:
                errors.append(f"{path}: window {index}: grown-edge beat {n} is {got:032x}, "
                              f"model gives {want:032x}")
    return errors


# DECODER SELF-TEST

# one even-row e1 pointed at the wrong column
def bad_slots(rounds, v):
    slots = owned_slots(rounds, v)
    t, a, c = coordinates(v)
    if (a, c) == (4, 1):
        slots = (slots[0], (EDGE, vertex(t, a + 1, c)), slots[2])
    return slots


def check_decoder():
    g = graph(12)

    # no defects
    result = decode(12, set())
    assert result.rounds == 0 and not any(result.full)

    # neighbours meet in one round
    u = vertex(5, 4, 2)
    w = owned_slots(12, u)[0][1]
    result = decode(12, {u, w})
    assert result.rounds == 1 and result.fusions == 1
    assert result.full[u] == 0b001 and sum(map(bool, result.full)) == 1

    # lone boundary defect reaches the boundary in two rounds
    u = vertex(3, 1, 0)
    result = decode(12, {u})
    assert result.rounds == 2 and result.boundary_fusions == 1
    assert result.full[u] & 0b001

    # isolated defect joins all its neighbours in one merge
    u = vertex(6, 6, 2)
    result = decode(12, {u})
    assert result.rounds > 2
    assert len(g.incident[u]) == 6
    assert [fused for _, fused, _ in result.per_round[:2]] == [0, 6]

    # every vertex a defect: one round, boundary edges half grown
    result = decode(12, set(range(g.vertices)))
    assert result.rounds == 1 and result.boundary_fusions == 0

    # union-find against clusters rebuilt from the full edges every round
    generator = random.Random(17)
    for trial in range(60):
        rounds = generator.randint(1, MAX_ROUNDS)
        density = generator.choice((0.005, 0.02, 0.05, 0.2, 0.5))
        defects = {v for v in range(SITES * rounds) if generator.random() < density}
        result = decode(rounds, defects)
        plain_rounds, plain_full = decode_by_search(rounds, defects)
        assert (result.rounds, result.full) == (plain_rounds, plain_full), f"trial {trial} differs"


def decode_by_search(rounds, defects):
    g = graph(rounds)
    growth = [0] * (SLOTS * g.vertices)
    rounds_run = 0
    while True:
        cluster = [-1] * g.vertices
        active = []
        for start in range(g.vertices):
            if cluster[start] >= 0:
                continue
            label = len(active)
            cluster[start] = label
            stack = [start]
            odd = False
            touches = False
            while stack:
                v = stack.pop()
                odd ^= v in defects
                for edge in g.incident[v]:
                    if growth[edge] < 2:
                        continue
                    owner, far = g.edges_by_id[edge]
                    if far is None:
                        touches = True
                        continue
                    other = far if owner == v else owner
                    if cluster[other] < 0:
                        cluster[other] = label
                        stack.append(other)
            active.append(odd and not touches)
        grows = [active[cluster[v]] for v in range(g.vertices)]
        if not any(grows):
            break
        rounds_run += 1
        for edge, v, far in g.edges:
            step = grows[v] + (grows[far] if far is not None else 0)
            growth[edge] = min(2, growth[edge] + step)
    full = [0] * g.vertices
    for edge, v, _ in g.edges:
        if growth[edge] == 2:
            full[v] |= 1 << (edge % SLOTS)
    return rounds_run, full


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Warta-UFD reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="graph and decoder self-test")
    fault = commands.add_parser("selftest-bad", help="graph self-test on a deliberately wrong slot table")
    fault.set_defaults(bad=True)
    check = commands.add_parser("check", help="check case files against the model")
    check.add_argument("files", nargs="+")
    arguments = parser.parse_args(argv)

    if arguments.command == "selftest":
        check_all_graphs()
        check_decoder()
        print(f"graph: rounds 1 to {MAX_ROUNDS} checked, decoder checks passed")
        return 0

    if arguments.command == "selftest-bad":
        try:
            check_all_graphs(bad_slots)
        except AssertionError as error:
            print(f"graph self-test failed as expected: {error}")
            return 1
        print("graph self-test passed on a wrong slot table")
        return 0

    failures = 0
    for path in arguments.files:
        try:
            errors = check_case_file(path)
            windows = len(read_case_file(path))
        except (OSError, ValueError) as error:
            errors = [str(error)]
            windows = 0
        for line in errors[:20]:
            print(line)
        status = "FAIL" if errors else "ok"
        print(f"{status} {path}: {windows} windows, {len(errors)} mismatches")
        failures += bool(errors)
    print(f"{len(arguments.files) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
