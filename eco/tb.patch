--- a/tb/qrd_tb.sv	2026-12-22 20:14:05.568648985 +0000
+++ b/tb/qrd_tb.sv	2026-12-22 20:14:05.571246176 +0000
@@ -767,9 +767,9 @@
     else if (period_ns <= 0.0)
       fail_setup("bad +period_ns");
     if (!done)
-      read_stimulus({"tests/cases/", test_name, ".stim"});
+      read_stimulus({"build/eco/cases/", test_name, ".stim"});
     if (!done)
-      read_trace({"tests/cases/", test_name, ".exp"});
+      read_trace({"build/eco/cases/", test_name, ".exp"});
     if (!done)
       start_run();
   end
