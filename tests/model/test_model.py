# Reference model self-checks

import contextlib
import io
import shutil
import sys
import tempfile
import unittest
from pathlib import Path

# Keep compiled modules out of the source tree
sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import vct_model as model  # noqa: E402
from vct_model import EMPTY, Block, Candidate, Record  # noqa: E402

CASES = ROOT / "tests" / "cases"


def track(x, y, confidence, valid=1):
    return Record(valid, x, y, 0, 0, confidence, 0, 0)


def own_track(x, y, confidence, hysteresis=0, flips=0):
    return Record(1, x, y, -3, 4, confidence, hysteresis, flips)


def block_word(vector, row, column, period=(0, 0)):
    candidates = tuple(Candidate(vector[0], vector[1], cost) for cost in range(8))
    return model.pack_candidate_word(
        Block(candidates, period[0], period[1], int(row == 0 and column == 0),
              int(column == 0), 0))


class Formats(unittest.TestCase):
    def test_record_round_trip(self):
        record = Record(1, -2048, 1023, 2047, -1024, 1023, 7, 15)
        word = model.pack_record(record)
        self.assertEqual(word, 0xBFF800800FFFFFFF)
        self.assertEqual(model.unpack_record(word), record)

    def test_vector_fields(self):
        record = Record(1, -1, -1, 0, 0, 1023, 0, 0)
        self.assertEqual(model.pack_vector(record, 1), 0xFFFFFFFF)
        record = Record(1, 5, -2, 0, 0, 0x1F3, 0, 0)
        self.assertEqual(model.pack_vector(record, 0), (0x1F3 >> 2) << 24 | 0x7FE << 12 | 5)

    def test_empty_drains_as_zero(self):
        stale = Record(0, 100, 100, 1, 1, 900, 3, 2)
        self.assertEqual(model.drained_word(stale), 0)


class Scoring(unittest.TestCase):
    def test_alias_rules(self):
        self.assertTrue(model.is_alias(20, -3, 20, -3))
        self.assertTrue(model.is_alias(-20, 3, 20, -3))
        self.assertTrue(model.is_alias(21, -2, 20, -3))
        self.assertFalse(model.is_alias(22, -2, 20, -3))
        self.assertFalse(model.is_alias(2, 0, 1, 0))
        self.assertTrue(model.is_alias(3, 0, 1, 0))
        self.assertFalse(model.is_alias(3, 0, 0, 0))
        self.assertFalse(model.is_alias(40, 0, 0, 0))

    def test_hand_worked_total(self):
        # 8 * 3, then distance 2 at weight 2, an alias at weight 11 and a clamp at weight 16
        tracks = [EMPTY] * 9
        tracks[4] = track(8, 5, 100)
        tracks[0] = track(30, 2, 640)
        tracks[8] = track(500, 300, 1023)
        tracks[2] = track(10, 5, 1023, valid=0)
        candidate = Candidate(10, 5, 3)
        self.assertEqual(model.candidate_total(candidate, tracks, 20, -3),
                         24 + 2 * 2 + 255 * 11 + 255 * 16)
        self.assertEqual(model.candidate_total(candidate, tracks, 0, 0),
                         24 + 2 * 2 + 23 * 11 + 255 * 16)

    def test_tie_goes_to_lower_index(self):
        candidates = tuple(Candidate(0, 0, 5) for _ in range(8))
        block = Block(candidates, 0, 0, 1, 1, 0)
        winner, totals = model.select_winner(block, [EMPTY] * 9)
        self.assertEqual(winner, 0)
        self.assertEqual(totals, [40] * 8)

    def test_out_of_stripe_neighbours_are_empty(self):
        records = [track(column, row, 500) for row in range(3) for column in range(4)]
        tracks = model.neighbour_tracks(records, 4, 3, 0, 3, 0)
        valid = [index for index, record in enumerate(tracks) if record.valid]
        self.assertEqual(valid, [3, 4, 6, 7])
        self.assertEqual(tracks[3], records[2])
        reset = model.neighbour_tracks(records, 4, 3, 1, 1, 1)
        self.assertTrue(all(not record.valid for record in reset))


