import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import importlib.util
import math
import pathlib
import random
import re

import numpy as np
import pytest

import accuracy
import gen_cases
import pipeline
import zfw_model as zfw

ROOT = pathlib.Path(__file__).resolve().parent.parent
RSQRT_RTL = ROOT / "rtl" / "zfw_rsqrt.sv"
RSQRT_BOUND = 2.0 ** -16


def random_H(seed, rms=8192):
    rng = random.Random(seed)
    return [[(max(-32768, min(32767, round(rng.gauss(0, rms)))),
              max(-32768, min(32767, round(rng.gauss(0, rms))))) for _ in range(8)]
            for _ in range(32)]


def constant_beats(word):
    return [word] * zfw.BEATS


def run(H, nv, lanes=2):
    return zfw.group(zfw.pack_beats(H), nv, lanes)


def directed(key):
    _, H, nv = gen_cases.directed_groups()[key]
    return H, nv


def nmse_db(H, nv, result):
    """Total NMSE of a group's weights against the double-precision solution."""
    W = zfw.unpack_weights(result["weights"])
    values = np.array([[complex(*W[l][k]) for k in range(32)] for l in range(8)]) * 2.0 ** (result["E"] - 15)
    matrix = np.array([[complex(*value) for value in row] for row in H])
    reference = accuracy.reference(matrix, nv)
    return 10 * np.log10(np.sum(np.abs(values - reference) ** 2) / np.sum(np.abs(reference) ** 2))


def layer_bound(result, l):
    """E_l of a layer that the bound includes."""
    return ((result["bits"][l] + 2) >> 1) - result["t"][l]


def zero_row(result, l):
    W = zfw.unpack_weights(result["weights"])
    return all(W[l][k] == (0, 0) for k in range(32))


# ROUNDING AND SATURATION

@pytest.mark.parametrize("x, n, expected", [
    (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2), (5, 1, 3), (-5, 1, -3),
    (2, 2, 1), (-2, 2, -1), (6, 2, 2), (-6, 2, -2), (10, 2, 3), (-10, 2, -3),
    (5, 2, 1), (-5, 2, -1), (7, 2, 2), (-7, 2, -2), (0, 3, 0), (-9, 0, -9),
])
def test_round_ties_away_from_zero(x, n, expected):
    assert zfw.rnd(x, n) == expected


def test_saturation():
    assert zfw.sat(2 ** 17, 18) == 2 ** 17 - 1
    assert zfw.sat(-2 ** 17 - 1, 18) == -2 ** 17
    assert zfw.sat(-2 ** 17, 18) == -2 ** 17
    assert zfw.usat(-1, 8) == 0 and zfw.usat(256, 8) == 255

    # diagonal that rounds up to 2^17 at t = 1, with its gain clamped
    entries = [(0, 0)] * zfw.ENTRIES
    entries[0] = (2 ** 19 - 1, 0)
    t, gains, normalized = zfw.normalize(entries, 0)
    assert t[0] == 1 and normalized[0] == (2 ** 17 - 1, 0) and gains[0] == 2 ** 17 - 1

    # weights past 16 bits
    P = [(0, 0)] * zfw.ENTRIES
    P[0] = (2 ** 17 - 1, 0)
    H = [[(-32768, 32767)] + [(0, 0)] * 7 for _ in range(32)]
    beats = zfw.expand(P, [4] * 8, [0] * 8, H, 2)
    W = zfw.unpack_weights(beats)
    assert W[0][0] == (-32768, -32768)


def test_left_shift_is_exact():
    assert zfw.narrow("check", None, 0, -1, -16, 18) == -1 << 16
    assert zfw.narrow("check", None, 0, 3, -3, 18) == 24
    assert zfw.narrow("check", None, 0, 3, -16, 18) == 2 ** 17 - 1
    entries = [(0, 0)] * zfw.ENTRIES
    entries[0] = (1, 0)
    entries[zfw.slot(0, 1)] = (-1, 1)
    entries[1] = (5, 0)
    t, gains, normalized = zfw.normalize(entries, 0)
    assert t[:2] == [-8, -7] and gains[:2] == [1 << 16, 5 << 14]
    assert normalized[0] == (1 << 16, 0) and normalized[1] == (5 << 14, 0)
    assert normalized[zfw.slot(0, 1)] == (-1 << 15, 1 << 15)


# LAYOUT

def test_beat_layout():
    word = 0x8000_7FFF_0001_FFFE
    beats = [0] * zfw.BEATS
    beats[4 * 5 + 2] = word
    H = zfw.unpack_beats(beats)
    assert H[5][4] == (-2, 1)
    assert H[5][5] == (32767, -32768)
    assert zfw.pack_beats(H) == beats


# RECIPROCAL SQUARE ROOT

def test_rsqrt_every_pivot():
    worst = 0.0
    for d in range(1, 2 ** 17):
        y, s = zfw.rsqrt(d)
        assert 0 <= s <= 8 and 0 < y < 2 ** 17
        error = abs((y / 2 ** 16 * 2 ** s) * math.sqrt(d / 2 ** 17) - 1)
        worst = max(worst, error)
    assert worst < RSQRT_BOUND


def test_rsqrt_clamp():
    assert zfw.rsqrt(0) == zfw.rsqrt(1) == zfw.rsqrt(-2 ** 17)


def test_seed_table():
    assert len(zfw.SEED) == 64
    assert all(2 ** 11 < seed < 2 ** 12 for seed in zfw.SEED)
    assert zfw.SEED[0] == 4064 and zfw.SEED[63] == 2056


def test_seed_table_matches_rtl():
    assert RSQRT_RTL.exists(), f"{RSQRT_RTL} is missing"
    text = RSQRT_RTL.read_text()
    found = {}
    for index, value in re.findall(r"6'd(\d+)\s*:\s*seed\s*=\s*12'd(\d+)\s*;", text):
        assert int(index) not in found
        found[int(index)] = int(value)
    assert found == dict(enumerate(zfw.SEED))


# GRAM AND NORMALIZE

def test_gram_exact():
    for seed in range(3):
        H = random_H(seed, rms=20000)
        matrix = np.array([[complex(*value) for value in row] for row in H])
        exact = matrix.conj().T @ matrix
        entries = zfw.gram(H)
        for (i, j), (re, im) in zip(zfw.ENTRY_ORDER, entries):
            assert re == int(exact[i, j].real) and im == int(exact[i, j].imag)


def test_gram_extremes():
    entries = zfw.gram(zfw.unpack_beats(constant_beats(0x8000_8000_8000_8000)))
    assert all(value == (2 ** 36, 0) for value in entries)
    t, gains, normalized = zfw.normalize(entries, 2 ** 32 - 1)
    assert t == [10] * 8 and gains == [65536] * 8
    assert normalized[0] == (69632, 0) and normalized[8] == (65536, 0)


