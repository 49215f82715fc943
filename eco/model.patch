diff --git a/model/accuracy.py b/model/accuracy.py
index c8e2131..0f36237 100644
--- a/model/accuracy.py
+++ b/model/accuracy.py
@@ -56,6 +56,7 @@ def measure(name, gains_db, snr_db=30, rms=RMS, channels=CHANNELS, seed=0, corre
     totals = []
     layer_worst = np.full(zfw.LAYERS, -np.inf)
     saturated = 0
+    clamped = 0
     largest_p = 0
     for _ in range(channels):
         H, H_int = random_channel(rng, gains, rms, correlation)
@@ -70,9 +71,11 @@ def measure(name, gains_db, snr_db=30, rms=RMS, channels=CHANNELS, seed=0, corre
         peak = max(abs(part) for value in result["P"] for part in value)
         largest_p = max(largest_p, peak)
         saturated += peak >= 2 ** 17 - 1
+        clamped += result["clamped"]
     totals = np.array(totals)
     return {"name": name, "snr": snr_db, "nv": nv, "mean": db(totals.mean()), "worst": db(totals.max()),
-            "layers": layer_worst, "saturated": saturated, "largest_p": largest_p, "channels": channels}
+            "layers": layer_worst, "saturated": saturated, "clamped": clamped, "largest_p": largest_p,
+            "channels": channels}
 
 
 def weaker(db_down):
@@ -128,10 +131,10 @@ def main():
         print(f"{'':<32} per layer, worst dB: {per_layer}")
     print()
     print("two layers correlated, P' saturation")
-    print(f"{'correlation':>11} {'SNR dB':>6} {'saturated':>10} {'largest P':>10} {'worst dB':>9}")
+    print(f"{'correlation':>11} {'SNR dB':>6} {'saturated':>10} {'counted':>7} {'largest P':>10} {'worst dB':>9}")
     for correlation, row in correlated_sweep(channels):
         print(f"{correlation:>11} {row['snr']:>6} {row['saturated']:>5} of {row['channels']:<3} "
-              f"{row['largest_p']:>10} {row['worst']:>9.1f}")
+              f"{row['clamped']:>7} {row['largest_p']:>10} {row['worst']:>9.1f}")
     print()
     print("largest intermediate magnitudes over these channels, widths as signed values")
     print(f"{'value':>18} {'largest':>14} {'bits':>5} {'worst case':>14} {'bits':>5}")
diff --git a/model/gen_cases.py b/model/gen_cases.py
index d92cd4c..30b51cd 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -22,6 +22,11 @@ EXPANSION_GROUPS_MAX = 32
 FULL = 8192                     # rms of a component, 0.25 of full scale
 NV_30DB = 0x0002_0C4A           # 30 dB SNR at that rms
 
+# With one layer of 125 LSB alone on its antenna and this noise variance,
+# R_l = 8191.8 lies just below 2^13, b_l = 13 and P'[l][l] = 8389 exceeds the
+# inverse by 1.1e-4, so the weight rounds to 32770 and saturates.
+WEIGHT_NV = 376
+
 
 # CHANNELS
 
@@ -91,6 +96,31 @@ def largest_shift_channel():
     return H
 
 
+def correlated_channel(rng, correlation):
+    """Layer 1 shares the given part of layer 0's channel."""
+    H = random_channel(rng, FULL)
+    own = math.sqrt(1 - correlation ** 2)
+    for row in H:
+        row[1] = tuple(max(-32768, min(32767, round(correlation * first + own * second)))
+                       for first, second in zip(row[0], row[1]))
+    return H
+
+
+def orthogonal_channel(amplitudes, antennas):
+    """Layer l is amplitudes[l], turned by l quarter turns, on antennas[l] alone."""
+    H = [list(row) for row in constant_channel(0, 0)]
+    for l in range(zfw.LAYERS):
+        H[antennas[l]][l] = turned((amplitudes[l], 0), l)
+    return H
+
+
+def walsh_channel(value):
+    """Layer l is (value, value) in the Walsh pattern of row l + 1, so the
+    layers are orthogonal and of equal power."""
+    return [[(walsh(k, l + 1) * value, walsh(k, l + 1) * value) for l in range(zfw.LAYERS)]
+            for k in range(zfw.ANTENNAS)]
+
+
 # GROUPS
 # Each is (name, H, nv). The directed groups are the model's directed cases,
 # which the top-level testbench sends as well.