class TrackUpdate(unittest.TestCase):
    def update(self, winner, own, period=(0, 0)):
        return model.update_track(Candidate(winner[0], winner[1], 0), own, *period)

    def test_empty_track(self):
        record, frozen, branch = self.update((5, -7), EMPTY)
        self.assertEqual((record, frozen, branch), (Record(1, 5, -7, 5, -7, 64, 0, 0), 0, "new"))

    def test_freeze_saturates_flips(self):
        record, frozen, branch = self.update((10, 1), own_track(0, 0, 500, 3, 15), (10, 0))
        self.assertEqual((record, frozen, branch), (Record(1, 0, 0, 0, 0, 500, 3, 15), 1, "freeze"))

    def test_agree_saturates_confidence(self):
        record, frozen, branch = self.update((102, 48), own_track(100, 50, 1000, 5, 7))
        self.assertEqual((record, frozen, branch),
                         (Record(1, 102, 48, 100, 50, 1023, 0, 7), 0, "agree"))

    def test_hold_and_switch_boundary(self):
        record, _, branch = self.update((20, 0), own_track(0, 0, 170, 0, 2))
        self.assertEqual((record, branch), (Record(1, 0, 0, 0, 0, 128, 1, 2), "hold"))
        record, _, branch = self.update((20, 0), own_track(0, 0, 169, 0, 2))
        self.assertEqual((record, branch), (Record(1, 20, 0, 0, 0, 64, 0, 3), "switch"))
        record, _, branch = self.update((20, 0), own_track(0, 0, 800, 1, 15))
        self.assertEqual((record, branch), (Record(1, 20, 0, 0, 0, 64, 0, 15), "switch"))

    def test_alias_before_agree(self):
        _, frozen, branch = self.update((3, 0), own_track(0, 0, 500), (3, 0))
        self.assertEqual((frozen, branch), (1, "freeze"))
        _, frozen, branch = self.update((2, 0), own_track(0, 0, 500), (2, 0))
        self.assertEqual((frozen, branch), (0, "agree"))
        _, frozen, branch = self.update((5, 0), own_track(0, 0, 500))
        self.assertEqual((frozen, branch), (0, "hold"))


class Projection(unittest.TestCase):
    def test_rounding(self):
        self.assertEqual(model.landing_position(5, 10, track(7, -9, 0)), (4, 10))
        self.assertEqual(model.landing_position(5, 10, track(8, -8, 0)), (5, 11))
        self.assertEqual(model.landing_position(0, 0, track(-2048, -1024, 0)), (-64, -128))

    def test_drop_reasons(self):
        self.assertEqual(model.drop_reasons(0, -1, 3, 16, 10), ("above",))
        self.assertEqual(model.drop_reasons(9, 10, 3, 16, 10), ("below",))
        self.assertEqual(model.drop_reasons(0, 9, 3, 16, 10), ("far",))
        self.assertEqual(model.drop_reasons(0, 8, 15, 16, 10), ())
        self.assertEqual(model.drop_reasons(2, 2, 16, 16, 10), ("right",))
        self.assertEqual(model.drop_reasons(2, 2, -1, 16, 10), ("left",))


