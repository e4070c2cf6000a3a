diff -ruN a/designs/celle_alf_1250.json b/designs/celle_alf_1250.json
--- a/designs/celle_alf_1250.json
+++ b/designs/celle_alf_1250.json
@@ -53,7 +53,8 @@
     "top": "celle_alf_tb",
     "files": [
       "tb/celle_alf_reference.sv",
-      "tb/celle_alf_tb.sv"
+      "tb/celle_alf_tb.sv",
+      "tb/reset_access_tb.sv"
     ],
     "inc": [],
     "data": [
