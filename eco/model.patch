diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -286,6 +286,48 @@
     return word_a, (word_b & ~(0xFFFF << 96)) | ((c // 2) & 0xFFFF) << 96
 
 
+# CQI CAP
+
+def read_case(name):
+    def words(file):
+        with open("tests/cases/%s/%s" % (name, file)) as handle:
+            return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
+    return words("config.hex"), words("chan.hex"), words("noise.hex"), words("mitab.hex")
+
+
+def capped_words(words, cap):
+    # The testbench's rule: each CQI field at most cap, cap 0 leaves the report
+    if cap == 0:
+        return list(words)
+    out = []
+    for word in words:
+        if word >> 28 == 0x2:
+            fields = [min((word >> (4 * j)) & 0xF, cap) for j in range(6)]
+            word = word & ~0xFFFFFF | model.pack(fields, 4)
+        elif word >> 28 == 0x1:
+            word = word & ~(0xF << 20) | min((word >> 20) & 0xF, cap) << 20
+        out.append(word)
+    return out
+
+
+def check_cap():
+    for name in ("small", "order"):
+        config, beats, noise, mi = read_case(name)
+        plain = model.report(config, beats, noise, mi)
+        misses = []
+        for cap in range(16):
+            capped = model.report([config[0] | cap << 16] + config[1:], beats, noise, mi)
+            if capped != capped_words(plain, cap):
+                misses.append(cap)
+        report("cqi_cap", not misses and model.config_fields(config[0] | 5 << 16)["cap"] == 5,
+               "%s: %d words at caps 0 to 15, %s" % (name, len(plain), "misses at %s" % misses if misses else "every cap as derived"))
+
+
+def zero_cap(avg, thresholds, cap=0):
+    return min(sum(avg >= thr for thr in thresholds), cap)
+
+
+good_cqi = model.cqi
 good_candidates = model.candidates
 good_rotation = model.rotate_noise
 good_qr = model.qr_sample
@@ -297,6 +339,7 @@
     "gconj": ("zb_rotation", lambda: setattr(model, "rotate_noise", unconjugated_rotation)),
     "chalf": ("g_unitary", lambda: setattr(model, "qr_sample", halved_c)),
     "labels": ("llr_exhaustive", lambda: setattr(model, "label_bits", binary_labels)),
+    "cap0": ("cqi_cap", lambda: setattr(model, "cqi", zero_cap)),
 }
 
 CHECKS = {
@@ -305,6 +348,7 @@
     "mi_exhaustive": check_mi,
     "qpsk_awgn": check_qpsk,
     "rotation": check_rotation,
+    "cqi_cap": check_cap,
 }
 
 
diff -ruN a/model/cqi_model.py b/model/cqi_model.py
--- a/model/cqi_model.py
+++ b/model/cqi_model.py
@@ -384,11 +384,12 @@
         "nhyp": ((config >> 9) & 7) + 1,
         "sb": 4 << ((config >> 12) & 3),
         "mod": (config >> 14) & 3,
+        "cap": (config >> 16) & 0xF,
     }
 
 
-def make_config(nrb, nhyp, sb_code, mod):
-    return nrb | (nhyp - 1) << 9 | sb_code << 12 | mod << 14
+def make_config(nrb, nhyp, sb_code, mod, cap=0):
+    return nrb | (nhyp - 1) << 9 | sb_code << 12 | mod << 14 | cap << 16
 
 
 def average(total, count):
@@ -397,8 +398,9 @@
     return min(65535, (total * 128 + count) // (2 * count))
 
 
-def cqi(avg, thresholds):
-    return sum(avg >= thr for thr in thresholds)
+def cqi(avg, thresholds, cap=0):
+    mapped = sum(avg >= thr for thr in thresholds)
+    return min(mapped, cap) if cap else mapped
 
 
 def sample_draws(config, seed, beats):
@@ -436,14 +438,14 @@
         codes = []
         for s in range(subbands):
             count = per_rb * (min(nrb, (s + 1) * sb) - s * sb)
-            codes.append(cqi(average(sums[hyp][s], count), thresholds))
+            codes.append(cqi(average(sums[hyp][s], count), thresholds, fields["cap"]))
         for w in range(-(-subbands // 6)):
             word = 0x2 << 28 | hyp << 24
             for j, code in enumerate(codes[6 * w:6 * w + 6]):
                 word |= code << (4 * j)
             words.append(word)
         wide = average(sum(sums[hyp]), per_rb * nrb)
-        words.append(0x1 << 28 | hyp << 24 | cqi(wide, thresholds) << 20 | wide)
+        words.append(0x1 << 28 | hyp << 24 | cqi(wide, thresholds, fields["cap"]) << 20 | wide)
 
     words.append(0xF << 28 | fields["nhyp"] << 24)
     return words
