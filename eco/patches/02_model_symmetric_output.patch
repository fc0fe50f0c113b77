--- a/model/iqc_model.py
+++ b/model/iqc_model.py
@@ -39,6 +39,11 @@
     return max(low, min(high, value))
 
 
+def sat_symmetric(value, bits):
+    high = (1 << (bits - 1)) - 1
+    return max(-high, min(high, value))
+
+
 def to_signed(value, bits):
     value &= (1 << bits) - 1
     if value >> (bits - 1):
@@ -227,8 +232,10 @@
     return real, imag
 
 
+# The beamformer negates Q for the conjugate, and -8192 has no 14-bit negation,
+# so the output range is -8191 to +8191 (sat14s).
 def round_output(value):
-    return sat(rnd(value, 16), 14)
+    return sat_symmetric(rnd(value, 16), 14)
 
 
 # Channel
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -41,6 +41,21 @@
         self.assertEqual(model.sat(-8192, 14), -8192)
         self.assertEqual(model.sat(8192, 14), 8191)
 
+    def test_symmetric_saturation(self):
+        for value, expected in ((-8193, -8191), (-8192, -8191), (-8191, -8191), (0, 0),
+                                (8191, 8191), (8192, 8191), (-40000, -8191)):
+            self.assertEqual(model.sat_symmetric(value, 14), expected, value)
+
+    def test_output_rounding_bounds(self):
+        # Halves go up, so -8191.5 rounds to -8191 and anything below it to -8192 or less
+        self.assertEqual(model.round_output(-8191 * 65536 - 32768), -8191)
+        self.assertEqual(model.round_output(-8191 * 65536 - 32769), -8191)
+        self.assertEqual(model.round_output(-8192 * 65536), -8191)
+        self.assertEqual(model.round_output(-8193 * 65536), -8191)
+        self.assertEqual(model.round_output(8191 * 65536 + 32767), 8191)
+        self.assertEqual(model.round_output(8191 * 65536 + 32768), 8191)
+        self.assertEqual(model.round_output(-8190 * 65536), -8190)
+
     def test_mu_over_six(self):
         self.assertEqual(model.mu_over_six(0), 0)
         self.assertEqual(model.mu_over_six(32767), 21845)
@@ -161,18 +176,49 @@
         self.assertEqual(model.port_latency(2), 20)
 
     def test_full_scale_and_saturation(self):
+        # A full-scale -2048 at a = 1.0 rounds to exactly -8192, which leaves as -8191
         samples = [(-2048, 2047)] * 12 + [(2047, -2048)] * 12
         outputs = model.run_channel(samples, model.CoefSet(a=UNITY))
-        self.assertEqual(outputs[11][1:], (-8192, 8188))
-        self.assertEqual(outputs[23][1:], (8188, -8192))
+        self.assertEqual(outputs[11][1:], (-8191, 8188))
+        self.assertEqual(outputs[23][1:], (8188, -8191))
 
         outputs = model.run_channel(samples, model.CoefSet(a=(24576, 0)))
-        self.assertEqual(outputs[11][1:], (-8192, 8191))
-        self.assertEqual(outputs[23][1:], (8191, -8192))
+        self.assertEqual(outputs[11][1:], (-8191, 8191))
+        self.assertEqual(outputs[23][1:], (8191, -8191))
 
         outputs = model.run_channel(samples, model.CoefSet(a=(-16384, 0)))
         self.assertEqual(outputs[11][1:], (8191, -8188))
 
+    def test_symmetric_range_at_the_edges(self):
+        # With a = 1.0, mu = 0 and tap D + 1 = (8, 0), output I is 4 * i + i_before / 512 and
+        # output Q is 4 * q - q_before / 512, where i and q are the centre sample's ADC codes
+        # and i_before and q_before those of the sample before it.
+        cases = [
+            # (sample before, centre sample), rounded I and Q, output I and Q
+            (((0, 0), (-2048, -2048)), (-8192, -8192), (-8191, -8191)),
+            (((-512, 512), (-2048, -2048)), (-8193, -8193), (-8191, -8191)),
+            (((512, -512), (-2048, -2048)), (-8191, -8191), (-8191, -8191)),
+            (((1536, -1536), (2047, 2047)), (8191, 8191), (8191, 8191)),
+            (((-512, 0), (-2048, -2047)), (-8193, -8188), (-8191, -8188)),
+        ]
+        for taps in (2, 5):
+            centre = model.centre_offset(taps)
+            image = [(0, 0)] * model.MAX_IMAGE_TAPS
+            image[centre + 1] = (8, 0)
+            coef = model.CoefSet(a=UNITY, taps=image)
+            samples = [(0, 0)] * 4
+            for (before, sample), _, _ in cases:
+                samples += [before, sample, (0, 0), (0, 0)]
+            samples += [(0, 0)] * 4
+            channel = model.Channel(image_taps=taps)
+            results = [channel.step(i, q, coef) for i, q in samples]
+            for index, (_, rounded, expected) in enumerate(cases):
+                n = 4 + 4 * index + 1 + 2 + centre
+                valid, out_i, out_q, trace = results[n]
+                self.assertEqual(tuple(model.rnd(part, 16) for part in trace["w"]), rounded,
+                                 f"taps {taps}, case {index}")
+                self.assertEqual((valid, out_i, out_q), (True,) + expected, f"taps {taps}, case {index}")
+
 
 class DcRemoval(unittest.TestCase):
     def test_constant_settles_to_zero(self):
