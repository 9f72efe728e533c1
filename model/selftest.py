# Reference model self-test

import argparse
import sys

import numpy as np

from model import lmm_model as lmm

failures = []


def check(name, actual, expected):
    status = "ok" if actual == expected else "FAIL"
    print(f"selftest: {name}: got {actual!r}, expected {expected!r}: {status}")
    if actual != expected:
        failures.append(name)


def census_by_hand(wrong):
    window = np.array([
        [90, 110, 100, 50, 200],
        [100, 101, 99, 100, 100],
        [10, 20, 100, 30, 250],
        [100, 100, 100, 100, 100],
        [255, 0, 99, 101, 100],
    ])
    # Bits 23, 20, 16, 13, 12, 11, 3 and 2 are the darker neighbors
    expected = 0x91380D if wrong else 0x91380C
    check("census of a hand-worked window", int(lmm.census(window)[0, 0]), expected)

    flat = np.full((5, 5), 77)
    check("census of a flat window", int(lmm.census(flat)[0, 0]), 0)

    corner = np.full((5, 5), 200)
    corner[0, 0] = 199
    corner[4, 4] = 10
    check("census of the corner neighbors", int(lmm.census(corner)[0, 0]), 0x800001)


def fit_by_hand():
    check("fit toward plus", lmm.subpixel(100, 40, 70), 10)
    check("fit truncated toward zero", lmm.subpixel(70, 40, 100), -10)
    check("fit of a symmetric minimum", lmm.subpixel(60, 40, 60), 0)
    check("fit near the limit", lmm.subpixel(1000, 0, 1), 31)

    edge = np.array([5, 9, 12])
    check("edge at index 0", lmm.fit_axis(edge, 0, 2), (0, True, False))
    plateau = np.array([9, 5, 5, 7])
    check("plateau to the right", lmm.fit_axis(plateau, 1, 3), (0, False, True))


def tie_by_hand():
    costs = np.full((lmm.SEARCH_ROWS, 32), 500)
    costs[2, 0] = 100
    costs[1, 30] = 100
    costs[5, 3] = 100
    check("tie across rows", lmm.find_minimum(costs), (30, 1))
    costs[1, 30] = 101
    check("tie broken by one", lmm.find_minimum(costs), (0, 2))
    costs = np.full((lmm.SEARCH_ROWS, 32), 500)
    costs[7, 9] = 3
    costs[7, 4] = 3
    check("tie within a row", lmm.find_minimum(costs), (4, 7))


def word_by_hand():
    fields = {"dx": 5, "dy": 7, "cost": 1234, "sub_x": -10, "sub_y": 10,
              "edge_x": False, "edge_y": False, "plateau_x": False, "plateau_y": False}
    check("result word", hex(lmm.result_word(0xA5, fields)), hex(0xA514E4D2F60A0000))
    check("origin error word", hex(lmm.result_word(0x3C, None, True, False, True)), hex(0x3C00000000000050))
    check("job word", hex(lmm.job_word(0x81, 9, 33, True)), hex(0x81012109))


def origins_by_hand():
    check("largest legal origin at E = 27", lmm.origin_legal(14, 33, 27), True)
    check("x0 past the strip at E = 27", lmm.origin_legal(15, 0, 27), False)
    check("y0 past the strip", lmm.origin_legal(0, 34, 27), False)
    check("largest legal x0 at E = 32", lmm.origin_legal(9, 0, 32), True)
    check("search flags left out on an unknown map", lmm.UNKNOWN_MAP_MASK & 0xF, 0)


def banks_by_hand():
    check("map code (5, 13)", lmm.map_location(5, 13), (2, 17, 1))
    check("map code (71, 55)", lmm.map_location(71, 55), (7, 251, 1))
    check("map code (2, 6)", lmm.map_location(2, 6), (5, 1, 0))
    check("patch code (15, 15)", lmm.patch_location(15, 15), (127, 1))


def banks_against_definition():
    rng = np.random.default_rng(7)
    strip = rng.integers(0, 256, (lmm.STRIP_ROWS, lmm.STRIP_COLUMNS))
    patch = rng.integers(0, 256, (lmm.PATCH_ROWS, lmm.PATCH_COLUMNS))
    map_codes = lmm.census(strip)
    patch_codes = lmm.census(patch)
    banks = lmm.map_banks(map_codes)
    words = lmm.patch_bank(patch_codes)
    used = sum(1 for bank in banks for word in bank if word is not None)
    check("map words written", used, 2016)
    for engines, x0, y0 in [(27, 14, 33), (27, 3, 0), (32, 0, 0), (32, 1, 5), (32, 2, 33),
                            (32, 3, 1), (32, 9, 17), (24, 17, 2), (25, 16, 3), (36, 5, 4)]:
        direct = lmm.cost_surface(patch_codes, map_codes, x0, y0, engines)
        through_banks = lmm.bank_cost_surface(words, banks, x0, y0, engines)
        check(f"bank search E={engines} x0={x0} y0={y0}", bool((direct == through_banks).all()), True)


def frames_by_hand():
    beats = [(0, 1)] * 10 + [(1, 2)] + [(0, 3)] * 59 + [(1, 4)] + [(0, 5)] * 62 + [(1, 6)]
    kinds = [kind for _, kind in lmm.split_frames(beats, lmm.PATCH_BEATS)]
    check("early, good and late frames", kinds, ["early", "good", "late"])

    model = lmm.Matcher()
    model.add_patch_beats([(0, 0)] * 30 + [(1, 0)] + [(0, 0)] * 59 + [(1, 0)])
    check("early first frame after reset is discarded", len(model.patch_frames), 1)
    model.add_patch_beats([(0, 0)] * 5 + [(1, 0)])
    check("later early frame is kept", [kind for _, kind in model.patch_frames], ["good", "early"])


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model")
    parser.add_argument("--deliberately-wrong", action="store_true",
                        help="expect a wrong census code, to see the test fail")
    arguments = parser.parse_args()

    census_by_hand(arguments.deliberately_wrong)
    fit_by_hand()
    tie_by_hand()
    word_by_hand()
    origins_by_hand()
    banks_by_hand()
    frames_by_hand()
    banks_against_definition()

    if failures:
        print(f"selftest: FAIL, {len(failures)} checks: {', '.join(failures)}")
        return 1
    print("selftest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
