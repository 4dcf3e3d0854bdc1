Revision 2 of the specification: the bench runs of release 1.1, applied by make to a copy in the build folder.
--- x/design.json
+++ x/design.json
@@ -61,7 +61,9 @@
       "+test=resets +seed=7",
       "+test=bist +seed=8",
       "+test=registers +seed=9",
-      "+test=arithmetic +seed=10"
+      "+test=arithmetic +seed=10",
+      "+test=clear_period +seed=11",
+      "+test=clear_race +seed=12"
     ],
     "seconds": 40
   },