def test_layer_shift_range():
    assert zfw.layer_shift(0) == 10
    assert zfw.layer_shift(1) == -8 and zfw.layer_shift(2) == -7
    for t in range(-7, 11):
        low = 1 << (15 + 2 * t)
        assert zfw.layer_shift(low) == t and zfw.layer_shift(low - 1) == t - 1
        if t < 10:
            high = (1 << (17 + 2 * t)) - 1
            assert zfw.layer_shift(high) == t and zfw.layer_shift(high + 1) == t + 1
    assert zfw.layer_shift(zfw.LIMITS["diag_plus_nv"]) == 10

    # every nonzero diagonal lands in [2^15, 2^17)
    for bits in range(1, 38):
        for value in {1 << (bits - 1), (1 << bits) - 1, 3 << max(0, bits - 2)}:
            if value > zfw.LIMITS["diag_plus_nv"]:
                continue
            entries = [(value, 0)] * 8 + [(0, 0)] * 28
            t, _, normalized = zfw.normalize(entries, 0)
            assert 2 ** 15 <= normalized[0][0] < 2 ** 17, (value, t[0], normalized[0])


def test_normalize_is_D_A_D():
    rng = random.Random(4)
    for seed in range(6):
        H = random_H(seed)
        for l in range(8):
            H = gen_cases.with_scaled_layer(H, l, 10 ** -rng.uniform(0, 2.5))
        nv = rng.choice((0, 1, 0x2_0000, 0xFFFF_FFFF))
        entries = zfw.gram(H)
        t, gains, normalized = zfw.normalize(entries, nv)
        for index, (i, j) in enumerate(zfw.ENTRY_ORDER):
            scale = 2.0 ** -(t[i] + t[j])
            value = entries[index]
            if i == j:
                value = (value[0] + nv, 0)
            for part in range(2):
                exact = value[part] * scale
                if abs(exact) < 2 ** 17 - 0.5:
                    assert abs(normalized[index][part] - exact) <= 0.5
                else:
                    assert normalized[index][part] == (2 ** 17 - 1 if exact > 0 else -2 ** 17)
        for i in range(8):
            assert 2 ** 15 <= normalized[i][0] < 2 ** 17
            assert gains[i] == min(2 ** 17 - 1, math.ceil(entries[i][0] * 2.0 ** (-2 * t[i])))
            for j in range(i + 1, 8):
                re, im = normalized[zfw.slot(i, j)]
                assert re * re + im * im <= (normalized[i][0] + 2) * (normalized[j][0] + 2)


def test_gains():
    entries = [(0, 0)] * zfw.ENTRIES
    for l, value in enumerate((0, 1, 3, 2 ** 17 - 1, 2 ** 17 + 1, 2 ** 19 - 1, 2 ** 30 + 5, 2 ** 36)):
        entries[l] = (value, 0)
    t, gains, normalized = zfw.normalize(entries, 0)
    assert t == [10, -8, -7, 0, 1, 1, 7, 10]
    assert gains == [0, 1 << 16, 3 << 14, 2 ** 17 - 1, 32769, 2 ** 17 - 1, 65537, 65536]

    # with noise, the gain is the signal's share of the diagonal
    t, gains, normalized = zfw.normalize(entries, 2 ** 20)
    assert t[0] == 2 and gains[0] == 0 and normalized[0] == (2 ** 16, 0)
    assert gains[1] == 1 and gains[2] == 1


# SPECIAL CASES

def test_all_maximum():
    beats = constant_beats(0x7FFF_7FFF_7FFF_7FFF)
    H = zfw.unpack_beats(beats)
    t, gains, normalized = zfw.normalize(zfw.gram(H), 0x1000)
    assert t == [10] * 8 and gains == [65533] * 8
    result = zfw.factor(normalized)
    clamped = zfw.rsqrt(1)
    assert result["pivots"][1:] == [clamped] * 7
    scaling = zfw.exponents(result["P"], t, gains, normalized)
    assert (scaling["E"], scaling["q"], scaling["bits"]) == (-1, [18] * 8, [17] * 8)
    E, weights = zfw.group_weights(beats, 0x1000)
    W = zfw.unpack_weights(weights)
    assert E == -1
    assert all(W[0][k] == (-32768, 32767) for k in range(32))
    assert all(W[l][k] == (0, 0) for l in range(1, 8) for k in range(32))


def test_all_minimum():
    beats = constant_beats(0x8000_8000_8000_8000)
    t, gains, normalized = zfw.normalize(zfw.gram(zfw.unpack_beats(beats)), 0)
    assert t == [10] * 8 and set(normalized) == {(65536, 0)}
    result = zfw.factor(normalized)
    assert result["pivots"][1:] == [zfw.rsqrt(1)] * 7
    scaling = zfw.exponents(result["P"], t, gains, normalized)
    assert (scaling["E"], scaling["q"]) == (-1, [18] * 8)


def test_all_zero_zero_noise():
    beats = constant_beats(0)
    t, gains, normalized = zfw.normalize(zfw.gram(zfw.unpack_beats(beats)), 0)
    assert t == [10] * 8 and gains == [0] * 8 and normalized == [(0, 0)] * zfw.ENTRIES
    result = zfw.factor(normalized)
    assert result["pivots"] == [zfw.rsqrt(1)] * 8
    for index, (i, j) in enumerate(zfw.ENTRY_ORDER):
        assert result["P"][index] == ((2 ** 17 - 1, 0) if i == j else (0, 0))
    scaling = zfw.exponents(result["P"], t, gains, normalized)
    assert (scaling["E"], scaling["q"], scaling["u"]) == (-19, [0] * 8, [0] * 8)
    assert scaling["bits"] == [None] * 8
    E, weights = zfw.group_weights(beats, 0)
    assert E == -19 and weights == [0] * zfw.BEATS


@pytest.mark.parametrize("nv", [0, 0x20000])
def test_zero_layer(nv):
    H = random_H(11)
    H = [[(0, 0) if l == 3 else value for l, value in enumerate(row)] for row in H]
    E, weights = zfw.group_weights(zfw.pack_beats(H), nv)
    W = zfw.unpack_weights(weights)
    assert all(W[3][k] == (0, 0) for k in range(32))
    assert any(W[2][k] != (0, 0) for k in range(32))


def test_lanes_give_equal_weights():
    H = random_H(5)
    t, gains, normalized = zfw.normalize(zfw.gram(H), 0x4000)
    P = zfw.factor(normalized)["P"]
    scaling = zfw.exponents(P, t, gains, normalized)
    beats = [zfw.expand(P, scaling["q"], scaling["u"], H, lanes) for lanes in (1, 2, 3)]
    assert beats[0] == beats[1] == beats[2]


