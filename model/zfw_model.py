import math

ANTENNAS = 32
LAYERS = 8
BEATS = 128
ENTRIES = 36

# FACTOR TIMING
LAT_OP = 10               # op result readable from t_last + LAT_OP
LAT_PIVOT = 28            # y_i and s_i readable from t_last + LAT_PIVOT
INV_READY_DELAY = 14      # inv_ready first high in t_last + LAT_OP + INV_READY_DELAY

# WIDTHS
# Each limit is the worst case that the formats allow, so an assertion here
# means the format widths are wrong, not that a channel was unusual.
LIMITS = {
    "gram_acc": 2 ** 36,          # 38-bit signed, held in 40 bits
    "diag_plus_nv": 2 ** 36 + 2 ** 32 - 1,
    "phase1_acc": 15 * 2 ** 34,   # init plus 7 products, 39-bit signed
    "phase1_scale": 2 ** 34,      # t * y before rounding
    "phase2_acc": 7 * 2 ** 35,    # 39-bit signed
    "phase2_scale": 2 ** 34,
    "phase3_acc": 8 * 2 ** 35,    # 40-bit signed
    "newton_y": 2 ** 18 - 1,
    "newton_sq": 2 ** 20,
    "newton_p": 2 ** 20,
    "newton_h": 3 * 2 ** 16,
    "newton_yy": 2 ** 36,
    "newton_m_sq": 2 ** 37,
    "newton_y_h": 2 ** 35,
    "layer_shift": 10,            # t from -8 to 10, 5-bit signed
    "entry_shift": 20,            # t_i + t_j from -16 to 20
    "normalize_gain": 2 ** 17 - 1,    # G', 17-bit unsigned
    "bound_product": (2 ** 17 - 1) ** 2,    # P'[l][l] * G'[l], 34-bit unsigned
    "bound_bits": 17,
    "operand_shift": 18,          # u = t_max - t_j
    "expansion_operand": 370727,  # below 2^18.5, 20-bit signed
    "expansion_acc": 16 * 2 ** 17 * 370727,    # below 2^39.5, 41-bit signed
    "round_shift": 36,            # q from 0 to 36, 6-bit unsigned
    "group_exponent": 19,         # E from -19 to 17
    "groups_clamped": 2 ** 16 - 1,    # GROUPS_CLAMPED, stops at 0xFFFF
}

largest = {name: 0 for name in LIMITS}


def track(name, value):
    magnitude = abs(value)
    assert magnitude <= LIMITS[name], f"{name} = {value} exceeds {LIMITS[name]}"
    if magnitude > largest[name]:
        largest[name] = magnitude
    return value


def reset_largest():
    for name in largest:
        largest[name] = 0


def signed_bits(magnitude):
    """Two's complement width that holds -magnitude .. +magnitude."""
    return magnitude.bit_length() + 1


# PRIMITIVES

def rnd(x, n):
    assert n >= 0
    if n == 0:
        return x
    half = 1 << (n - 1)
    if x >= 0:
        return (x + half) >> n
    return -((-x + half) >> n)


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low if x < low else high if x > high else x


def usat(x, width):
    high = (1 << width) - 1
    return 0 if x < 0 else high if x > high else x


# NARROWING TRACE
# An observer set here sees every rounding and saturation of a result as
# observer(point, where, part, value, shift, rounded, result), where rounded
# is the value before saturation. It reads values and never changes them.
observer = None


def narrow(point, where, part, value, shift, width, negate=False, saturated=None):
    """rnd and sat of one part. A saturating result adds its point to the set
    saturated, where one is given."""
    rounded = rnd(value, shift) if shift >= 0 else value << -shift
    if negate:
        rounded = -rounded
    result = sat(rounded, width)
    if observer is not None:
        observer(point, where, part, value, shift, rounded, result)
    if saturated is not None and result != rounded:
        saturated.add(point)
    return result


def bitlen(x):
    assert x >= 0
    return x.bit_length()


def multiply(x, y):
    a, b = x
    c, d = y
    return (a * c - b * d, a * d + b * c)


