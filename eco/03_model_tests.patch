diff --git a/tests/test_model.py b/tests/test_model.py
index 8b0f4d0..e21ee10 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -198,14 +198,6 @@ def test_noise_only_false_alarms_comparable_across_du():
     assert abs(10 * np.log10(unnormalised[415] / unnormalised[439])) > 10
 
 
-ADJACENT_REASON = (
-    "a strong zero-delay preamble leaks through the zero-padded IFFT's main lobe into the second-last bin "
-    "of the neighbouring window, which the first/last-bin shadowing rule does not cover; the neighbour is "
-    "reported as a second preamble"
-)
-
-
-@pytest.mark.xfail(strict=True, reason=ADJACENT_REASON)
 def test_adjacent_preamble_strong_signal_single_report():
     u = inverse(100)
     params = root_params(u, 0, 0, 0)
@@ -221,7 +213,7 @@ def test_adjacent_preamble_strong_signal_single_report():
 # ADJACENT PREAMBLES AT A RECEIVER THRESHOLD
 ADJACENT_ROOT = 344
 ADJACENT_SEEDS = range(5)
-ONSET_DB = 7
+FRESH_SEEDS = range(500, 505)
 
 
 @functools.lru_cache
@@ -229,12 +221,12 @@ def receiver_threshold():
     return noise_threshold(root_params(ADJACENT_ROOT, 0, 0, 0), 1000, 20000)
 
 
-def adjacent_trials(excess_db):
+def adjacent_trials(excess_db, seeds=ADJACENT_SEEDS):
     """Every cyclic shift of u = 344 alone at zero delay and excess_db above the receiver threshold."""
     params = root_params(ADJACENT_ROOT, 0, 0, 0)
     threshold = receiver_threshold()
     for v in range(params.w):
-        for k in ADJACENT_SEEDS:
+        for k in seeds:
             _, detections, values, _ = preamble_at_excess(params, v, 0, excess_db, threshold, 1000 * (v + 1) + k)
             yield v, k, [d.v for d in detections if d.detected], values / threshold
 
@@ -259,24 +251,19 @@ def test_adjacent_preamble_near_threshold_single_report():
         assert reported == [v], (v, k, reported)
 
 
-def test_adjacent_preamble_report_onset():
-    """Lowest excess over the receiver threshold at which a lone shift of u = 344 gives a second report.
+@pytest.mark.parametrize("seeds", [ADJACENT_SEEDS, FRESH_SEEDS], ids=["set_seeds", "fresh_seeds"])
+def test_adjacent_preamble_single_report_up_to_20_db(seeds):
+    """Every lone shift of u = 344 gives exactly one report from 5 to 20 dB above the receiver threshold.
 
-    Same threshold, shifts and seeds as the 5 dB test. The excess is raised from 0 dB in steps of 1 dB,
-    every trial again set to that excess by its amplitude. The first second report comes at 7 dB
-    (shift 7 seed 4 also reports shift 8, and shift 13 seed 4 reports shift 14), at SNRs of -12.7 and
-    -12.1 dB a sample. It is the next shift, whose window ends just below the peak, as in the
-    strong-signal test. Up to 6 dB no trial gives a second report.
+    Same threshold, shifts and seeding as the 5 dB test, in steps of 1 dB. Without the leakage mask a
+    sidelobe bin of the peak, inside the neighbouring window, gives a second report from 7 dB on.
+    The seeds 500 to 504 were not used when the mask's shifts were chosen.
     """
-    onset, seconds = None, []
-    for excess in range(16):
-        seconds = [(v, k, reported) for v, k, reported, _ in adjacent_trials(float(excess)) if len(reported) > 1]
-        if seconds:
-            onset = excess
-            break
-    print(f"\nsecond report from {onset} dB above THRESHOLD {receiver_threshold()}: {seconds}")
-    assert onset == ONSET_DB, (onset, seconds)
-    assert all(reported == [v, v + 1] for v, _, reported in seconds), seconds
+    seconds = []
+    for excess in range(5, 21):
+        seconds += [(excess, v, k, reported) for v, k, reported, _ in adjacent_trials(float(excess), seeds)
+                    if reported != [v]]
+    assert not seconds, seconds
 
 
 # COMMITTED CASES
