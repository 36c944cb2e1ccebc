#!/usr/bin/env python3
"""Landing issue model"""

import argparse
import collections
import itertools
import multiprocessing
import sys

BANKS = 18
DROP = -1
IDLE = -2
RULES = ("one slot", "two slots", "in order")
HEIGHT = 16
FIRST_ROW = 4
LAST_ROW = 12


def run(banks, arrivals, rule, row_last=frozenset(), direct_head=True, hold=True):
    """Return the cycle in which each landing leaves P0. A drop has the bank DROP."""
    count = len(banks)
    left = [None] * count
    done = 0
    capacity = 1 if rule == "one slot" else 2

    # Bank that left P0 in each cycle, three idle cycles ahead of the first
    issued = [IDLE, IDLE, IDLE]
    slots = []
    head = None
    store = collections.deque()
    arrived = 0
    cycle = 0
    limit = 10 * count + 100
    while done < count:
        if cycle > limit:
            sys.exit(f"FAIL landing issue model: landings left in P0 after {limit} cycles ({rule})")
        back1 = issued[-1]
        back2 = issued[-2]
        back3 = issued[-3]

        # Choose the landing that leaves
        leaving = None
        if slots:
            first = slots[0]
            first_bank = banks[first]
            second = slots[1] if len(slots) > 1 else None
            second_bank = banks[second] if second is not None else DROP
            first_busy = first_bank >= 0 and back3 == first_bank
            if rule == "one slot":
                if not first_busy:
                    leaving = first
            elif rule == "two slots":
                second_ready = (second_bank >= 0 and first_bank >= 0 and second not in row_last
                                and second_bank != first_bank and back3 != second_bank)
                first_pairs = first_bank >= 0 and back1 == first_bank and back2 != first_bank
                if second_ready and (first_busy or first_pairs):
                    leaving = second
                elif not first_busy:
                    leaving = first
            else:
                held = (hold and second_bank >= 0 and back2 == second_bank and second_bank != first_bank
                        and first not in row_last and head is not None and banks[head] >= 0
                        and banks[head] == first_bank)
                if not first_busy and not held:
                    leaving = first
        if leaving is None:
            issued.append(IDLE)
        else:
            left[leaving] = cycle
            done += 1
            issued.append(banks[leaving])
            slots.remove(leaving)

        # Refill P0 from the queue head
        take = head is not None and len(slots) < capacity
        if take:
            slots.append(head)

        # Move the queue
        landing = None
        if arrived < count and arrivals[arrived] <= cycle:
            landing = arrived
            arrived += 1
        head_free = head is None or take
        from_store = head_free and bool(store)
        if direct_head:
            from_landing = head_free and not store and landing is not None
        else:
            from_landing = head is None and not store and landing is not None
        if take:
            head = None
        if from_store:
            head = store.popleft()
        if from_landing:
            head = landing
        elif landing is not None:
            store.append(landing)
        cycle += 1
    return left


