#!/usr/bin/env python3
# Test case generator

import argparse
import filecmp
import random
import sys
import tempfile
import time
from collections import Counter
from pathlib import Path

# Keep compiled modules out of the source tree
sys.dont_write_bytecode = True

CASES_DIRECTORY = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIRECTORY.parents[1] / "model"))

import vct_model as model  # noqa: E402
from vct_model import EMPTY, Block, Candidate, Record  # noqa: E402

CASE_FILES = ("meta.hex", "candidates.hex", "track_read.hex", "vectors.hex", "track_write.hex")
STEPPING_DIRECTORIES = {"A0": CASES_DIRECTORY, "B0": CASES_DIRECTORY / "b0"}


# Value helpers

def clamp(value, low, high):
    return max(low, min(high, value))


def clamp_vector(x, y):
    return clamp(x, -2048, 2047), clamp(y, -1024, 1023)


def jitter(rng, vector, amount):
    return clamp_vector(vector[0] + rng.randint(-amount, amount),
                        vector[1] + rng.randint(-amount, amount))


def random_record(rng, vector, confidence=None, valid=1):
    x, y = vector
    if confidence is None:
        confidence = rng.randint(0, 1023)
    previous = jitter(rng, vector, 6)
    return Record(valid, x, y, previous[0], previous[1], confidence,
                  rng.randint(0, 7), rng.randint(0, 15))


def garbage_record(rng):
    # Leave random bits behind the clear valid bit, which must be ignored.
    x, y = rng.randint(-2048, 2047), rng.randint(-1024, 1023)
    return random_record(rng, (x, y), rng.randint(0, 1023), valid=0)


def synthetic_tracks(rng, width, height, vector_at, valid_rate):
    records = []
    for row in range(height):
        for column in range(width):
            if rng.random() < valid_rate:
                vector = jitter(rng, vector_at(row, column), 2)
                record = random_record(rng, vector, rng.randint(64, 1023))
                records.append(record._replace(hysteresis=rng.randint(0, 1),
                                               flips=rng.randint(0, 3)))
            else:
                records.append(garbage_record(rng) if rng.random() < 0.5 else EMPTY)
    return records


# Candidate sets