def test_exponent_rule_against_double():
    rng = np.random.RandomState(3)
    nv = accuracy.noise_variance(30)
    for _ in range(10):
        H, H_int = accuracy.random_channel(rng, [1.0] * 8)
        W, _, _ = accuracy.engine(H_int, nv)
        W_ref = accuracy.reference(H, nv)
        nmse = np.sum(np.abs(W - W_ref) ** 2) / np.sum(np.abs(W_ref) ** 2)
        assert 10 * np.log10(nmse) < -55


def test_weights_fill_sixteen_bits():
    # E is the smallest exponent at which the bound fits, so the largest weight
    # of a group lies in the top few bits and none saturates
    for seed in range(8):
        H = random_H(seed)
        result = run(H, 0x2_0C4A)
        W = zfw.unpack_weights(result["weights"])
        peak = max(abs(part) for row in W for value in row for part in value)
        assert 2 ** 12 <= peak < 2 ** 15, (seed, peak)


# DIRECTED CASES
# Each asserts the shifts and exponent that the case reaches, and where the
# weights mean something, their accuracy against the double solution.

def test_weak_layer():
    H, nv = directed("weak_layer")
    result = run(H, nv)
    assert result["t"] == [8] * 7 + [5]
    assert (result["E"], result["q"], result["u"]) == (3, [18] * 7 + [15], [0] * 7 + [3])
    assert max(range(8), key=lambda l: layer_bound(result, l)) == 7
    assert not zero_row(result, 7)
    assert nmse_db(H, nv, result) <= accuracy.BOUND_DB


def test_spread():
    H, nv = directed("spread")
    result = run(H, nv)
    assert result["t"] == [8, 8, 7, 7, 6, 6, 5, 4]
    assert result["E"] == 3 and result["q"] == [18, 18, 17, 17, 16, 16, 15, 14]
    assert result["u"] == [0, 0, 1, 1, 2, 2, 3, 4]
    assert nmse_db(H, nv, result) <= accuracy.BOUND_DB


@pytest.mark.parametrize("key, t_empty, floor", [("empty_layer", 1, -8), ("empty_layer_nv0", 10, -17)])
def test_empty_layer(key, t_empty, floor):
    H, nv = directed(key)
    result = run(H, nv)
    assert result["t"] == [8] * 7 + [t_empty] and result["floor"] == floor
    assert result["gains"][7] == 0 and result["bits"][7] is None

    # E comes from the other layers alone, and the empty layer's weights are exactly zero
    assert result["E"] == max(layer_bound(result, l) for l in range(7)) == 0
    assert zero_row(result, 7)
    assert all(not zero_row(result, l) for l in range(7))
    assert nmse_db(H, nv, result) <= accuracy.BOUND_DB


def test_small_rms():
    H, nv = directed("small_rms")
    assert nv == 0 and max(abs(part) for row in H for value in row for part in value) <= 20
    result = run(H, nv)
    assert result["t"] == [-3] * 8
    assert (result["E"], result["floor"], result["q"]) == (11, 7, [4] * 8)
    assert nmse_db(H, nv, result) <= accuracy.BOUND_DB


def test_layer_shift_ends():
    # one LSB with no noise is the bottom, full scale and an empty layer the top
    assert run(*directed("one_lsb"))["t"] == [-8] * 8
    assert run(*directed("largest_q"))["t"] == [10] * 6 + [7, -8]
    assert run(*directed("empty_layer_nv0"))["t"][7] == 10
    assert run(gen_cases.constant_channel(0, 0), 1)["t"] == [-8] * 8
    t, _, _ = zfw.normalize(zfw.gram(gen_cases.constant_channel(-0x8000, -0x8000)), 0xFFFF_FFFF)
    assert t == [10] * 8


def test_round_shift_ends():
    # q = 36: the one-LSB layer sets E = 17 with the others at t = 10
    result = run(*directed("largest_q"))
    assert result["bits"][6:] == [17, 17] and result["E"] == 17
    assert result["q"] == [36] * 6 + [33, 18] and result["u"][7] == 18
    W = zfw.unpack_weights(result["weights"])
    assert max(abs(part) for l in range(6) for value in W[l] for part in value) <= 1
    assert not zero_row(result, 7)

    # q = 0 with nonzero weights: the floor holds E when every layer is one LSB
    result = run(*directed("one_lsb"))
    assert result["E"] == result["floor"] == 17 and result["q"] == [0] * 8
    W = zfw.unpack_weights(result["weights"])
    for l in range(8):
        assert W[l][l] == gen_cases.turned((8193, 0), -l)
        assert all(W[l][k] == (0, 0) for k in range(32) if k != l)


def test_group_exponent_ends():
    assert run(gen_cases.constant_channel(0, 0), 0)["E"] == -19
    assert run(*directed("largest_q"))["E"] == 17
    assert run(*directed("one_lsb"))["E"] == 17
    assert run(gen_cases.constant_channel(0, 0), 1)["E"] == 17


def test_exponent_ends_are_the_limits():
    # E = floor((b + 2) / 2) - t_l is at most 9 + 8, and the floor 1 - t_min - t_max
    # at least 1 - 20. q_l = E - 1 + t_l + t_max then runs from 0 to 36.
    assert zfw.LIMITS["group_exponent"] == max(((17 + 2) >> 1) - zfw.T_LOW, -(1 - 2 * zfw.T_HIGH))
    assert zfw.LIMITS["round_shift"] == ((17 + 2) >> 1) - zfw.T_LOW - 1 + 2 * zfw.T_HIGH
    assert zfw.LIMITS["operand_shift"] == zfw.T_HIGH - zfw.T_LOW


# CLAMPED GROUPS

def traced_flag(beats, nv):
    """The group and its flag read from the narrowing trace instead: a pivot
    below one LSB, or any saturation after the normalizer."""
    points = set()

    def observe(point, where, part, value, shift, rounded, result):
        if point == "phase1 pivot" and part == 0 and result < 1:
            points.add("pivot clamp")
        if rounded != result and not point.startswith("normalize"):
            points.add(point)

    zfw.observer = observe
    try:
        result = zfw.group(beats, nv)
    finally:
        zfw.observer = None
    return result, points


def saturated_weights(result):
    """(layer, antenna, part) of every weight that saturates."""
    found = set()

    def observe(point, where, part, value, shift, rounded, result):
        if point == "weight" and rounded != result:
            found.add(where + (part,))

    zfw.observer = observe
    try:
        zfw.expand(result["P"], result["q"], result["u"], result["H"], 1)
    finally:
        zfw.observer = None
    return found


def dropped_pivot_results(result, shifts):
    """The scaled results of the pivot ops that the factor cell drops. The
    cell scales the pivot by the diagonal entry still loaded in its slot,
    with the previous group's s_i."""
    values = []
    for i, pivot in enumerate(result["factor"]["pivot_values"]):
        values.append(zfw.rnd(pivot * result["normalized"][i][0], 16 - shifts[i]))
    return values