@@ -123,6 +153,16 @@ def directed_groups():
         "small_rms": ("rms 4 LSB, zero noise variance", random_channel(rng, 4), 0),
         "one_lsb": ("one LSB a layer on its own antenna, zero noise variance", one_lsb_channel(), 0),
         "largest_q": ("six full-scale layers and a one-LSB layer, q = 36", largest_shift_channel(), 0),
+        "correlated": ("layers 0 and 1 at a correlation of 0.99, 30 dB SNR",
+                       correlated_channel(rng, 0.99), NV_30DB),
+        "first_weight": ("orthogonal layers, the first weight saturates in I",
+                         orthogonal_channel([125] + [150] * 7, range(8)), WEIGHT_NV),
+        "middle_weight": ("orthogonal layers, one weight saturates in I",
+                          orthogonal_channel([150] * 4 + [125] + [150] * 3, [0, 1, 2, 3, 16, 5, 6, 7]),
+                          WEIGHT_NV),
+        "last_weight": ("orthogonal layers, the last weight saturates in Q",
+                        orthogonal_channel([150] * 7 + [125], list(range(7)) + [31]), WEIGHT_NV),
+        "walsh": ("orthogonal layers at A' = 0.8, 30 dB SNR", walsh_channel(10362), NV_30DB),
     }
 
 
@@ -815,6 +855,9 @@ def build():
     files["factor/group_exponent.hex"] = (
         f"{count} lines: group exponent E, 8 bits signed", names,
         [hex_value(scaling["E"], 8) for scaling in scalings])
+    files["factor/clamped.hex"] = (
+        f"{count} lines: 1 where a pivot is clamped or a kept result saturates, as inv_clamped", names,
+        [hex_value(int(result["clamped"]), 1) for result in results])
     files["factor/cycles.hex"] = (
         f"{count} lines: cycles from the first phase-1 issue to inv_ready, 16 bits", names,
         [hex_value(result["cycles"], 16) for result in results])
@@ -829,10 +872,13 @@ def build():
     names = [case[0] for case in expansion_set]
     count = len(names)
     weights = []
+    saturated = []
     for _, H, P, q, u, _ in expansion_set:
-        per_lanes = [zfw.expand(P, q, u, H, lanes) for lanes in (1, 2, 3)]
+        points = set()
+        per_lanes = [zfw.expand(P, q, u, H, lanes, points) for lanes in (1, 2, 3)]
         assert per_lanes[0] == per_lanes[1] == per_lanes[2]
         weights.append(per_lanes[0])