def multiply_conjugate(x, y):
    """conj(x) * y"""
    a, b = x
    c, d = y
    return (a * c + b * d, a * d - b * c)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# ESTIMATE BEATS

def unpack_beats(beats):
    assert len(beats) == BEATS
    H = [[None] * LAYERS for _ in range(ANTENNAS)]
    for n, word in enumerate(beats):
        k, p = n >> 2, n & 3
        for half in range(2):
            value = word >> (32 * half)
            H[k][2 * p + half] = (to_signed(value, 16), to_signed(value >> 16, 16))
    return H


def pack_beats(H):
    beats = []
    for n in range(BEATS):
        k, p = n >> 2, n & 3
        word = 0
        for half in range(2):
            re, im = H[k][2 * p + half]
            word |= (to_unsigned(re, 16) | to_unsigned(im, 16) << 16) << (32 * half)
        beats.append(word)
    return beats


# GRAM

ENTRY_ORDER = [(i, i) for i in range(LAYERS)] + [
    (i, j) for i in range(LAYERS) for j in range(i + 1, LAYERS)]
SLOT = {pair: index for index, pair in enumerate(ENTRY_ORDER)}


def slot(i, j):
    return SLOT[(i, j)]


def gram(H):
    entries = []
    for i, j in ENTRY_ORDER:
        re = im = 0
        for k in range(ANTENNAS):
            pr, pi = multiply_conjugate(H[k][i], H[k][j])
            re += pr
            im += pi
        track("gram_acc", re)
        track("gram_acc", im)
        entries.append((re, im))
    return entries


# NORMALIZE

T_LOW = -8
T_HIGH = 10


def layer_shift(diagonal):
    """t with diagonal * 2^(-2t) in [2^15, 2^17); a zero diagonal takes the top."""
    if diagonal == 0:
        return T_HIGH
    return track("layer_shift", (bitlen(diagonal) - 16) >> 1)


def normalize(entries, nv):
    """Per-layer scaling A' = D A D, D = diag(2^-t), and the noise-free gains G'."""
    assert 0 <= nv < 2 ** 32
    diagonal = [entries[i][0] + nv for i in range(LAYERS)]
    for value in diagonal:
        assert value >= 0
        track("diag_plus_nv", value)
    t = [layer_shift(value) for value in diagonal]
    assert all(T_LOW <= value <= T_HIGH for value in t)

    gains = []
    for i in range(LAYERS):
        shift = 2 * t[i]
        signal = entries[i][0]
        if shift > 0:
            gain = (signal + (1 << shift) - 1) >> shift
        else:
            gain = signal << -shift
        gains.append(track("normalize_gain", min(gain, 2 ** 17 - 1)))

    normalized = []
    for index, (i, j) in enumerate(ENTRY_ORDER):
        shift = track("entry_shift", t[i] + t[j])
        if i == j:
            assert entries[index][1] == 0
            normalized.append((narrow("normalize diagonal", (i, j), 0, diagonal[i], shift, 18), 0))
        else:
            re, im = entries[index]
            normalized.append((narrow("normalize", (i, j), 0, re, shift, 18),
                               narrow("normalize", (i, j), 1, im, shift, 18)))
    return t, gains, normalized


# RECIPROCAL SQUARE ROOT

def _seed(index):
    if index < 32:
        mid = 0.25 + (index + 0.5) / 128
    else:
        mid = 0.5 + (index - 32 + 0.5) / 64
    return math.floor(2 ** 11 / math.sqrt(mid) + 0.5)


SEED = [_seed(index) for index in range(64)]


def rsqrt(d):
    if d < 1:
        d = 1
    assert d < 2 ** 17
    b = bitlen(d)
    s = (17 - b) >> 1
    m = d << (2 * s)
    assert 2 ** 15 <= m < 2 ** 17
    if m >> 16:
        index = 32 | ((m >> 11) & 31)
    else:
        index = (m >> 10) & 31
    y = SEED[index] << 5
    for _ in range(2):
        sq = rnd(track("newton_yy", y * y), 16)
        track("newton_sq", sq)
        p = rnd(track("newton_m_sq", m * sq), 17)
        track("newton_p", p)
        h = 3 * 2 ** 16 - p
        assert h > 0
        track("newton_h", h)
        y = rnd(track("newton_y_h", y * h), 17)
        track("newton_y", y)
    return min(y, 2 ** 17 - 1), s