def steady_rate(pattern, rule, direct_head, count=4200):
    banks = [pattern[index % len(pattern)] for index in range(count)]
    left = run(banks, list(range(count)), rule, direct_head=direct_head)
    times = sorted(left[count // 2:])
    return (times[-1] - times[0] + 1) / (count // 2)


def row_stream(width, offsets):
    """Landings of HEIGHT rows, column c landing offsets[c % len(offsets)] rows down, or dropped (None)."""
    banks = []
    arrivals = []
    row_last = set()
    cycle = 0
    for row in range(HEIGHT):
        for column in range(width):
            offset = offsets[column % len(offsets)]
            banks.append(DROP if offset is None else (row + offset) % BANKS)
            arrivals.append(cycle)
            cycle += 1
        row_last.add(len(banks) - 1)

        # Row-start slot of the front end
        cycle += 1
    return banks, arrivals, frozenset(row_last)


def row_cycles(stream, width, rule, direct_head, hold=True):
    """Cycles from the end of row FIRST_ROW to the end of row LAST_ROW."""
    banks, arrivals, row_last = stream
    left = run(banks, arrivals, rule, row_last, direct_head, hold)
    ends = [max(left[row * width:(row + 1) * width]) for row in range(HEIGHT)]
    return ends[LAST_ROW] - ends[FIRST_ROW]


def row_bound(stream, width):
    """W + 1 cycles a row plus one for each landing 3 cycles behind one into its bank, rows as above.

    Also tell whether any landing of those rows follows one into its bank by 1 cycle.
    """
    banks, arrivals, _ = stream
    at = {arrival: bank for arrival, bank in zip(arrivals, banks)}
    followers = 0
    adjacent = False
    for index in range((FIRST_ROW + 1) * width, (LAST_ROW + 1) * width):
        bank = banks[index]
        followers += bank >= 0 and at.get(arrivals[index] - 3) == bank
        adjacent |= bank >= 0 and at.get(arrivals[index] - 1) == bank
    return (LAST_ROW - FIRST_ROW) * (width + 1) + followers, adjacent


def compare(job):
    """Rows of one repeating pattern under the old rules as released and the new rule."""
    width, offsets = job
    stream = row_stream(width, offsets)
    return (row_cycles(stream, width, "one slot", False), row_cycles(stream, width, "two slots", False),
            row_cycles(stream, width, "in order", True)) + row_bound(stream, width)


def pattern_name(pattern):
    return " ".join("drop" if offset is None else f"+{offset}" for offset in pattern)


def primitive(pattern):
    length = len(pattern)
    return all(pattern != pattern[period:] + pattern[:period]
               for period in range(1, length) if length % period == 0)


STREAMS = [
    ("case 1, even columns one row down", (1, 0)),
    ("case 1, odd columns one row down", (0, 1)),
    ("case 2, down, own, down, drop", (1, 0, 1, None)),
    ("stream 2b, drop +2 +1 +2 drop +2 drop", (None, 2, 1, 2, None, 2, None)),
    ("every third column into its own row", (0, None, None)),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", action="store_true",
                        help="also compare the rules on every repeating pattern of up to 5 columns")
    parser.add_argument("--no-hold", action="store_true",
                        help="check the in-order rule without its hold, which must fail")
    arguments = parser.parse_args()
    hold = not arguments.no_hold
    queues = (False, True)
    new_rule = "in-order rule" if hold else "in-order rule without its hold"

    # Cycles a landing of the specification's table
    table = [("all into one bank", [0]), ("two banks in turn", [0, 1]), ("three banks in turn", [0, 1, 2]),
             ("X X Y Y", [0, 0, 1, 1]), ("X Y X Y Z Y", [0, 1, 0, 1, 2, 1]),
             ("X Y X Y X Y X", [0, 1, 0, 1, 0, 1, 0])]
    print("Cycles a landing, one offered a cycle (queue head as released, then with the direct head path)")
    print(f"{'landings in block order':42s}" + "".join(f"{rule:>18s}" for rule in RULES))
    for name, pattern in table:
        cells = ["{:.3f} / {:.3f}".format(*(steady_rate(pattern, rule, queue) for queue in queues))
                 for rule in RULES]
        print(f"{name:42s}" + "".join(f"{cell:>18s}" for cell in cells))
    sys.stdout.flush()

    # Cycles a row of the stripe streams
    print()
    print(f"Cycles a row, rows {FIRST_ROW} to {LAST_ROW} of {HEIGHT} "
          "(queue head as released, then with the direct head path)")
    print(f"{'stream':42s} {'W':>4s}" + "".join(f"{rule:>18s}" for rule in RULES))
    failures = []
    for name, offsets in STREAMS:
        for width in (60, 256):
            stream = row_stream(width, offsets)
            cells = []
            for rule in RULES:
                rows = [row_cycles(stream, width, rule, queue, hold) / (LAST_ROW - FIRST_ROW) for queue in queues]
                cells.append(f"{rows[0]:.1f} / {rows[1]:.1f}")
            print(f"{name:42s} {width:4d}" + "".join(f"{cell:>18s}" for cell in cells))

            # Hold the new rule to its targets
            new = row_cycles(stream, width, "in order", True, hold) / (LAST_ROW - FIRST_ROW)
            if name.startswith("case") and new != width + 1:
                failures.append(f"{name}, W = {width}: {new:.1f} cycles a row with the {new_rule}, "
                                f"not {width + 1}")
            if name.startswith("stream 2b") and width == 60 and new > 69:
                failures.append(f"{name}, W = {width}: {new:.1f} cycles a row with the {new_rule}, "
                                "over 69")
    sys.stdout.flush()

    if arguments.patterns and hold:
        print()
        jobs = []
        for length in range(1, 6):
            for pattern in itertools.product((None, 0, 1, 2), repeat=length):
                if primitive(pattern):
                    jobs.extend((width, pattern) for width in (60, 256))
        print(f"comparing {len(jobs) // 2} repeating patterns of up to 5 columns over drop, own row, "
              "1 and 2 rows down, at W = 60 and 256, on 2 processes")
        sys.stdout.flush()
        with multiprocessing.Pool(2) as pool:
            results = pool.map(compare, jobs, chunksize=16)
        print(f"{'W':>4s} {'streams':>8s} {'slower than one slot':>21s} {'faster':>7s} "
              f"{'slower than two slots':>22s} {'faster':>7s} {'over bound':>11s} {'no 1-apart':>11s} "
              f"{'most over':>10s}")
        rows = LAST_ROW - FIRST_ROW
        worst = []
        for width in (60, 256):
            picked = [(job[1],) + result for job, result in zip(jobs, results) if job[0] == width]
            over = [entry for entry in picked if entry[3] > entry[4]]
            most = max((entry[3] - entry[4] for entry in over), default=0) / rows
            worst.extend([(width,) + entry for entry in over if entry[3] - entry[4] == most * rows][:3])
            print(f"{width:4d} {len(picked):8d} "
                  f"{sum(entry[3] > entry[1] for entry in picked):21d} "
                  f"{sum(entry[3] < entry[1] for entry in picked):7d} "
                  f"{sum(entry[3] > entry[2] for entry in picked):22d} "
                  f"{sum(entry[3] < entry[2] for entry in picked):7d} "
                  f"{len(over):11d} {sum(not entry[5] for entry in over):11d} {most:10.3f}")
        print("The bound is W + 1 cycles a row plus one for each landing 3 cycles behind one into its bank at the")
        print("front-end rate, taken as a mean over the rows. 'no 1-apart' counts the streams over it that have no")
        print("two landings into one bank 1 cycle apart. The new rule is held to the old ones as released.")
        for width, pattern, one, two, new, bound, _ in worst:
            print(f"among the most over at W = {width}: {pattern_name(pattern)}, {new / rows:.1f} cycles a row against "
                  f"{bound / rows:.1f} (old rules {one / rows:.1f} and {two / rows:.1f})")
        sys.stdout.flush()

    # Report the checks
    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print(f"PASS cases 1 and 2 at W + 1 and stream 2b within 69 cycles a row at W = 60 with the {new_rule}")


if __name__ == "__main__":
    main()
