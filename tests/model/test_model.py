import filecmp
import os
import subprocess
import sys
import tempfile
import unittest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import bbf_model as bbf
import check_double
import gen_cases


class ReciprocalTest(unittest.TestCase):
    # seeds, products and results worked by hand from the table formula and the Newton step

    def test_power_of_two(self):
        detail = bbf.reciprocal_detail(65536)
        self.assertEqual(detail["n"], 0)
        self.assertEqual(detail["u"], 65536)
        self.assertEqual(detail["index"], 0)
        self.assertEqual(detail["seed"], 130562)
        self.assertEqual(detail["t"], 8556511232)
        self.assertEqual(detail["e"], 131582)
        self.assertEqual(detail["y"], 17179609084)
        self.assertEqual(detail["m"], 131070)

    def test_smallest_normalized(self):
        self.assertEqual(bbf.reciprocal(2), (131070, 15, False))

    def test_three(self):
        detail = bbf.reciprocal_detail(3)
        self.assertEqual((detail["n"], detail["u"], detail["index"]), (15, 98304, 64))
        self.assertEqual(detail["seed"], 87154)
        self.assertEqual(detail["t"], 8567586816)
        self.assertEqual(detail["e"], 131413)
        self.assertEqual(detail["y"], 11453168602)
        self.assertEqual(detail["m"], 87381)

    def test_largest(self):
        detail = bbf.reciprocal_detail(131071)
        self.assertEqual((detail["n"], detail["index"], detail["seed"]), (0, 127, 65664))
        self.assertEqual(detail["t"], 8606646144)
        self.assertEqual(detail["e"], 130817)
        self.assertEqual(detail["y"], 8589967488)
        self.assertEqual(detail["m"], 65536)

    def test_bad_variance(self):
        for variance in (1, 0, -1, -131072):
            self.assertEqual(bbf.reciprocal(variance), (131071, 15, True))

    def test_every_input(self):
        # the widths of the Newton step hold and the error stays below 2^-15 for every input
        worst = 0.0
        for variance in range(2, 1 << 17):
            detail = bbf.reciprocal_detail(variance)
            self.assertLess(detail["t"], 1 << 34)
            self.assertTrue(0 <= detail["e"] < 1 << 18)
            self.assertLess(detail["y"], 1 << 35)
            self.assertTrue(1 << 16 <= detail["u"] < 1 << 17)
            worst = max(worst, abs(detail["m"] * 2.0 ** (detail["n"] - 33) * variance - 1.0))
        self.assertLess(worst, check_double.RECIPROCAL_ERROR)


class WindowTest(unittest.TestCase):
    def test_half_rounds_up(self):
        self.assertEqual(bbf.window(1 << 15, 16), 1)
        self.assertEqual(bbf.window(3 << 15, 16), 2)
        self.assertEqual(bbf.window(5 << 15, 16), 3)
        self.assertEqual(bbf.window(-(1 << 15), 16), 0)
        self.assertEqual(bbf.window(-(3 << 15), 16), -1)
        self.assertEqual(bbf.window(-(5 << 15), 16), -2)
        self.assertEqual(bbf.window((1 << 15) - 1, 16), 0)
        self.assertEqual(bbf.window(-(1 << 15) - 1, 16), -1)

    def test_saturation(self):
        self.assertEqual(bbf.window((131071 << 16) + (1 << 15) - 1, 16), 131071)
        self.assertEqual(bbf.window((131071 << 16) + (1 << 15), 16), 131071)
        self.assertEqual(bbf.window(1 << 40, 16), 131071)
        self.assertEqual(bbf.window(-(131072 << 16) - (1 << 15), 16), -131072)
        self.assertEqual(bbf.window(-(131072 << 16) - (1 << 15) - 1, 16), -131072)
        self.assertEqual(bbf.window(-(1 << 40), 16), -131072)

    def test_update_step(self):
        # d' = xd + k1 y with xd = 100 and k1 = 0.5 lands on .5 for odd y
        self.assertEqual(bbf.mac([(32768, 3)], 16, 100), 102)
        self.assertEqual(bbf.mac([(32768, -3)], 16, 100), 99)
        self.assertEqual(bbf.mac([(32768, -3, -1)], 16, 100), 102)

    def test_gain_window(self):
        # k1 = g1 m >> (17 - n) with g1 = 3, m = 87381, n = 15 is 65535.75
        self.assertEqual(bbf.mac([(3, 87381)], 2), 65536)