def bound_quotient(result, l):
    """R_l = P'[l][l] G'_l / A'[l][l], exact."""
    return result["P"][l][0] * result["gains"][l] / result["normalized"][l][0]


@pytest.mark.parametrize("key, layer", [("empty_layer_nv0", 7), ("equal_layers_nv0", 5), ("all_zero_nv0", 0)])
def test_pivot_clamp_counts(key, layer):
    if key == "equal_layers_nv0":
        H, nv = gen_cases.with_copied_layer(random_H(6), 2, 5), 0
    elif key == "all_zero_nv0":
        H, nv = gen_cases.constant_channel(0, 0), 0
    else:
        H, nv = directed(key)
    result = run(H, nv)
    pivots = result["factor"]["pivot_values"]
    assert pivots[layer] < 1 and all(d >= 1 for d in pivots[:layer])
    assert result["clamped"]

    # a clamped pivot takes y at s = 8, which always saturates S[i][i] and P'
    assert result["factor"]["pivots"][layer] == zfw.rsqrt(1)
    assert {"phase2 diagonal", "phase3 sum"} <= set(result["factor"]["saturated"])


def test_correlated_layers_saturate_the_product_alone():
    H, nv = directed("correlated")
    result = run(H, nv)
    assert all(d >= 1 for d in result["factor"]["pivot_values"])
    assert result["factor"]["saturated"] == ["phase3 sum"]
    assert not result["weight_saturated"] and result["clamped"]


def test_correlated_sweep_counts_every_saturated_product():
    for correlation, row in accuracy.correlated_sweep():
        assert row["clamped"] == row["saturated"] == (row["channels"] if correlation == 0.99 else 0)


@pytest.mark.parametrize("key, place", [("first_weight", (0, 0, 0)), ("middle_weight", (4, 16, 0)),
                                        ("last_weight", (7, 31, 1))])
def test_weight_saturates_on_a_clean_factor(key, place):
    H, nv = directed(key)
    result = run(H, nv)
    assert all(d >= 1 for d in result["factor"]["pivot_values"]) and not result["factor"]["saturated"]
    assert saturated_weights(result) == {place}
    assert result["weight_saturated"] and result["clamped"]

    # E leaves no margin at an odd b_l: R_l lies within 2^-15 of 2^13, and
    # P'[l][l] rounded to 12 fraction bits exceeds the exact inverse by more
    l = place[0]
    quotient = bound_quotient(result, l)
    assert result["bits"][l] == 13 and 2 ** 13 * (1 - 2 ** -15) < quotient < 2 ** 13
    assert result["E"] == ((13 + 2) >> 1) - result["t"][l]
    excess = result["P"][l][0] * result["normalized"][l][0] / 2 ** 29 - 1
    assert excess > 1 - quotient / 2 ** 13


def test_orthogonal_layers_meet_the_bound_exactly():
    # one layer alone on its antenna: |W[l][k]|^2 equals the bound up to the
    # rounding of P', A' and G', so a weight saturates wherever R_l lies just
    # below an odd power of two and P' rounds up
    found = []
    for amplitude in range(120, 131):
        for nv in range(0, 1024, 8):
            H = gen_cases.orthogonal_channel([amplitude] * 8, range(8))
            result = run(H, nv)
            if result["weight_saturated"]:
                l = min(where[0] for where in saturated_weights(result))
                assert result["bits"][l] % 2 == 1
                assert bound_quotient(result, l) > 2 ** result["bits"][l] * (1 - 2 ** -13)
                assert not result["factor"]["clamped"]
                found.append((amplitude, nv))
    assert found


@pytest.mark.parametrize("key", ["weak_layer", "spread", "empty_layer", "small_rms", "one_lsb", "largest_q", "walsh"])
def test_clean_directed_groups_do_not_count(key):
    result = run(*directed(key))
    assert not result["clamped"]


def test_random_groups_do_not_count():
    for seed in range(8):
        for nv in (0, 0x2_0C4A, 0x200_0000):
            assert not run(random_H(seed), nv)["clamped"], (seed, nv)


def test_dropped_results_do_not_count():
    # every pivot op of the Walsh group saturates in the cell's dropped
    # result, after a clean group (s = 0) and after a clamped one (s = 8)
    result = run(*directed("walsh"))
    assert not result["clamped"]
    assert all(d >= 2 ** 16.5 for d in result["factor"]["pivot_values"])
    for shifts in ([0] * 8, [8] * 8):
        assert all(value > 2 ** 17 - 1 for value in dropped_pivot_results(result, shifts))

    # the same holds for nearly every clean group after a clamped one
    clean = run(random_H(3), 0x2_0C4A)
    assert not clean["clamped"]
    assert all(value > 2 ** 17 - 1 for value in dropped_pivot_results(clean, [8] * 8))


def test_flag_matches_the_trace():
    gram_set, factor_set, expansion_set = gen_cases.case_sets()
    for name, H, nv in gram_set:
        result, points = traced_flag(zfw.pack_beats(H), nv)
        assert result["clamped"] == bool(points), name
        assert result["weight_saturated"] == ("weight" in points), name
    for name, normalized, _, _ in factor_set:
        result = zfw.factor(normalized)
        assert result["clamped"] == (any(d < 1 for d in result["pivot_values"]) or bool(result["saturated"])), name


def test_factor_flag_follows_the_product():
    # In every case file matrix a clamped pivot, R or S that saturates also
    # saturates P', so only P' and the weights decide the count.
    for name, normalized, _, _ in gen_cases.case_sets()[1]:
        result = zfw.factor(normalized)
        assert result["clamped"] == ("phase3 sum" in result["saturated"]), name


def test_count_stops_at_its_maximum():
    assert zfw.count_clamped(0, True) == 1 and zfw.count_clamped(7, False) == 7
    assert zfw.count_clamped(0xFFFE, True) == 0xFFFF and zfw.count_clamped(0xFFFF, True) == 0xFFFF


def test_case_files_hold_flags_in_both_orders():
    # The unit testbenches run their cases back to back, so a clean case must
    # follow a flagged one, and the other way round.
    for folder, name in (("factor", "clamped.hex"), ("expansion", "saturated.hex")):
        flags = case_values(folder, name)
        assert set(flags) == {0, 1}
        pairs = set(zip(flags, flags[1:]))
        assert {(0, 1), (1, 0)} <= pairs, folder


def test_case_files_hold_the_flags_of_the_model():
    flags = case_values("factor", "clamped.hex")
    assert len(flags) == len(factor_file_cases())
    assert flags == [int(zfw.factor(normalized)["clamped"]) for normalized, _, _ in factor_file_cases()]
    flags = case_values("expansion", "saturated.hex")
    assert len(flags) == len(expansion_file_cases())
    for flag, (P, q, u, H) in zip(flags, expansion_file_cases()):
        points = set()
        zfw.expand(P, q, u, H, 1, points)
        assert flag == int(bool(points))


