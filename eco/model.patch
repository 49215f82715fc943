diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1151,3 +1151,72 @@
     assert status == [("sent", None), ("dropped", "late"), ("dropped", "aborted"), ("sent", None)]
     assert run.counters["ignored"] == 1
     assert [group.seq for group in run.groups] == [0, 1, 2, 3]
+
+
+# GROUP ERROR FLAG
+
+@pytest.mark.parametrize("drop", zfw.DROP_REASONS)
+def test_each_drop_sets_the_error_flag(drop):
+    assert zfw.group_error(False, drop) is True
+    assert zfw.group_error(True, drop) is True
+
+
+def test_clamp_sets_the_error_flag_and_a_clean_group_keeps_it():
+    assert zfw.group_error(False) is False
+    assert zfw.group_error(False, clamped=True) is True
+    assert zfw.group_error(True) is True
+    assert zfw.group_error(True, clamped=False) is True
+
+
+def test_ignored_beats_are_no_drop():
+    with pytest.raises(AssertionError):
+        zfw.group_error(False, "ignored")
+
+
+def test_error_flag_at_the_counter_maximum():
+    # GROUPS_CLAMPED stands still at 0xFFFF, the flag is set all the same
+    count = 0xFFFF
+    assert zfw.count_clamped(count, True) == count
+    assert zfw.group_error(False, clamped=True) is True
+
+
+@pytest.mark.parametrize("key, clamped", [("walsh", False), ("weak_layer", False), ("correlated", True),
+                                          ("empty_layer_nv0", True), ("last_weight", True)])
+def test_error_flag_follows_the_clamp_of_a_group(key, clamped):
+    result = run(*directed(key))
+    assert result["clamped"] == clamped
+    assert zfw.group_error(False, clamped=result["clamped"]) == clamped
+
+
+def test_error_flag_after_each_group_of_a_faulty_stream():
+    # sent, late, aborted, sent, with an ignored beat after the last start,
+    # and the software's clear after the third group
+    G = pipeline.group_interval(2)
+    beats = pipeline.spread_group(0, 0, G)
+    beats += pipeline.spread_group(G, 1, G + 1)
+    beats += pipeline.spread_group(3 * G, 2, 128)[:100]
+    beats += pipeline.spread_group(4 * G - 10, 3, 128)
+    beats += [(4 * G + 200, (False, 0, 9, 5))]
+    run = pipeline.Pipeline(2, beats).run()
+    assert run.counters["ignored"] == 1
+
+    flags = []
+    flag = False
+    for index, group in enumerate(run.groups):
+        if index == 3:
+            flag = False
+        flag = zfw.group_error(flag, getattr(group, "reason", None))
+        flags.append(flag)
+    assert flags == [False, True, True, False]
+
+
+def test_error_flag_through_a_north_stall():
+    run, _ = pipeline.stall_run(2)
+    reasons = [getattr(group, "reason", None) for group in run.groups]
+    first = reasons.index("no_bank")
+    flags = []
+    flag = False
+    for reason in reasons:
+        flag = zfw.group_error(flag, reason)
+        flags.append(flag)
+    assert flags == [False] * first + [True] * (len(reasons) - first)
diff -ruN a/model/zfw_model.py b/model/zfw_model.py
--- a/model/zfw_model.py
+++ b/model/zfw_model.py
@@ -537,3 +537,17 @@
 def group_weights(beats, nv, lanes=2):
     result = group(beats, nv, lanes)
     return result["E"], result["weights"]
+
+
+# GROUP ERROR FLAG
+# GROUP_ERROR is set by a group that the ingress drops or that counts in
+# GROUPS_CLAMPED, also with the counter stopped at 0xFFFF. Beats ignored
+# without a start belong to no group and leave it. Only a clear or a core
+# reset takes it down.
+DROP_REASONS = ("no_bank", "aborted", "late")
+
+
+def group_error(flag, drop=None, clamped=False):
+    """GROUP_ERROR after a group, from its value before; drop names the reason of a dropped group."""
+    assert drop is None or drop in DROP_REASONS, drop
+    return bool(flag) or drop is not None or bool(clamped)
