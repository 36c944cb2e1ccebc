#!/usr/bin/env python3
"""Landing issue model"""

# A cycle model of P0's issue rules: the landing queue's head register and store, P0 with one slot
# (A0 to D0) or two (C1 and D1), and the port rule, under which a landing may not leave P0 while one
# into its bank that left 3 cycles before is in P3. Banks are numbers, and every landing is clean.
# It prints the cycles a landing of the specification's table and the cycles a row of the two-bank
# stripes that the bench's stripes run ends with, in both phases.

import argparse
import itertools
import random
import sys


def run(banks, arrivals, slots_per_p0, row_last=frozenset()):
    """Return the cycle in which each landing leaves P0. A row-last landing never leaves first."""
    count = len(banks)
    left = {}
    history = {}
    slots = []
    head = None
    store = []
    arrived = 0
    cycle = 0
    while len(left) < count and cycle < 10 * count + 100:
        leaving = None
        if slots:
            first = slots[0]
            second = slots[1] if len(slots) > 1 else None
            first_busy = history.get(cycle - 3) == banks[first]
            second_ready = (second is not None and second not in row_last and banks[second] != banks[first]
                            and history.get(cycle - 3) != banks[second])

            # The first would leave right behind a single landing into its bank
            first_pairs = (history.get(cycle - 1) == banks[first]
                           and history.get(cycle - 2) != banks[first])
            if second_ready and (first_busy or first_pairs):
                leaving = second
            elif not first_busy:
                leaving = first
        if leaving is not None:
            left[leaving] = cycle
            history[cycle] = banks[leaving]

        # Move the slots and take from the queue head
        slots = [landing for landing in slots if landing != leaving]
        take = head is not None and len(slots) < slots_per_p0
        if take:
            slots.append(head)

        # Queue: a landing that arrives with a take goes into the store
        landing = arrived if arrived < count and arrivals[arrived] <= cycle else None
        if landing is not None:
            arrived += 1
        head_valid = head is not None
        from_store = (not head_valid or take) and bool(store)
        from_landing = not head_valid and not store and landing is not None
        head = head if head_valid and not take else None
        if from_store:
            head = store.pop(0)
        if from_landing:
            head = landing
        elif landing is not None:
            store.append(landing)
        cycle += 1
    if len(left) < count:
        sys.exit("landing issue model: FAIL, landings left in P0 after the cycle limit")
    return left


def steady_rate(pattern, slots_per_p0, count=4200):
    banks = [pattern[index % len(pattern)] for index in range(count)]
    left = run(banks, list(range(count)), slots_per_p0)
    times = sorted(left[index] for index in range(count // 2, count))
    return (times[-1] - times[0] + 1) / (count // 2)


def stripe(width, height, phase):
    """Columns of one parity land one row down, the others on their own row, one slot a row."""
    banks = []
    arrivals = []
    cycle = 0
    for row in range(height):
        for column in range(width):
            target = row + 1 if column % 2 == phase else row
            banks.append(target % 18)
            arrivals.append(cycle)
            cycle += 1
        cycle += 1
    return banks, arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", action="store_true",
                        help="also compare both rules on every repeating pattern of up to 7 landings in 3 banks")
    arguments = parser.parse_args()

    # Print the table of the specification
    table = [("all into one bank", [0]), ("alternating between two banks", [0, 1]),
             ("three banks in turn", [0, 1, 2]), ("two into one bank, two into another", [0, 0, 1, 1]),
             ("X Y X Y Z Y", [0, 1, 0, 1, 2, 1]), ("X Y X Y X Y X", [0, 1, 0, 1, 0, 1, 0])]
    print(f"{'landings in block order':40s} {'one slot':>9s} {'two slots':>9s}")
    for name, pattern in table:
        print(f"{name:40s} {steady_rate(pattern, 1):9.3f} {steady_rate(pattern, 2):9.3f}")

    # Cycles a row of the landing-rate stripes, rows 4 to 12
    for phase, name in ((0, "even"), (1, "odd")):
        for width in (60, 256):
            banks, arrivals = stripe(width, 16, phase)
            row_last = frozenset(row * width + width - 1 for row in range(16))
            for slots_per_p0 in (1, 2):
                left = run(banks, arrivals, slots_per_p0, row_last)
                ends = [max(left[row * width + column] for column in range(width)) for row in range(16)]
                rows = [ends[row] - ends[row - 1] for row in range(5, 13)]
                print(f"stripe W = {width}, {name} columns one row down, {slots_per_p0} slot(s): "
                      f"{sum(rows) / len(rows):.1f} cycles a row")

    if not arguments.patterns:
        return

    # Compare the rules on repeating patterns, with and without a row-last landing and a free slot every 60
    count = 420
    slower = faster = off_rate = total = 0
    for length in range(2, 8):
        for pattern in itertools.product(range(3), repeat=length):
            if pattern[0] != 0:
                continue
            banks = [pattern[index % length] for index in range(count)]
            free = all(banks[index] != banks[index - 3] for index in range(3, count))
            for rows in (False, True):
                row_last = frozenset(range(59, count, 60)) if rows else frozenset()
                arrivals = [index + (index // 60 if rows else 0) for index in range(count)]
                one = max(run(banks, arrivals, 1, row_last).values())
                two = max(run(banks, arrivals, 2, row_last).values())
                total += 1
                slower += two > one + 3
                faster += two < one - 3
                off_rate += free and two > arrivals[-1] + 10
    print(f"patterns: {total}, two slots slower on {slower}, faster on {faster}, "
          f"{off_rate} that meet no wait at one a cycle run slower than that")
    random.seed(1)
    for bank_count in (2, 3, 4):
        slower = 0
        sums = [0, 0]
        for trial in range(300):
            banks = [random.randrange(bank_count) for _ in range(240)]
            row_last = frozenset(range(59, 240, 60))
            arrivals = [index + index // 60 for index in range(240)]
            one = max(run(banks, arrivals, 1, row_last).values())
            two = max(run(banks, arrivals, 2, row_last).values())
            sums[0] += one
            sums[1] += two
            slower += two > one
        print(f"random streams in {bank_count} banks: {sums[0] / 72000:.3f} and {sums[1] / 72000:.3f} "
              f"cycles a landing, two slots slower on {slower} of 300")


if __name__ == "__main__":
    main()