@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_next_copy_before_last_weight(lanes):
    # The copy of the next group reaches the expansion's store before this
    # group's last weight is written at LANES = 1 always, and at 2 and 3
    # after a north stall, so a flag kept beside the store would move to the
    # group before.
    def early(run):
        groups = [group for group in run.groups if group.copy is not None]
        return [after.copy - group.weight_done for group, after in zip(groups, groups[1:])
                if after.copy < group.weight_done]

    steady = early(pipeline.carrier_run(lanes))
    stalled = early(pipeline.stall_run(lanes)[0])
    assert stalled and set(stalled) == {-pipeline.EXPANSION_WRITE_LATENCY}
    assert (len(steady) == 68) if lanes == 1 else not steady


# ACCURACY

BOUNDED_ROWS = [(index, row) for index, row in enumerate(accuracy.ROWS) if row[4]]


@pytest.mark.parametrize("index, row", BOUNDED_ROWS, ids=[row[0] for _, row in BOUNDED_ROWS])
def test_accuracy_bound(index, row):
    name, gains, snr, rms, _ = row
    result = accuracy.measure(name, gains, snr, rms, accuracy.CHANNELS, seed=index)
    assert accuracy.CHANNELS == 200
    assert result["worst"] <= accuracy.BOUND_DB, f"{name}: worst {result['worst']:.1f} dB"


# WIDTHS

def test_widths_hold_the_worst_case():
    assert zfw.signed_bits(zfw.LIMITS["gram_acc"]) <= 40
    assert zfw.LIMITS["diag_plus_nv"] < 2 ** 37
    assert zfw.signed_bits(zfw.LIMITS["phase3_acc"]) <= 40
    assert zfw.LIMITS["expansion_operand"] == math.isqrt(2 ** 37)
    assert zfw.signed_bits(zfw.LIMITS["expansion_operand"]) <= 20
    assert zfw.signed_bits(zfw.LIMITS["expansion_acc"]) <= 41
    assert zfw.LIMITS["normalize_gain"] < 2 ** 17 and zfw.LIMITS["bound_product"] < 2 ** 34
    assert zfw.LIMITS["round_shift"] < 2 ** 6 and zfw.LIMITS["operand_shift"] < 2 ** 5
    assert zfw.LIMITS["groups_clamped"] == 2 ** 16 - 1
    assert -16 <= zfw.T_LOW and zfw.T_HIGH <= 15
    assert zfw.signed_bits(zfw.LIMITS["group_exponent"]) <= 8


def test_limits_hold_on_extreme_inputs():
    zfw.reset_largest()
    for word in (0x7FFF_7FFF_7FFF_7FFF, 0x8000_8000_8000_8000, 0x8000_7FFF_8000_7FFF, 0):
        for nv in (0, 1, 2 ** 32 - 1):
            zfw.group_weights(constant_beats(word), nv)
    for key in gen_cases.directed_groups():
        run(*directed(key))
    for _, H, nv in gen_cases.layer_shift_bounds():
        run(H, nv)
    for seed in range(4):
        run(random_H(seed, rms=40000), 0)
        run(random_H(seed, rms=1), seed)
    assert zfw.largest["gram_acc"] == 2 ** 36
    assert zfw.largest["layer_shift"] == 10 and zfw.largest["entry_shift"] == 20
    assert zfw.largest["normalize_gain"] == 2 ** 17 - 1 and zfw.largest["bound_bits"] == 17
    assert zfw.largest["operand_shift"] == 18 and zfw.largest["round_shift"] == 36
    assert zfw.largest["group_exponent"] == 19


# FACTOR SCHEDULE

def test_schedule_fits_group_interval():
    schedule = zfw.SCHEDULE
    assert schedule["terms"] == 332
    assert schedule["cycles"] == schedule["t_last"] + zfw.LAT_OP + zfw.INV_READY_DELAY
    assert pipeline.LOAD_OVERHEAD + schedule["cycles"] + pipeline.COPY_CYCLES <= 1152


def test_schedule_respects_latencies():
    writer = {}
    previous = -1
    for op in zfw.SCHEDULE["ops"]:
        assert op["issues"] == sorted(op["issues"]) and op["issues"][0] > previous
        previous = op["issues"][-1]
    for (phase, i, j, pivot, terms), op in zip(zfw.OPS, zfw.SCHEDULE["ops"]):
        destination = zfw.slot(i, j)
        for sources, cycle in zip(terms, op["issues"]):
            for source in sources:
                if source in writer:
                    assert cycle >= writer[source], (phase, i, j, source)
        writer[destination] = op["last"] + (zfw.LAT_PIVOT if pivot else zfw.LAT_OP)


# CASE FILES

