--- x/designs/density_engine_1k.json
+++ x/designs/density_engine_1k.json
@@ -59,7 +59,7 @@
     "data": [],
     "plusargs": [
       "+test=throughput +seed=1",
-      "+test=trigger +seed=2",
+      "+test=trigger +seed=2 +then=single_shot +then_seed=15",
       "+test=workload +seed=3",
       "+test=decay +seed=4",
       "+test=stalls +seed=5",
