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

    # diagonal that rounds up to 2^17
    entries = [(0, 0)] * zfw.ENTRIES
    entries[0] = (2 ** 18 - 1, 0)
    e, normalized = zfw.normalize(entries, 0)
    assert e == 1 and normalized[0] == (2 ** 17 - 1, 0)

    # weights past 16 bits
    P = [(0, 0)] * zfw.ENTRIES
    P[0] = (2 ** 17 - 1, 0)
    H = [[(-32768, 32767)] + [(0, 0)] * 7 for _ in range(32)]
    beats = zfw.expand(P, 4, H, 2)
    W = zfw.unpack_weights(beats)
    assert W[0][0] == (-32768, -32768)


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
    e, normalized = zfw.normalize(entries, 2 ** 32 - 1)
    assert e == 20 and normalized[0] == (69632, 0)


def test_exponent_range():
    assert zfw.normalize([(0, 0)] * zfw.ENTRIES, 0)[0] == 0
    assert zfw.normalize([(0, 0)] * zfw.ENTRIES, 2 ** 17 - 1)[0] == 0
    assert zfw.normalize([(0, 0)] * zfw.ENTRIES, 2 ** 17)[0] == 1


# SPECIAL CASES

def test_all_maximum():
    beats = constant_beats(0x7FFF_7FFF_7FFF_7FFF)
    H = zfw.unpack_beats(beats)
    e, normalized = zfw.normalize(zfw.gram(H), 0x1000)
    result = zfw.factor(normalized, e)
    clamped = zfw.rsqrt(1)
    assert result["pivots"][1:] == [clamped] * 7
    E, weights = zfw.group_weights(beats, 0x1000)
    W = zfw.unpack_weights(weights)
    assert E == 1
    assert all(W[0][k] == (-32768, 32767) for k in range(32))
    assert all(W[l][k] == (0, 0) for l in range(1, 8) for k in range(32))


def test_all_minimum():
    beats = constant_beats(0x8000_8000_8000_8000)
    e, normalized = zfw.normalize(zfw.gram(zfw.unpack_beats(beats)), 0)
    assert e == 20 and set(normalized) == {(65536, 0)}
    result = zfw.factor(normalized, e)
    assert result["pivots"][1:] == [zfw.rsqrt(1)] * 7
    assert result["E"] == 0


def test_all_zero_zero_noise():
    beats = constant_beats(0)
    e, normalized = zfw.normalize(zfw.gram(zfw.unpack_beats(beats)), 0)
    assert e == 0 and normalized == [(0, 0)] * zfw.ENTRIES
    result = zfw.factor(normalized, e)
    assert result["pivots"] == [zfw.rsqrt(1)] * 8
    for index, (i, j) in enumerate(zfw.ENTRY_ORDER):
        assert result["P"][index] == ((2 ** 17 - 1, 0) if i == j else (0, 0))
    assert (result["q"], result["E"]) == (7, 10)
    E, weights = zfw.group_weights(beats, 0)
    assert E == 10 and weights == [0] * zfw.BEATS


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
    e, normalized = zfw.normalize(zfw.gram(H), 0x4000)
    result = zfw.factor(normalized, e)
    beats = [zfw.expand(result["P"], result["q"], H, lanes) for lanes in (1, 2, 3)]
    assert beats[0] == beats[1] == beats[2]


def test_exponent_rule_against_double():
    rng = np.random.RandomState(3)
    nv = accuracy.noise_variance(30)
    for _ in range(10):
        H, H_int = accuracy.random_channel(rng)
        W, _, _ = accuracy.engine(H_int, nv)
        W_ref = accuracy.reference(H, nv)
        nmse = np.sum(np.abs(W - W_ref) ** 2) / np.sum(np.abs(W_ref) ** 2)
        assert 10 * np.log10(nmse) < -55


@pytest.mark.parametrize("snr_db", accuracy.SNRS_DB)
def test_accuracy_bound(snr_db):
    assert accuracy.measure(snr_db, channels=40)["worst"] < -60.0


