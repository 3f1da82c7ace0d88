#!/usr/bin/env python3
"""Peak in-flight table occupancy of one partition over every input pattern."""

import argparse
import pathlib
import re
import sys
import time
from collections import deque

BANKS = 4
READ_EDGE = 4
ENTRY_EDGE = 7
WRITE_EDGE = 8
AGE_LIMIT = 64
ACCEPTED_SIZES = range(4, 9)

IDLE = "-"
OTHER_HEADER = "C"
SWEEP_HEADERS = ("S0", "S1", "S2", "S3")


def bank_of(beat_index):
    return (beat_index >> 1) & 3


def sweep_length(scale):
    return 4 << scale


def choices(parser):
    """Inputs that can be accepted next, with the slot bank and the next parser state."""
    if parser is None:
        yield IDLE, -1, None
        yield OTHER_HEADER, -1, None
        for scale, name in enumerate(SWEEP_HEADERS):
            yield name, -1, (sweep_length(scale), 0)
        return
    length, index = parser
    yield IDLE, -1, parser
    following = (length, index + 1) if index + 1 < length else None
    yield "d%d" % index, bank_of(index), following


def step(state, choice_bank, choice_parser):
    """Advance one edge. Return the next state, occupancy, occupancy without same-edge reuse, waits."""
    parser, slots, pending, leaving = state
    read_bank = slots[ENTRY_EDGE - READ_EDGE]
    present = sum(len(ages) for ages in pending) + leaving

    # writes, oldest first per bank, reads have priority
    remaining = []
    waits = []
    written = 0
    for bank in range(BANKS):
        ages = pending[bank]
        if ages and bank != read_bank:
            waits.append(ages[0] - WRITE_EDGE)
            ages = ages[1:]
            written += 1
        remaining.append(ages)

    # entry into the table
    entering = slots[0]
    occupancy = sum(len(ages) for ages in remaining) + written
    no_reuse = 0
    if entering >= 0:
        remaining[entering] = remaining[entering] + (ENTRY_EDGE,)
        occupancy += 1
        no_reuse = present + 1

    aged = tuple(tuple(age + 1 for age in ages) for ages in remaining)
    next_state = (choice_parser, slots[1:] + (choice_bank,), aged, written)
    return next_state, occupancy, no_reuse, waits


def search():
    start = (None, (-1,) * ENTRY_EDGE, ((),) * BANKS, 0)
    parent = {start: None}
    queue = deque([start])
    best = {"occupancy": (0, start, None), "no_reuse": (0, start, None), "wait": (0, start, None)}
    while queue:
        state = queue.popleft()
        for name, bank, following in choices(state[0]):
            next_state, occupancy, no_reuse, waits = step(state, bank, following)
            if any(age > AGE_LIMIT for ages in next_state[2] for age in ages):
                raise RuntimeError("a write waits more than %d cycles" % AGE_LIMIT)
            if next_state not in parent:
                parent[next_state] = (state, name)
                queue.append(next_state)
            for key, value in (("occupancy", occupancy), ("no_reuse", no_reuse),
                               ("wait", max(waits, default=0))):
                if value > best[key][0]:
                    best[key] = (value, state, name)
    return best, parent, len(parent)


def witness(parent, state, last):
    names = [last]
    while parent[state] is not None:
        state, name = parent[state]
        names.append(name)
    return names[::-1]


def simulate(pattern):
    """Replay a pattern with explicit entries, each with its acceptance, bank and write edge."""
    reads = {}
    entries = []
    for accept, name in enumerate(pattern):
        if name.startswith("d"):
            bank = bank_of(int(name[1:]))
            reads[accept + READ_EDGE] = bank
            entries.append({"accept": accept, "bank": bank, "write": None})
    for edge in range(len(pattern) + AGE_LIMIT):
        for bank in range(BANKS):
            if reads.get(edge) == bank:
                continue
            for entry in entries:
                if entry["bank"] == bank and entry["write"] is None and entry["accept"] + WRITE_EDGE <= edge:
                    entry["write"] = edge
                    break
    return entries


def held(entries, edge):
    return [entry for entry in entries if entry["accept"] + ENTRY_EDGE <= edge <= entry["write"]]