# FACTOR SCHEDULE

def build_ops():
    """Ops in issue order: (phase, i, j, pivot, terms), each term a tuple of source slots."""
    ops = []
    for i in range(LAYERS):
        for j in range(i, LAYERS):
            first = (slot(i, j),) if i == j else (slot(i, j), slot(i, i))
            terms = [first] + [(slot(k, i), slot(k, j)) for k in range(i)]
            ops.append((1, i, j, i == j, terms))
    for i in reversed(range(LAYERS)):
        for j in reversed(range(i + 1, LAYERS)):
            terms = [(slot(i, m), slot(m, j)) for m in range(i + 1, j + 1)]
            terms[0] = terms[0] + (slot(i, i),)
            ops.append((2, i, j, False, terms))
        ops.append((2, i, i, False, [(slot(i, i),)]))
    for i in range(LAYERS):
        for j in range(i, LAYERS):
            terms = [(slot(i, m), slot(j, m)) for m in range(j, LAYERS)]
            ops.append((3, i, j, False, terms))
    return ops


OPS = build_ops()


def schedule():
    """Issue cycles of every term, cycle 0 being the first phase-1 issue.

    A term is never held by the pending bit of its own op, only by the op that
    wrote the slot before. Phase-2 op (i, j) reads its own destination R(i, j)
    in its last term, so a literal pending check would hold that op forever.
    """
    readable = [0] * ENTRIES
    cycle = -1
    ops = []
    for phase, i, j, pivot, terms in OPS:
        destination = slot(i, j)
        before = readable[destination]
        issues = []
        for sources in terms:
            earliest = cycle + 1
            for source in sources:
                earliest = max(earliest, before if source == destination else readable[source])
            cycle = earliest
            issues.append(cycle)
            readable[destination] = math.inf
        readable[destination] = cycle + (LAT_PIVOT if pivot else LAT_OP)
        ops.append({"phase": phase, "i": i, "j": j, "first": issues[0],
                    "last": issues[-1], "issues": issues})
    t_last = ops[-1]["last"]
    inv_ready = t_last + LAT_OP + INV_READY_DELAY
    phases = {}
    for phase in (1, 2, 3):
        members = [op for op in ops if op["phase"] == phase]
        phases[phase] = (members[0]["first"], members[-1]["last"])
    return {"ops": ops, "phases": phases, "t_last": t_last, "cycles": inv_ready,
            "terms": sum(len(op["issues"]) for op in ops)}


SCHEDULE = schedule()


# FACTOR VALUES
PHASE3_SHIFT = 12                 # P' in Q6.12
P_FRACTION = 24 - PHASE3_SHIFT

# Every narrowing below gives a result that the unit keeps. The cell also
# narrows values that it drops (the scaled result of a pivot op and the sum
# of the inverse's diagonal op), which the model leaves out.

