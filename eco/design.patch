--- a/design.json
+++ b/design.json
@@ -70,7 +70,9 @@
       "+test=reset_core",
       "+test=reset_apb",
       "+test=reset_sweep",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=cap",
+      "+test=cap_config"
     ]
   },
   "spec": "doc/spec.rst",