def load_bench_generator():
    path = ROOT / "tests" / "cases" / "gen_bench_cases.py"
    spec = importlib.util.spec_from_file_location("gen_bench_cases", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_cases_are_current():
    for name, (layout, names, lines) in gen_cases.build().items():
        assert gen_cases.write(gen_cases.CASES / name, layout, names, lines, check=True), name


def test_bench_cases_are_current():
    assert load_bench_generator().write_files(check=True)


# TIES AND SATURATION IN THE CASE FILES
# The lists below are kept apart from the generator, so that a change to it
# cannot drop a case unnoticed. Events that cannot occur or cannot show are
# left out: a normalized entry never falls below -2^17, a diagonal entry is
# never negative, a pivot never exceeds its diagonal entry, and a negative
# pivot is clamped whichever way it rounds. The normalizer's events carry
# the entry shift s = t_i + t_j. A tie needs s > 0, a left shift s < 0, a
# diagonal entry has an even s, and saturation is possible only for s from
# 2 to 18.
CASES = ROOT / "tests" / "cases"
CASES_BYTES_MAX = 2 * 1024 * 1024
SIDES = [(side, part) for side in "+-" for part in ("re", "im")]
FACTOR_POINTS = ["phase1 sum", "phase1 scale", "phase2 sum", "phase2 scale", "phase3 sum"]


def expected(points, kinds, sides=SIDES, shifts=None):
    if shifts is None:
        return {(point, kind, side, part) for point in points for kind in kinds for side, part in sides}
    return {(point, kind, side, part, shift) for point in points for kind in kinds for side, part in sides
            for shift in shifts}


POSITIVE = [("+", "re"), ("+", "im")]
NORMALIZE_TIES = (expected(["normalize"], ["tie"], shifts=[1, 9, 20])
                  | expected(["normalize diagonal"], ["tie"], [("+", "re")], [2, 20]))
NORMALIZE_SATURATIONS = (expected(["normalize"], ["saturation", "limit"], POSITIVE, [2, 9, 18])
                         | expected(["normalize diagonal"], ["saturation", "limit"], [("+", "re")], [2, 18]))
NORMALIZE_LEFT_SHIFTS = (expected(["normalize"], ["left shift"], shifts=[-16, -6])
                         | expected(["normalize diagonal"], ["left shift"], [("+", "re")], [-16]))
FACTOR_EVENTS = (expected(FACTOR_POINTS, ["tie", "saturation"])
                 | expected(["phase1 pivot", "phase2 diagonal"], ["tie"], [("+", "re")])
                 | expected(["phase1 pivot"], ["saturation"], [("-", "re")])
                 | expected(["phase2 diagonal"], ["saturation"], [("+", "re")])
                 | expected(["phase2 scale"], ["limit"], POSITIVE))
WEIGHT_EVENTS = expected(["weight"], ["tie", "saturation", "limit"])
EXPONENT_EVENTS = {"layer left out", "no layer included", "bound below one", "bound compare high",
                   "bound compare low", "bound compare equal, sets E", "bound clamped", "E from the floor",
                   "E from a layer", "q = 0", "q = 36", "u = 18", "t = -8", "t = 10"}


class Narrowings:
    def __init__(self):
        self.events = set()

    def __call__(self, point, where, part, value, shift, rounded, result):
        part = ("re", "im")[part]
        found = []
        if shift > 0 and value % (1 << shift) == 1 << (shift - 1):
            found.append(("tie", "+" if value > 0 else "-"))
        if shift < 0 and value:
            found.append(("left shift", "+" if value > 0 else "-"))
        if rounded != result:
            side = "+" if rounded > 0 else "-"
            found.append(("saturation", side))
            if abs(rounded - result) == 1:
                found.append(("limit", side))
        for kind, side in found:
            event = (point, kind, side, part)
            self.events.add(event + (shift,) if point.startswith("normalize") else event)


def traced(function, *args):
    observer = Narrowings()
    zfw.observer = observer
    try:
        result = function(*args)
    finally:
        zfw.observer = None
    return result, observer.events


def case_values(folder, name):
    path = CASES / folder / name
    assert path.exists(), f"{path} is missing"
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def complex_values(folder, name, width):
    return [(zfw.to_signed(value, width), zfw.to_signed(value >> width, width))
            for value in case_values(folder, name)]


def unpacked(word, width, signed):
    values = [(word >> (width * l)) & ((1 << width) - 1) for l in range(8)]
    return [zfw.to_signed(value, width) for value in values] if signed else values


def packed_values(folder, name, width, signed=False):
    return [unpacked(word, width, signed) for word in case_values(folder, name)]


def gram_file_cases():
    beats = case_values("gram", "beats.hex")
    noise = case_values("gram", "noise_var.hex")
    assert len(beats) == 128 * len(noise) == 128 * case_values("gram", "count.hex")[0]
    return [(zfw.unpack_beats(beats[128 * group:128 * (group + 1)]), nv) for group, nv in enumerate(noise)]


def factor_file_cases():
    entries = complex_values("factor", "normalized.hex", 18)
    shifts = packed_values("factor", "layer_shift.hex", 5, signed=True)
    gains = packed_values("factor", "gain.hex", 17)
    assert len(entries) == 36 * len(shifts) == 36 * case_values("factor", "count.hex")[0]
    assert len(gains) == len(shifts)
    return [(entries[36 * matrix:36 * (matrix + 1)], t, gain)
            for matrix, (t, gain) in enumerate(zip(shifts, gains))]


def expansion_file_cases():
    beats = case_values("expansion", "beats.hex")
    inverse = complex_values("expansion", "inverse.hex", 18)
    q = packed_values("expansion", "q.hex", 6)
    u = packed_values("expansion", "u.hex", 5)
    assert len(beats) == 128 * len(q) and len(inverse) == 36 * len(q) and len(u) == len(q)
    assert len(q) == case_values("expansion", "count.hex")[0]
    return [(inverse[36 * group:36 * (group + 1)], q[group], u[group],
             zfw.unpack_beats(beats[128 * group:128 * (group + 1)])) for group in range(len(q))]


def gram_results(cases):
    return [zfw.normalize(zfw.gram(H), nv) for H, nv in cases]


def factor_results(cases):
    results = []
    for normalized, t, gains in cases:
        try:
            result = zfw.factor(normalized)
            scaling = zfw.exponents(result["P"], t, gains, normalized)
        except AssertionError as error:
            results.append(str(error))
            continue
        results.append([result[key] for key in ("cholesky", "pivots", "inverse", "P")]
                       + [scaling[key] for key in ("E", "q", "u")])
    return results


def weight_results(cases):
    return [zfw.expand(P, q, u, H, 1) for P, q, u, H in cases]


def test_case_files_agree_with_the_model():
    for (H, nv), t, gains in zip(gram_file_cases(), packed_values("gram", "layer_shift.hex", 5, True),
                                 packed_values("gram", "gain.hex", 17)):
        assert zfw.normalize(zfw.gram(H), nv)[:2] == (t, gains)
    for (normalized, t, gains), q, u, E in zip(factor_file_cases(), packed_values("factor", "q.hex", 6),
                                               packed_values("factor", "u.hex", 5),
                                               case_values("factor", "group_exponent.hex")):
        scaling = zfw.exponents(zfw.factor(normalized)["P"], t, gains, normalized)
        assert (scaling["q"], scaling["u"], scaling["E"]) == (q, u, zfw.to_signed(E, 8))


def test_observer_changes_nothing():
    beats = constant_beats(0x7FFF_7FFF_7FFF_7FFF)
    plain = zfw.group_weights(beats, 0x1000)
    traced_result, seen = traced(zfw.group_weights, beats, 0x1000)
    assert traced_result == plain and seen
    assert traced(zfw.normalize, [(2, 0)] + [(0, 0)] * 35, 2 ** 17)[1] == {("normalize diagonal", "tie", "+", "re", 2)}


def gram_events():
    return [traced(zfw.normalize, zfw.gram(H), nv)[1] for H, nv in gram_file_cases()]


@pytest.mark.parametrize("shift", [1, 2, 9, 20])
def test_gram_cases_hold_ties(shift):
    wanted = {event for event in NORMALIZE_TIES if event[4] == shift}
    assert wanted and any(wanted <= events for events in gram_events())


def test_gram_cases_hold_saturation():
    seen = gram_events()
    for shift in (2, 9, 18):
        wanted = {event for event in NORMALIZE_SATURATIONS if event[4] == shift}
        assert any(wanted <= events for events in seen), shift
    # at s = 2 the diagonal entry reaches 2^17 through a tie
    assert any({("normalize diagonal", "tie", "+", "re", 2), ("normalize diagonal", "limit", "+", "re", 2)} <= events
               for events in seen)


def test_gram_cases_hold_left_shifts():
    assert any(NORMALIZE_LEFT_SHIFTS <= events for events in gram_events())


def test_gram_cases_reach_every_layer_shift():
    diagonals = set()
    for H, nv in gram_file_cases():
        diagonals |= {value + nv for value, _ in zfw.gram(H)[:8]}
    for t in range(zfw.T_LOW, zfw.T_HIGH + 1):
        low = max(1, 1 << (15 + 2 * t)) if t > zfw.T_LOW else 1
        high = (1 << (17 + 2 * t)) - 1 if t < zfw.T_HIGH else zfw.LIMITS["diag_plus_nv"]
        assert {low, high} <= diagonals, t
    assert 0 in diagonals


def test_factor_cases_hold_ties_and_saturation():
    seen = set()
    for normalized, _, _ in factor_file_cases():
        seen |= traced(zfw.factor, normalized)[1]
    assert FACTOR_EVENTS <= seen, sorted(FACTOR_EVENTS - seen)


def test_factor_cases_hold_every_exponent_case():
    seen = set()
    for normalized, t, gains in factor_file_cases():
        seen |= gen_cases.exponent_events(zfw.factor(normalized)["P"], t, gains, normalized)
    assert EXPONENT_EVENTS <= seen, sorted(EXPONENT_EVENTS - seen)


def test_expansion_cases_hold_ties_and_saturation():
    seen = set()
    for P, q, u, H in expansion_file_cases():
        seen |= traced(zfw.expand, P, q, u, H, 1)[1]
    assert WEIGHT_EVENTS <= seen, sorted(WEIGHT_EVENTS - seen)


def test_expansion_cases_reach_every_shift_bit():
    # every bit of q with a nonzero accumulator, every bit of u with a nonzero
    # estimate, and ties at the largest q
    q_bits = set()
    u_bits = set()
    top_ties = set()

    def observe(point, where, part, value, shift, rounded, result):
        if value:
            q_bits.update(bit for bit in range(6) if shift >> bit & 1)
        if shift == 36 and value % (1 << 36) == 1 << 35:
            top_ties.add(("+" if value > 0 else "-", part))

    for P, q, u, H in expansion_file_cases():
        for j in range(8):
            if any(H[k][j] != (0, 0) for k in range(32)):
                u_bits.update(bit for bit in range(5) if u[j] >> bit & 1)
        zfw.observer = observe
        try:
            zfw.expand(P, q, u, H, 1)
        finally:
            zfw.observer = None
    assert q_bits == set(range(6)) and u_bits == set(range(5))
    assert top_ties == {(side, part) for side in "+-" for part in (0, 1)}


def mutated_narrow(event):
    """zfw.narrow with one narrowing done wrong: a tie of the given sign rounded
    toward zero, a rounded value past the given side wrapped instead of
    saturated (for a limit, only a value exactly one step past), or a left
    shift one place short. A normalizer event is wrong only at its shift."""
    point, kind, side, part = event[:4]
    narrow = zfw.narrow

    def wrong(name, where, index, value, shift, width, negate=False, saturated=None):
        result = narrow(name, where, index, value, shift, width, negate, saturated)
        if name != point or ("re", "im")[index] != part or (len(event) == 5 and shift != event[4]):
            return result
        if kind == "left shift":
            if value and (value > 0) == (side == "+"):
                return zfw.sat(value << (-shift - 1), width)
            return result
        rounded = zfw.rnd(value, shift)
        if kind == "tie":
            if shift and value % (1 << shift) == 1 << (shift - 1) and (value > 0) == (side == "+"):
                rounded += -1 if value > 0 else 1
                return zfw.sat(-rounded if negate else rounded, width)
            return result
        rounded = -rounded if negate else rounded
        if rounded != result and (rounded > 0) == (side == "+") and (kind == "saturation" or abs(rounded - result) == 1):
            return zfw.to_signed(rounded, width)
        return result

    return wrong


def event_id(event):
    return " ".join(map(str, event))


# Each wrong narrowing must change what a testbench compares, so that no
# later saturation or clamp hides it.
@pytest.mark.parametrize("event", sorted(NORMALIZE_TIES | NORMALIZE_SATURATIONS | NORMALIZE_LEFT_SHIFTS,
                                         key=str) + sorted(FACTOR_EVENTS | WEIGHT_EVENTS), ids=event_id)
def test_cases_catch_a_wrong_narrowing(event, monkeypatch):
    if event[0].startswith("normalize"):
        cases, results = gram_file_cases(), gram_results
    elif event[0] == "weight":
        cases, results = expansion_file_cases(), weight_results
    else:
        cases, results = factor_file_cases(), factor_results
    right = results(cases)
    monkeypatch.setattr(zfw, "narrow", mutated_narrow(event))
    assert results(cases) != right


# EXPONENT RULE MUTANTS
# Each is the exponent logic with one likely slip. The factor case files
# must show every one of them.

def mutated_exponents(change):
    def exponents(P, t, gains, normalized):
        t_max, t_min = max(t), min(t)
        floor = 1 - t_min - t_max
        if change == "floor from t_max alone":
            floor = 1 - 2 * t_max
        E = floor if change != "no floor" else None
        for l in range(8):
            product = P[zfw.slot(l, l)][0] * gains[l]
            diagonal = normalized[zfw.slot(l, l)][0]
            if product == 0:
                if change != "left-out layer counted":
                    continue
                b = 0
            else:
                n, d = product.bit_length(), diagonal.bit_length()
                if n < d:
                    b = 0
                elif change == "strict compare":
                    b = n - d + 1 if product > diagonal << (n - d) else n - d
                else:
                    b = n - d + 1 if product >= diagonal << (n - d) else n - d
                if change != "no clamp":
                    b = min(b, 15 if change == "clamp at 15" else 17)
            bound = ((b + 2) >> 1) - t[l] if change != "bound rounded up" else ((b + 3) >> 1) - t[l]
            E = bound if E is None else max(E, bound)
        if E is None:
            E = floor
        offset = t_min if change == "q from t_min" else t_max
        q = [E - 1 + t[l] + offset for l in range(8)]
        u = [t_max - value for value in t]
        if change == "u from t_min":
            u = [value - t_min for value in t]
        return {"E": E, "q": q, "u": u, "bits": [], "floor": floor}

    return exponents


@pytest.mark.parametrize("change", ["strict compare", "no clamp", "clamp at 15", "left-out layer counted",
                                    "no floor", "floor from t_max alone", "bound rounded up", "q from t_min",
                                    "u from t_min"])
def test_cases_catch_a_wrong_exponent(change, monkeypatch):
    cases = factor_file_cases()
    right = factor_results(cases)
    monkeypatch.setattr(zfw, "exponents", mutated_exponents(change))
    assert factor_results(cases) != right


def test_exponent_mutant_model_matches_the_model():
    for normalized, t, gains in factor_file_cases():
        P = zfw.factor(normalized)["P"]
        expected_scaling = zfw.exponents(P, t, gains, normalized)
        scaling = mutated_exponents(None)(P, t, gains, normalized)
        assert [scaling[key] for key in ("E", "q", "u")] == [expected_scaling[key] for key in ("E", "q", "u")]


# STUCK BIT IN THE BOUND PRODUCT
# Bit 1 of P'[l][l] held at 0 where it enters N_l = P'[l][l] G'_l must change
# E in cases that the corner run of the top-level testbench sends. Their
# indices follow the testbench's case table.
CORNER_BOUND_CASES = (47, 49)


def stuck_bound_bit(P):
    cleared = [list(value) for value in P]
    for l in range(8):
        cleared[zfw.slot(l, l)][0] &= ~2
    return cleared


def test_corner_cases_catch_a_stuck_bound_bit():
    bench = load_bench_generator()
    rng = random.Random(bench.SEED)
    groups = bench.estimate_groups(rng)
    caught = []
    for index, (group, nv, _) in enumerate(bench.case_list(rng)):
        result = zfw.group(bench.pack(groups[group][1]), nv)
        scaling = zfw.exponents(stuck_bound_bit(result["P"]), result["t"], result["gains"], result["normalized"])
        if scaling["E"] != result["E"]:
            assert zfw.expand(result["P"], scaling["q"], scaling["u"], result["H"], 2) != result["weights"]
            caught.append(index)
    assert set(CORNER_BOUND_CASES) <= set(caught)


def test_cases_fit_the_testbenches():
    assert len(gram_file_cases()) <= 62
    assert len(factor_file_cases()) <= 48
    assert len(expansion_file_cases()) <= 32
    assert sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file()) < CASES_BYTES_MAX