class WriteBand(unittest.TestCase):
    def three_on_one_word(self, confidences, flips=(0, 0, 0), stepping="A0"):
        # Blocks 0, 1 and 2 of a 3 x 1 stripe all land on column 2.
        vectors = [(32, 0), (16, 1), (0, 2)]
        candidates = [block_word(vector, 0, column) for column, vector in enumerate(vectors)]
        records = [model.pack_record(own_track(x, y, confidence - 48, 4, flip))
                   for (x, y), confidence, flip in zip(vectors, confidences, flips)]
        tracker = model.Tracker(stepping)
        result = tracker.run_stripe(3, 1, candidates, records)
        return result, [event.outcome for event in result.events]

    def test_higher_replaces_lower_stays(self):
        result, outcomes = self.three_on_one_word((500, 900, 700))
        self.assertEqual(outcomes, ["fill", "higher", "lower"])
        self.assertEqual(result.track_write[:2], [0, 0])
        self.assertEqual(model.unpack_record(result.track_write[2]).y, 1)

    def test_equal_keeps_resident(self):
        result, outcomes = self.three_on_one_word((700, 700, 700))
        self.assertEqual(outcomes, ["fill", "equal", "equal"])
        self.assertEqual(model.unpack_record(result.track_write[2]).y, 0)

    def test_b0_keeps_lower_flip_count(self):
        result, outcomes = self.three_on_one_word((700, 700, 700), (5, 3, 4), "B0")
        self.assertEqual(outcomes, ["fill", "equal_flip", "equal"])
        self.assertEqual(model.unpack_record(result.track_write[2]).y, 1)
        result, outcomes = self.three_on_one_word((700, 700, 700), (3, 3, 2), "B0")
        self.assertEqual(outcomes, ["fill", "equal", "equal_flip"])
        self.assertEqual(model.unpack_record(result.track_write[2]).y, 2)


