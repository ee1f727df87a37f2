--- a/design.json
+++ b/design.json
@@ -81,7 +81,7 @@
       "+test=sweep_apb",
       "+test=sweep_core",
       "+test=random +seed=5",
-      "+test=vectors"
+      "+test=vectors +cases=tests/cases/lookup"
     ]
   },
   "spec": "doc/interface.rst",
