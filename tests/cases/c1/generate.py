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
        stripe = with_bit(builder.stripe(), freeze_off)
        stripes.append(stripe)
        _, results = model.run_stripes([stripe], "C1")
        records = [model.unpack_record(word) for word in results[0].track_write]
    return stripes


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
    return list(cases), misses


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