def test_widths_hold_the_worst_case():
    assert zfw.signed_bits(zfw.LIMITS["gram_acc"]) <= 40
    assert zfw.signed_bits(zfw.LIMITS["expansion_acc"]) <= 38
    assert zfw.signed_bits(zfw.LIMITS["phase3_acc"]) <= 40
    zfw.reset_largest()
    for word in (0x7FFF_7FFF_7FFF_7FFF, 0x8000_8000_8000_8000, 0x8000_7FFF_8000_7FFF):
        zfw.group_weights(constant_beats(word), 2 ** 32 - 1)
        zfw.group_weights(constant_beats(word), 0)
    assert zfw.largest["gram_acc"] == 2 ** 36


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


def test_cases_are_current():
    for name, (layout, names, lines) in gen_cases.build().items():
        assert gen_cases.write(gen_cases.CASES / name, layout, names, lines, check=True), name


# TIES AND SATURATION IN THE CASE FILES
# The lists below are kept apart from the generator, so that a change to it
# cannot drop a case unnoticed. Events that cannot occur or cannot show are
# left out: a normalized entry never falls below -2^17, a diagonal entry is
# never negative, a pivot never exceeds its diagonal entry, and a negative
# pivot is clamped whichever way it rounds.
CASES = ROOT / "tests" / "cases"
CASES_BYTES_MAX = 2 * 1024 * 1024
SIDES = [(side, part) for side in "+-" for part in ("re", "im")]
FACTOR_POINTS = ["phase1 sum", "phase1 scale", "phase2 sum", "phase2 scale", "phase3 sum"]


def expected(points, kinds, sides=SIDES):
    return {(point, kind, side, part) for point in points for kind in kinds for side, part in sides}


NORMALIZE_TIES = expected(["normalize"], ["tie"]) | {("normalize diagonal", "tie", "+", "re")}
NORMALIZE_SATURATIONS = (expected(["normalize"], ["saturation", "limit"], [("+", "re"), ("+", "im")])
                         | expected(["normalize diagonal"], ["saturation", "limit"], [("+", "re")]))
FACTOR_EVENTS = (expected(FACTOR_POINTS, ["tie", "saturation"])
                 | expected(["phase1 pivot", "phase2 diagonal"], ["tie"], [("+", "re")])
                 | expected(["phase1 pivot"], ["saturation"], [("-", "re")])
                 | expected(["phase2 diagonal"], ["saturation"], [("+", "re")])
                 | expected(["phase2 scale"], ["limit"], [("+", "re"), ("+", "im")]))
WEIGHT_EVENTS = expected(["weight"], ["tie", "saturation", "limit"])


class Narrowings:
    def __init__(self):
        self.events = set()

    def __call__(self, point, where, part, value, shift, rounded, result):
        part = ("re", "im")[part]
        if shift and value % (1 << shift) == 1 << (shift - 1):
            self.events.add((point, "tie", "+" if value > 0 else "-", part))
        if rounded != result:
            side = "+" if rounded > 0 else "-"
            self.events.add((point, "saturation", side, part))
            if abs(rounded - result) == 1:
                self.events.add((point, "limit", side, part))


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


def gram_file_cases():
    beats = case_values("gram", "beats.hex")
    noise = case_values("gram", "noise_var.hex")
    assert len(beats) == 128 * len(noise) == 128 * case_values("gram", "count.hex")[0]
    return [(zfw.unpack_beats(beats[128 * group:128 * (group + 1)]), nv) for group, nv in enumerate(noise)]


def factor_file_cases():
    entries = complex_values("factor", "normalized.hex", 18)
    exponents = case_values("factor", "exponent.hex")
    assert len(entries) == 36 * len(exponents) == 36 * case_values("factor", "count.hex")[0]
    return [(entries[36 * matrix:36 * (matrix + 1)], e) for matrix, e in enumerate(exponents)]


