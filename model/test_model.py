"""Checks of the reference model against small computations done another way."""

import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction
from math import floor
from pathlib import Path

from bobbinet_model import Configuration, DataPath, HandOver, round_shift, sat16, schedule, signed16, start_margin
import make_vectors

ROOT = Path(__file__).resolve().parent.parent


class Arithmetic(unittest.TestCase):
    def test_round_shift_is_round_half_up(self):
        for value in (-(1 << 39), -70001, -3, -2, -1, 0, 1, 2, 3, 70001, (1 << 39) - 1):
            for shift in range(32):
                expected = value if shift == 0 else floor(Fraction(value, 1 << shift) + Fraction(1, 2))
                self.assertEqual(round_shift(value, shift), expected)

    def test_saturation(self):
        self.assertEqual(sat16(40000), 32767)
        self.assertEqual(sat16(-40000), -32768)
        self.assertEqual(sat16(-32768), -32768)
        self.assertEqual(signed16(0x8000), -32768)


class Frame(unittest.TestCase):
    def test_product_through_bank_words(self):
        # Rebuild each row result from 64-bit bank words read in sweep order, lane by lane.
        generator = make_vectors.random.Random(7)
        c = make_vectors.random_configuration(generator)
        commands = [generator.randint(-32768, 32767) for _ in range(128)]
        expected = DataPath(c).row_results(commands)
        for lanes in (4, 8):
            banks = {}
            for row in range(128):
                lane, passes = row % lanes, row // lanes
                for column in range(128):
                    bank = lane + 4 * (passes // 16) if lanes == 4 else lane
                    address = (passes % 16) * 32 + column // 4
                    word = banks.setdefault((bank, address), 0)
                    banks[(bank, address)] = word | ((c.coefficients[row][column] & 0xFFFF) << (16 * (column % 4)))
            results = {}
            for step in range(16384 // lanes):
                passes, column = divmod(step, 128)
                for lane in range(lanes):
                    bank = lane + 4 * (passes // 16) if lanes == 4 else lane
                    word = banks[(bank, (passes % 16) * 32 + column // 4)]
                    coefficient = signed16(word >> (16 * (column % 4)))
                    row = lane + lanes * passes
                    results[row] = (0 if column == 0 else results[row]) + coefficient * commands[column]
            scaled = [sat16(round_shift(results[row], c.row_shift)) for row in range(128)]
            self.assertEqual(scaled, expected)

    def test_play_operators_by_hand(self):
        c = Configuration()
        c.thresholds[1] = 10
        c.weights[0][0] = 2
        c.weights[0][1] = 3
        path = DataPath(c)
        outputs = [path.hysteresis(0, x) for x in (20, 5, -30, -25)]
        # Operator 1 rises to 10, holds through 5, falls to -20, then holds at -20
        self.assertEqual(outputs, [70, 40, -120, -110])

    def test_creep_by_hand(self):
        c = Configuration()
        c.alpha[3] = [32768, 0]
        c.beta[3] = [16384, 0]
        path = DataPath(c)
        self.assertEqual(path.creep_step(3, 100), 150)
        self.assertEqual(path.creep[3], [50, 0])
        self.assertEqual(path.creep_step(3, 100), 125)
        self.assertEqual(path.creep[3], [75, 0])

    def test_worked_example(self):
        # Actuator 5 over two frames, as worked by hand in the interface specification
        c = Configuration()
        c.row_shift = c.hyst_shift = 14
        c.thresholds[1] = 4000
        c.weights[5][0], c.weights[5][1] = 16384, -4096
        c.alpha[5], c.beta[5] = [6554, 655], [1638, 3277]
        c.out_offset, c.clamp_low, c.clamp_high = 16384, 0x0400, 0xF000
        c.coefficients[5][0], c.coefficients[5][1] = 20000, 7000
        path = DataPath(c)
        first = path.frame([12000, -3000] + [0] * 126)
        self.assertEqual(first[5], 0x7187)
        self.assertEqual(path.play[5][:2], [13367, 9367])
        second = path.frame([10000, -3000] + [0] * 126)
        self.assertEqual(second[5], 0x664C)
        self.assertEqual(path.creep[5], [1851, 195])

    def test_start_margin(self):
        self.assertEqual(start_margin(8), 171)
        self.assertEqual(start_margin(4), 187)

    def test_output_clamp(self):
        c = Configuration()
        c.out_offset = 0x7FFF
        path = DataPath(c)
        self.assertEqual(path.drive_code(-32768), 0)
        self.assertEqual(path.drive_code(32767), 0xFFFE)
        c.clamp_low, c.clamp_high = 0x9000, 0x1000
        self.assertEqual(path.drive_code(0), 0x1000)

    def test_committed_vectors_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, str(ROOT / "model/make_vectors.py"), "--out", folder],
                           check=True, cwd=ROOT, capture_output=True)
            for path in sorted(Path(folder).iterdir()):
                self.assertEqual(path.read_text(), (ROOT / "tests/cases" / path.name).read_text(), path.name)


class HandOverRule(unittest.TestCase):
    def test_maximum_rate_delivers_every_frame(self):
        outcomes = HandOver().run(schedule(10, 1024, False))
        self.assertTrue(all(kind == "delivered" for kind, _ in outcomes))
        starts = [start for _, start in outcomes]
        self.assertEqual({b - a for a, b in zip(starts, starts[1:])}, {2048})

    def test_fast_host_waits_then_drops_one(self):
        # 20 cycles more wait each frame: nine frames wait 0 to 160 cycles, the tenth is lost
        outcomes = HandOver(lanes=8).run(schedule(13, 1014, False))
        self.assertEqual([kind for kind, _ in outcomes], ["delivered"] * 9 + ["late"] + ["delivered"] * 3)

    def test_back_to_back_frames_find_no_half(self):
        kinds = [kind for kind, _ in HandOver().run(schedule(3, 128, False))]
        self.assertEqual(kinds, ["delivered", "late", "full"])

    def test_minimum_gap_needs_the_early_release(self):
        times = schedule(6, 1024, True)
        self.assertTrue(all(kind == "delivered" for kind, _ in HandOver().run(times)))
        late_release = HandOver()
        late_release.release_step = late_release.sweep_cycles
        kinds = [kind for kind, _ in late_release.run(times)]
        self.assertIn("full", kinds)


if __name__ == "__main__":
    unittest.main()
