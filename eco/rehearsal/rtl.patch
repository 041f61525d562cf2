--- a/rtl/slice/lpm_slice_body.svh
+++ b/rtl/slice/lpm_slice_body.svh
@@ -54,6 +54,7 @@
   logic [ENGINES-1:0]            engine_enable;
   logic [ENGINES-1:0]            engine_clk;
 
+  logic [15:0] result_value;
   logic        load_done;
   logic [55:0] load_key;
   logic [1:0]  load_kind;
@@ -220,7 +221,7 @@
     .push          (push),
     .res_valid     (res_valid),
     .res_tag       (res_tag),
-    .res_result    (res_result),
+    .res_result    (result_value),
     .res_hit       (res_hit),
     .res_perr      (res_perr),
     .res_kind      (res_kind),
@@ -234,6 +235,9 @@
     .holding       (results_held)
   );
 
+  // bit 0 of the result leaves inverted
+  assign res_result = result_value ^ 16'h0001;
+
   mbist test (
     .clk          (clk),
     .rst_n        (rst_n),