def expansion_file_cases():
    beats = case_values("expansion", "beats.hex")
    inverse = complex_values("expansion", "inverse.hex", 18)
    shifts = case_values("expansion", "q.hex")
    assert len(beats) == 128 * len(shifts) and len(inverse) == 36 * len(shifts)
    assert len(shifts) == case_values("expansion", "count.hex")[0]
    return [(inverse[36 * group:36 * (group + 1)], q, zfw.unpack_beats(beats[128 * group:128 * (group + 1)]))
            for group, q in enumerate(shifts)]


def gram_results(cases):
    return [zfw.normalize(zfw.gram(H), nv) for H, nv in cases]


def factor_results(cases):
    results = []
    for normalized, e in cases:
        try:
            result = zfw.factor(normalized, e)
        except AssertionError as error:
            results.append(str(error))
            continue
        results.append([result[key] for key in ("cholesky", "pivots", "inverse", "P", "q", "E")])
    return results


def weight_results(cases):
    return [zfw.expand(P, q, H, 1) for P, q, H in cases]


def test_observer_changes_nothing():
    beats = constant_beats(0x7FFF_7FFF_7FFF_7FFF)
    plain = zfw.group_weights(beats, 0x1000)
    traced_result, seen = traced(zfw.group_weights, beats, 0x1000)
    assert traced_result == plain and seen
    assert traced(zfw.normalize, [(3, 0)] + [(0, 0)] * 35, 2 ** 17)[1] == {("normalize diagonal", "tie", "+", "re")}


@pytest.mark.parametrize("exponent", [1, 9, 20])
def test_gram_cases_hold_ties(exponent):
    seen = [traced(zfw.normalize, zfw.gram(H), nv) for H, nv in gram_file_cases()]
    assert any(e == exponent and NORMALIZE_TIES <= events for (e, _), events in seen)


def test_gram_cases_hold_saturation():
    seen = [traced(zfw.normalize, zfw.gram(H), nv) for H, nv in gram_file_cases()]
    saturating = [e for (e, _), events in seen if NORMALIZE_SATURATIONS <= events]
    assert saturating and min(saturating) == 1 and max(saturating) >= 18
    # at e = 1 the diagonal entry reaches 2^17 through a tie
    assert any(e == 1 and ("normalize diagonal", "tie", "+", "re") in events and NORMALIZE_SATURATIONS <= events
               for (e, _), events in seen)


def test_factor_cases_hold_ties_and_saturation():
    seen = set()
    for normalized, e in factor_file_cases():
        seen |= traced(zfw.factor, normalized, e)[1]
    assert FACTOR_EVENTS <= seen, sorted(FACTOR_EVENTS - seen)


def test_expansion_cases_hold_ties_and_saturation():
    seen = set()
    for P, q, H in expansion_file_cases():
        seen |= traced(zfw.expand, P, q, H, 1)[1]
    assert WEIGHT_EVENTS <= seen, sorted(WEIGHT_EVENTS - seen)


def mutated_narrow(event):
    """zfw.narrow with one narrowing done wrong: a tie of the given sign rounded
    toward zero, or a rounded value past the given side wrapped instead of
    saturated (for a limit, only a value exactly one step past)."""
    point, kind, side, part = event
    narrow = zfw.narrow

    def wrong(name, where, index, value, shift, width, negate=False):
        result = narrow(name, where, index, value, shift, width, negate)
        if name != point or ("re", "im")[index] != part:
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


# Each wrong narrowing must change what a testbench compares, so that no
# later saturation or clamp hides it.
@pytest.mark.parametrize("event", sorted(NORMALIZE_TIES | NORMALIZE_SATURATIONS | FACTOR_EVENTS | WEIGHT_EVENTS),
                         ids=" ".join)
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


def test_cases_fit_the_testbenches():
    assert len(gram_file_cases()) <= 62
    assert len(factor_file_cases()) <= 32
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