def program(model, coefficients, state=(0, 0, 0, 0, 0), cavities=range(bbf.CAVITIES)):
    for cavity in cavities:
        for name in bbf.COEFFICIENT_NAMES:
            assert model.write(model.coefficient_address(cavity, name), coefficients.get(name, 0)) == bbf.OKAY
        for name, value in zip(bbf.STATE_NAMES, state):
            assert model.write(model.state_address(cavity, 0, name), value) == bbf.OKAY


def field(field_i, field_q):
    return ((field_i & bbf.MASK18) << 18) | (field_q & bbf.MASK18)


class FrontEndTest(unittest.TestCase):
    # with F = 0, h1 = 1, p_i = 1, q11 = r = 1000 the gain is 0.5 and d' = e_i / 2

    def setUp(self):
        self.model = bbf.BbfModel()
        program(self.model, {"h1": 65536, "p_i": 65536, "q11": 1000, "r": 1000})
        self.model.write(bbf.REF_BASE, -100)
        self.model.write(bbf.REF_BASE + 8, 100)
        self.model.write(bbf.ADDR_COMMIT, 1)
        self.model.write(bbf.ADDR_ENABLE, 2)

    def test_reference_saturates_both_ways(self):
        words = [field(0, 0)] * bbf.CAVITIES
        words[0] = field(131071, 0)
        words[1] = field(-131072, 0)
        words[2] = field(7, 0)
        result = self.model.trigger(0, 0, words)
        self.assertEqual(result.details[0]["k1"], 32768)
        self.assertEqual(result.estimates[0][0], 65536)
        self.assertEqual(result.estimates[1][0], -65536)
        self.assertEqual(result.estimates[2][0], 4)


class OuterLoopTest(unittest.TestCase):
    def setUp(self):
        self.model = bbf.BbfModel()
        self.stage({"M11": 65536, "M22": 65536, "KP_AMPLITUDE": 65536, "KP_PHASE": 65536,
                    "LIMIT_AMPLITUDE": 131071, "LIMIT_PHASE": 131071, "REF_ARRIVAL": -1, "REF_COMPRESS": 1})
        self.model.write(bbf.ADDR_ENABLE, 1)

    def stage(self, values):
        for name, value in values.items():
            self.assertEqual(self.model.write(bbf.STAGED_ADDRESS[name], value), bbf.OKAY)

    def test_output_saturates_both_ways(self):
        self.model.write(bbf.ADDR_COMMIT, 1)
        result = self.model.trigger(131071, -131072, [])
        self.assertTrue(result.sp_valid)
        self.assertEqual(result.sp_amplitude, 131071)
        # the output limit is symmetric, so the negative side stops one short of the 18-bit minimum
        self.assertEqual(result.sp_phase, -131071)

    def test_integrator_clamp(self):
        self.stage({"KP_AMPLITUDE": 0, "KI_AMPLITUDE": 65536, "ILIMIT_AMPLITUDE": 1000})
        self.model.write(bbf.ADDR_COMMIT, 1)
        for expected in (700, 1000, 1000):
            result = self.model.trigger(699, 0, [])
            self.assertEqual(result.sp_amplitude, expected)
        self.assertEqual(self.model.integrator_amplitude, 1000 << 16)

    def test_integrator_keeps_fractions(self):
        # KI = 2^-8 and u = 3 add 3/256 of an LSB per bunch, visible after 43 bunches
        self.stage({"KP_AMPLITUDE": 0, "KI_AMPLITUDE": 256, "ILIMIT_AMPLITUDE": 131071})
        self.model.write(bbf.ADDR_COMMIT, 1)
        outputs = [self.model.trigger(2, 0, []).sp_amplitude for _ in range(44)]
        self.assertEqual(outputs[41], 0)
        self.assertEqual(outputs[42], 1)

    def test_disable_clears_integrators(self):
        self.stage({"KI_AMPLITUDE": 65536, "ILIMIT_AMPLITUDE": 131071})
        self.model.write(bbf.ADDR_COMMIT, 1)
        first = self.model.trigger(99, 0, [])
        self.model.write(bbf.ADDR_ENABLE, 0)
        held = self.model.trigger(5000, 0, [])
        self.assertFalse(held.sp_valid)
        self.assertEqual(held.sp_amplitude, first.sp_amplitude)
        self.assertEqual(self.model.integrator_amplitude, 0)