class Counters(unittest.TestCase):
    def test_drop_count_saturates(self):
        tracker = model.Tracker()
        tracker.drop_count = model.DROP_COUNT_MAX
        tracker.run_stripe(1, 1, [block_word((16, 0), 0, 0)], [0])
        self.assertEqual(tracker.drop_count, model.DROP_COUNT_MAX)
        self.assertEqual(tracker.status, 2)

    def sync_error(self, flags):
        words = []
        for index, (frame_start, row_start) in enumerate(flags):
            word = block_word((0, 0), index // 2, index % 2)
            word &= ~(3 << 287)
            words.append(word | frame_start << 287 | row_start << 288)
        tracker = model.Tracker()
        tracker.run_stripe(2, 2, words, [0] * 4)
        self.assertEqual(tracker.block_count, 4)
        return tracker.status & 1

    def test_sync_error_on_each_wrong_flag(self):
        right = [(1, 1), (0, 0), (0, 1), (0, 0)]
        self.assertEqual(self.sync_error(right), 0)
        for index in range(4):
            for flag in range(2):
                wrong = list(right)
                bits = list(wrong[index])
                bits[flag] ^= 1
                wrong[index] = tuple(bits)
                with self.subTest(block=index, flag=("frame start", "row start")[flag]):
                    self.assertEqual(self.sync_error(wrong), 1)


class SteppingB0(unittest.TestCase):
    def frozen_stripe(self, stepping):
        # Block (0, 0) has one candidate at the plus alias of its own track, period (20, 0)
        own = model.pack_record(own_track(0, 0, 500))
        candidates = tuple(Candidate(20, 0, 0) for _ in range(8))
        word = model.pack_candidate_word(Block(candidates, 20, 0, 1, 1, 0))
        tracker = model.Tracker(stepping)
        result = tracker.run_stripe(1, 1, [word], [own])
        self.assertEqual(result.events[0].branch, "freeze")
        return tracker

    def test_a0_is_the_default(self):
        self.assertEqual(model.Tracker().stepping, "A0")
        tracker, _ = model.run_stripes([])
        self.assertEqual(tracker.stepping, "A0")
        with self.assertRaises(ValueError):
            model.Tracker("C0")

    def test_frozen_status_only_in_b0(self):
        self.assertEqual(self.frozen_stripe("A0").status, 0)
        tracker = self.frozen_stripe("B0")
        self.assertEqual(tracker.status, 4)
        self.assertEqual(model.case_meta(tracker, [])[-2], 4)

    def test_tie_break_by_flip_count(self):
        resident = own_track(0, 0, 700, flips=5)
        table = [
            (EMPTY, own_track(0, 0, 0, flips=15), (True, "fill"), (True, "fill")),
            (resident, own_track(0, 0, 701, flips=9), (True, "higher"), (True, "higher")),
            (resident, own_track(0, 0, 699, flips=0), (False, "lower"), (False, "lower")),
            (resident, own_track(0, 0, 700, flips=4), (False, "equal"), (True, "equal_flip")),
            (resident, own_track(0, 0, 700, flips=5), (False, "equal"), (False, "equal")),
            (resident, own_track(0, 0, 700, flips=6), (False, "equal"), (False, "equal")),
        ]
        for resident_record, landing, a0, b0 in table:
            with self.subTest(landing=landing):
                self.assertEqual(model.resolve_landing(resident_record, landing, "A0"), a0)
                self.assertEqual(model.resolve_landing(resident_record, landing, "B0"), b0)

    def test_b0_cases_agree_with_model(self):
        directories = sorted(path.parent for path in (CASES / "b0").glob("*/meta.hex"))
        self.assertEqual(len(directories), 7, "B0 case files are missing")
        for directory in directories:
            with self.subTest(case=directory.name):
                print(f"checking b0/{directory.name}", file=sys.stderr)
                problems, _, _ = model.check_case(directory, "B0")
                self.assertEqual(problems, [])
                problems, _, _ = model.check_case(directory, "A0")
                self.assertNotEqual(problems, [], "the case does not tell the steppings apart")

    def test_generator_reproduces_b0_cases(self):
        import generate
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = generate.main(["--stepping", "B0", "--check"])
        self.assertEqual(status, 0, output.getvalue()[-2000:])


class CaseFiles(unittest.TestCase):
    def case_directories(self):
        directories = sorted(path.parent for path in CASES.glob("*/meta.hex"))
        self.assertGreaterEqual(len(directories), 7, "case files are missing")
        return directories

    def test_cases_agree_with_model(self):
        for directory in self.case_directories():
            with self.subTest(case=directory.name):
                print(f"checking {directory.name}", file=sys.stderr)
                problems, _, _ = model.check_case(directory)
                self.assertEqual(problems, [])

    def test_check_fails_on_bad_input(self):
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / "resets"
            shutil.copytree(CASES / "resets", copy)
            problems, _, _ = model.check_case(copy)
            self.assertEqual(problems, [])

            # Flip one bit of one expected vector
            path = copy / "vectors.hex"
            lines = path.read_text().splitlines()
            lines[5] = format(int(lines[5], 16) ^ 0x00800000, "08x")
            path.write_text("\n".join(lines) + "\n")
            problems, _, _ = model.check_case(copy)
            self.assertEqual(len(problems), 1)
            self.assertIn("vector 4 (stripe 0 row 0 column 4)", problems[0])

            # Mark a drained record empty and change the expected drop count
            shutil.copy(CASES / "resets" / "vectors.hex", path)
            path = copy / "track_write.hex"
            lines = path.read_text().splitlines()
            index = next(number for number, line in enumerate(lines[1:], 1) if int(line, 16))
            lines[index] = "0" * 16
            path.write_text("\n".join(lines) + "\n")
            path = copy / "meta.hex"
            lines = path.read_text().splitlines()
            lines[-3] = format(int(lines[-3], 16) + 1, "08x")
            path.write_text("\n".join(lines) + "\n")
            problems, _, _ = model.check_case(copy)
            self.assertEqual(len(problems), 2)
            self.assertTrue(problems[0].startswith("record"))
            self.assertTrue(problems[1].startswith("drop_count"))

            # Cut a file short
            path = copy / "candidates.hex"
            lines = path.read_text().splitlines()
            path.write_text("\n".join(lines[:-1]) + "\n")
            with self.assertRaises(ValueError):
                model.check_case(copy)

    def test_generator_reproduces_cases(self):
        import generate
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = generate.main(["--check"])
        self.assertEqual(status, 0, output.getvalue()[-2000:])


if __name__ == "__main__":
    unittest.main()