def describe(label, pattern, no_reuse=False):
    """Print a witness and return its figure at the last edge of the pattern."""
    entries = simulate(pattern)
    edge = len(pattern) - 1
    if no_reuse:
        shown = held(entries, edge - 1) + [entry for entry in entries if entry["accept"] + ENTRY_EDGE == edge]
        note = "after edge %d plus the entry arriving at edge %d" % (edge - 1, edge)
    else:
        shown = held(entries, edge)
        note = "after edge %d" % edge
    print("%s witness, one input per cycle from the first acceptance at edge 0:" % label)
    print("  " + " ".join(pattern))
    print("  %s the table holds %d entries:" % (note, len(shown)))
    for entry in shown:
        print("    %s accepted at %d, bank %d, written at %d (wait %d)" % (
            pattern[entry["accept"]], entry["accept"], entry["bank"], entry["write"],
            entry["write"] - entry["accept"] - WRITE_EDGE))
    waits = [entry["write"] - entry["accept"] - WRITE_EDGE for entry in entries if entry["write"] <= edge]
    return len(shown), max(waits, default=0)


def rtl_default(path):
    """The default of INFLIGHT_ENTRIES in the partition's RTL."""
    found = re.findall(r"parameter\s+(?:int\s+)?INFLIGHT_ENTRIES\s*=\s*(\d+)", pathlib.Path(path).read_text())
    if len(found) != 1:
        sys.exit("FAIL: %s has %d defaults of INFLIGHT_ENTRIES, not one" % (path, len(found)))
    return int(found[0])


def main():
    parser = argparse.ArgumentParser(description="Peak in-flight table occupancy of one partition.")
    parser.add_argument("--entries", type=int, default=4,
                        help="table size to check against (INFLIGHT_ENTRIES); default 4")
    parser.add_argument("--rtl", metavar="FILE",
                        help="take the table size from the default in FILE, which must also be the "
                             "smallest accepted size that holds the peak")
    parser.add_argument("--no-reuse", action="store_true",
                        help="check the figure for a table that frees a slot one edge after the write")
    args = parser.parse_args()

    started = time.time()
    best, parent, states = search()
    peak, *peak_step = best["occupancy"]
    no_reuse, *no_reuse_step = best["no_reuse"]
    wait, *wait_step = best["wait"]
    print("states explored: %d in %.1f s" % (states, time.time() - started))
    print("peak occupancy: %d entries" % peak)
    print("peak occupancy if a slot freed at an edge cannot take that edge's entry: %d entries" % no_reuse)
    print("longest write wait: %d cycles past a+8 (written at a+%d)" % (wait, wait + WRITE_EDGE))

    # replay each witness with explicit entries
    replayed = describe("peak", witness(parent, *peak_step))[0]
    replayed_no_reuse = describe("peak without same-edge reuse", witness(parent, *no_reuse_step), True)[0]
    replayed_wait = describe("longest wait", witness(parent, *wait_step))[1]
    if (replayed, replayed_no_reuse, replayed_wait) != (peak, no_reuse, wait):
        sys.exit("FAIL: replay of a witness disagrees with the search")

    needed = no_reuse if args.no_reuse else peak
    entries = rtl_default(args.rtl) if args.rtl else args.entries
    if needed > entries:
        sys.exit("FAIL: peak occupancy %d exceeds a table of %d entries" % (needed, entries))
    print("PASS: peak occupancy %d fits a table of %d entries" % (needed, entries))

    # Slots above the smallest size that holds the peak are never written.
    if args.rtl:
        smallest = min(size for size in ACCEPTED_SIZES if size >= needed)
        if entries != smallest:
            sys.exit("FAIL: INFLIGHT_ENTRIES is %d in %s, but %d is the smallest accepted size (%d to %d) "
                     "that holds the peak of %d" % (entries, args.rtl, smallest, ACCEPTED_SIZES[0],
                                                    ACCEPTED_SIZES[-1], needed))
        print("PASS: INFLIGHT_ENTRIES is %d, the smallest accepted size that holds the peak" % entries)


if __name__ == "__main__":
    main()