def factor(normalized):
    assert len(normalized) == ENTRIES
    assert all(-2 ** 17 <= part < 2 ** 17 for value in normalized for part in value)
    rf = [tuple(value) for value in normalized]
    shift = [0] * LAYERS
    pivots = []
    saturated = set()

    def finalize_sum(point, i, j, acc, bits):
        return tuple(narrow(point, (i, j), part, value, bits, 18, saturated=saturated)
                     for part, value in enumerate(acc))

    def finalize_scaled(t, i, j, name, point, negate=False):
        y, s = rf[slot(i, i)][0], shift[i]
        return tuple(narrow(point, (i, j), part, track(name, value * y), 16 - s, 18, negate, saturated)
                     for part, value in enumerate(t))

    # PHASE 1 CHOLESKY
    for i in range(LAYERS):
        for j in range(i, LAYERS):
            re, im = rf[slot(i, j)]
            re, im = re << 17, im << 17
            for k in range(i):
                pr, pi = multiply_conjugate(rf[slot(k, i)], rf[slot(k, j)])
                re -= pr
                im -= pi
                track("phase1_acc", re)
                track("phase1_acc", im)
            t = finalize_sum("phase1 pivot" if i == j else "phase1 sum", i, j, (re, im), 17)
            if i == j:
                pivots.append(t[0])
                y, s = rsqrt(t[0])
                rf[slot(i, i)] = (y, 0)
                shift[i] = s
            else:
                rf[slot(i, j)] = finalize_scaled(t, i, j, "phase1_scale", "phase1 scale")
    roots = [(rf[slot(i, i)][0], shift[i]) for i in range(LAYERS)]
    after_cholesky = list(rf)

    # PHASE 2 TRIANGULAR INVERSE
    for i in reversed(range(LAYERS)):
        for j in reversed(range(i + 1, LAYERS)):
            re = im = 0
            for m in range(i + 1, j + 1):
                pr, pi = multiply(rf[slot(i, m)], rf[slot(m, j)])
                re += pr
                im += pi
                track("phase2_acc", re)
                track("phase2_acc", im)
            t = finalize_sum("phase2 sum", i, j, (re, im), 17)
            rf[slot(i, j)] = finalize_scaled(t, i, j, "phase2_scale", "phase2 scale", negate=True)
        y = rf[slot(i, i)][0]
        rf[slot(i, i)] = (narrow("phase2 diagonal", (i, i), 0, y << shift[i], 4, 18, saturated=saturated), 0)
    after_inverse = list(rf)

    # PHASE 3 PRODUCT
    for i in range(LAYERS):
        for j in range(i, LAYERS):
            re = im = 0
            for m in range(j, LAYERS):
                pr, pi = multiply_conjugate(rf[slot(j, m)], rf[slot(i, m)])
                re += pr
                im += pi
                track("phase3_acc", re)
                track("phase3_acc", im)
            rf[slot(i, j)] = finalize_sum("phase3 sum", i, j, (re, im), PHASE3_SHIFT)

    return {"P": rf, "cycles": SCHEDULE["cycles"],
            "ops": SCHEDULE["ops"], "phases": SCHEDULE["phases"],
            "pivots": roots, "cholesky": after_cholesky, "inverse": after_inverse,
            "pivot_values": pivots, "saturated": sorted(saturated),
            "clamped": any(d < 1 for d in pivots) or bool(saturated)}


# EXPONENTS
# With A' in Q1.17 and P' in Q(17-P_FRACTION).P_FRACTION, A^-1 = D P' D in
# Gram units is P'[l][j] * 2^(13 - P_FRACTION - t_l - t_j). The bound on row
# l of W excludes noise: ||W[l,:]||^2 <= A^-1[l][l] * G[l][l] / a_l, read
# here as R_l = P'[l][l] * G'_l / A'[l][l] with b_l = bitlen(floor(R_l)).