+        saturated.append(bool(points))
     files["expansion/count.hex"] = ("number of groups, 8 bits", names, [hex_value(count, 8)])
     files["expansion/inverse.hex"] = (
         f"{count} groups x 36 lines: inverse P', slot 0..35 as {{im[17:0], re[17:0]}}", names,
@@ -852,6 +898,9 @@ def build():
     files["expansion/weights.hex"] = (
         f"{count} groups x 128 lines: weight beat 0..127, 64 bits, equal for LANES 1, 2 and 3",
         names, [hex_value(word, 64) for group in weights for word in group])
+    files["expansion/saturated.hex"] = (
+        f"{count} lines: 1 where a weight of the group saturates", names,
+        [hex_value(int(flag), 1) for flag in saturated])
     return files
 
 
diff --git a/model/test_model.py b/model/test_model.py
index bbd6d4d..93a48b1 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -408,6 +408,216 @@ def test_exponent_ends_are_the_limits():
     assert zfw.LIMITS["operand_shift"] == zfw.T_HIGH - zfw.T_LOW
 
 
+# CLAMPED GROUPS
+
+def traced_flag(beats, nv):
+    """The group and its flag read from the narrowing trace instead: a pivot
+    below one LSB, or any saturation after the normalizer."""
+    points = set()
+
+    def observe(point, where, part, value, shift, rounded, result):
+        if point == "phase1 pivot" and part == 0 and result < 1:
+            points.add("pivot clamp")
+        if rounded != result and not point.startswith("normalize"):
+            points.add(point)
+
+    zfw.observer = observe
+    try:
+        result = zfw.group(beats, nv)
+    finally:
+        zfw.observer = None
+    return result, points
+
+
+def saturated_weights(result):
+    """(layer, antenna, part) of every weight that saturates."""
+    found = set()
+
+    def observe(point, where, part, value, shift, rounded, result):
+        if point == "weight" and rounded != result:
+            found.add(where + (part,))
+
+    zfw.observer = observe
+    try:
+        zfw.expand(result["P"], result["q"], result["u"], result["H"], 1)
+    finally:
+        zfw.observer = None
+    return found
+
+
+def dropped_pivot_results(result, shifts):
+    """The scaled results of the pivot ops that the factor cell drops. The
+    cell scales the pivot by the diagonal entry still loaded in its slot,
+    with the previous group's s_i."""
+    values = []
+    for i, pivot in enumerate(result["factor"]["pivot_values"]):
+        values.append(zfw.rnd(pivot * result["normalized"][i][0], 16 - shifts[i]))
+    return values
+
+
+def bound_quotient(result, l):
+    """R_l = P'[l][l] G'_l / A'[l][l], exact."""
+    return result["P"][l][0] * result["gains"][l] / result["normalized"][l][0]
+
+
+@pytest.mark.parametrize("key, layer", [("empty_layer_nv0", 7), ("equal_layers_nv0", 5), ("all_zero_nv0", 0)])
+def test_pivot_clamp_counts(key, layer):
+    if key == "equal_layers_nv0":
+        H, nv = gen_cases.with_copied_layer(random_H(6), 2, 5), 0
+    elif key == "all_zero_nv0":
+        H, nv = gen_cases.constant_channel(0, 0), 0
+    else:
+        H, nv = directed(key)
+    result = run(H, nv)
+    pivots = result["factor"]["pivot_values"]
+    assert pivots[layer] < 1 and all(d >= 1 for d in pivots[:layer])
+    assert result["clamped"]
+
+    # a clamped pivot takes y at s = 8, which always saturates S[i][i] and P'
+    assert result["factor"]["pivots"][layer] == zfw.rsqrt(1)
+    assert {"phase2 diagonal", "phase3 sum"} <= set(result["factor"]["saturated"])
+
+
+def test_correlated_layers_saturate_the_product_alone():
+    H, nv = directed("correlated")
+    result = run(H, nv)
+    assert all(d >= 1 for d in result["factor"]["pivot_values"])
+    assert result["factor"]["saturated"] == ["phase3 sum"]
+    assert not result["weight_saturated"] and result["clamped"]
+
+
+def test_correlated_sweep_counts_every_saturated_product():
+    for correlation, row in accuracy.correlated_sweep():
+        assert row["clamped"] == row["saturated"] == (row["channels"] if correlation == 0.99 else 0)
+
+
+@pytest.mark.parametrize("key, place", [("first_weight", (0, 0, 0)), ("middle_weight", (4, 16, 0)),
+                                        ("last_weight", (7, 31, 1))])
+def test_weight_saturates_on_a_clean_factor(key, place):
+    H, nv = directed(key)
+    result = run(H, nv)
+    assert all(d >= 1 for d in result["factor"]["pivot_values"]) and not result["factor"]["saturated"]
+    assert saturated_weights(result) == {place}
+    assert result["weight_saturated"] and result["clamped"]
+
+    # E leaves no margin at an odd b_l: R_l lies within 2^-15 of 2^13, and
+    # P'[l][l] rounded to 12 fraction bits exceeds the exact inverse by more
+    l = place[0]
+    quotient = bound_quotient(result, l)
+    assert result["bits"][l] == 13 and 2 ** 13 * (1 - 2 ** -15) < quotient < 2 ** 13
+    assert result["E"] == ((13 + 2) >> 1) - result["t"][l]
+    excess = result["P"][l][0] * result["normalized"][l][0] / 2 ** 29 - 1
+    assert excess > 1 - quotient / 2 ** 13
+
+
+def test_orthogonal_layers_meet_the_bound_exactly():
+    # one layer alone on its antenna: |W[l][k]|^2 equals the bound up to the
+    # rounding of P', A' and G', so a weight saturates wherever R_l lies just
+    # below an odd power of two and P' rounds up
+    found = []
+    for amplitude in range(120, 131):
+        for nv in range(0, 1024, 8):
+            H = gen_cases.orthogonal_channel([amplitude] * 8, range(8))
+            result = run(H, nv)
+            if result["weight_saturated"]:
+                l = min(where[0] for where in saturated_weights(result))
+                assert result["bits"][l] % 2 == 1
+                assert bound_quotient(result, l) > 2 ** result["bits"][l] * (1 - 2 ** -13)
+                assert not result["factor"]["clamped"]
+                found.append((amplitude, nv))
+    assert found
+
+
+@pytest.mark.parametrize("key", ["weak_layer", "spread", "empty_layer", "small_rms", "one_lsb", "largest_q", "walsh"])
+def test_clean_directed_groups_do_not_count(key):
+    result = run(*directed(key))
+    assert not result["clamped"]
+
+
+def test_random_groups_do_not_count():
+    for seed in range(8):
+        for nv in (0, 0x2_0C4A, 0x200_0000):
+            assert not run(random_H(seed), nv)["clamped"], (seed, nv)
+
+
+def test_dropped_results_do_not_count():
+    # every pivot op of the Walsh group saturates in the cell's dropped
+    # result, after a clean group (s = 0) and after a clamped one (s = 8)
+    result = run(*directed("walsh"))
+    assert not result["clamped"]
+    assert all(d >= 2 ** 16.5 for d in result["factor"]["pivot_values"])
+    for shifts in ([0] * 8, [8] * 8):
+        assert all(value > 2 ** 17 - 1 for value in dropped_pivot_results(result, shifts))
+
+    # the same holds for nearly every clean group after a clamped one
+    clean = run(random_H(3), 0x2_0C4A)
+    assert not clean["clamped"]
+    assert all(value > 2 ** 17 - 1 for value in dropped_pivot_results(clean, [8] * 8))
+
+
+def test_flag_matches_the_trace():
+    gram_set, factor_set, expansion_set = gen_cases.case_sets()
+    for name, H, nv in gram_set:
+        result, points = traced_flag(zfw.pack_beats(H), nv)
+        assert result["clamped"] == bool(points), name
+        assert result["weight_saturated"] == ("weight" in points), name
+    for name, normalized, _, _ in factor_set:
+        result = zfw.factor(normalized)
+        assert result["clamped"] == (any(d < 1 for d in result["pivot_values"]) or bool(result["saturated"])), name
+
+
+def test_factor_flag_follows_the_product():
+    # In every case file matrix a clamped pivot, R or S that saturates also
+    # saturates P', so only P' and the weights decide the count.
+    for name, normalized, _, _ in gen_cases.case_sets()[1]:
+        result = zfw.factor(normalized)
+        assert result["clamped"] == ("phase3 sum" in result["saturated"]), name
+
+
+def test_count_stops_at_its_maximum():
+    assert zfw.count_clamped(0, True) == 1 and zfw.count_clamped(7, False) == 7
+    assert zfw.count_clamped(0xFFFE, True) == 0xFFFF and zfw.count_clamped(0xFFFF, True) == 0xFFFF
+
+
+def test_case_files_hold_flags_in_both_orders():
+    # The unit testbenches run their cases back to back, so a clean case must
+    # follow a flagged one, and the other way round.
+    for folder, name in (("factor", "clamped.hex"), ("expansion", "saturated.hex")):
+        flags = case_values(folder, name)
+        assert set(flags) == {0, 1}
+        pairs = set(zip(flags, flags[1:]))
+        assert {(0, 1), (1, 0)} <= pairs, folder
+
+
+def test_case_files_hold_the_flags_of_the_model():
+    flags = case_values("factor", "clamped.hex")
+    assert len(flags) == len(factor_file_cases())
+    assert flags == [int(zfw.factor(normalized)["clamped"]) for normalized, _, _ in factor_file_cases()]
+    flags = case_values("expansion", "saturated.hex")
+    assert len(flags) == len(expansion_file_cases())
+    for flag, (P, q, u, H) in zip(flags, expansion_file_cases()):
+        points = set()
+        zfw.expand(P, q, u, H, 1, points)
+        assert flag == int(bool(points))
+
+
+@pytest.mark.parametrize("lanes", [1, 2, 3])
+def test_next_copy_before_last_weight(lanes):
+    # The copy of the next group reaches the expansion's store before this
+    # group's last weight is written at LANES = 1 always, and at 2 and 3
+    # after a north stall, so a flag kept beside the store would move to the
+    # group before.
+    def early(run):
+        groups = [group for group in run.groups if group.copy is not None]
+        return [after.copy - group.weight_done for group, after in zip(groups, groups[1:])
+                if after.copy < group.weight_done]
+
+    steady = early(pipeline.carrier_run(lanes))
+    stalled = early(pipeline.stall_run(lanes)[0])
+    assert stalled and set(stalled) == {-pipeline.EXPANSION_WRITE_LATENCY}
+    assert (len(steady) == 68) if lanes == 1 else not steady
+
+
 # ACCURACY
 
 BOUNDED_ROWS = [(index, row) for index, row in enumerate(accuracy.ROWS) if row[4]]
@@ -432,6 +642,7 @@ def test_widths_hold_the_worst_case():
     assert zfw.signed_bits(zfw.LIMITS["expansion_acc"]) <= 41
     assert zfw.LIMITS["normalize_gain"] < 2 ** 17 and zfw.LIMITS["bound_product"] < 2 ** 34
     assert zfw.LIMITS["round_shift"] < 2 ** 6 and zfw.LIMITS["operand_shift"] < 2 ** 5
+    assert zfw.LIMITS["groups_clamped"] == 2 ** 16 - 1
     assert -16 <= zfw.T_LOW and zfw.T_HIGH <= 15
     assert zfw.signed_bits(zfw.LIMITS["group_exponent"]) <= 8
 
@@ -748,8 +959,8 @@ def mutated_narrow(event):
     point, kind, side, part = event[:4]
     narrow = zfw.narrow
 
-    def wrong(name, where, index, value, shift, width, negate=False):
-        result = narrow(name, where, index, value, shift, width, negate)
+    def wrong(name, where, index, value, shift, width, negate=False, saturated=None):
+        result = narrow(name, where, index, value, shift, width, negate, saturated)
         if name != point or ("re", "im")[index] != part or (len(event) == 5 and shift != event[4]):
             return result
         if kind == "left shift":
diff --git a/model/zfw_model.py b/model/zfw_model.py
index f23c2b9..92d5e3b 100644
--- a/model/zfw_model.py
+++ b/model/zfw_model.py
@@ -38,6 +38,7 @@ LIMITS = {
     "expansion_acc": 16 * 2 ** 17 * 370727,    # below 2^39.5, 41-bit signed
     "round_shift": 36,            # q from 0 to 36, 6-bit unsigned
     "group_exponent": 19,         # E from -19 to 17
+    "groups_clamped": 2 ** 16 - 1,    # GROUPS_CLAMPED, stops at 0xFFFF
 }
 
 largest = {name: 0 for name in LIMITS}
@@ -91,13 +92,17 @@ def usat(x, width):
 observer = None
 
 
-def narrow(point, where, part, value, shift, width, negate=False):
+def narrow(point, where, part, value, shift, width, negate=False, saturated=None):
+    """rnd and sat of one part. A saturating result adds its point to the set
+    saturated, where one is given."""
     rounded = rnd(value, shift) if shift >= 0 else value << -shift
     if negate:
         rounded = -rounded
     result = sat(rounded, width)
     if observer is not None:
         observer(point, where, part, value, shift, rounded, result)
+    if saturated is not None and result != rounded:
+        saturated.add(point)
     return result
 
 
@@ -330,18 +335,25 @@ SCHEDULE = schedule()
 PHASE3_SHIFT = 12                 # P' in Q6.12
 P_FRACTION = 24 - PHASE3_SHIFT
 
+# Every narrowing below gives a result that the unit keeps. The cell also
+# narrows values that it drops (the scaled result of a pivot op and the sum
+# of the inverse's diagonal op), which the model leaves out.
+
 def factor(normalized):
     assert len(normalized) == ENTRIES
     assert all(-2 ** 17 <= part < 2 ** 17 for value in normalized for part in value)
     rf = [tuple(value) for value in normalized]
     shift = [0] * LAYERS
+    pivots = []
+    saturated = set()
 
     def finalize_sum(point, i, j, acc, bits):
-        return tuple(narrow(point, (i, j), part, value, bits, 18) for part, value in enumerate(acc))
+        return tuple(narrow(point, (i, j), part, value, bits, 18, saturated=saturated)
+                     for part, value in enumerate(acc))
 
     def finalize_scaled(t, i, j, name, point, negate=False):
         y, s = rf[slot(i, i)][0], shift[i]
-        return tuple(narrow(point, (i, j), part, track(name, value * y), 16 - s, 18, negate)
+        return tuple(narrow(point, (i, j), part, track(name, value * y), 16 - s, 18, negate, saturated)
                      for part, value in enumerate(t))
 
     # PHASE 1 CHOLESKY
@@ -357,12 +369,13 @@ def factor(normalized):
                 track("phase1_acc", im)
             t = finalize_sum("phase1 pivot" if i == j else "phase1 sum", i, j, (re, im), 17)
             if i == j:
+                pivots.append(t[0])
                 y, s = rsqrt(t[0])
                 rf[slot(i, i)] = (y, 0)
                 shift[i] = s
             else:
                 rf[slot(i, j)] = finalize_scaled(t, i, j, "phase1_scale", "phase1 scale")
-    pivots = [(rf[slot(i, i)][0], shift[i]) for i in range(LAYERS)]
+    roots = [(rf[slot(i, i)][0], shift[i]) for i in range(LAYERS)]
     after_cholesky = list(rf)
 
     # PHASE 2 TRIANGULAR INVERSE
@@ -378,7 +391,7 @@ def factor(normalized):
             t = finalize_sum("phase2 sum", i, j, (re, im), 17)
             rf[slot(i, j)] = finalize_scaled(t, i, j, "phase2_scale", "phase2 scale", negate=True)
         y = rf[slot(i, i)][0]
-        rf[slot(i, i)] = (narrow("phase2 diagonal", (i, i), 0, y << shift[i], 4, 18), 0)
+        rf[slot(i, i)] = (narrow("phase2 diagonal", (i, i), 0, y << shift[i], 4, 18, saturated=saturated), 0)
     after_inverse = list(rf)
 
     # PHASE 3 PRODUCT
@@ -395,7 +408,9 @@ def factor(normalized):
 
     return {"P": rf, "cycles": SCHEDULE["cycles"],
             "ops": SCHEDULE["ops"], "phases": SCHEDULE["phases"],
-            "pivots": pivots, "cholesky": after_cholesky, "inverse": after_inverse}
+            "pivots": roots, "cholesky": after_cholesky, "inverse": after_inverse,
+            "pivot_values": pivots, "saturated": sorted(saturated),
+            "clamped": any(d < 1 for d in pivots) or bool(saturated)}
 
 
 # EXPONENTS
@@ -452,7 +467,7 @@ def operand(H, u, k, j):
     return (track("expansion_operand", hr << u[j]), track("expansion_operand", -hi << u[j]))
 
 
-def weight(A, H, q, u, l, k):
+def weight(A, H, q, u, l, k, saturated=None):
     re = im = 0
     for j in range(LAYERS):
         pr, pi = multiply(A[l][j], operand(H, u, k, j))
@@ -460,10 +475,11 @@ def weight(A, H, q, u, l, k):
         im += pi
     track("expansion_acc", re)
     track("expansion_acc", im)
-    return narrow("weight", (l, k), 0, re, q[l], 16), narrow("weight", (l, k), 1, im, q[l], 16)
+    return (narrow("weight", (l, k), 0, re, q[l], 16, saturated=saturated),
+            narrow("weight", (l, k), 1, im, q[l], 16, saturated=saturated))
 
 
-def expand(P, q, u, H, lanes):
+def expand(P, q, u, H, lanes, saturated=None):
     assert 1 <= lanes <= 3 and len(q) == LAYERS and len(u) == LAYERS
     assert all(0 <= value <= LIMITS["round_shift"] for value in q)
     assert all(0 <= value <= LIMITS["operand_shift"] for value in u)
@@ -477,7 +493,7 @@ def expand(P, q, u, H, lanes):
             for x in range(lanes):
                 l = r * lanes + x
                 if l < LAYERS:
-                    W[l][k] = weight(A, H, q, u, l, k)
+                    W[l][k] = weight(A, H, q, u, l, k, saturated)
     beats = []
     for n in range(BEATS):
         k, p = n >> 2, n & 3
@@ -495,15 +511,27 @@ def unpack_weights(beats):
     return [[H[k][l] for k in range(ANTENNAS)] for l in range(LAYERS)]
 
 
+# CLAMPED GROUPS
+# A group counts once in GROUPS_CLAMPED when a pivot is clamped, a result of
+# the factor unit saturates, or a weight saturates. The normalizer's
+# saturation is left out.
+
 def group(beats, nv, lanes=2):
     """Every stage of one group, for tests and vector files."""
     H = unpack_beats(beats)
     t, gains, normalized = normalize(gram(H), nv)
     result = factor(normalized)
     scaling = exponents(result["P"], t, gains, normalized)
-    weights = expand(result["P"], scaling["q"], scaling["u"], H, lanes)
+    saturated = set()
+    weights = expand(result["P"], scaling["q"], scaling["u"], H, lanes, saturated)
     return {"H": H, "t": t, "gains": gains, "normalized": normalized, "factor": result,
-            "P": result["P"], **scaling, "weights": weights}
+            "P": result["P"], **scaling, "weights": weights, "weight_saturated": bool(saturated),
+            "clamped": result["clamped"] or bool(saturated)}
+
+
+def count_clamped(count, clamped):
+    """GROUPS_CLAMPED after a group's last weight is written."""
+    return track("groups_clamped", min(count + int(clamped), LIMITS["groups_clamped"]))
 
 
 def group_weights(beats, nv, lanes=2):
