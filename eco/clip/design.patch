--- a/design.json
+++ b/design.json
@@ -54,16 +54,18 @@
       "tests/cases"
     ],
     "plusargs": [
-      "+test=workload",
-      "+test=stalls +seed=1",
-      "+test=stalls +seed=2",
-      "+test=backpressure +seed=3",
-      "+test=saturate",
-      "+test=axi +seed=4",
-      "+test=axi +seed=5",
-      "+test=reset_core +seed=6",
-      "+test=reset_axi +seed=7",
-      "+test=reset_commit +seed=8"
+      "+test=workload +cases=build/ola_top_clip/src/tests/cases",
+      "+test=stalls +seed=1 +cases=build/ola_top_clip/src/tests/cases",
+      "+test=stalls +seed=2 +cases=build/ola_top_clip/src/tests/cases",
+      "+test=backpressure +seed=3 +cases=build/ola_top_clip/src/tests/cases",
+      "+test=saturate +cases=build/ola_top_clip/src/tests/cases",
+      "+test=axi +seed=4 +cases=build/ola_top_clip/src/tests/cases",
+      "+test=axi +seed=5 +cases=build/ola_top_clip/src/tests/cases",
+      "+test=reset_core +seed=6 +cases=build/ola_top_clip/src/tests/cases",
+      "+test=reset_axi +seed=7 +cases=build/ola_top_clip/src/tests/cases",
+      "+test=reset_commit +seed=8 +cases=build/ola_top_clip/src/tests/cases",
+      "+test=clip +seed=9 +cases=build/ola_top_clip/src/tests/cases",
+      "+test=wrap +seed=10 +cases=build/ola_top_clip/src/tests/cases"
     ]
   },
   "spec": "doc/plan.rst",
