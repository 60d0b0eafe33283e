--- a/tb/colobus_me_tb.sv
+++ b/tb/colobus_me_tb.sv
@@ -425,7 +425,9 @@
   task automatic load_case();
     string directory;
     int blocks;
-    directory = {"tests/cases/", case_name, "/"};
+    // The sign-off command runs the bench from the project's root, so the patched copy reads the
+    // cases of the copy, which the exclusion changes.
+    directory = {"build/eco/source/tests/cases/", case_name, "/"};
     foreach (meta[i]) begin
       meta[i] = '0;
     end