def periodic_vector(rng, low, high):
    while True:
        x, y = rng.randint(-high, high), rng.randint(-high // 2, high // 2)
        if low <= abs(x) + abs(y) <= high:
            return x, y


def offset_of_length(rng, length):
    x = rng.randint(-length, length)
    y = (length - abs(x)) * rng.choice((1, -1))
    return x, y


def realistic_candidates(rng, true, period=(0, 0), true_present=True, locked=False):
    tx, ty = true
    px, py = period
    base = rng.randint(4, 40)
    entries = []
    if locked:
        # Model an estimator that has locked onto the wrong phase of the pattern.
        for _ in range(model.CANDIDATE_COUNT):
            dx, dy = offset_of_length(rng, rng.randint(0, 1))
            sign = rng.choice((1, -1))
            entries.append((tx + sign * px + dx, ty + sign * py + dy, base + rng.randint(0, 6)))
    else:
        if true_present:
            entries.append((tx + rng.randint(-1, 1), ty + rng.randint(-1, 1),
                            base + rng.randint(0, 4)))
        for _ in range(2):
            nx, ny = rng.randint(-6, 6), rng.randint(-6, 6)
            entries.append((tx + nx, ty + ny,
                            base + 3 * (abs(nx) + abs(ny)) + rng.randint(0, 10)))
        if period != (0, 0):
            for sign in (1, -1):
                entries.append((tx + sign * px + rng.randint(-1, 1),
                                ty + sign * py + rng.randint(-1, 1),
                                base + rng.randint(-4, 6)))
        entries.append((0, 0, base + (abs(tx) + abs(ty)) // 2 + rng.randint(0, 30)))
        while len(entries) < model.CANDIDATE_COUNT:
            entries.append((tx + rng.randint(-200, 200), ty + rng.randint(-120, 120),
                            rng.randint(150, 1023)))
    rng.shuffle(entries)
    candidates = []
    for x, y, cost in entries:
        x, y = clamp_vector(x, y)
        candidates.append(Candidate(x, y, clamp(cost, 0, 1023)))
    return candidates


def close_candidates(rng, centre, spread):
    # Give every candidate nearly the same cost, so the tracks decide the winner.
    candidates = []
    for _ in range(model.CANDIDATE_COUNT):
        x, y = jitter(rng, centre, spread)
        candidates.append(Candidate(x, y, 20 + rng.randint(0, 2)))
    return candidates


def forced_candidates(rng, winner, tracks, period):
    index = rng.randrange(model.CANDIDATE_COUNT)
    wx, wy = winner
    chosen = Candidate(wx, wy, 0)
    best = model.candidate_total(chosen, tracks, *period)
    candidates = []
    for slot in range(model.CANDIDATE_COUNT):
        if slot == index:
            candidates.append(chosen)
            continue
        sign_x = -1 if wx > 0 else 1
        sign_y = -1 if wy > 0 else 1
        x, y = clamp_vector(wx + sign_x * rng.randint(300, 700),
                            wy + sign_y * rng.randint(300, 500))
        other = Candidate(x, y, rng.randint(900, 1023))
        if model.candidate_total(other, tracks, *period) <= best:
            other = Candidate(wx, wy, rng.randint(1, 1023))
        candidates.append(other)
    return candidates, index


# Stripe under construction

class StripeBuilder:
    def __init__(self, width, height, track_read):
        self.width = width
        self.height = height
        self.track_read = list(track_read)
        self.blocks = [None] * (width * height)
        self.forced = {}

    def tracks(self, row, column, track_reset=0):
        return model.neighbour_tracks(self.track_read, self.width, self.height, row, column,
                                      track_reset)

    def set_block(self, row, column, candidates, period=(0, 0), track_reset=0):
        self.blocks[row * self.width + column] = Block(
            tuple(candidates), period[0], period[1], int(row == 0 and column == 0),
            int(column == 0), track_reset)

    def force(self, rng, row, column, winner, period=(0, 0), track_reset=0):
        tracks = self.tracks(row, column, track_reset)
        candidates, index = forced_candidates(rng, winner, tracks, period)
        self.set_block(row, column, candidates, period, track_reset)
        self.forced[(row, column)] = index

    def stripe(self):
        if any(block is None for block in self.blocks):
            raise ValueError("a block of the stripe was left unset")
        return (self.width, self.height,
                [model.pack_candidate_word(block) for block in self.blocks],
                [model.pack_record(record) for record in self.track_read])


def drain_records(stripe, stepping):
    _, results = model.run_stripes([stripe], stepping)
    return [model.unpack_record(word) for word in results[0].track_write]


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.stripes = []
        self.forced = []
        self.goals = {}
        self.figures = {}
        self.kinds = {}
        self.links = []

    def add(self, builder):
        self.stripes.append(builder.stripe())
        self.forced.append(dict(builder.forced))


# Case: workload

def workload_scene(frame, row, column):
    if 5 + frame <= row < 17 + frame and 100 - 2 * frame <= column < 164 - 2 * frame:
        return (-32, 16), (0, 0)
    if 3 + frame <= row < 21 + frame and 180 + frame <= column < 236 + frame:
        return (16, 16), (28, 0)
    return (16, 16), (0, 0)


def build_workload(stepping):
    case = Case("workload", [
        "Sustained workload: one stripe of 256 x 24 blocks under a coherent pan of",
        "(16, 16) quarter-pels, which sends every row's landings into one bank (row r+1),",
        "with an object moving (-32, 16) and a periodic region of period (28, 0) whose",
        "candidates carry both aliases (8 % of its blocks see only aliases). 3 % of the",
        "blocks are outliers with a random vector. The landed tracks are the drain of",
        "four earlier fields of the same direction, the first seeded with synthetic",
        "tracks."])
    rng = random.Random(1001)
    width, height = 256, 24
    records = synthetic_tracks(rng, width, height,
                               lambda row, column: workload_scene(-5, row, column)[0], 0.85)
    for frame in range(-4, 1):
        builder = StripeBuilder(width, height, records)
        for row in range(height):
            for column in range(width):
                vector, period = workload_scene(frame, row, column)
                vector = jitter(rng, vector, 1)
                if rng.random() < 0.03:
                    vector = (rng.randint(-300, 300), rng.randint(-200, 200))
                periodic = period != (0, 0)
                true_present = not (periodic and rng.random() < 0.12)
                locked = periodic and rng.random() < 0.08
                track_reset = int(rng.random() < 0.003)
                candidates = realistic_candidates(rng, vector, period, true_present, locked)
                builder.set_block(row, column, candidates, period, track_reset)
        if frame < 0:
            records = drain_records(builder.stripe(), stepping)
        else:
            case.add(builder)
    case.goals = {"landings_longest_bank_run": 200, "track_read_valid": 5000,
                  "branch_agree": 4000, "frozen": 20, "collision_lower": 1}
    return case


# Case: stalls

def build_stalls(stepping):
    case = Case("stalls", [
        "Random motion for the back-pressure and starvation runs: one stripe of 64 x 12",
        "blocks, each with its own random vector (mostly within 10 blocks, a few over the",
        "whole range), random periods on a fifth of the blocks and 3 % track resets. Of",
        "the landed tracks a third follow the block's own vector, two fifths are random",
        "and a quarter are empty with random bits behind the clear valid bit."])
    rng = random.Random(1002)
    width, height = 64, 12
    vectors = []
    records = []
    for _ in range(width * height):
        draw = rng.random()
        if draw < 0.05:
            vector = (rng.randint(-2048, 2047), rng.randint(-1024, 1023))
        elif draw < 0.20:
            vector = (rng.randint(-24, 24), rng.randint(-24, 24))
        else:
            vector = (rng.randint(-160, 160), rng.randint(-160, 160))
        vectors.append(vector)
        draw = rng.random()
        if draw < 0.35:
            records.append(random_record(rng, jitter(rng, vector, 2)))
        elif draw < 0.75:
            records.append(random_record(rng, (rng.randint(-300, 300), rng.randint(-200, 200))))
        else:
            records.append(garbage_record(rng))
    builder = StripeBuilder(width, height, records)
    for row in range(height):
        for column in range(width):
            vector = vectors[row * width + column]
            period = (0, 0)
            if rng.random() < 0.2:
                period = (rng.randint(-40, 40), rng.randint(-20, 20))
            builder.set_block(row, column, realistic_candidates(rng, vector, period),
                              period, int(rng.random() < 0.03))
    case.add(builder)
    case.goals = {"drops": 20, "landings_stored": 300, "landing_rows_used": 10,
                  "branch_agree": 50, "branch_switch": 50}
    return case


# Case: collisions

PAIR_GROUPS = [
    ("gap 1", [(0, 1), (1, 0)]),
    ("gap 2", [(0, 2), (2, 0)]),
    ("gap 3", [(0, 3), (3, 0)]),
    ("gap 1 backward", [(0, 0), (1, -1)]),
]
TRIPLE_GROUPS = [
    ("gaps 1 1", [(0, 2), (1, 1), (2, 0)]),
    ("gaps 1 2", [(0, 3), (1, 2), (3, 0)]),
    ("gaps 2 1", [(0, 3), (2, 1), (3, 0)]),
]
PAIR_CONFIDENCES = [(900, 500), (500, 900), (700, 700), (64, 64), (1023, 1023),
                    (500, 501), (501, 500), (64, 900), (900, 64)]
TRIPLE_CONFIDENCES = [(900, 700, 500), (900, 500, 700), (700, 900, 500), (700, 500, 900),
                      (500, 900, 700), (500, 700, 900), (700, 700, 900), (900, 700, 700),
                      (700, 900, 700), (500, 500, 500), (64, 900, 64)]


def collision_plan(rng, width, row, serial):
    extras = [0] * width
    targets = [rng.randint(100, 1000) for _ in range(width)]
    column = (3 * row) % 5
    while True:
        if serial % 3 == 2:
            _, members = TRIPLE_GROUPS[(serial // 3) % len(TRIPLE_GROUPS)]
            confidences = TRIPLE_CONFIDENCES[serial % len(TRIPLE_CONFIDENCES)]
        else:
            _, members = PAIR_GROUPS[serial % len(PAIR_GROUPS)]
            confidences = PAIR_CONFIDENCES[serial % len(PAIR_CONFIDENCES)]
        span = max(offset for offset, _ in members) + 1
        if column + span > width:
            break
        for (offset, extra), confidence in zip(members, confidences):
            extras[column + offset] = extra
            targets[column + offset] = confidence
        serial += 1
        column += span + 1 + rng.randint(0, 2)
    return extras, targets, serial


def own_track_for(rng, vector, target):
    # Reach the target through an agree, or through an empty own track for 64.
    if target == model.CONFIDENCE_START and rng.random() < 0.5:
        return garbage_record(rng) if rng.random() < 0.5 else EMPTY
    confidence = target - model.CONFIDENCE_GAIN
    if target == model.CONFIDENCE_MAX:
        confidence = rng.randint(976, 1023)
    return random_record(rng, vector, confidence)


def build_collisions(stepping):
    case = Case("collisions", [
        "Read-modify-write hazards in two stripes of 64 x 24 blocks. Stripe 0 is a still",
        "picture (every block lands on itself), stripe 1 coherent motion, rows 0 to 11",
        "moving one block down and right and rows 12 to 23 one block up and left, so rows",
        "11 and 12 take landings from two source rows. Along every row, groups of two or",
        "three blocks land on one word from blocks 1, 2 and 3 apart, with higher, lower",
        "and equal confidences. Rows 18 to 23 reuse banks 0 to 5, and stripe 1 reuses",
        "every bank of stripe 0. Winners are forced, and the own track is set so that",
        "the winner agrees and the landing's confidence is the planned one."])
    rng = random.Random(1003)
    width, height = 64, 24
    serial = 0
    for kind in ("still", "motion"):
        vectors = []
        records = []
        for row in range(height):
            extras, targets, serial = collision_plan(rng, width, row, serial)
            if kind == "still":
                base = (0, 0)
            elif row < 12:
                base = (16, 16)
            else:
                base = (-16, -16)
            for column in range(width):
                x, y = jitter(rng, base, 3)
                vector = clamp_vector(x + 16 * extras[column], y)
                vectors.append(vector)
                records.append(own_track_for(rng, vector, targets[column]))
        builder = StripeBuilder(width, height, records)
        for row in range(height):
            for column in range(width):
                builder.force(rng, row, column, vectors[row * width + column])
        case.add(builder)
    case.goals = {"collision_gap_1_higher": 10, "collision_gap_1_lower": 10,
                  "collision_gap_1_equal": 10, "collision_gap_2_higher": 10,
                  "collision_gap_2_lower": 10, "collision_gap_2_equal": 10,
                  "collision_gap_3_higher": 5, "collision_gap_3_lower": 5,
                  "collision_gap_3_equal": 5, "stale_empty_drained": 50,
                  "first_collision_resident_higher_reused_bank": 20,
                  "landings_longest_bank_run": 60}
    if stepping == "B0":
        for gap, least in (("1", 10), ("2", 10), ("3", 5)):
            case.goals.update({f"tie_gap_{gap}_fewer_flips": least,
                               f"tie_gap_{gap}_same_flips": least // 2,
                               f"tie_gap_{gap}_more_flips": least})
    return case


# Case: stripes

ROW_FIRST_Y = [-9, -8, -24, -25, 8, -1024, 0, -16]
ROW_LAST_Y = [8, 7, 24, 23, -8, 1023, 0, 16]
COLUMN_FIRST_X = [-9, -8, -16, -2048, 7, -24]
COLUMN_LAST_X = [8, 7, 16, 2047, -8, 24]


def stripe_design(width, height, row, column, serial):
    # Return the forced winner of a boundary block, or None for a scored one.
    if height >= 10 and column % 8 in (2, 6) and row in (0, 1, height - 2, height - 1):
        rows = 9 if column % 8 == 2 else 8
        y = 16 * rows if row < 2 else -16 * rows
        return (0, y)
    if row == 0 and column % 4 == 0:
        return (0, ROW_FIRST_Y[serial % len(ROW_FIRST_Y)])
    if row == height - 1 and column % 4 == 0:
        return (0, ROW_LAST_Y[serial % len(ROW_LAST_Y)])
    if column == 0 and 0 < row < height - 1:
        return (COLUMN_FIRST_X[serial % len(COLUMN_FIRST_X)], 0)
    if column == width - 1 and 0 < row < height - 1:
        return (COLUMN_LAST_X[serial % len(COLUMN_LAST_X)], 0)
    if 0 < row < height - 1 and 0 < column < width - 1:
        if column % 16 == 5:
            return (0, -16 * row)
        if column % 16 == 9:
            return (0, 16 * (height - 1 - row))
        if column % 16 == 13 and column <= 127:
            return (-16 * column, 0)
        if column % 16 == 3 and width - 1 - column <= 127:
            return (16 * (width - 1 - column), 0)
    return None


def wrapped_tracks(track_read, width, height, row, column):
    tracks = []
    for index in range(9):
        track_row = (row + index // 3 - 1) % height
        track_column = (column + index % 3 - 1) % width
        tracks.append(track_read[track_row * width + track_column])
    return tracks


def vector_of(block, tracks):
    winner, _ = model.select_winner(block, tracks)
    record, frozen, _ = model.update_track(block.candidates[winner], tracks[4],
                                           block.period_x, block.period_y)
    return model.pack_vector(record, frozen)


def build_stripes(stepping):
    case = Case("stripes", [
        "Three stripes back to back, 256 x 6, 128 x 10 and 256 x 6. Boundary blocks are",
        "forced to land above row 0, at and below H, left of column 0 and at or beyond W",
        "(dropped), or exactly on row 0, row H-1, column 0 and column W-1 (kept), with the",
        "rounding boundaries of the projection (for example y = -9 and -8). The 128-column",
        "stripe has motion of 9 rows (dropped) and 8 rows (kept) inside the stripe. The",
        "other boundary blocks carry close candidates of equal cost, so that their winner",
        "depends on which neighbours are marked empty. Every landed track is valid."])
    rng = random.Random(1004)
    sensitive = 0
    boundary_scored = 0
    serial = 0
    for width, height in ((256, 6), (128, 10), (256, 6)):
        records = []
        for _ in range(width * height):
            vector = (rng.randint(-40, 40), rng.randint(-40, 40))
            records.append(random_record(rng, vector, rng.randint(256, 1023)))
        builder = StripeBuilder(width, height, records)
        for row in range(height):
            for column in range(width):
                design = stripe_design(width, height, row, column, serial)
                boundary = row in (0, height - 1) or column in (0, width - 1)
                if design is not None:
                    serial += 1
                    builder.force(rng, row, column, design)
                elif boundary:
                    tracks = builder.tracks(row, column)
                    valid = [track for track in tracks if track.valid]
                    centre = (sum(track.x for track in valid) // len(valid),
                              sum(track.y for track in valid) // len(valid))
                    builder.set_block(row, column, close_candidates(rng, centre, 12))
                else:
                    own = builder.track_read[row * width + column]
                    vector = jitter(rng, (own.x, own.y), 1)
                    builder.set_block(row, column, realistic_candidates(rng, vector))

        # Count boundary blocks whose vector changes if outside neighbours were read
        for row in range(height):
            for column in range(width):
                boundary = row in (0, height - 1) or column in (0, width - 1)
                if not boundary or (row, column) in builder.forced:
                    continue
                boundary_scored += 1
                block = builder.blocks[row * width + column]
                expected = vector_of(block, builder.tracks(row, column))
                wrapped = vector_of(block, wrapped_tracks(builder.track_read, width, height,
                                                          row, column))
                sensitive += expected != wrapped
        case.add(builder)
    case.figures["boundary_blocks_scored"] = boundary_scored
    case.figures["boundary_vectors_changed_by_wrapped_neighbours"] = sensitive
    case.goals = {"drop_above": 20, "drop_below": 20, "drop_left": 5, "drop_right": 5,
                  "drop_far_only": 10, "kept_row_first": 20, "kept_row_last": 20,
                  "kept_column_first": 5, "kept_column_last": 5,
                  "boundary_vectors_changed_by_wrapped_neighbours": 50}
    if stepping == "B0":
        case.goals.update({"tie_gap_over_3_fewer_flips": 50, "tie_gap_over_3_same_flips": 20,
                           "tie_gap_over_3_more_flips": 50})
    return case


# Case: directions

def direction_scene(sign, frame, row, column):
    shift = sign * frame
    if 3 + 2 * shift <= row < 7 + 2 * shift and 8 - shift <= column < 16 - shift:
        return (-16 * sign, 32 * sign), (0, 0)
    if 1 + shift <= row < 9 + shift and 20 + 2 * shift <= column < 28 + 2 * shift:
        return (32 * sign, 16 * sign), (20, 4)
    return (32 * sign, 16 * sign), (0, 0)


def direction_stripe(rng, sign, frame, records):
    width, height = 32, 10
    builder = StripeBuilder(width, height, records)
    for row in range(height):
        for column in range(width):
            vector, period = direction_scene(sign, frame, row, column)
            vector = jitter(rng, vector, 1)
            if rng.random() < 0.04:
                vector = (rng.randint(-200, 200), rng.randint(-120, 120))
            periodic = period != (0, 0)
            true_present = not (periodic and rng.random() < 0.15)
            locked = periodic and rng.random() < 0.15
            candidates = realistic_candidates(rng, vector, period, true_present, locked)
            builder.set_block(row, column, candidates, period)
    return builder


def build_directions(stepping):
    case = Case("directions", [
        "Four stripes of 32 x 10 blocks alternating forward and backward fields: the",
        "forward fields pan by (32, 16) with an object moving (-16, 32), the backward ones",
        "by the opposite vectors. Stripes 0 and 1 read the drain of two earlier fields of",
        "their own direction, stripe 2 reads the drain of stripe 0 and stripe 3 the drain",
        "of stripe 1."])
    rng = random.Random(1005)
    width, height = 32, 10
    drains = {}
    for sign in (1, -1):
        records = synthetic_tracks(rng, width, height,
                                   lambda row, column: direction_scene(sign, -3, row,
                                                                       column)[0], 0.8)
        for frame in (-2, -1):
            records = drain_records(direction_stripe(rng, sign, frame, records).stripe(),
                                    stepping)
        drains[sign] = records

    builders = []
    for frame in (0, 1):
        for sign in (1, -1):
            builder = direction_stripe(rng, sign, frame, drains[sign])
            drains[sign] = drain_records(builder.stripe(), stepping)
            builders.append(builder)
            case.add(builder)

    # Count vectors that would change if the other direction's drain were read
    changed = 0
    third = builders[2]
    other_direction = builders[3].track_read
    for row in range(height):
        for column in range(width):
            block = third.blocks[row * width + column]
            right = vector_of(block, third.tracks(row, column, block.track_reset))
            wrong = vector_of(block, model.neighbour_tracks(other_direction, width, height,
                                                            row, column, block.track_reset))
            changed += right != wrong
    case.figures["stripe2_vectors_changed_by_other_direction"] = changed
    case.links = [(2, 0), (3, 1)]
    case.goals = {"stripe2_vectors_changed_by_other_direction": 100, "branch_agree": 500,
                  "frozen": 4}
    return case


# Case: periodic

def periodic_scenario(rng, kind, own_vector):
    # Return own track, winner (None when scored), period, track reset and candidates kind.
    tx, ty = own_vector
    own = random_record(rng, own_vector, rng.randint(200, 900))._replace(
        hysteresis=rng.randint(0, 3), flips=rng.randint(0, 13))
    period = periodic_vector(rng, 6, 60)
    px, py = period
    sign = rng.choice((1, -1))
    if kind == "freeze_exact_plus":
        return own, (tx + px, ty + py), period, 0
    if kind == "freeze_exact_minus":
        return own, (tx - px, ty - py), period, 0
    if kind == "freeze_near_alias":
        dx, dy = offset_of_length(rng, rng.randint(1, 2))
        return own, (tx + sign * px + dx, ty + sign * py + dy), period, 0
    if kind == "near_miss_hold":
        period = periodic_vector(rng, 12, 60)
        px, py = period
        dx, dy = offset_of_length(rng, 3)
        return own._replace(hysteresis=0), (tx + sign * px + dx, ty + sign * py + dy), \
            period, 0
    if kind == "small_period_match":
        period = offset_of_length(rng, rng.randint(1, 2))
        dx, dy = offset_of_length(rng, rng.randint(0, 2))
        return own, (tx + dx, ty + dy), period, 0
    if kind == "small_period_alias":
        period = offset_of_length(rng, rng.randint(1, 2))
        while True:
            dx, dy = offset_of_length(rng, rng.randint(3, 4))
            plus = abs(dx - period[0]) + abs(dy - period[1])
            minus = abs(dx + period[0]) + abs(dy + period[1])
            if min(plus, minus) <= 2:
                break
        return own, (tx + dx, ty + dy), period, 0
    if kind == "period_two_match":
        period = offset_of_length(rng, 2)
        return own, (tx + period[0], ty + period[1]), period, 0
    if kind == "period_three_alias":
        period = offset_of_length(rng, 3)
        return own, (tx + period[0], ty + period[1]), period, 0
    if kind == "period_zero_distant":
        dx, dy = offset_of_length(rng, rng.randint(5, 60))
        return own._replace(hysteresis=rng.randint(0, 1)), (tx + dx, ty + dy), (0, 0), 0
    if kind == "period_zero_near":
        dx, dy = offset_of_length(rng, rng.randint(0, 4))
        return own, (tx + dx, ty + dy), (0, 0), 0
    if kind == "agree_distance_4":
        dx, dy = offset_of_length(rng, 4)
        return own, (tx + dx, ty + dy), periodic_vector(rng, 12, 60), 0
    if kind == "disagree_distance_5":
        dx, dy = offset_of_length(rng, 5)
        return own._replace(hysteresis=0, confidence=rng.randint(171, 1023)), \
            (tx + dx, ty + dy), (0, 0), 0
    if kind == "confidence_saturation":
        dx, dy = offset_of_length(rng, rng.randint(0, 4))
        confidence = rng.choice((975, 976, 990, 1023))
        return own._replace(confidence=confidence), (tx + dx, ty + dy), (0, 0), 0
    if kind == "hold_boundary":
        dx, dy = offset_of_length(rng, rng.randint(5, 40))
        confidence = rng.choice((168, 169, 170, 171))
        return own._replace(confidence=confidence, hysteresis=0), (tx + dx, ty + dy), \
            (0, 0), 0
    if kind == "switch_hysteresis":
        dx, dy = offset_of_length(rng, rng.randint(5, 40))
        return own._replace(hysteresis=rng.randint(1, 7), confidence=rng.randint(171, 1023)), \
            (tx + dx, ty + dy), (0, 0), 0
    if kind == "flip_saturation_freeze":
        return own._replace(flips=rng.choice((14, 15))), (tx + sign * px, ty + sign * py), \
            period, 0
    if kind == "flip_saturation_switch":
        dx, dy = offset_of_length(rng, rng.randint(5, 40))
        return own._replace(flips=15, hysteresis=rng.randint(1, 7)), (tx + dx, ty + dy), \
            (0, 0), 0
    if kind == "track_reset":
        return own, (tx + px, ty + py), period, 1
    if kind == "empty_own_track":
        return garbage_record(rng), (tx + px, ty + py), period, 0
    if kind == "distance_clamp":
        return own._replace(hysteresis=0, confidence=rng.randint(171, 1023)), \
            clamp_vector(tx + 1500 * sign, ty + 700), period, 0
    if kind == "scored_small_period":
        return own, None, offset_of_length(rng, rng.randint(1, 2)), 0
    if kind == "scored_period_zero":
        return own, None, (0, 0), 0
    if kind.startswith("scored"):
        return own, None, period, int(kind == "scored_track_reset")
    raise ValueError(kind)


PERIODIC_KINDS = [
    "freeze_exact_plus", "freeze_exact_minus", "freeze_near_alias", "near_miss_hold",
    "small_period_match", "small_period_alias", "period_two_match", "period_three_alias",
    "period_zero_distant", "period_zero_near", "agree_distance_4", "disagree_distance_5",
    "confidence_saturation", "hold_boundary", "switch_hysteresis", "flip_saturation_freeze",
    "flip_saturation_switch", "track_reset", "empty_own_track", "distance_clamp",
    "scored_aliases", "scored_only_aliases", "scored_small_period", "scored_period_zero",
    "scored_track_reset",
]


def scored_candidates(rng, kind, own_vector, period):
    tx, ty = own_vector
    px, py = period
    entries = []
    if kind in ("scored_aliases", "scored_track_reset"):
        entries.append((tx + px, ty + py, rng.randint(0, 3)))
        entries.append((tx - px, ty - py, rng.randint(0, 3)))
        for _ in range(3):
            dx, dy = offset_of_length(rng, rng.randint(1, 3))
            sign = rng.choice((1, -1))
            entries.append((tx + sign * px + dx, ty + sign * py + dy, rng.randint(0, 6)))
        entries.append((tx + rng.randint(-2, 2), ty + rng.randint(-2, 2), rng.randint(6, 14)))
    elif kind == "scored_only_aliases":
        for _ in range(model.CANDIDATE_COUNT):
            dx, dy = offset_of_length(rng, rng.randint(0, 2))
            sign = rng.choice((1, -1))
            entries.append((tx + sign * px + dx, ty + sign * py + dy, rng.randint(0, 40)))
    elif kind == "scored_small_period":
        for _ in range(4):
            dx, dy = offset_of_length(rng, rng.randint(0, 2))
            entries.append((tx + dx, ty + dy, rng.randint(10, 30)))
        for _ in range(4):
            dx, dy = offset_of_length(rng, rng.randint(3, 4))
            entries.append((tx + dx, ty + dy, rng.randint(0, 10)))
    elif kind == "scored_period_zero":
        for _ in range(3):
            dx, dy = offset_of_length(rng, rng.randint(8, 30))
            entries.append((tx + dx, ty + dy, rng.randint(0, 8)))
        entries.append((tx + rng.randint(-1, 1), ty, rng.randint(20, 40)))
    while len(entries) < model.CANDIDATE_COUNT:
        entries.append((tx + rng.randint(-300, 300), ty + rng.randint(-200, 200),
                        rng.randint(300, 1023)))
    rng.shuffle(entries)
    return [Candidate(*clamp_vector(x, y), clamp(cost, 0, 1023)) for x, y, cost in entries]


def build_periodic(stepping):
    case = Case("periodic", [
        "Alias test and track update in one stripe of 32 x 10 blocks. The blocks cycle",
        "through 25 scenarios: winners that are exact aliases (plus and minus), aliases",
        "within 2, near misses at 3, matches within 2 of a period of 1 or 2, periods of 2",
        "and 3, period (0, 0), distances 4 and 5, confidence saturation, the hold and",
        "switch boundaries at confidence 169 and 170, hysteresis 1 to 7, flip counts 14",
        "and 15, track resets, empty own tracks and a clamped distance. Those winners are",
        "forced, and the last five scenarios leave the choice to scoring with aliased and",
        "near-aliased candidates. All own tracks lie within 2 of (16, 0)."])
    rng = random.Random(1006)
    width, height = 32, 10
    plans = []
    records = []
    for index in range(width * height):
        kind = PERIODIC_KINDS[(index + index // width) % len(PERIODIC_KINDS)]
        own_vector = jitter(rng, (16, 0), 2)
        own, winner, period, track_reset = periodic_scenario(rng, kind, own_vector)
        records.append(own)
        plans.append((kind, own_vector, winner, period, track_reset))
        case.kinds[(0, index)] = kind
    builder = StripeBuilder(width, height, records)
    for index, (kind, own_vector, winner, period, track_reset) in enumerate(plans):
        row, column = divmod(index, width)
        if winner is None:
            candidates = scored_candidates(rng, kind, own_vector, period)
            builder.set_block(row, column, candidates, period, track_reset)
        else:
            builder.force(rng, row, column, clamp_vector(*winner), period, track_reset)
    case.add(builder)
    case.figures["scenario_kinds"] = len(PERIODIC_KINDS)
    case.goals = {"branch_freeze": 40, "branch_agree": 40, "branch_switch": 30,
                  "branch_hold": 20, "branch_new": 20, "track_resets": 20,
                  "confidence_saturated": 5, "flip_saturated": 5,
                  "pairs_alias_exact_plus": 20, "pairs_alias_exact_minus": 20,
                  "pairs_alias_near": 40, "pairs_alias_near_miss": 20,
                  "pairs_alias_suppressed_within_2": 20, "winner_alias_of_neighbour": 10,
                  "hold_boundary_169_switch": 1, "hold_boundary_170_hold": 1}
    return case


# Case: resets

def build_resets(stepping):
    case = Case("resets", [
        "Short replay case for the reset runs: one stripe of 16 x 6 blocks panning by",
        "(16, -16) with a small periodic patch of period (24, 0). The landed tracks are",
        "the drain of one earlier field. For stepping B0 the winner on alternate blocks",
        "of the patch is an alias of the own track, so that the field sets STATUS.FROZEN."])
    rng = random.Random(1007)
    width, height = 16, 6

    def scene(row, column):
        if 2 <= row < 4 and 9 <= column < 13:
            return (16, -16), (24, 0)
        return (16, -16), (0, 0)

    records = synthetic_tracks(rng, width, height, lambda row, column: scene(row, column)[0],
                               0.8)
    for frame in (-1, 0):
        builder = StripeBuilder(width, height, records)
        for row in range(height):
            for column in range(width):
                vector, period = scene(row, column)
                vector = jitter(rng, vector, 2)
                if rng.random() < 0.08:
                    vector = (rng.randint(-100, 100), rng.randint(-60, 60))
                candidates = realistic_candidates(rng, vector, period)
                builder.set_block(row, column, candidates, period)
                # Force an alias of the own track on alternate patch blocks for B0 only, so
                # that the A0 case keeps its numbers
                own = builder.track_read[row * width + column]
                if stepping == "B0" and frame == 0 and period != (0, 0) and column % 2 == 1 \
                        and own.valid:
                    builder.force(rng, row, column, (own.x + period[0], own.y + period[1]),
                                  period)
        if frame < 0:
            records = drain_records(builder.stripe(), stepping)
        else:
            case.add(builder)
    case.goals = {"drops": 10, "landings_stored": 40}
    if stepping == "B0":
        case.goals["frozen"] = 2
    return case


CASE_BUILDERS = {
    "workload": build_workload,
    "stalls": build_stalls,
    "collisions": build_collisions,
    "stripes": build_stripes,
    "directions": build_directions,
    "periodic": build_periodic,
    "resets": build_resets,
}


# Statistics

def pair_classes(block, tracks, counts):
    px, py = block.period_x, block.period_y
    if px == 0 and py == 0:
        return
    for candidate in block.candidates:
        for track in tracks:
            if not track.valid:
                continue
            dx = candidate.x - track.x
            dy = candidate.y - track.y
            plus = abs(dx - px) + abs(dy - py)
            minus = abs(dx + px) + abs(dy + py)
            if abs(dx) + abs(dy) <= 2:
                if min(plus, minus) <= 2:
                    counts["pairs_alias_suppressed_within_2"] += 1
            elif plus == 0:
                counts["pairs_alias_exact_plus"] += 1
            elif minus == 0:
                counts["pairs_alias_exact_minus"] += 1
            elif min(plus, minus) <= 2:
                counts["pairs_alias_near"] += 1
            elif min(plus, minus) == 3:
                counts["pairs_alias_near_miss"] += 1


def case_statistics(case, tracker, results):
    counts = Counter()
    bank_words = {}
    for stripe, result in enumerate(results):
        width, height = result.width, result.height
        track_read = [model.unpack_record(word) for word in case.stripes[stripe][3]]
        last_landing = {}
        first_collision_seen = set()
        run_row = None
        run_length = 0
        rows_used = set()

        for index, event in enumerate(result.events):
            block = model.unpack_candidate_word(case.stripes[stripe][2][index])
            counts["blocks"] += 1
            counts[f"branch_{event.branch}"] += 1
            kind = case.kinds.get((stripe, index))
            if kind is not None:
                counts[f"kind {kind}: {event.branch}"] += 1
            counts[f"winner_index_{event.winner}"] += 1
            counts["frozen"] += event.frozen
            counts["track_resets"] += block.track_reset
            counts["track_read_valid"] += track_read[index].valid
            if event.record.confidence == model.CONFIDENCE_MAX and event.branch == "agree":
                counts["confidence_saturated"] += 1
            if event.record.flips == model.FLIP_MAX and event.branch in ("freeze", "switch"):
                counts["flip_saturated"] += 1
            own = track_read[index]
            if event.branch in ("hold", "switch") and own.valid and own.hysteresis == 0:
                if own.confidence == 169 and event.branch == "switch":
                    counts["hold_boundary_169_switch"] += 1
                if own.confidence == 170 and event.branch == "hold":
                    counts["hold_boundary_170_hold"] += 1
            forced = case.forced[stripe].get((event.row, event.column))
            if forced is not None and forced != event.winner:
                raise AssertionError(f"{case.name}: stripe {stripe} block ({event.row}, "
                                     f"{event.column}) won with candidate {event.winner}, "
                                     f"planned {forced}")
            tracks = model.neighbour_tracks(track_read, width, height, event.row,
                                            event.column, block.track_reset)
            pair_classes(block, tracks, counts)
            winner = block.candidates[event.winner]
            for position, track in enumerate(tracks):
                if position != 4 and track.valid and model.is_alias(
                        winner.x - track.x, winner.y - track.y, block.period_x,
                        block.period_y):
                    counts["winner_alias_of_neighbour"] += 1
                    break

            # Drops
            if event.outcome == "dropped":
                counts["drops"] += 1
                for reason in event.drop_reasons:
                    counts[f"drop_{reason}"] += 1
                if event.drop_reasons == ("far",):
                    counts["drop_far_only"] += 1
                continue

            # Landings
            counts["landings_stored" if event.outcome in ("fill", "higher", "equal_flip") else
                   "landings_rejected"] += 1
            counts[f"landing_{event.outcome}"] += 1
            rows_used.add(event.landing_row)
            if event.landing_row == 0:
                counts["kept_row_first"] += 1
            if event.landing_row == height - 1:
                counts["kept_row_last"] += 1
            if event.landing_column == 0:
                counts["kept_column_first"] += 1
            if event.landing_column == width - 1:
                counts["kept_column_last"] += 1
            if event.landing_row == run_row:
                run_length += 1
            else:
                run_row = event.landing_row
                run_length = 1
            counts["landings_longest_bank_run"] = max(counts["landings_longest_bank_run"],
                                                      run_length)

            word = (event.landing_row, event.landing_column)
            gap = index - last_landing[word] if word in last_landing else None
            last_landing[word] = index
            if event.outcome == "fill":
                continue
            bucket = str(gap) if gap <= 3 else "over_3"
            counts[f"collision_{event.outcome}"] += 1
            counts[f"collision_gap_{bucket}_{event.outcome}"] += 1
            if event.record.confidence == event.resident.confidence:
                flips = event.record.flips - event.resident.flips
                relation = "fewer" if flips < 0 else ("same" if flips == 0 else "more")
                counts[f"tie_gap_{bucket}_{relation}_flips"] += 1
            if word not in first_collision_seen:
                first_collision_seen.add(word)
                if event.outcome in ("lower", "equal") and gap <= 3:
                    counts["first_collision_resident_kept_within_3"] += 1
                reused = stripe > 0 or event.landing_row >= 18
                if event.outcome == "lower" and reused:
                    counts["first_collision_resident_higher_reused_bank"] += 1
        counts["landing_rows_used"] += len(rows_used)

        # Stale words in reused banks
        for row in range(height):
            bank = row % 18
            for column in range(width):
                valid = result.track_write[row * width + column] >> 63
                if not valid and bank_words.get((bank, column)):
                    counts["stale_empty_drained"] += 1
                if valid:
                    bank_words[(bank, column)] = True
                elif (bank, column) not in bank_words:
                    bank_words[(bank, column)] = False
    counts.update(case.figures)
    return counts


REPORT_ORDER = [
    ("blocks", "blocks"),
    ("track_read_valid", "valid landed tracks"),
    ("track_resets", "track resets"),
    ("branch_new", "updates from an empty track"),
    ("branch_agree", "agree"),
    ("branch_hold", "disagree, hold"),
    ("branch_switch", "disagree, switch"),
    ("branch_freeze", "freeze"),
    ("frozen", "frozen vectors"),
    ("drops", "dropped landings"),
    ("landing_fill", "landings into an empty position"),
    ("collision_higher", "collisions, landing higher (replaces)"),
    ("collision_equal", "collisions, equal (resident stays)"),
    ("collision_equal_flip", "collisions, equal, fewer flips (replaces in B0)"),
    ("collision_lower", "collisions, landing lower (resident stays)"),
    ("landings_longest_bank_run", "longest run of landings into one bank"),
    ("first_collision_resident_kept_within_3",
     "first collisions of a word within 3 blocks, resident kept"),
    ("first_collision_resident_higher_reused_bank",
     "first collisions in a reused bank, higher resident kept"),
    ("stale_empty_drained", "empty positions drained from a reused bank word"),
]


def report(case, tracker, counts, seconds):
    print(f"case {case.name}")
    for line in case.summary:
        print(f"  {line}")
    sizes = ", ".join(f"{stripe[0]} x {stripe[1]}" for stripe in case.stripes)
    print(f"  stripes: {sizes}")
    for key, label in REPORT_ORDER:
        print(f"  {label:<58} {counts[key]}")
    gaps = []
    for gap in ("1", "2", "3", "over_3"):
        kinds = "/".join(str(counts[f"collision_gap_{gap}_{kind}"])
                         for kind in ("higher", "equal", "lower"))
        gaps.append(f"{gap.replace('_', ' ')}: {kinds}")
    print(f"  {'collisions by block gap (higher/equal/lower)':<58} {', '.join(gaps)}")
    ties = []
    for gap in ("1", "2", "3", "over_3"):
        kinds = "/".join(str(counts[f"tie_gap_{gap}_{relation}_flips"])
                         for relation in ("fewer", "same", "more"))
        ties.append(f"{gap.replace('_', ' ')}: {kinds}")
    print(f"  {'equal confidences by gap (fewer/same/more flips)':<58} {', '.join(ties)}")
    reasons = ", ".join(f"{reason} {counts['drop_' + reason]}"
                        for reason in ("above", "below", "left", "right", "far"))
    print(f"  {'drop reasons (a landing can have several)':<58} {reasons}, "
          f"far only {counts['drop_far_only']}")
    edges = " / ".join(str(counts[key]) for key in ("kept_row_first", "kept_row_last",
                                                      "kept_column_first", "kept_column_last"))
    print(f"  {'landings kept on row 0 / row H-1 / column 0 / W-1':<58} {edges}")
    winners = " ".join(str(counts[f"winner_index_{index}"]) for index in range(8))
    print(f"  {'winning candidate index 0 to 7':<58} {winners}")
    if case.kinds:
        print("  update branch taken by each scenario")
        for kind in dict.fromkeys(case.kinds.values()):
            branches = ", ".join(f"{branch} {counts[f'kind {kind}: {branch}']}"
                                 for branch in ("new", "agree", "hold", "switch", "freeze")
                                 if counts[f"kind {kind}: {branch}"])
            print(f"    {kind:<56} {branches}")
    for key, value in sorted(case.figures.items()):
        print(f"  {key.replace('_', ' '):<58} {value}")
    print(f"  expected DROP_COUNT {tracker.drop_count}, STATUS {tracker.status}, "
          f"BLOCK_COUNT {tracker.block_count}")
    print(f"  model run time {seconds:.2f} s")


def check_goals(case, counts):
    misses = []
    for key, minimum in case.goals.items():
        if counts[key] < minimum:
            misses.append(f"{case.name}: {key} is {counts[key]}, the case needs {minimum}")
    return misses


def generate(names, output, stepping):
    misses = []
    for name in names:
        case = CASE_BUILDERS[name](stepping)
        start = time.perf_counter()
        tracker, results = model.run_stripes(case.stripes, stepping)
        seconds = time.perf_counter() - start
        counts = case_statistics(case, tracker, results)
        print(f"stepping {stepping}")
        report(case, tracker, counts, seconds)
        for reader, writer in case.links:
            linked = case.stripes[reader][3] == results[writer].track_write
            print(f"  stripe {reader} reads the drain of stripe {writer}: "
                  f"{'yes' if linked else 'NO'}")
            if not linked:
                misses.append(f"{name}: stripe {reader} does not read stripe {writer}'s drain")
        misses += check_goals(case, counts)
        model.write_case(output / name, case.stripes, tracker, results)
        print(f"  wrote {output / name}")
    return misses


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the tracker's test cases.")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default")
    parser.add_argument("--stepping", choices=sorted(STEPPING_DIRECTORIES), default="A0")
    parser.add_argument("--output", type=Path,
                        help="case folder, tests/cases for A0 and tests/cases/b0 for B0")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with the files")
    arguments = parser.parse_args(argv)
    names = arguments.cases or list(CASE_BUILDERS)
    output = arguments.output or STEPPING_DIRECTORIES[arguments.stepping]
    unknown = [name for name in names if name not in CASE_BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; cases are {', '.join(CASE_BUILDERS)}")

    if not arguments.check:
        misses = generate(names, output, arguments.stepping)
        for miss in misses:
            print(f"MISS {miss}")
        return 1 if misses else 0

    with tempfile.TemporaryDirectory() as scratch:
        misses = generate(names, Path(scratch), arguments.stepping)
        for name in names:
            for file_name in CASE_FILES:
                fresh = Path(scratch) / name / file_name
                kept = output / name / file_name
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