def bound_bits(p, gain, diagonal):
    product = track("bound_product", p * gain)
    if product == 0:
        return None
    assert 2 ** 15 <= diagonal < 2 ** 17
    return track("bound_bits", min(bitlen(product // diagonal), 17))


def exponents(P, t, gains, normalized):
    t_max = max(t)
    t_min = min(t)
    floor = 13 - P_FRACTION - t_min - t_max
    E = floor
    bits = []
    for l in range(LAYERS):
        p = P[slot(l, l)][0]
        assert p >= 0
        b = bound_bits(p, gains[l], normalized[slot(l, l)][0])
        bits.append(b)
        if b is not None:
            E = max(E, ((b + 14 - P_FRACTION) >> 1) - t[l])
    q = [track("round_shift", E - 13 + P_FRACTION + t[l] + t_max) for l in range(LAYERS)]
    u = [track("operand_shift", t_max - t[j]) for j in range(LAYERS)]
    assert all(value >= 0 for value in q + u)
    track("group_exponent", E)
    return {"E": E, "q": q, "u": u, "bits": bits, "floor": floor}


# EXPANSION

def full_inverse(P):
    A = [[None] * LAYERS for _ in range(LAYERS)]
    for l in range(LAYERS):
        for j in range(LAYERS):
            if l <= j:
                A[l][j] = P[slot(l, j)]
            else:
                re, im = P[slot(j, l)]
                A[l][j] = (re, -im)
    return A


def operand(H, u, k, j):
    """conj(H[k][j]) * 2^u_j, exact."""
    hr, hi = H[k][j]
    return (track("expansion_operand", hr << u[j]), track("expansion_operand", -hi << u[j]))


def weight(A, H, q, u, l, k, saturated=None):
    re = im = 0
    for j in range(LAYERS):
        pr, pi = multiply(A[l][j], operand(H, u, k, j))
        re += pr
        im += pi
    track("expansion_acc", re)
    track("expansion_acc", im)
    return (narrow("weight", (l, k), 0, re, q[l], 16, saturated=saturated),
            narrow("weight", (l, k), 1, im, q[l], 16, saturated=saturated))


def expand(P, q, u, H, lanes, saturated=None):
    assert 1 <= lanes <= 3 and len(q) == LAYERS and len(u) == LAYERS
    assert all(0 <= value <= LIMITS["round_shift"] for value in q)
    assert all(0 <= value <= LIMITS["operand_shift"] for value in u)
    assert all(-2 ** 17 <= part < 2 ** 17 for value in P for part in value)
    assert all(-2 ** 15 <= part < 2 ** 15 for row in H for value in row for part in value)
    A = full_inverse(P)
    rounds = -(-LAYERS // lanes)
    W = [[None] * ANTENNAS for _ in range(LAYERS)]
    for k in range(ANTENNAS):
        for r in range(rounds):
            for x in range(lanes):
                l = r * lanes + x
                if l < LAYERS:
                    W[l][k] = weight(A, H, q, u, l, k, saturated)
    beats = []
    for n in range(BEATS):
        k, p = n >> 2, n & 3
        word = 0
        for half in range(2):
            re, im = W[2 * p + half][k]
            word |= (to_unsigned(re, 16) | to_unsigned(im, 16) << 16) << (32 * half)
        beats.append(word)
    return beats


def unpack_weights(beats):
    """Weight beats as W[l][k] (re, im), same packing as the estimates."""
    H = unpack_beats(beats)
    return [[H[k][l] for k in range(ANTENNAS)] for l in range(LAYERS)]


# CLAMPED GROUPS
# A group counts once in GROUPS_CLAMPED when a pivot is clamped, a result of
# the factor unit saturates, or a weight saturates. The normalizer's
# saturation is left out.

def group(beats, nv, lanes=2):
    """Every stage of one group, for tests and vector files."""
    H = unpack_beats(beats)
    t, gains, normalized = normalize(gram(H), nv)
    result = factor(normalized)
    scaling = exponents(result["P"], t, gains, normalized)
    saturated = set()
    weights = expand(result["P"], scaling["q"], scaling["u"], H, lanes, saturated)
    return {"H": H, "t": t, "gains": gains, "normalized": normalized, "factor": result,
            "P": result["P"], **scaling, "weights": weights, "weight_saturated": bool(saturated),
            "clamped": result["clamped"] or bool(saturated)}


def count_clamped(count, clamped):
    """GROUPS_CLAMPED after a group's last weight is written."""
    return track("groups_clamped", min(count + int(clamped), LIMITS["groups_clamped"]))


def group_weights(beats, nv, lanes=2):
    result = group(beats, nv, lanes)
    return result["E"], result["weights"]


# GROUP ERROR FLAG
# GROUP_ERROR is set by a group that the ingress drops or that counts in
# GROUPS_CLAMPED, also with the counter stopped at 0xFFFF. Beats ignored
# without a start belong to no group and leave it. Only a clear or a core
# reset takes it down.
DROP_REASONS = ("no_bank", "aborted", "late")


def group_error(flag, drop=None, clamped=False):
    """GROUP_ERROR after a group, from its value before; drop names the reason of a dropped group."""
    assert drop is None or drop in DROP_REASONS, drop
    return bool(flag) or drop is not None or bool(clamped)