# GROUP PIPELINE

@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_carrier_cycles(lanes):
    run = pipeline.carrier_run(lanes)
    assert run.counters["sent"] == 69 and run.counters["started"] == 69
    assert run.carrier_cycles() <= pipeline.BUDGET
    assert not run.inverse_violations()
    assert len(run.inverse_checks()) == 68


@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_north_stall(lanes):
    run, _ = pipeline.stall_run(lanes)
    assert not run.inverse_violations() and run.counters["overwritten"] == 0
    dropped = [group.seq for group in run.groups if group.status == "dropped"]
    assert dropped and run.counters["drop_no_bank"] == len(dropped)
    order = [seq for _, seq, index, _ in run.north if index == 0]
    assert order == [group.seq for group in run.groups if group.status == "sent"]
    assert order == sorted(set(range(20)) - set(dropped))
    beats = [(seq, index) for _, seq, index, _ in run.north]
    assert beats == [(seq, index) for seq in order for index in range(128)]

    unprotected, _ = pipeline.stall_run(lanes, interlock=False)
    assert unprotected.inverse_violations() and unprotected.counters["overwritten"]


def test_uneven_arrival():
    for burst in (False, True):
        run = pipeline.uneven_run(1, 4, 12, burst)
        assert run.counters["sent"] == 12 and not run.inverse_violations()
        assert sum(group.stall for group in run.groups) > 0


