#!/usr/bin/env python3
# Stepping C1 case generator

import argparse
import filecmp
import importlib.util
import random
import sys
import tempfile
from pathlib import Path

# Keep compiled modules out of the source and build trees
sys.dont_write_bytecode = True

C1_DIRECTORY = Path(__file__).resolve().parent
ROOT = C1_DIRECTORY.parents[2]
B0_DIRECTORY = ROOT / "tests" / "cases" / "b0"
CASE_FILES = ("meta.hex", "candidates.hex", "track_read.hex", "vectors.hex", "track_write.hex")
CHANGE_BITS = (0, 1, 1, 0)


def load_modules(model_directory):
    # Import the patched model first, so that the released generator's own import finds it
    sys.path.insert(0, str(model_directory))
    import vct_model
    if "C1" not in getattr(vct_model, "STEPPINGS", ()):
        raise SystemExit(f"c1 cases: {model_directory}/vct_model.py has no stepping C1 "
                         f"(run make c1-model first)")
    spec = importlib.util.spec_from_file_location("released_generator",
                                                  ROOT / "tests" / "cases" / "generate.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    if generator.model is not vct_model:
        raise SystemExit("c1 cases: the released generator did not take the patched model")
    return vct_model, generator


def with_bit(stripe, freeze_off):
    return tuple(stripe[:4]) + (freeze_off,)


def frozen_count(result):
    return sum(vector >> 23 & 1 for vector in result.vectors)


def differences(first, second):
    return sum(a != b for a, b in zip(first, second))


# Same inputs as the B0 case, FREEZE_OFF at 1 in every stripe

def build_from_b0(model, generator, name):
    case = generator.CASE_BUILDERS[name]("B0")
    stripes = [with_bit(stripe, 1) for stripe in case.stripes]
    kept = model.read_case(B0_DIRECTORY / name)[0]
    for index, (stripe, released) in enumerate(zip(stripes, kept)):
        if stripe[:4] != tuple(released[:4]):
            raise SystemExit(f"c1 cases: {name} stripe {index} inputs differ from "
                             f"tests/cases/b0/{name}")
    if len(stripes) != len(kept):
        raise SystemExit(f"c1 cases: {name} has {len(stripes)} stripes, "
                         f"tests/cases/b0/{name} {len(kept)}")
    return stripes


# Near-alias blocks: a candidate lies 3 from the period image of one track, with the offset on a
# negative y or x difference. The exact test |a| + |b| <= 2 rejects it, and a lane that takes the
# magnitude of a negative difference one short would score the track 255 and lose the block.

NEAR_ALIAS_PERIOD = (24, 0)
NEAR_ALIAS_OFFSETS = ((-3, 0), (0, -3))


def short_magnitude_total(model, candidate, tracks, period, track_index, axis):
    total = 8 * candidate.cost
    for index, track in enumerate(tracks):
        if not track.valid:
            continue
        dx = candidate.x - track.x
        dy = candidate.y - track.y
        distance = model.track_distance(dx, dy, *period)
        if index == track_index and distance != model.DISTANCE_LIMIT and abs(dx) + abs(dy) > 2:
            for sign in (1, -1):
                a = dx - sign * period[0]
                b = dy - sign * period[1]
                if axis == 0:
                    a, b = b, a
                short = abs(b) - 1 if b < 0 else abs(b)
                if abs(a) <= 3 and abs(b) <= 4 and abs(a) + short <= 2:
                    distance = model.DISTANCE_LIMIT
        total += distance * model.weight(track.confidence)
    return total


def near_alias_block(model, builder, row, column, lane, track_index, sign, axis):
    tracks = builder.tracks(row, column)
    track = tracks[track_index]
    if not track.valid:
        return None
    offset = NEAR_ALIAS_OFFSETS[axis]
    period = NEAR_ALIAS_PERIOD
    vector = (track.x + sign * period[0] + offset[0], track.y + sign * period[1] + offset[1])
    rival_vector = (vector[0] + 1, vector[1] + 1)
    chosen = model.Candidate(vector[0], vector[1], 40)
    rival = model.Candidate(rival_vector[0], rival_vector[1], 0)
    best = model.candidate_total(chosen, tracks, *period)
    rival_cost = (best - model.candidate_total(rival, tracks, *period)) // 8 + 1
    if not 0 <= rival_cost <= 1000:
        return None
    rival = model.Candidate(rival_vector[0], rival_vector[1], rival_cost)
    rival_lane = (lane + 1) % model.CANDIDATE_COUNT
    candidates = [model.Candidate(rival_vector[0], rival_vector[1], 1023)] * model.CANDIDATE_COUNT
    candidates[lane] = chosen
    candidates[rival_lane] = rival
    block = model.Block(tuple(candidates), period[0], period[1], 0, 0, 0)
    winner, totals = model.select_winner(block, tracks)
    short = short_magnitude_total(model, chosen, tracks, period, track_index, axis)
    if winner != lane or short <= totals[rival_lane]:
        return None
    own = tracks[4]
    kept = model.update_track(chosen, own, *period)
    other = model.update_track(rival, own, *period)
    if kept[0] == other[0]:
        return None
    return candidates, period


def place_near_alias_blocks(model, builder, rows, placed):
    # Walk every lane, track, period sign and axis not yet placed over the blocks outside the
    # periodic field
    wanted = [(lane, track_index, sign, axis) for axis in (0, 1) for sign in (1, -1)
              for lane in range(model.CANDIDATE_COUNT) for track_index in range(9)]
    for row in rows:
        for column in range(builder.width):
            for combination in wanted:
                if combination in placed:
                    continue
                result = near_alias_block(model, builder, row, column, *combination)
                if result is not None:
                    builder.set_block(row, column, *result)
                    placed.add(combination)
                    break
    return len(wanted)


# Four fields of one direction, each reading the drain of the one before

def build_changes(model, generator):
    rng = random.Random(1101)
    width, height = 32, 10

    def scene(row, column):
        if 2 <= row < 8 and 8 <= column < 24:
            return (16, 0), (24, 0)
        return (16, 0), (0, 0)

    records = generator.synthetic_tracks(rng, width, height,
                                         lambda row, column: scene(row, column)[0], 0.85)
    stripes = []
    covered = set()
    for freeze_off in CHANGE_BITS:
        builder = generator.StripeBuilder(width, height, records)
        for row in range(height):
            for column in range(width):
                vector, period = scene(row, column)
                vector = generator.jitter(rng, vector, 1)
                candidates = generator.realistic_candidates(rng, vector, period)
                builder.set_block(row, column, candidates, period)
                own = builder.track_read[row * width + column]
                if period != (0, 0) and column % 2 == 1 and own.valid:
                    winner = generator.clamp_vector(own.x + period[0], own.y + period[1])
                    builder.force(rng, row, column, winner, period)
        wanted = place_near_alias_blocks(model, builder, (0, 1, 8, 9), covered)
        stripe = with_bit(builder.stripe(), freeze_off)
        stripes.append(stripe)
        _, results = model.run_stripes([stripe], "C1")
        records = [model.unpack_record(word) for word in results[0].track_write]
    print(f"case changes: near-alias blocks for {len(covered)} of {wanted} lane, track, sign "
          f"and axis combinations")
    if len(covered) != wanted:
        raise SystemExit("c1 cases: the changes case misses near-alias combinations")
    return stripes


# Landing rate: stripes of 16 rows whose landings alternate between two banks, in both phases. In the
# first pair an even column lands one row down and an odd column on its own row, in the second pair the
# odd columns move down, so each bank takes a landing every 2 blocks and either column can meet a wait.

RATE_STRIPES = ((60, 16, 0), (256, 16, 0), (60, 16, 1), (256, 16, 1))
RATE_CONFIDENCE = 500
RATE_COST = 10
RATE_ROWS = (4, 12)


def rate_shift(column, moved_parity):
    return 1 if column % 2 == moved_parity else 0


def rate_vector(column, moved_parity):
    return (0, 16 * rate_shift(column, moved_parity))


def build_rate(model, generator):
    stripes = []
    for width, height, moved_parity in RATE_STRIPES:
        records = []
        for row in range(height):
            for column in range(width):
                x, y = rate_vector(column, moved_parity)
                records.append(model.Record(1, x, y, x, y, RATE_CONFIDENCE, 0, 0))
        builder = generator.StripeBuilder(width, height, records)
        for row in range(height):
            for column in range(width):
                candidate = model.Candidate(*rate_vector(column, moved_parity), RATE_COST)
                builder.set_block(row, column, [candidate] * model.CANDIDATE_COUNT)
        stripes.append(with_bit(builder.stripe(), 0))
    return stripes


def summarize_rate(model, stripes):
    misses = []
    tracker, results = model.run_stripes(stripes, "C1")
    print(f"case rate: {len(stripes)} stripes")
    for index, (result, (_, _, moved_parity)) in enumerate(zip(results, RATE_STRIPES)):
        landings = [event for event in result.events if not event.drop_reasons]
        measured = [event for event in landings if RATE_ROWS[0] <= event.row <= RATE_ROWS[1]]
        misplaced = sum(event.landing_row != event.row + rate_shift(event.column, moved_parity)
                        or event.landing_column != event.column for event in result.events)
        filled = sum(event.outcome == "fill" for event in landings)
        # In the odd phase a row's last landing and the next row's first share a bank
        pairs = [(first, second) for first, second in zip(measured, measured[1:])
                 if first.landing_row % 18 == second.landing_row % 18]
        repeats = sum(first.row == second.row for first, second in pairs)
        print(f"  stripe {index}: {result.width} x {result.height}, "
              f"{'odd' if moved_parity else 'even'} columns one row down, {len(landings)} landings, "
              f"{filled} into empty positions, {len(result.events) - len(landings)} dropped, "
              f"in rows {RATE_ROWS[0]} to {RATE_ROWS[1]} {repeats} next to one into the same bank within a row "
              f"and {len(pairs) - repeats} at a row change")
        if misplaced:
            misses.append(f"rate stripe {index}: {misplaced} blocks land off the planned position")
        if filled != len(landings):
            misses.append(f"rate stripe {index}: a landing meets another")
        if repeats or len(measured) != result.width * (RATE_ROWS[1] - RATE_ROWS[0] + 1):
            misses.append(f"rate stripe {index}: the measured rows do not alternate between two banks")
    print(f"  expected DROP_COUNT {tracker.drop_count}, STATUS {tracker.status}, "
          f"BLOCK_COUNT {tracker.block_count}")
    return tracker, results, misses


def summarize(model, name, stripes):
    misses = []
    tracker, results = model.run_stripes(stripes, "C1")
    print(f"case {name}: {len(stripes)} stripes")
    for index, (stripe, result) in enumerate(zip(stripes, results)):
        other = model.run_stripes([with_bit(stripe, 1 - stripe[4])], "C1")[1][0]
        b0 = model.run_stripes([stripe[:4]], "B0")[1][0]
        at_zero = result if stripe[4] == 0 else other
        at_one = other if stripe[4] == 0 else result
        changed_vectors = differences(at_zero.vectors, at_one.vectors)
        changed_records = differences(at_zero.track_write, at_one.track_write)
        print(f"  stripe {index}: {result.width} x {result.height}, FREEZE_OFF {stripe[4]}, "
              f"{frozen_count(result)} frozen vectors; at 0 {frozen_count(at_zero)} frozen, "
              f"{changed_vectors} vectors and {changed_records} records differ from 1")
        if at_zero.vectors != b0.vectors or at_zero.track_write != b0.track_write:
            misses.append(f"{name} stripe {index}: FREEZE_OFF 0 differs from stepping B0")
        if frozen_count(at_one):
            misses.append(f"{name} stripe {index}: a vector is frozen with FREEZE_OFF 1")
        if frozen_count(at_zero) < 2 or changed_vectors < 2 or changed_records < 2:
            misses.append(f"{name} stripe {index}: the freeze rule makes too little difference")
    if name == "changes":
        for reader in range(1, len(stripes)):
            if stripes[reader][3] != results[reader - 1].track_write:
                misses.append(f"{name}: stripe {reader} does not read the drain of stripe "
                              f"{reader - 1}")
    print(f"  expected DROP_COUNT {tracker.drop_count}, STATUS {tracker.status}, "
          f"BLOCK_COUNT {tracker.block_count}")
    return tracker, results, misses


def generate(model, generator, output):
    misses = []
    cases = {"periodic": build_from_b0(model, generator, "periodic"),
             "resets": build_from_b0(model, generator, "resets"),
             "changes": build_changes(model, generator)}
    for name, stripes in cases.items():
        tracker, results, case_misses = summarize(model, name, stripes)
        misses += case_misses
        model.write_case(output / name, stripes, tracker, results, model.C1_CASE_HEADER)
        print(f"  wrote {output / name}")

    # Write the rate case, which has no freeze rule to compare
    stripes = build_rate(model, generator)
    tracker, results, case_misses = summarize_rate(model, stripes)
    misses += case_misses
    model.write_case(output / "rate", stripes, tracker, results, model.C1_CASE_HEADER)
    print(f"  wrote {output / 'rate'}")
    return list(cases) + ["rate"], misses


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the stepping C1 test cases.")
    parser.add_argument("--model", type=Path, default=ROOT / "build" / "c1" / "model",
                        help="folder of the patched reference model")
    parser.add_argument("--output", type=Path, default=C1_DIRECTORY)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with the files")
    arguments = parser.parse_args(argv)
    model, generator = load_modules(arguments.model.resolve())

    if not arguments.check:
        _, misses = generate(model, generator, arguments.output)
        for miss in misses:
            print(f"MISS {miss}")
        return 1 if misses else 0

    with tempfile.TemporaryDirectory() as scratch:
        names, misses = generate(model, generator, Path(scratch))
        for name in names:
            for file_name in CASE_FILES:
                fresh = Path(scratch) / name / file_name
                kept = arguments.output / name / file_name
                if not kept.exists():
                    misses.append(f"{kept} is missing")
                elif not filecmp.cmp(fresh, kept, shallow=False):
                    misses.append(f"{kept} differs from a fresh run of the generator")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{len(names) * len(CASE_FILES) - len(misses)} passed, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
