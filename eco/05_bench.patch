diff --git a/design.json b/design.json
index 21e7b10..98b15c6 100644
--- a/design.json
+++ b/design.json
@@ -12,6 +12,7 @@
     "rtl/prach_fft_scale.sv",
     "rtl/prach_fft_twiddle.sv",
     "rtl/prach_fft_twiddle_mult.sv",
+    "rtl/prach_leak_limit.sv",
     "rtl/prach_report_queue.sv",
     "rtl/prach_reset_sync.sv",
     "rtl/prach_ring_rx.sv",
@@ -86,7 +87,7 @@
       "+test=reports +cases=workload",
       "+test=occasions +cases=overrun,no_job,workload",
       "+test=resets +cases=type_a",
-      "+test=adjacent +cases=adjacent,window_edges,window_edges_b +sent0=1:0,7:0,13:0 +sent1=0:0,1:14,5:0,10:14,17:14 +sent2=0:0,2:14,4:0,5:14",
+      "+test=adjacent +cases=adjacent,window_edges,window_edges_b,leak_type_a,leak_type_b,mask_keeps,two_sources,mask_distance_two,mask_allowance,low_peaks,mask_distance_three,mask_own_image +sent0=1:0,7:0,13:0 +sent1=0:0,1:14,5:0,10:14,17:14 +sent2=0:0,2:14,4:0,5:14 +sent3=3:0,4:0 +sent4=2:0,5:0,6:0 +sent5=1:0,2:14 +sent6=3:0,7:0 +sent7=1:0 +sent8=0:0 +sent9=3:0,7:0 +sent10=3:0,10:0,11:12 +sent11=3:0",
       "+test=workload +cases=workload",
       "+test=detect +cases=sets_a,sets_b,tile_rounding,image_windows,tile_steps"
     ]
diff --git a/tb/prach_tb.sv b/tb/prach_tb.sv
index 3f593ef..fa6b7a2 100644
--- a/tb/prach_tb.sv
+++ b/tb/prach_tb.sv
@@ -71,6 +71,7 @@ module prach_tb;
 
   string test_name;
   string case_list;
+  string case_root;
   int    seed;
   int    gap_pct;
   real   clk_period_ns;
@@ -80,6 +81,8 @@ module prach_tb;
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "detect";
     if (!$value$plusargs("cases=%s", case_list)) case_list = "";
+    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases/";
+    if (case_root.len() > 0 && case_root[case_root.len() - 1] != "/") case_root = {case_root, "/"};
     if (!$value$plusargs("gaps=%d", gap_pct)) gap_pct = 0;
     if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 800000;
   end
@@ -172,7 +175,7 @@ module prach_tb;
     int    probe;
     c = new();
     c.name = name;
-    dir = {"tests/cases/", name, "/"};
+    dir = {case_root, name, "/"};
 
     read_words({dir, "regs.hex"}, count);
     for (int i = 1; i <= count; i++) begin