class RegisterTest(unittest.TestCase):
    def setUp(self):
        self.model = bbf.BbfModel()

    def test_commit_applies_at_trigger(self):
        model = self.model
        model.write(bbf.STAGED_ADDRESS["M11"], 1234)
        model.trigger(0, 0, [])
        self.assertEqual(model.active["M11"], 0)
        self.assertEqual(model.write(bbf.ADDR_COMMIT, 1), bbf.OKAY)
        self.assertEqual(model.write(bbf.STAGED_ADDRESS["M11"], 99), bbf.ERROR)
        self.assertEqual(model.write(bbf.REF_BASE, 99), bbf.ERROR)
        self.assertEqual(model.read(bbf.ADDR_COMMIT), (bbf.OKAY, 1))
        model.trigger(0, 0, [])
        self.assertEqual(model.active["M11"], 1234)
        self.assertEqual(model.read(bbf.ADDR_COMMIT), (bbf.OKAY, 0))

    def test_staged_formats(self):
        model = self.model
        model.write(bbf.STAGED_ADDRESS["M12"], 0x3FFFF)
        model.write(bbf.STAGED_ADDRESS["LIMIT_PHASE"], 0xFFFFFFFF)
        self.assertEqual(model.read(bbf.STAGED_ADDRESS["M12"]), (bbf.OKAY, 0xFFFFFFFF))
        self.assertEqual(model.read(bbf.STAGED_ADDRESS["LIMIT_PHASE"]), (bbf.OKAY, 0x1FFFF))

    def test_lane_memory_locked_while_active(self):
        model = self.model
        address = model.coefficient_address(5, "f11")
        self.assertEqual(address, 0x1000 + 0x400 * 1 + 4 * (32 + 0))
        self.assertEqual(model.write(address, 77), bbf.OKAY)
        model.write(bbf.ADDR_ENABLE, 2)
        self.assertEqual(model.write(address, 55), bbf.OKAY)
        model.trigger(0, 0, [0] * bbf.CAVITIES)
        self.assertEqual(model.write(address, 55), bbf.ERROR)
        self.assertEqual(model.read(address), (bbf.ERROR, 0))
        model.write(bbf.ADDR_ENABLE, 0)
        model.trigger(0, 0, [])
        self.assertEqual(model.read(address), (bbf.OKAY, 55))

    def test_placement_other_lane_counts(self):
        model = bbf.BbfModel(lanes=3)
        self.assertEqual(model.placement(5), (2, 32))
        self.assertEqual(model.placement(15), (0, 160))
        self.assertEqual(model.write(0x1000 + 0x400 * 3, 1), bbf.ERROR)

    def test_unmapped_and_unaligned(self):
        for address in (0x0002, 0x000C, 0x0118, 0x0238, 0x0380, 0x2000, 0x4800):
            self.assertEqual(self.model.write(address, 1), bbf.ERROR)
        self.assertEqual(self.model.read(bbf.ADDR_ID), (bbf.OKAY, 0x42424601))
        self.assertEqual(self.model.read(bbf.ADDR_STATUS), (bbf.OKAY, 1))