def test_one_lane_backlog():
    run = pipeline.carrier_run(1, 5000)
    assert run.counters["sent"] == 5000
    latency = {group.north_last - group.start for group in run.groups[1:]}
    assert len(latency) == 1


# INGRESS RULES

def test_late_aborted_ignored():
    G = pipeline.group_interval(2)
    beats = pipeline.spread_group(0, 0, G)
    beats += pipeline.spread_group(G, 1, G + 1)
    beats += pipeline.spread_group(3 * G, 2, 128)[:100]
    beats += pipeline.spread_group(4 * G - 10, 3, 128)
    beats += [(4 * G + 200, (False, 0, 9, 5))]
    run = pipeline.Pipeline(2, beats).run()
    status = [(group.status, getattr(group, "reason", None)) for group in run.groups]
    assert status == [("sent", None), ("dropped", "late"), ("dropped", "aborted"), ("sent", None)]
    assert run.counters["ignored"] == 1
    assert [group.seq for group in run.groups] == [0, 1, 2, 3]


# GROUP ERROR FLAG

@pytest.mark.parametrize("drop", zfw.DROP_REASONS)
def test_each_drop_sets_the_error_flag(drop):
    assert zfw.group_error(False, drop) is True
    assert zfw.group_error(True, drop) is True


def test_clamp_sets_the_error_flag_and_a_clean_group_keeps_it():
    assert zfw.group_error(False) is False
    assert zfw.group_error(False, clamped=True) is True
    assert zfw.group_error(True) is True
    assert zfw.group_error(True, clamped=False) is True


def test_ignored_beats_are_no_drop():
    with pytest.raises(AssertionError):
        zfw.group_error(False, "ignored")


def test_error_flag_at_the_counter_maximum():
    # GROUPS_CLAMPED stands still at 0xFFFF, the flag is set all the same
    count = 0xFFFF
    assert zfw.count_clamped(count, True) == count
    assert zfw.group_error(False, clamped=True) is True


@pytest.mark.parametrize("key, clamped", [("walsh", False), ("weak_layer", False), ("correlated", True),
                                          ("empty_layer_nv0", True), ("last_weight", True)])
def test_error_flag_follows_the_clamp_of_a_group(key, clamped):
    result = run(*directed(key))
    assert result["clamped"] == clamped
    assert zfw.group_error(False, clamped=result["clamped"]) == clamped


def test_error_flag_after_each_group_of_a_faulty_stream():
    # sent, late, aborted, sent, with an ignored beat after the last start,
    # and the software's clear after the third group
    G = pipeline.group_interval(2)
    beats = pipeline.spread_group(0, 0, G)
    beats += pipeline.spread_group(G, 1, G + 1)
    beats += pipeline.spread_group(3 * G, 2, 128)[:100]
    beats += pipeline.spread_group(4 * G - 10, 3, 128)
    beats += [(4 * G + 200, (False, 0, 9, 5))]
    run = pipeline.Pipeline(2, beats).run()
    assert run.counters["ignored"] == 1

    flags = []
    flag = False
    for index, group in enumerate(run.groups):
        if index == 3:
            flag = False
        flag = zfw.group_error(flag, getattr(group, "reason", None))
        flags.append(flag)
    assert flags == [False, True, True, False]


def test_error_flag_through_a_north_stall():
    run, _ = pipeline.stall_run(2)
    reasons = [getattr(group, "reason", None) for group in run.groups]
    first = reasons.index("no_bank")
    flags = []
    flag = False
    for reason in reasons:
        flag = zfw.group_error(flag, reason)
        flags.append(flag)
    assert flags == [False] * first + [True] * (len(reasons) - first)
