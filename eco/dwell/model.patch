diff --git a/model/chest_model/covariance.py b/model/chest_model/covariance.py
index 7eb5aa6..21054e5 100644
--- a/model/chest_model/covariance.py
+++ b/model/chest_model/covariance.py
@@ -54,3 +54,4 @@ def covariance_bins(desc, h, taps=TAPS):
     # every add of one bin and component, in arrival order. A product is
-    # only taken when both pilots lie in the same subband.
+    # only taken when both pilots lie in the same subband, and a symbol
+    # marked in the descriptor's dwell bits adds nothing.
     index = np.arange(h.shape[1])
@@ -59,3 +60,3 @@ def covariance_bins(desc, h, taps=TAPS):
         for symbol in range(h.shape[0]):
-            if h.shape[1] <= lag:
+            if h.shape[1] <= lag or (desc.dwell >> symbol) & 1:
                 continue
diff --git a/model/chest_model/top.py b/model/chest_model/top.py
index acc7b9b..38729f8 100644
--- a/model/chest_model/top.py
+++ b/model/chest_model/top.py
@@ -33,3 +33,4 @@ def beam_layer(desc, pilots, cfg=None, taps=TAPS):
     sums = phase.symbol_sums(desc, h)
-    model = phase.phase_fit(sums, desc.present, desc.pos)
+    fitted = [p and not (desc.dwell >> m) & 1 for m, p in enumerate(desc.present)]
+    model = phase.phase_fit(sums, fitted, desc.pos)
     words = output.estimates(desc, h, tapsets, model, taps)