class PassTest(unittest.TestCase):
    def setUp(self):
        self.model = bbf.BbfModel()
        program(self.model, {"f11": 65536, "f22": 65536, "h1": 65536, "p_i": 65536,
                             "q11": 500, "q22": 50, "r": 300}, state=(10, 20, 2000, 0, 1000))
        self.model.write(bbf.ADDR_ENABLE, 2)

    def words(self, count=bbf.CAVITIES):
        return [field(200 + cavity, -cavity) for cavity in range(count)]

    def test_bank_and_history(self):
        model = self.model
        for bunch in range(20):
            result = model.trigger(0, 0, self.words())
            self.assertEqual(result.bunch_number, bunch)
        self.assertEqual(model.bank, 0)
        self.assertEqual(model.read(bbf.ADDR_BUNCH), (bbf.OKAY, 20))
        self.assertEqual(model.read(bbf.ADDR_HISTORY)[1], (1 << 15) | (19 << 16))
        word = model.read(bbf.HISTORY_DETUNING_BASE + 4 * (16 * 3 + 7))[1]
        self.assertEqual(word >> 18, 19)
        self.assertEqual(bbf.signed(word, 18), result.estimates[7][0])

    def test_freeze_stops_history(self):
        model = self.model
        model.trigger(0, 0, self.words())
        model.write(bbf.ADDR_HISTORY, 1)
        model.trigger(0, 0, self.words())
        self.assertEqual(model.read(bbf.ADDR_HISTORY)[1], 0b11 | (1 << 15))
        self.assertEqual(model.read(bbf.HISTORY_DETUNING_BASE + 4 * 16)[1], 0)

    def test_abandoned_pass(self):
        model = self.model
        model.trigger(0, 0, self.words())
        before = [model.state(cavity) for cavity in range(bbf.CAVITIES)]
        result = model.trigger(0, 0, self.words(9))
        self.assertTrue(result.abandoned)
        self.assertIsNone(result.estimates[9])
        self.assertEqual(model.read(bbf.ADDR_STATUS)[1] & 0b1110, bbf.STATUS_BUSY | bbf.STATUS_BANK)
        model.write(bbf.ADDR_ENABLE, 0)
        model.trigger(0, 0, [])
        self.assertEqual(model.read(bbf.ADDR_STATUS)[1] & 0b1110, bbf.STATUS_OVERRUN | bbf.STATUS_BANK)
        self.assertEqual([model.state(cavity) for cavity in range(bbf.CAVITIES)], before)
        # slot 0 was written for certain, slot 1 may or may not have been
        self.assertIsNotNone(model.state(0, bank=0)[0])
        self.assertIsNone(model.state(4, bank=0)[0])
        self.assertIsNone(model.read(bbf.HISTORY_DETUNING_BASE + 4 * (16 + 4))[1])

    def test_bad_variance_counter(self):
        model = bbf.BbfModel()
        program(model, {"r": 1})
        model.write(bbf.ADDR_ENABLE, 2)
        model.trigger(0, 0, [0] * bbf.CAVITIES)
        self.assertEqual(model.read(bbf.ADDR_RECIP_COUNT), (bbf.OKAY, 16))
        model.trigger(0, 0, [0] * 5)
        self.assertEqual(model.read(bbf.ADDR_RECIP_COUNT), (bbf.OKAY, 20))


class DoublePrecisionTest(unittest.TestCase):
    # every gain within the bound that its formats give, against a double-precision filter

    def test_variance(self):
        self.check("variance")

    def test_workload(self):
        self.check("workload")

    def check(self, name):
        summary = check_double.summarize(gen_cases.CASES[name]())
        compared = [entry for entry in summary if "sv" in entry]
        self.assertGreater(len(compared), 8)
        for entry in compared:
            self.assertEqual(entry["violations_local"], 0, "cavity %d" % entry["cavity"])
            self.assertEqual(entry["violations_full"], 0, "cavity %d" % entry["cavity"])


class CaseFilesTest(unittest.TestCase):
    def test_committed_cases_are_current(self):
        committed = os.path.join(REPOSITORY, "tests", "cases")
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "gen_cases.py"), "--output", folder],
                           check=True, stdout=subprocess.DEVNULL)
            for name in gen_cases.CASES:
                fresh = os.path.join(folder, name)
                files = sorted(os.listdir(fresh))
                self.assertEqual(files, sorted(os.listdir(os.path.join(committed, name))), name)
                match, mismatch, errors = filecmp.cmpfiles(fresh, os.path.join(committed, name), files, shallow=False)
                self.assertEqual(mismatch + errors, [], name)


if __name__ == "__main__":
    unittest.main()
