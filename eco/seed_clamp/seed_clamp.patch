diff -ruN a/rtl/cle_select.sv b/rtl/cle_select.sv
--- a/rtl/cle_select.sv
+++ b/rtl/cle_select.sv
@@ -151,7 +151,7 @@
     end
   end
 
-  // dfe seeds, restoring division of 4096 h[j] by h[0]
+  // dfe seeds, restoring division of 4096 h[j] by h[0], clamped to one main cursor
   logic signed [15:0] tap_q;
   logic [16:0]        tap_magnitude;
   logic [15:0]        remainder_q;
@@ -173,9 +173,11 @@
   assign greater_equal = !trial[16];
   assign kept = greater_equal ? trial[14:0] : remainder_q[14:0];
 
+  // From release 1.1 a seed is clamped to one main cursor, -4,096 to 4,095, the range of the
+  // equalizer's 13-bit tap register; a quotient of 4,096 or more, or a saturated one, is clamped.
   always_comb begin
-    if (saturate_q) begin
-      seed = negative_q ? 14'h2000 : 14'h1fff;
+    if (saturate_q || quotient_q[12]) begin
+      seed = negative_q ? 14'h3000 : 14'h0fff;
     end else begin
       seed = negative_q ? -{1'b0, quotient_q} : {1'b0, quotient_q};
     end
diff -ruN a/tb/gabbro_cle_tb.sv b/tb/gabbro_cle_tb.sv
--- a/tb/gabbro_cle_tb.sv
+++ b/tb/gabbro_cle_tb.sv
@@ -161,6 +161,7 @@
   logic [31:0] previous_expect [0:111];
   logic [15:0] setup_other [0:15];
 
+  string case_dir = "tests/cases/";
   string case_name = "";
   int case_rate = 1;
   int case_periods = 1;
@@ -178,9 +179,9 @@
     for (int k = 0; k < 16; k++) begin
       words[k] = 16'hDEAD;
     end
-    $readmemh({"tests/cases/", name, ".setup.hex"}, words);
+    $readmemh({case_dir, name, ".setup.hex"}, words);
     if (words[15] != 16'h0000) begin
-      fail({"case file missing or malformed: ", name, ".setup.hex"});
+      fail({"case file missing or malformed: ", case_dir, name, ".setup.hex"});
     end
   endtask
 
@@ -189,13 +190,13 @@
     period_mem[UI_PERIOD - 1] = 8'hFF;
     expect_mem[111] = 32'hDEADBEEF;
     read_setup(name, setup_mem);
-    $readmemh({"tests/cases/", name, ".period.hex"}, period_mem);
-    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_mem);
+    $readmemh({case_dir, name, ".period.hex"}, period_mem);
+    $readmemh({case_dir, name, ".expect.hex"}, expect_mem);
     if (period_mem[UI_PERIOD - 1] > 8'h7F) begin
-      fail({"case file missing or malformed: ", name, ".period.hex"});
+      fail({"case file missing or malformed: ", case_dir, name, ".period.hex"});
     end
     if (expect_mem[111] != 32'h0) begin
-      fail({"case file missing or malformed: ", name, ".expect.hex"});
+      fail({"case file missing or malformed: ", case_dir, name, ".expect.hex"});
     end
     case_name = name;
     set_avg = setup_mem[0];
@@ -529,6 +530,12 @@
         if (est_xfer_word != expected_word) begin
           fail($sformatf("%s preset word 0x%016x, expected 0x%016x", case_name, est_xfer_word, expected_word));
         end
+        for (int j = 0; j < 3; j++) begin
+          if (est_xfer_word[22 + 14 * j +: 14] != expected_word[22 + 14 * j +: 14]) begin
+            fail($sformatf("%s preset dfe%0d %0d, expected %0d", case_name, j + 1,
+                           $signed(est_xfer_word[22 + 14 * j +: 14]), $signed(expected_word[22 + 14 * j +: 14])));
+          end
+        end
         if (est_xfer_word[5] != est_rate_hi) begin
           fail($sformatf("%s preset rate_hi bit %0d for an estimate at rate %0d", case_name, est_xfer_word[5],
                          est_rate_hi));
@@ -821,7 +828,7 @@
   int last_bin = 32;
   int last_lag = 64;
   int lock_case_count = 3;
-  int plain_case_count = 5;
+  int plain_case_count = 6;
   int unlisted_count = 10;
   int sweep_kinds = 4;
 
@@ -1193,7 +1200,7 @@
   // runs
 
   string lock_cases [0:2] = '{"nopattern", "constant", "lostlock"};
-  string plain_cases [0:4] = '{"precursor", "offset", "fullscale", "nocursor", "clean"};
+  string plain_cases [0:5] = '{"precursor", "offset", "fullscale", "nocursor", "clean", "reflection"};
   logic [7:0] unlisted [0:9] = '{8'h05, 8'h06, 8'h07, 8'h09, 8'h0F, 8'h13, 8'h20, 8'h7F, 8'h80, 8'hFF};
 
   task automatic run_workload();
@@ -2193,10 +2200,14 @@
   initial begin
     string list;
     string run_names;
+    string folder;
     int first;
     if (!$value$plusargs("test=%s", list)) begin
       list = "workload";
     end
+    if ($value$plusargs("cases=%s", folder)) begin
+      case_dir = folder;
+    end
     first = 0;
     for (int k = 0; k <= list.len(); k++) begin
       if (k == list.len() || list.getc(k) == ",") begin
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -138,6 +138,9 @@
    * - precursor
      - 0
      - Two pre-cursors of 0.03 and 0.18 of the main cursor, which the lags from -8 on must keep.
+   * - reflection
+     - 0
+     - A reflection one UI after the main cursor and 1.05 times its size, behind a pre-cursor of 0.15, so that dfe1 exceeds one main cursor and is clamped to 4,095 from release 1.1 on. The slicer errs on about a quarter of the bits, so the thresholds are raised.
    * - workload
      - 0
      - Full estimate at high rate over 256 periods through a lossy channel with a pre-cursor and a long post-cursor tail, default settings.
diff -ruN a/tests/cases/reflection.expect.hex b/tests/cases/reflection.expect.hex
--- a/tests/cases/reflection.expect.hex
+++ b/tests/cases/reflection.expect.hex
@@ -0,0 +1,112 @@
+00000000
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+00005fd4
+00027fd4
+00029fd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+ffffffd4
+00000000
+00000060
+00000057
+000000b1
+00000072
+000000ed
+000000ff
+0000018d
+00000136
+00000196
+000001e7
+00000248
+000002a5
+000002f9
+00000336
+000003d5
+00000445
+000004ff
+0000057b
+000005f0
+000006f6
+00000796
+0000087e
+00000936
+00000b05
+00000be7
+00000dba
+00000ebd
+00000fa2
+000014d5
+000019e4
+000020e1
+000014d5
+00000b89
+ffffca21
+00003ed2
+00000014
+ffc23ce6
+00000003
+00000004
+00000018
+000000ab
+000000b3
+00000001
+00000015
+00000000
diff -ruN a/tests/cases/reflection.json b/tests/cases/reflection.json
--- a/tests/cases/reflection.json
+++ b/tests/cases/reflection.json
@@ -0,0 +1,7 @@
+{
+  "description": "A reflection one UI after the main cursor and 1.05 times its size, behind a pre-cursor of 0.15, so that dfe1 exceeds one main cursor and is clamped to 4,095 from release 1.1 on. The slicer errs on about a quarter of the bits, so the thresholds are raised.",
+  "signal": {"kind": "taps", "first": -1, "taps": [0.15, 1.0, 1.05], "scale": 20.0, "phase": 1622},
+  "settings": {"avg_periods": 0, "lock_thresh": 256, "lol_thresh": 320},
+  "release": "1.1",
+  "error": 0
+}
diff -ruN a/tests/cases/reflection.period.hex b/tests/cases/reflection.period.hex
--- a/tests/cases/reflection.period.hex
+++ b/tests/cases/reflection.period.hex
@@ -0,0 +1,8191 @@
+04
+02
+2c
+2c
+2c
+26
+04
+7c
+7e
+54
+5a
+7c
+7e
+54
+54
+54
+54
+5a
+7c
+7e
+54
+54
+5a
+7c
+04
+02
+26
+04
+02
+2c
+2c
+26
+04
+02
+2c
+2c
+2c
+26
+7e
+5a
+02
+26
+04
+7c
+7e
+54
+54
+54
+54
+5a
+02
+2c
+26
+7e
+5a
+7c
+04
+02
+26
+04
+02
+2c
+26
+04
+7c
+04
+7c
+7e
+5a
+02
+2c
+2c
+26
+04
+7c
+7e
+5a
+7c
+7e
+54
+5a
+02
+26
+04
+7c
+7e
+5a
+02
+2c
+2c
+26
+04
+7c
+04
+7c
+7e
+5a
+02
+2c
+26
+04
+02
+2c
+2c
+2c
+2c
+2c
+26
+7e
+54
+54
+5a
+7c
+04
+02
+26
+04
+02
+26
+7e
+54
+54
+54
+5a
+7c
+7e
+54
+5a
+7c
+04
+7c
+04
+02
+26
+04
+7c
+7e
+54
+54
+5a
+7c
+7e
+5a
+7c
+04
+7c
+7e
+5a
+02
+26
+04
+7c
+7e
+54
+5a
+7c
+7e
+5a
+02
+2c
+26
+7e
+5a
+7c
+04
+02
+2c
+2c
+26
+7e
+54
+54
+5a
+02
+2c
+2c
+2c
+26
+04
+02
+2c
+26
+04
+02
+2c
+26
+04
+02
+26
+7e
+5a
+02
+26
+7e
+5a
+02
+26
+7e
+5a
+02
+2c
+26
+7e
+54
+5a
+02
+2c
+26
+7e
+54
+5a
+02
+26
+7e
+54
+54
+5a
+02
+26
+7e
+54
+54
+5a
+02
+2c
+26
+04
+02
+2c
+26
+7e
+54
+54
+54
+5a
+02
+26
+7e
+5a
+02
+26
+7e
+54
+54
+54
+54
+5a
+02
+2c
+26
+7e
+54
+5a
+02
+26
+04
+02
+26
+7e
+54
+54
+5a
+02
+26
+7e
+54
+5a
+7c
+04
+7c
+04
+02
+26
+7e
+54
+5a
+02
+26
+7e
+5a
+7c
+7e
+5a
+02
+2c
+26
+04
+7c
+04
+7c
+04
+7c
+7e
+54
+5a
+02
+26
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+54
+54
+5a
+02
+2c
+26
+7e
+5a
+02
+2c
+2c
+26
+04
+02
+2c
+26
+04
+7c
+04
+7c
+04
+02
+26
+7e
+5a
+02
+26
+7e
+5a
+7c
+7e
+5a
+7c
+04
+7c
+04
+7c
+04
+7c
+04
+7c
+7e
+54
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+02
+26
+7e
+5a
+02
+2c
+2c
+26
+7e
+5a
+02
+2c
+26
+7e
+54
+5a
+02
+26
+04
+7c
+04
+7c
+04
+02
+2c
+26
+04
+7c
+04
+7c
+7e
+5a
+7c
+7e
+5a
+02
+26
+7e
+5a
+7c
+7e
+5a
+02
+2c
+2c
+26
+7e
+54
+5a
+02
+2c
+2c
+26
+7e
+54
+54
+54
+5a
+02
+26
+7e
+54
+54
+54
+5a
+02
+26
+04
+02
+2c
+26
+7e
+54
+54
+54
+54
+5a
+02
+2c
+2c
+26
+04
+7c
+04
+02
+26
+04
+02
+2c
+26
+04
+02
+2c
+2c
+2c
+2c
+26
+7e
+5a
+02
+26
+7e
+5a
+02
+26
+04
+02
+26
+7e
+54
+5a
+02
+2c
+26
+7e
+54
+5a
+7c
+04
+7c
+04
+02
+2c
+26
+04
+7c
+04
+02
+2c
+2c
+2c
+2c
+2c
+26
+04
+7c
+7e
+5a
+7c
+04
+02
+26
+04
+02
+26
+7e
+5a
+7c
+04
+7c
+7e
+5a
+02
+2c
+2c
+26
+7e
+54
+5a
+7c
+7e
+5a
+02
+2c
+26
+04
+02
+2c
+26
+04
+7c
+7e
+54
+5a
+02
+26
+7e
+5a
+02
+26
+7e
+5a
+7c
+04
+02
+2c
+26
+7e
+54
+5a
+02
+2c
+26
+7e
+5a
+7c
+04
+02
+2c
+26
+04
+7c
+04
+02
+2c
+26
+7e
+5a
+7c
+04
+02
+2c
+2c
+2c
+2c
+26
+04
+7c
+04
+7c
+7e
+5a
+02
+26
+04
+02
+26
+7e
+5a
+7c
+7e
+5a
+02
+2c
+26
+7e
+5a
+02
+2c
+26
+7e
+5a
+02
+2c
+26
+04
+7c
+04
+7c
+04
+02
+2c
+26
+7e
+54
+54
+5a
+7c
+7e
+5a
+7c
+7e
+54
+54
+5a
+02
+26
+04
+7c
+7e
+54
+5a
+7c
+04
+02
+26
+7e
+54
+5a
+7c
+7e
+54
+54
+5a
+7c
+7e
+54
+5a
+02
+26
+7e
+5a
+02
+26
+04
+7c
+7e
+54
+54
+5a
+02
+2c
+26
+7e
+54
+5a
+7c
+7e
+54
+54
+54
+5a
+02
+26
+7e
+54
+54
+5a
+7c
+04
+02
+26
+04
+7c
+04
+7c
+04
+02
+26
+7e
+5a
+7c
+04
+7c
+7e
+5a
+7c
+7e
+5a
+02
+2c
+26
+7e
+5a
+7c
+7e
+54
+5a
+7c
+04
+7c
+04
+02
+2c
+26
+7e
+5a
+02
+26
+7e
+5a
+7c
+7e
+5a
+02
+26
+7e
+54
+5a
+02
+2c
+26
+7e
+5a
+02
+2c
+26
+7e
+54
+54
+5a
+02
+26
+7e
+54
+5a
+02
+26
+7e
+54
+54
+54
+5a
+02
+2c
+26
+04
+7c
+04
+7c
+04
+02
+26
+04
+7c
+04
+02
+2c
+2c
+2c
+2c
+2c
+2c
+26
+7e
+5a
+7c
+7e
+54
+54
+54
+54
+54
+54
+54
+5a
+02
+2c
+2c
+26
+04
+02
+26
+04
+02
+26
+04
+7c
+04
+02
+26
+7e
+5a
+02
+2c
+2c
+26
+7e
+5a
+7c
+7e
+54
+5a
+02
+2c
+26
+04
+02
+2c
+26
+7e
+5a
+02
+26
+7e
+54
+54
+5a
+7c
+04
+02
+2c
+26
+7e
+54
+5a
+02
+26
+04
+7c
+7e
+5a
+02
+26
+7e
+54
+54
+5a
+02
+2c
+2c
+2c
+26
+7e
+54
+5a
+02
+26
+04
+7c
+04
+02
+26
+04
+7c
+04
+02
+2c
+26
+7e
+5a
+7c
+7e
+54
+5a
+7c
+7e
+5a
+02
+26
+7e
+54
+5a
+7c
+04
+02
+2c
+2c
+26
+7e
+54
+5a
+02
+26
+7e
+5a
+7c
+04
+02
+26
+7e
+54
+54
+5a
+02
+2c
+26
+7e
+5a
+7c
+04
+7c
+04
+02
+26
+7e
+54
+54
+5a
+02
+2c
+2c
+2c
+2c
+2c
+26
+7e
+54
+54
+54
+5a
+02
+26
+04
+02
+26
+04
+7c
+04
+02
+26
+04
+7c
+04
+7c
+7e
+54
+5a
+7c
+7e
+5a
+02
+2c
+2c
+2c
+2c
+2c
+26
+04
+7c
+7e
+54
+5a
+02
+26
+04
+02
+26
+04
+7c
+7e
+5a
+02
+26
+7e
+54
+5a
+7c
+04
+7c
+7e
+5a
+02
+2c
+26
+7e
+54
+54
+5a
+7c
+7e
+5a
+02
+2c
+26
+04
+7c
+04
+02
+26
+7e
+5a
+02
+2c
+26
+04
+7c
+7e
+5a
+7c
+04
+7c
+04
+7c
+04
+02
+2c
+2c
+2c
+26
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+54
+54
+54
+54
+5a
+02
+2c
+2c
+26
+7e
+5a
+02
+26
+04
+02
+26
+7e
+54
+54
+54
+5a
+02
+2c
+26
+7e
+5a
+02
+2c
+26
+04
+02
+26
+7e
+54
+54
+5a
+02
+2c
+26
+04
+7c
+7e
+54
+5a
+02
+26
+04
+7c
+04
+02
+2c
+2c
+2c
+26
+04
+7c
+04
+7c
+7e
+5a
+7c
+04
+02
+26
+04
+7c
+7e
+5a
+7c
+7e
+54
+5a
+7c
+7e
+54
+5a
+7c
+7e
+54
+5a
+7c
+04
+02
+2c
+2c
+26
+04
+7c
+7e
+54
+54
+5a
+7c
+7e
+54
+54
+54
+5a
+7c
+7e
+54
+54
+54
+5a
+7c
+04
+02
+26
+04
+7c
+7e
+54
+54
+54
+54
+5a
+7c
+7e
+54
+5a
+7c
+7e
+54
+54
+54
+54
+54
+5a
+7c
+04
+02
+2c
+2c
+26
+04
+02
+26
+04
+02
+2c
+2c
+2c
+26
+04
+02
+2c
+2c
+26
+7e
+5a
+02
+26
+04
+02
+2c
+2c
+26
+04
+02
+2c
+26
+7e
+54
+5a
+7c
+04
+02
+26
+7e
+5a
+02
+26
+7e
+54
+54
+5a
+7c
+7e
+54
+5a
+02
+2c
+26
+7e
+54
+54
+54
+5a
+7c
+04
+02
+2c
+26
+04
+7c
+04
+02
+26
+04
+7c
+7e
+5a
+02
+26
+7e
+5a
+7c
+7e
+54
+5a
+7c
+7e
+54
+5a
+02
+2c
+26
+7e
+5a
+02
+26
+7e
+5a
+02
+26
+7e
+54
+54
+5a
+02
+2c
+26
+7e
+54
+5a
+02
+2c
+26
+04
+02
+2c
+26
+04
+7c
+04
+02
+2c
+26
+04
+7c
+7e
+54
+54
+5a
+7c
+7e
+5a
+02
+26
+7e
+5a
+7c
+04
+02
+26
+7e
+5a
+02
+2c
+26
+7e
+54
+5a
+7c
+7e
+54
+5a
+02
+2c
+26
+04
+7c
+04
+02
+2c
+2c
+26
+04
+7c
+04
+02
+2c
+2c
+2c
+2c
+26
+04
+02
+2c
+2c
+2c
+2c
+26
+04
+02
+26
+04
+7c
+7e
+54
+54
+54
+54
+54
+5a
+7c
+04
+7c
+7e
+5a
+02
+26
+04
+02
+26
+04
+7c
+7e
+5a
+7c
+04
+7c
+04
+7c
+7e
+54
+5a
+7c
+7e
+54
+5a
+7c
+7e
+5a
+7c
+7e
+54
+54
+5a
+7c
+04
+02
+2c
+2c
+26
+7e
+5a
+02
+26
+04
+7c
+7e
+5a
+02
+26
+04
+7c
+04
+7c
+04
+7c
+7e
+5a
+02
+2c
+26
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+54
+5a
+02
+26
+7e
+54
+5a
+7c
+04
+7c
+7e
+54
+54
+5a
+02
+2c
+26
+04
+7c
+7e
+5a
+7c
+04
+02
+26
+7e
+54
+54
+5a
+7c
+7e
+54
+5a
+7c
+7e
+54
+5a
+02
+26
+04
+7c
+7e
+54
+54
+5a
+7c
+04
+02
+2c
+26
+7e
+5a
+7c
+04
+02
+26
+7e
+5a
+7c
+04
+02
+2c
+26
+7e
+5a
+7c
+04
+7c
+04
+7c
+7e
+5a
+02
+26
+7e
+54
+5a
+7c
+7e
+5a
+7c
+7e
+54
+5a
+02
+2c
+26
+04
+7c
+7e
+54
+5a
+7c
+04
+02
+2c
+26
+04
+7c
+7e
+5a
+02
+26
+7e
+5a
+7c
+04
+02
+2c
+2c
+2c
+26
+7e
+54
+5a
+02
+2c
+2c
+2c
+26
+04
+02
+26
+7e
+54
+54
+5a
+02
+26
+04
+02
+2c
+2c
+26
+7e
+54
+54
+54
+5a
+02
+2c
+2c
+26
+04
+02
+2c
+26
+04
+02
+26
+7e
+54
+54
+54
+5a
+7c
+04
+02
+2c
+2c
+26
+7e
+54
+54
+54
+54
+5a
+7c
+7e
+54
+54
+54
+5a
+02
+26
+04
+02
+26
+7e
+5a
+02
+26
+04
+02
+2c
+26
+7e
+5a
+02
+2c
+26
+7e
+54
+5a
+7c
+04
+02
+2c
+26
+7e
+54
+54
+5a
+02
+26
+7e
+5a
+7c
+04
+02
+2c
+26
+04
+02
+2c
+26
+7e
+54
+5a
+7c
+7e
+54
+54
+5a
+7c
+04
+02
+2c
+26
+04
+7c
+7e
+54
+54
+54
+5a
+7c
+7e
+54
+54
+5a
+7c
+7e
+54
+54
+54
+54
+5a
+7c
+04
+02
+26
+7e
+5a
+02
+26
+04
+02
+26
+7e
+5a
+7c
+04
+7c
+04
+7c
+04
+7c
+7e
+54
+5a
+02
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+26
+04
+7c
+04
+02
+26
+04
+02
+26
+04
+02
+26
+7e
+5a
+7c
+7e
+54
+5a
+7c
+04
+7c
+7e
+54
+5a
+02
+2c
+2c
+26
+04
+7c
+7e
+5a
+7c
+04
+02
+2c
+26
+04
+02
+2c
+2c
+2c
+26
+7e
+5a
+7c
+04
+02
+2c
+2c
+26
+04
+02
+26
+7e
+54
+5a
+7c
+7e
+54
+54
+54
+5a
+7c
+04
+7c
+04
+02
+2c
+2c
+26
+04
+02
+26
+7e
+5a
+7c
+7e
+5a
+02
+26
+04
+7c
+7e
+54
+5a
+02
+2c
+2c
+26
+7e
+54
+5a
+7c
+7e
+54
+54
+5a
+02
+26
+04
+7c
+04
+02
+2c
+2c
+26
+04
+02
+2c
+26
+7e
+5a
+7c
+7e
+54
+54
+54
+5a
+7c
+04
+02
+2c
+26
+7e
+5a
+02
+26
+04
+02
+2c
+2c
+2c
+26
+04
+7c
+04
+7c
+04
+7c
+7e
+54
+54
+54
+54
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+02
+26
+04
+02
+26
+7e
+5a
+02
+2c
+2c
+26
+7e
+54
+5a
+7c
+04
+7c
+04
+7c
+04
+02
+26
+7e
+54
+54
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+02
+2c
+26
+04
+02
+2c
+2c
+26
+7e
+5a
+02
+2c
+26
+04
+7c
+7e
+54
+54
+54
+5a
+02
+2c
+26
+04
+7c
+7e
+5a
+02
+26
+04
+02
+2c
+26
+04
+7c
+7e
+5a
+02
+2c
+26
+7e
+5a
+02
+26
+7e
+5a
+7c
+04
+7c
+04
+02
+2c
+26
+7e
+54
+5a
+02
+2c
+2c
+2c
+2c
+2c
+26
+04
+7c
+04
+02
+2c
+26
+04
+02
+26
+04
+02
+2c
+2c
+2c
+2c
+26
+04
+7c
+7e
+54
+5a
+7c
+04
+02
+26
+04
+02
+2c
+2c
+2c
+26
+04
+7c
+7e
+5a
+02
+2c
+2c
+26
+04
+02
+26
+7e
+5a
+7c
+04
+7c
+04
+02
+26
+7e
+5a
+02
+2c
+26
+7e
+5a
+7c
+7e
+5a
+02
+2c
+26
+7e
+54
+54
+5a
+02
+2c
+2c
+26
+7e
+54
+54
+5a
+02
+26
+04
+7c
+04
+02
+26
+7e
+54
+54
+54
+5a
+02
+2c
+2c
+2c
+2c
+26
+7e
+54
+54
+54
+54
+5a
+02
+26
+04
+02
+26
+7e
+54
+54
+54
+54
+54
+5a
+02
+2c
+2c
+26
+7e
+54
+54
+54
+54
+54
+54
+5a
+02
+26
+04
+7c
+04
+02
+26
+04
+02
+26
+04
+7c
+04
+7c
+7e
+5a
+7c
+04
+7c
+7e
+54
+5a
+7c
+7e
+5a
+7c
+04
+7c
+7e
+5a
+7c
+04
+02
+2c
+2c
+26
+7e
+5a
+7c
+7e
+54
+5a
+7c
+7e
+54
+54
+54
+5a
+02
+2c
+2c
+26
+04
+7c
+7e
+54
+54
+54
+54
+5a
+02
+26
+04
+7c
+7e
+5a
+02
+26
+04
+02
+26
+7e
+54
+5a
+7c
+7e
+54
+5a
+02
+2c
+2c
+26
+7e
+54
+54
+5a
+7c
+04
+02
+2c
+26
+04
+02
+2c
+26
+04
+02
+2c
+2c
+2c
+26
+04
+7c
+7e
+54
+54
+5a
+7c
+04
+02
+26
+04
+7c
+7e
+5a
+02
+26
+04
+7c
+7e
+5a
+02
+2c
+2c
+2c
+26
+7e
+54
+5a
+7c
+7e
+54
+5a
+02
+26
+04
+02
+2c
+26
+04
+7c
+7e
+54
+54
+5a
+02
+2c
+2c
+26
+04
+7c
+7e
+5a
+02
+26
+04
+7c
+04
+02
+26
+7e
+5a
+7c
+04
+7c
+04
+7c
+7e
+5a
+7c
+04
+7c
+04
+7c
+7e
+5a
+7c
+7e
+5a
+02
+2c
+2c
+2c
+2c
+2c
+2c
+26
+7e
+5a
+02
+2c
+26
+04
+02
+26
+04
+02
+26
+7e
+54
+5a
+02
+26
+7e
+5a
+02
+2c
+2c
+26
+7e
+54
+54
+5a
+02
+2c
+26
+7e
+54
+54
+54
+5a
+02
+26
+04
+7c
+04
+02
+2c
+26
+04
+02
+26
+7e
+54
+5a
+7c
+7e
+5a
+02
+26
+7e
+5a
+02
+2c
+26
+04
+7c
+7e
+54
+5a
+02
+2c
+26
+7e
+54
+54
+5a
+7c
+7e
+54
+54
+5a
+02
+26
+7e
+54
+54
+54
+5a
+7c
+04
+02
+26
+7e
+54
+5a
+02
+26
+04
+02
+2c
+2c
+2c
+26
+7e
+54
+54
+5a
+02
+2c
+2c
+26
+04
+02
+26
+7e
+54
+54
+54
+5a
+02
+26
+04
+7c
+7e
+54
+5a
+02
+26
+04
+02
+2c
+26
+7e
+5a
+7c
+04
+02
+2c
+26
+7e
+5a
+02
+26
+7e
+54
+5a
+7c
+7e
+54
+54
+5a
+02
+2c
+26
+7e
+54
+54
+5a
+7c
+04
+02
+26
+7e
+54
+54
+5a
+02
+26
+04
+7c
+7e
+5a
+02
+2c
+26
+04
+02
+2c
+26
+7e
+5a
+7c
+04
+7c
+04
+02
+2c
+2c
+26
+04
+7c
+04
+7c
+7e
+5a
+7c
+7e
+54
+54
+54
+5a
+7c
+7e
+5a
+7c
+04
+7c
+7e
+54
+54
+54
+54
+5a
+7c
+04
+7c
+7e
+5a
+7c
+04
+02
+26
+04
+02
+2c
+2c
+2c
+2c
+26
+7e
+5a
+7c
+04
+7c
+7e
+54
+54
+54
+54
+54
+5a
+02
+2c
+2c
+2c
+2c
+26
+04
+02
+26
+04
+02
+2c
+26
+04
+02
+26
+04
+7c
+7e
+54
+5a
+7c
+04
+02
+2c
+2c
+26
+7e
+5a
+7c
+04
+02
+2c
+2c
+2c
+26
+04
+02
+2c
+26
+7e
+5a
+7c
+04
+02
+26
+04
+7c
+7e
+54
+54
+5a
+02
+2c
+2c
+2c
+26
+7e
+5a
+7c
+04
+02
+26
+7e
+54
+54
+54
+54
+5a
+02
+2c
+2c
+2c
+26
+7e
+54
+54
+54
+54
+54
+5a
+02
+26
+04
+02
+2c
+26
+04
+02
+26
+04
+02
+2c
+26
+7e
+5a
+02
+26
+7e
+5a
+02
+2c
+2c
+26
+04
+7c
+04
+7c
+04
+7c
+04
+7c
+04
+02
+26
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+54
+5a
+02
+2c
+2c
+26
+7e
+5a
+02
+2c
+2c
+26
+04
+7c
+04
+02
+26
+7e
+54
+5a
+02
+26
+04
+7c
+7e
+5a
+7c
+04
+7c
+04
+02
+2c
+26
+7e
+5a
+7c
+04
+7c
+7e
+5a
+7c
+7e
+54
+54
+5a
+02
+2c
+2c
+2c
+2c
+26
+7e
+5a
+02
+26
+04
+7c
+04
+02
+26
+04
+02
+2c
+26
+7e
+54
+5a
+7c
+7e
+5a
+02
+2c
+2c
+26
+04
+7c
+04
+02
+2c
+2c
+26
+7e
+54
+54
+54
+5a
+7c
+7e
+5a
+02
+26
+04
+7c
+04
+02
+26
+04
+7c
+7e
+54
+5a
+02
+2c
+2c
+2c
+2c
+26
+7e
+5a
+7c
+04
+02
+2c
+26
+04
+02
+26
+04
+7c
+04
+7c
+7e
+5a
+02
+26
+7e
+5a
+02
+2c
+2c
+2c
+2c
+2c
+26
+7e
+54
+5a
+02
+2c
+26
+04
+02
+26
+04
+02
+2c
+26
+04
+7c
+04
+02
+2c
+2c
+26
+7e
+5a
+02
+26
+7e
+5a
+7c
+7e
+54
+54
+54
+5a
+02
+2c
+26
+7e
+54
+5a
+7c
+04
+02
+26
+04
+7c
+04
+02
+2c
+26
+04
+7c
+7e
+5a
+02
+2c
+2c
+2c
+2c
+26
+04
+7c
+7e
+5a
+02
+2c
+26
+04
+02
+26
+04
+7c
+7e
+5a
+02
+2c
+26
+04
+7c
+7e
+54
+5a
+7c
+7e
+54
+5a
+02
+26
+7e
+5a
+7c
+04
+02
+2c
+2c
+26
+04
+7c
+04
+7c
+04
+7c
+7e
+5a
+02
+26
+04
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+04
+7c
+04
+7c
+7e
+5a
+02
+2c
+2c
+26
+7e
+5a
+7c
+7e
+5a
+7c
+04
+7c
+04
+02
+26
+7e
+54
+5a
+7c
+04
+7c
+7e
+5a
+7c
+7e
+54
+5a
+02
+26
+7e
+5a
+7c
+7e
+54
+5a
+7c
+04
+02
+2c
+26
+7e
+54
+5a
+7c
+04
+02
+2c
+2c
+2c
+26
+04
+7c
+04
+02
+2c
+2c
+2c
+26
+04
+02
+26
+7e
+5a
+7c
+7e
+54
+54
+54
+54
+5a
+7c
+04
+7c
+04
+7c
+7e
+54
+54
+54
+54
+54
+5a
+7c
+7e
+5a
+7c
+7e
+54
+54
+54
+54
+54
+54
+5a
+7c
+04
+7c
+7e
+54
+54
+54
+54
+54
+54
+54
+5a
+7c
+7e
+5a
+02
+26
+04
+02
+26
+04
+02
+26
+7e
+5a
+02
+2c
+26
+7e
+5a
+02
+2c
+2c
+26
+7e
+54
+5a
+02
+26
+7e
+54
+5a
+02
+26
+04
+7c
+04
+02
+2c
+26
+7e
+54
+54
+5a
+02
+2c
+2c
+2c
+2c
+26
+04
+7c
+04
+02
+26
+7e
+54
+54
+54
+54
+54
+5a
+7c
+7e
+5a
+02
+2c
+26
+04
+02
+26
+04
+02
+2c
+2c
+26
+7e
+54
+54
+5a
+7c
+04
+7c
+7e
+54
+54
+54
+5a
+02
+26
+04
+7c
+7e
+5a
+7c
+04
+02
+26
+04
+7c
+04
+7c
+7e
+5a
+02
+2c
+2c
+2c
+26
+7e
+5a
+7c
+7e
+5a
+02
+2c
+26
+04
+02
+26
+7e
+54
+5a
+7c
+04
+7c
+04
+02
+2c
+2c
+26
+7e
+54
+54
+5a
+7c
+7e
+5a
+7c
+04
+02
+26
+7e
+54
+54
+54
+5a
+7c
+04
+7c
+7e
+5a
+02
+2c
+26
+04
+02
+26
+7e
+5a
+7c
+7e
+54
+5a
+02
+26
+7e
+5a
+02
+2c
+26
+7e
+5a
+02
+26
+7e
+54
+5a
+02
+2c
+26
+04
+7c
+04
+7c
+04
+7c
+04
+02
+2c
+26
+04
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+54
+54
+5a
+7c
+7e
+54
+5a
+7c
+04
+7c
+7e
+54
+54
+54
+5a
+7c
+04
+02
+2c
+2c
+2c
+2c
+26
+04
+02
+26
+7e
+5a
+7c
+04
+02
+26
+04
+02
+2c
+2c
+26
+7e
+54
+5a
+7c
+7e
+54
+5a
+7c
+04
+02
+26
+7e
+54
+54
+5a
+7c
+04
+02
+2c
+2c
+2c
+26
+7e
+54
+54
+54
+5a
+7c
+7e
+54
+54
+54
+54
+5a
+02
+26
+04
+02
+2c
+2c
+26
+04
+02
+26
+04
+7c
+04
+7c
+7e
+54
+54
+54
+5a
+7c
+04
+7c
+7e
+5a
+7c
+7e
+54
+54
+54
+54
+5a
+7c
+7e
+5a
+02
+2c
+2c
+26
+04
+02
+26
+04
+7c
+7e
+54
+5a
+02
+26
+04
+7c
+7e
+54
+5a
+7c
+7e
+54
+54
+5a
+02
+2c
+2c
+2c
+26
+04
+7c
+7e
+54
+54
+54
+5a
+02
+26
+04
+02
+2c
+2c
+2c
+26
+04
+02
+26
+7e
+54
+5a
+7c
+04
+02
+26
+04
+7c
+7e
+54
+5a
+02
+26
+7e
+5a
+7c
+04
+7c
+7e
+5a
+02
+26
+7e
+54
+5a
+02
+2c
+2c
+2c
+2c
+26
+7e
+54
+5a
+02
+26
+7e
+54
+54
+54
+54
+54
+5a
+02
+26
+7e
+54
+5a
+02
+26
+04
+02
+26
+04
+7c
+04
+7c
+04
+02
+2c
+26
+7e
+5a
+02
+2c
+2c
+2c
+2c
+2c
+2c
+26
+04
+7c
+04
+7c
+04
+02
+26
+04
+02
+26
+04
+7c
+7e
+5a
+7c
+7e
+5a
+02
+2c
+2c
+26
+7e
+5a
+7c
+04
+7c
+7e
+54
+5a
+02
+26
+04
+7c
+04
+7c
+7e
+5a
+7c
+04
+02
+2c
+26
+7e
+5a
+7c
+7e
+5a
+02
+2c
+2c
+2c
+26
+04
+7c
+04
+7c
+7e
+54
+5a
+02
+26
+04
+02
+2c
+2c
+2c
+2c
+2c
+26
+04
+7c
+04
+7c
+7e
+54
+54
+54
+54
+54
+54
+5a
+7c
+7e
+5a
+7c
+04
+02
+26
+04
+02
+26
+04
+7c
+7e
+54
+5a
+7c
+7e
+54
+5a
+7c
+04
+7c
+7e
+5a
+02
+26
+7e
+5a
+02
+26
+7e
+5a
+7c
+7e
+54
+5a
+02
+2c
+26
+7e
+54
+5a
+02
+2c
+2c
+26
+04
+7c
+04
+02
+2c
+26
+04
+7c
+04
+02
+26
+7e
+5a
+7c
+7e
+54
+54
+5a
+7c
+7e
+5a
+02
+2c
+26
+7e
+5a
+02
+26
+04
+7c
+7e
+54
+5a
+02
+26
+7e
+54
+5a
+02
+2c
+2c
+2c
+26
+04
+7c
+04
+7c
+04
+02
+2c
+26
+04
+02
+26
+7e
+5a
+7c
+7e
+5a
+7c
+04
+02
+2c
+2c
+26
+7e
+54
+5a
+7c
+04
+7c
+7e
+5a
+02
+26
+04
+7c
+04
+02
+2c
+2c
+2c
+2c
+26
+7e
+54
+5a
+7c
+7e
+5a
+02
+26
+04
+02
+26
+7e
+54
+54
+5a
+7c
+04
+7c
+04
+7c
+7e
+54
+5a
+02
+26
+04
+7c
+7e
+5a
+7c
+7e
+5a
+02
+26
+7e
+54
+5a
+7c
+7e
+54
+5a
+7c
+04
+7c
+04
+7c
+04
+02
+2c
+2c
+26
+04
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+04
+02
+26
+7e
+5a
+7c
+04
+7c
+7e
+54
+5a
+7c
+7e
+54
+5a
+02
+2c
+2c
+2c
+2c
+26
+04
+7c
+7e
+54
+54
+5a
+02
+26
+04
+02
+26
+7e
+5a
+7c
+04
+02
+26
+7e
+54
+5a
+7c
+04
+7c
+04
+7c
+7e
+5a
+02
+2c
+26
+04
+7c
+7e
+5a
+7c
+7e
+5a
+02
+2c
+26
+04
+7c
+7e
+5a
+02
+2c
+2c
+26
+7e
+54
+54
+5a
+7c
+7e
+54
+5a
+02
+26
+04
+7c
+04
+02
+26
+7e
+5a
+02
+26
+7e
+54
+5a
+7c
+7e
+5a
+02
+2c
+26
+7e
+54
+5a
+02
+26
+7e
+5a
+02
+2c
+26
+04
+7c
+04
+02
+2c
+26
+7e
+54
+5a
+02
+26
+7e
+5a
+7c
+7e
+54
+54
+5a
+02
+26
+7e
+54
+5a
+02
+2c
+2c
+26
+04
+02
+2c
+26
+7e
+54
+54
+5a
+02
+26
+04
+7c
+7e
+54
+54
+5a
+02
+26
+04
+7c
+04
+7c
+7e
+5a
+02
+26
+04
+7c
+04
+7c
+7e
+5a
+7c
+7e
+54
+5a
+02
+2c
+2c
+2c
+2c
+2c
+26
+7e
+5a
+02
+26
+7e
+54
+54
+54
+54
+54
+54
+5a
+02
+2c
+26
+7e
+54
+54
+54
+54
+54
+54
+54
+5a
+02
+26
+7e
+54
+54
+54
+54
+54
+54
+54
+54
+5a
+02
+2c
+26
+04
+02
+26
+04
+02
+26
+04
+02
+2c
+26
+04
+7c
+7e
+54
+5a
+7c
+04
+7c
+7e
+54
+54
+5a
+7c
+7e
+54
+54
+5a
+7c
+7e
+5a
+02
+26
+04
+7c
+7e
+54
+54
+54
+5a
+7c
+04
+7c
+04
+7c
+7e
+5a
+02
+26
+04
+02
+2c
+2c
+2c
+2c
+2c
+2c
+26
+7e
+54
+5a
+7c
+04
+02
+26
+04
+02
+26
+04
+7c
+04
+02
+2c
+2c
+2c
+26
+7e
+5a
+02
+2c
+2c
+2c
+2c
+26
+04
+02
+26
+7e
+54
+5a
+02
+26
+04
+02
+26
+7e
+5a
+02
+2c
+26
+04
+7c
+04
+7c
+7e
+54
+5a
+02
+2c
+26
+04
+7c
+7e
+5a
+7c
+7e
+54
+54
+5a
+02
+26
+7e
+5a
+7c
+04
+7c
+7e
+54
+54
+54
+5a
+02
+2c
+26
+7e
+5a
+7c
+7e
+54
+54
+54
+54
+5a
+02
+26
+7e
+54
+5a
+7c
+04
+02
+26
+04
+02
+2c
+26
+7e
+54
+54
+5a
+7c
+7e
+54
+5a
+7c
+04
+02
+2c
+26
+04
+02
+2c
+2c
+26
+04
+7c
+7e
+5a
+02
+26
+7e
+5a
+02
+26
+04
+7c
+7e
+5a
+02
+2c
+26
+7e
+54
+5a
+02
+2c
+2c
+2c
+26
+7e
+54
+54
+5a
+02
+26
+7e
+54
+54
+54
+54
+5a
+02
+26
+04
+7c
+04
+7c
+04
+02
+26
+04
+02
+2c
+26
+7e
+5a
+7c
+7e
+5a
+7c
+04
+7c
+7e
+54
+54
+5a
+02
+2c
+2c
+26
+7e
+5a
+7c
+7e
+54
+54
+54
+5a
+02
+26
+04
+7c
+04
+7c
+7e
+54
+54
+54
+54
+5a
+02
+2c
+2c
+2c
+2c
+2c
+26
+04
+02
+26
+04
+7c
+04
+02
+26
+04
+02
+26
+7e
+5a
+02
+2c
+2c
+2c
+2c
+26
+7e
+5a
+02
+2c
+26
+7e
+54
+54
+54
+54
+54
+5a
+02
+2c
+26
+04
+7c
+04
+02
+26
+04
+02
+26
+7e
+54
+54
+5a
+7c
+7e
+5a
+02
+2c
+2c
+26
+7e
+54
+54
+54
+5a
+7c
+04
+7c
+04
+02
+26
+7e
+54
+54
+54
+54
+5a
+7c
+7e
+5a
+7c
+04
+7c
+04
+02
+26
+04
+02
+2c
+2c
+26
+7e
+5a
+7c
+7e
+5a
+02
+2c
+2c
+26
+04
+02
+2c
+26
+7e
+5a
+02
+2c
+26
+04
+02
+2c
+2c
+26
+04
+7c
+04
+7c
+04
+02
+2c
+2c
+26
+04
+02
+2c
+2c
+2c
+2c
+2c
+2c
+26
+04
+02
+2c
+2c
+26
+04
+02
+26
+04
+02
+26
+7e
+5a
+02
+26
+04
+7c
+7e
+54
+5a
+7c
+04
+7c
+04
+7c
+04
+7c
+7e
+5a
+02
+26
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+02
+2c
+26
+7e
+54
+5a
+7c
+04
+7c
+7e
+54
+5a
+02
+26
+7e
+54
+54
+5a
+7c
+7e
+5a
+02
+26
+7e
+54
+5a
+02
+26
+04
+7c
+7e
+54
+5a
+02
+2c
+26
+04
+7c
+04
+7c
+7e
+5a
+02
+26
+7e
+54
+54
+5a
+7c
+7e
+5a
+7c
+04
+7c
+04
+7c
+04
+02
+26
+7e
+5a
+02
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+26
+7e
+54
+5a
+02
+26
+04
+02
+26
+04
+02
+26
+7e
+54
+54
+5a
+02
+2c
+2c
+26
+7e
+5a
+02
+2c
+26
+04
+02
+2c
+26
+04
+02
+2c
+26
+7e
+54
+54
+5a
+7c
+04
+02
+2c
+2c
+26
+04
+7c
+04
+02
+26
+7e
+5a
+7c
+04
+02
+26
+7e
+5a
+7c
+7e
+54
+5a
+02
+2c
+2c
+2c
+26
+7e
+54
+5a
+7c
+04
+02
+2c
+26
+04
+02
+26
+7e
+54
+54
+5a
+7c
+7e
+54
+54
+5a
+7c
+04
+7c
+04
+02
+26
+7e
+5a
+02
+26
+04
+7c
+7e
+5a
+7c
+7e
+54
+5a
+02
+2c
+26
+7e
+5a
+7c
+04
+7c
+7e
+54
+54
+5a
+02
+26
+7e
+54
+5a
+7c
+7e
+5a
+02
+26
+04
+7c
+04
+7c
+04
+02
+2c
+2c
+26
+7e
+54
+5a
+7c
+7e
+5a
+7c
+7e
+54
+54
+54
+5a
+02
+26
+7e
+5a
+02
+2c
+2c
+26
+04
+02
+26
+7e
+54
+5a
+02
+2c
+26
+04
+02
+2c
+2c
+26
+7e
+54
+54
+5a
+02
+26
+7e
+5a
+02
+26
+04
+7c
+04
+02
+26
+7e
+54
+5a
+02
+2c
+26
+7e
+5a
+7c
+7e
+54
+5a
+02
+26
+7e
+54
+54
+5a
+02
+2c
+2c
+26
+04
+7c
+04
+7c
+04
+02
+26
+7e
+54
+54
+54
+5a
+7c
+7e
+5a
+7c
+7e
+54
+5a
+02
+26
+04
+02
+2c
+2c
+26
+7e
+5a
+02
+26
+7e
+54
+5a
+7c
+04
+02
+26
+7e
+54
+5a
+02
+2c
+26
+04
+7c
+7e
+5a
+02
+2c
+26
+04
+7c
+04
+02
+2c
+2c
+2c
+26
+7e
+54
+54
+5a
+7c
+7e
+5a
+02
+26
+04
+02
+2c
+26
+04
+02
+2c
+2c
+26
+7e
+54
+5a
+7c
+04
+02
+2c
+2c
+26
+04
+02
+2c
+26
+04
+7c
+7e
+5a
+02
+26
+04
+7c
+7e
+54
+54
+5a
+7c
+7e
+54
+5a
+02
+2c
+2c
+2c
+26
+04
+02
+2c
+2c
+26
+04
+7c
+04
+02
+26
+04
+7c
+7e
+54
+54
+54
+5a
+7c
+7e
+5a
+02
+2c
+2c
+2c
+26
+04
+02
+26
+7e
+5a
+02
+2c
+26
+04
+02
+26
+7e
+5a
+02
+2c
+26
+7e
+54
+54
+5a
+7c
+04
+7c
+04
+7c
+04
+02
+2c
+26
+04
+02
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+26
+04
+7c
+7e
+54
+54
+54
+54
+54
+54
+54
+54
+5a
+7c
+7e
+54
+54
+54
+54
+54
+54
+54
+54
+54
+5a
+7c
+04
+02
+26
+04
+02
+26
+04
+02
+26
+04
+7c
+7e
+5a
+02
+2c
+2c
+26
+7e
+5a
+02
+2c
+2c
+2c
+26
+7e
+54
+54
+54
+5a
+02
+2c
+26
+04
+02
+26
+7e
+54
+54
+54
+54
+5a
+02
+26
+7e
+5a
+02
+2c
+26
+04
+02
+26
+04
+7c
+04
+7c
+04
+7c
+04
+02
+2c
+2c
+26
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+02
+26
+04
+7c
+04
+7c
+7e
+54
+5a
+7c
+04
+7c
+04
+7c
+7e
+5a
+7c
+7e
+54
+54
+5a
+7c
+7e
+5a
+7c
+7e
+54
+5a
+7c
+04
+02
+26
+7e
+5a
+02
+2c
+2c
+26
+04
+7c
+7e
+5a
+02
+2c
+26
+7e
+54
+54
+54
+5a
+7c
+7e
+54
+5a
+02
+26
+7e
+54
+54
+54
+54
+5a
+7c
+04
+02
+2c
+26
+7e
+54
+54
+54
+54
+54
+5a
+7c
+7e
+54
+54
+5a
+02
+26
+04
+02
+26
+04
+7c
+7e
+54
+54
+54
+5a
+02
+2c
+2c
+26
+7e
+5a
+7c
+04
+02
+26
+04
+7c
+04
+02
+26
+7e
+54
+5a
+7c
+7e
+54
+5a
+7c
+7e
+5a
+02
+2c
+26
+04
+7c
+7e
+54
+54
+5a
+7c
+04
+7c
+04
+02
+2c
+2c
+2c
+26
+04
+02
+2c
+2c
+2c
+2c
+2c
+26
+04
+02
+26
+7e
+5a
+02
+26
+04
+02
+26
+04
+7c
+7e
+54
+5a
+02
+2c
+26
+7e
+5a
+02
+2c
+2c
+2c
+26
+04
+7c
+04
+02
+2c
+26
+7e
+54
+54
+54
+54
+5a
+7c
+7e
+5a
+02
+26
+7e
+54
+54
+54
+54
+54
+5a
+7c
+04
+7c
+04
+7c
+04
+02
+26
+04
+02
+26
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+54
+5a
+7c
+04
+7c
+04
+7c
+7e
+54
+5a
+7c
+04
+02
+2c
+2c
+2c
+2c
+2c
+2c
+26
+04
+7c
+7e
+5a
+02
+26
+04
+02
+26
+04
+02
+2c
+2c
+2c
+26
+7e
+54
+5a
+7c
+04
+7c
+7e
+54
+54
+54
+54
+5a
+02
+26
+7e
+5a
+7c
+7e
+54
+54
+54
+54
+54
+5a
+02
+2c
+26
+7e
+5a
+02
+26
+04
+02
+26
+04
+7c
+04
+02
+2c
+26
+7e
+54
+5a
+7c
+04
+7c
+7e
+5a
+7c
+04
+02
+2c
+26
+04
+7c
+7e
+5a
+7c
+04
+7c
+7e
+5a
+02
+26
+7e
+5a
+7c
+04
+7c
+7e
+5a
+7c
+04
+7c
+04
+7c
+04
+7c
+7e
+5a
+7c
+04
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+54
+5a
+7c
+7e
+5a
+02
+2c
+2c
+26
+7e
+5a
+02
+26
+7e
+5a
+02
+2c
+26
+04
+02
+2c
+26
+7e
+54
+5a
+02
+2c
+26
+04
+7c
+7e
+54
+54
+5a
+02
+26
+7e
+54
+54
+5a
+7c
+7e
+54
+54
+54
+5a
+02
+2c
+26
+04
+02
+2c
+2c
+26
+04
+02
+26
+7e
+54
+54
+5a
+7c
+04
+02
+26
+7e
+5a
+02
+2c
+26
+04
+02
+2c
+2c
+2c
+26
+7e
+54
+5a
+02
+26
+7e
+5a
+02
+26
+04
+02
+2c
+26
+04
+7c
+04
+7c
+04
+7c
+04
+7c
+7e
+54
+54
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+54
+54
+54
+5a
+7c
+04
+7c
+7e
+54
+5a
+7c
+04
+02
+26
+04
+7c
+7e
+5a
+7c
+04
+02
+2c
+2c
+2c
+26
+7e
+5a
+7c
+04
+7c
+7e
+5a
+02
+26
+04
+02
+2c
+26
+7e
+5a
+7c
+7e
+54
+5a
+02
+2c
+2c
+26
+04
+7c
+04
+7c
+7e
+54
+54
+5a
+02
+26
+04
+7c
+7e
+5a
+7c
+7e
+54
+54
+54
+5a
+02
+2c
+2c
+2c
+26
+7e
+5a
+02
+26
+04
+02
+2c
+26
+04
+02
+26
+7e
+54
+5a
+02
+2c
+2c
+26
+04
+7c
+7e
+54
+5a
+02
+26
+7e
+54
+54
+54
+5a
+7c
+7e
+54
+54
+5a
+02
+2c
+26
+04
+02
+26
+7e
+5a
+02
+26
+04
+7c
+04
+02
+2c
+2c
+26
+7e
+54
+5a
+02
+2c
+2c
+2c
+2c
+26
+04
+02
+2c
+26
+04
+7c
+04
+02
+26
+04
+02
+2c
+2c
+26
+04
+7c
+7e
+5a
+7c
+04
+7c
+7e
+54
+54
+54
+5a
+7c
+7e
+54
+5a
+7c
+7e
+5a
+02
+26
+04
+02
+2c
+2c
+26
+04
+7c
+7e
+54
+5a
+02
+2c
+2c
+26
+04
+02
+2c
+2c
+2c
+26
+04
+7c
+04
+02
+26
+7e
+5a
+02
+26
+04
+02
+2c
+2c
+2c
+2c
+26
+7e
+54
+5a
+02
+2c
+2c
+26
+04
+02
+26
+04
+7c
+04
+02
+2c
+26
+04
+02
+2c
+2c
+26
+7e
+5a
+7c
+7e
+54
+54
+5a
+7c
+04
+02
+26
+7e
+54
+5a
+7c
+04
+02
+26
+7e
+5a
+7c
+04
+7c
+04
+02
+2c
+2c
+2c
+26
+7e
+54
+5a
+7c
+7e
+5a
+7c
+04
+02
+26
+04
+7c
+04
+02
+2c
+2c
+26
+7e
+5a
+7c
+04
+7c
+7e
+5a
+7c
+04
+02
+26
+7e
+54
+5a
+7c
+7e
+5a
+02
+2c
+2c
+2c
+26
+7e
+54
+54
+5a
+7c
+04
+7c
+04
+02
+26
+04
+7c
+04
+02
+26
+7e
+5a
+7c
+7e
+5a
+02
+2c
+2c
+2c
+2c
+26
+7e
+54
+5a
+7c
+04
+7c
+04
+02
+26
+04
+02
+2c
+26
+04
+7c
+7e
+5a
+7c
+7e
+54
+5a
+7c
+04
+02
+2c
+2c
+2c
+26
+7e
+5a
+02
+26
+7e
+5a
+7c
+04
+02
+26
+04
+7c
+04
+7c
+04
+7c
+04
+7c
+7e
+5a
+02
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+26
+7e
+54
+54
+54
+54
+54
+54
+54
+54
+54
+54
+5a
+02
+26
+04
+02
+26
+04
+02
+26
+04
+02
+26
+7e
+54
+5a
+7c
+04
+7c
+7e
+54
+5a
+7c
+04
+7c
+04
+02
+2c
+2c
+2c
+2c
+26
+04
+7c
+7e
+5a
+7c
+7e
+54
+54
+54
+54
+54
+5a
+7c
+7e
+54
+5a
+7c
+04
+02
+26
+04
+02
+26
+7e
+5a
+02
+26
+7e
+5a
+7c
+04
+7c
+7e
+54
+5a
+02
+2c
+26
+7e
+54
+5a
+7c
+7e
+5a
+02
+26
+7e
+54
+54
+5a
+02
+26
+7e
+5a
+02
+2c
+26
+7e
+54
+54
+54
+5a
+02
+2c
+26
+7e
+54
+54
+5a
+02
+26
+04
+02
+2c
+26
+04
+7c
+04
+02
+26
+7e
+54
+5a
+7c
+04
+02
+2c
+2c
+2c
+2c
+26
+7e
+54
+54
+5a
+7c
+7e
+54
+54
+54
+54
+54
+5a
+02
+26
+04
+7c
+7e
+54
+54
+54
+54
+54
+54
+5a
+02
+2c
+2c
+2c
+26
+04
+02
+26
+04
+02
+26
+7e
+54
+54
+54
+54
+5a
+7c
+04
+7c
+7e
+54
+5a
+02
+26
+04
+02
+26
+7e
+5a
+7c
+7e
+54
+54
+5a
+02
+2c
+2c
+26
+7e
+54
+5a
+7c
+04
+02
+26
+7e
+54
+54
+54
+5a
+02
+26
+7e
+5a
+7c
+04
+7c
+04
+02
+26
+04
+7c
+04
+7c
+04
+7c
+7e
+5a
+7c
+7e
+54
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+02
+2c
+2c
+26
+04
+7c
+7e
+54
+5a
+7c
+04
+7c
+04
+02
+26
+7e
+5a
+7c
+04
+02
+2c
+2c
+2c
+2c
+2c
+26
+7e
+54
+5a
+7c
+7e
+54
+54
+54
+54
+54
+54
+5a
+02
+26
+7e
+5a
+02
+26
+04
+02
+26
+04
+02
+2c
+26
+7e
+54
+5a
+02
+2c
+2c
+26
+7e
+5a
+02
+26
+7e
+54
+54
+5a
+02
+26
+04
+7c
+04
+7c
+04
+7c
+04
+02
+26
+7e
+54
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+04
+7c
+04
+02
+2c
+2c
+26
+7e
+5a
+02
+2c
+2c
+2c
+2c
+2c
+26
+04
+02
+2c
+26
+7e
+54
+54
+54
+54
+54
+54
+5a
+7c
+04
+02
+2c
+26
+04
+02
+26
+04
+02
+26
+7e
+5a
+7c
+04
+02
+2c
+2c
+26
+7e
+5a
+02
+2c
+26
+7e
+5a
+7c
+04
+02
+26
+7e
+54
+5a
+02
+26
+7e
+54
+5a
+7c
+7e
+54
+5a
+02
+26
+7e
+54
+5a
+02
+26
+7e
+5a
+02
+26
+7e
+54
+5a
+02
+26
+7e
+54
+5a
+02
+2c
+26
+7e
+54
+54
+5a
+02
+2c
+26
+04
+7c
+04
+02
+2c
+26
+04
+02
+2c
+26
+04
+7c
+7e
+5a
+7c
+04
+02
+2c
+2c
+26
+04
+7c
+7e
+5a
+02
+2c
+2c
+2c
+26
+04
+02
+2c
+2c
+2c
+26
+7e
+54
+54
+54
+54
+5a
+7c
+04
+02
+26
+04
+7c
+04
+02
+26
+04
+02
+2c
+2c
+2c
+26
+7e
+5a
+7c
+7e
+54
+5a
+7c
+04
+02
+26
+04
+7c
+04
+7c
+7e
+54
+54
+5a
+7c
+7e
+54
+5a
+7c
+7e
+5a
+7c
+04
+02
+26
+7e
+5a
+02
+26
+7e
+5a
+02
+2c
+2c
+2c
+26
+7e
+54
+5a
+02
+2c
+26
+7e
+54
+54
+54
+54
+5a
+02
+26
+7e
+54
+54
+5a
+02
+26
+04
+02
+26
+7e
+54
+5a
+02
+26
+04
+7c
+04
+7c
+7e
+54
+5a
+02
+26
+7e
+54
+5a
+7c
+7e
+5a
+7c
+04
+02
+2c
+26
+7e
+54
+54
+5a
+7c
+04
+7c
+7e
+5a
+02
+26
+7e
+54
+54
+54
+5a
+7c
+7e
+5a
+02
+2c
+26
+7e
+54
+54
+54
+54
+5a
+7c
+04
+7c
+04
+02
+2c
+26
+04
+02
+26
+04
+7c
+7e
+5a
+7c
+7e
+54
+54
+5a
+7c
+04
+7c
+7e
+5a
+02
+2c
+2c
+26
+04
+02
+2c
+2c
+2c
+2c
+26
+7e
+54
+54
+54
+5a
+7c
+04
+02
+26
+04
+02
+2c
+26
+04
+02
+26
+7e
+5a
+7c
+04
+7c
+7e
+54
+54
+5a
+7c
+04
+7c
+04
+7c
+7e
+5a
+7c
+04
+02
+26
+7e
+5a
+7c
+7e
+5a
+7c
+04
+7c
+7e
+5a
+02
+2c
+26
+7e
+5a
+02
+2c
+2c
+2c
+2c
+26
+7e
+54
+54
+5a
+02
+2c
+26
+04
+02
+26
+04
+7c
+04
+02
+26
+7e
+54
+54
+5a
+7c
+04
+7c
+7e
+5a
+7c
+04
+7c
+04
+02
+26
+7e
+5a
+7c
+7e
+54
+5a
+7c
+7e
+5a
+7c
+04
+7c
+04
+7c
+7e
+54
+54
+5a
+7c
+04
+7c
+7e
+5a
+7c
+7e
+5a
+02
+26
+04
+7c
+7e
+5a
+7c
+04
+7c
+7e
+54
+5a
+02
+2c
+2c
+2c
+26
+7e
+5a
+7c
+7e
+54
+54
+5a
+02
+26
+04
+02
+2c
+26
+7e
+5a
+02
+26
+04
+7c
+04
+7c
+7e
+54
+54
+5a
+02
+2c
+26
+7e
+5a
+7c
+7e
+5a
+02
+26
+04
+7c
+04
+02
+2c
+26
+7e
+5a
+02
+2c
+26
+7e
+5a
+7c
+7e
+54
+54
+5a
+02
+2c
+26
+04
+7c
+04
+7c
+7e
+54
+54
+54
+5a
+02
+26
+7e
+5a
+7c
+7e
+5a
+02
+26
+04
+02
+2c
+26
+7e
+54
+5a
+7c
+04
+7c
+04
+7c
+7e
+54
+54
+5a
+02
+26
+7e
+5a
+7c
+7e
+5a
+7c
+04
+02
+26
+7e
+54
+5a
+02
+2c
+2c
+26
+7e
+5a
+7c
+04
+7c
+04
+02
+2c
+26
+04
+02
+2c
+26
+7e
+5a
+7c
+7e
+5a
+02
+26
+7e
+5a
+02
+26
+7e
+54
+5a
+7c
+04
+7c
+04
+7c
+04
+7c
+04
+7c
+04
+02
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+26
+04
+02
+26
+04
+02
+26
+04
+02
+26
+04
+02
+2c
+2c
+26
+7e
+5a
+02
+2c
+2c
+26
+7e
+5a
+02
+26
+04
+7c
+04
+7c
+04
+02
+26
+7e
+54
+5a
+02
+2c
+2c
+2c
+2c
+2c
+2c
+26
+7e
+54
+54
+5a
+02
+26
+04
+02
+26
+04
+02
+2c
+26
+04
+02
+2c
+26
+7e
+5a
+02
+2c
+2c
+26
+04
+7c
+7e
+54
+54
+5a
+02
+2c
+26
+04
+02
+2c
+2c
+2c
+26
+04
+02
+2c
+26
+04
+7c
+7e
+54
+54
+54
+54
+5a
+7c
+04
+02
+2c
+2c
+2c
+26
+04
+02
+26
+04
+7c
+7e
+5a
+02
+26
+04
+02
+2c
+2c
+26
+7e
+5a
+7c
+04
+7c
+04
+7c
+7e
+54
+54
+54
+5a
+02
+2c
+2c
+2c
+2c
+2c
+2c
+26
+04
+02
+26
+7e
+54
+54
+54
+54
+54
+54
+54
+5a
+7c
+04
+7c
+04
+02
+26
+04
+02
+26
+04
+02
+2c
+2c
+2c
+2c
+2c
+26
+7e
+5a
+02
+2c
+2c
+26
+04
+02
+26
+04
+02
+2c
+26
+7e
+54
+54
+54
+5a
+7c
+04
+7c
+7e
+54
+54
+5a
+02
+26
+04
+02
+2c
+2c
+2c
+2c
+26
+04
+02
+2c
+26
+7e
+5a
+02
+26
+04
+02
+26
+7e
+5a
+02
+26
+7e
+54
+5a
+02
+2c
+2c
+26
+7e
+54
+5a
+02
+2c
+26
+04
+7c
+04
+02
+26
+7e
+54
+54
+5a
+02
+26
+7e
+5a
+7c
+7e
+54
+5a
+02
+26
+04
+7c
+04
+7c
+04
+7c
+7e
+54
+54
+5a
+02
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+26
+04
+02
+2c
+26
+04
+02
+26
+04
+02
+26
+04
+7c
+7e
+54
+54
+5a
+7c
+04
+7c
+7e
+54
+5a
+7c
+7e
+54
+54
+54
+5a
+7c
+7e
+5a
+02
+26
+7e
+5a
+02
+26
+04
+02
+2c
+2c
+26
+7e
+54
+5a
+02
+2c
+26
+7e
+5a
+02
+26
+04
+7c
+04
+02
+2c
+26
+04
+7c
+04
+7c
+04
+7c
+7e
+5a
+7c
+04
+02
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+26
+7e
+5a
+7c
+04
+02
+26
+04
+02
+26
+04
+02
+2c
+26
+7e
+5a
+7c
+04
+7c
+7e
+54
+5a
+7c
+04
+02
+2c
+26
+7e
+5a
+7c
+7e
+54
+54
+5a
+7c
+7e
+54
+54
+5a
+02
+2c
+2c
+26
+04
+02
+2c
+2c
+26
+04
+02
+2c
+26
+04
+02
+2c
+2c
+26
+04
+02
+2c
+2c
+26
+04
+7c
+7e
+54
+54
+54
+5a
+7c
+04
+02
+26
+7e
+5a
+7c
+04
+02
+26
+04
+7c
+7e
+5a
+02
+2c
+26
+7e
+5a
+7c
+04
+7c
+7e
+5a
+02
+2c
+26
+04
+7c
+04
+7c
+7e
+5a
+7c
+04
+7c
+04
+02
+2c
+2c
+2c
+2c
+2c
+26
+7e
+5a
+7c
+7e
+5a
+02
+26
+04
+02
+26
+04
+7c
+04
+7c
+7e
+54
+5a
+02
+2c
+2c
+26
+7e
+5a
+7c
+7e
+5a
+02
+26
+7e
+54
+54
+54
+5a
+02
+2c
+2c
+26
+7e
+54
+5a
+02
+26
+04
+02
+2c
+26
+04
+02
+2c
+26
+04
+7c
+04
+7c
+7e
+54
+54
+5a
+7c
+04
+02
+2c
+2c
+2c
+2c
+2c
+26
+04
+02
+2c
+2c
+2c
+26
+04
+02
+26
+04
+02
+2c
+2c
+26
+04
+02
+26
+7e
+5a
+02
+2c
+2c
+26
+04
+02
+2c
+2c
+26
+7e
+54
+5a
+02
+26
+04
+7c
+7e
+54
+54
+54
+5a
+02
+26
+7e
+54
+5a
+7c
+7e
+54
+54
+54
+54
+5a
+02
+2c
+26
+04
+7c
+7e
+54
+54
+54
+54
+54
+5a
+02
+26
+7e
+5a
+7c
+04
+02
+26
+04
+02
+26
+7e
+54
+5a
+02
+2c
+2c
+2c
+26
+7e
+5a
+02
+2c
+26
+04
+7c
+04
+02
+26
+04
+7c
+04
+7c
+04
+02
+2c
+2c
+2c
+2c
+26
+7e
+5a
+7c
+7e
+5a
+7c
+04
+02
+26
+04
+02
+2c
+26
+7e
+5a
+02
+2c
+2c
+2c
+26
+7e
+5a
+02
+26
+7e
+54
+5a
+02
+26
+04
+02
+2c
+26
+7e
+54
+5a
+02
+26
+7e
+54
+5a
+7c
+04
+02
+2c
+26
+04
+7c
+04
+7c
+04
+02
+2c
+2c
+2c
+26
+04
+7c
+7e
+5a
+7c
+7e
+5a
+02
+26
+04
+02
+2c
+2c
+2c
+26
+7e
+5a
+02
+2c
+26
+7e
+5a
+02
+26
+04
+02
+2c
+26
+7e
+54
+54
+5a
+02
+2c
+26
+7e
+5a
+02
+26
+7e
+54
+54
+54
+5a
+02
+26
+7e
+54
+5a
+02
+2c
+26
+04
+02
+26
+7e
+54
+5a
+02
+26
+7e
+54
+54
+5a
+7c
+04
+7c
+04
+02
+2c
+26
+7e
+54
+54
+54
+5a
+7c
+7e
+5a
+7c
+04
+02
+2c
+26
+04
+02
+26
+7e
+5a
+02
+2c
+2c
+2c
+26
+04
+7c
+7e
+54
+5a
+02
+2c
+26
+04
+02
+26
+7e
+5a
+7c
+04
+02
+2c
+26
+04
+7c
+7e
+54
+5a
+02
+2c
+2c
+2c
+26
+04
+7c
+7e
+5a
+02
+26
+7e
+54
+54
+54
+54
+5a
+7c
+7e
+54
+5a
+02
+2c
+26
+04
+02
+26
+04
+7c
+7e
+54
+54
+5a
+02
+26
+7e
+5a
+02
+2c
+2c
+2c
+26
+04
+02
+2c
+26
+7e
+54
+5a
+02
+26
+04
+02
+2c
+2c
+26
+04
+7c
+04
+02
+2c
+26
+7e
+5a
+02
+26
+04
+7c
+7e
+5a
+7c
+04
+02
+2c
+26
+7e
+54
+5a
+7c
+7e
+54
+5a
+7c
+7e
+54
+54
+5a
+02
+26
+7e
+5a
+02
+26
+7e
+5a
+02
+26
+04
+7c
+04
+7c
+04
+7c
+04
+7c
+04
+7c
+04
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+04
+7c
+7e
+54
+5a
+7c
+04
+7c
+7e
+54
+5a
+7c
+7e
+5a
+02
+26
+7e
+5a
+7c
+7e
+54
+54
+5a
+7c
+04
+7c
+04
+7c
+04
+7c
+7e
+54
+54
+54
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+04
+02
+26
+04
+7c
+7e
+54
+5a
+7c
+04
+7c
+7e
+5a
+02
+2c
+2c
+2c
+26
+04
+7c
+7e
+5a
+7c
+04
+7c
+04
+02
+26
+04
+7c
+7e
+5a
+02
+2c
+2c
+2c
+2c
+2c
+26
+7e
+5a
+7c
+04
+7c
+04
+02
+26
+04
+02
+26
+7e
+54
+5a
+7c
+7e
+5a
+7c
+04
+7c
+7e
+54
+5a
+02
+26
+7e
+5a
+02
+2c
+2c
+2c
+2c
+26
+04
+7c
+04
+7c
+04
+7c
+04
+02
+26
+04
+02
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+2c
+26
+7e
+5a
+02
+26
+04
+02
+26
+04
+02
+26
+04
+7c
+04
+7c
+04
+7c
+7e
+54
+5a
+7c
+04
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+04
+02
+2c
+2c
+2c
+2c
+26
+7e
+5a
+02
+2c
+2c
+2c
+26
+04
+02
+26
+04
+7c
+04
+7c
+04
+02
+26
+04
+7c
+7e
+54
+5a
+7c
+7e
+5a
+7c
+7e
+54
+5a
+7c
+7e
+54
+54
+5a
+7c
+04
+7c
+7e
+54
+54
+5a
+7c
+04
+02
+26
+7e
+5a
+7c
+7e
+54
+54
+54
+5a
+7c
+7e
+54
+5a
+02
+2c
+2c
+26
+04
+02
+26
+7e
+5a
+02
+26
+7e
+54
+54
+54
+5a
+7c
+04
+7c
+04
+7c
+04
+7c
+04
+02
+26
+04
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+02
+2c
+2c
+2c
+26
+7e
+5a
+02
+2c
+2c
+26
+7e
+54
+54
+54
+54
+5a
+02
+2c
+26
+04
+02
+2c
+26
+04
+02
+26
+04
+7c
+04
+02
+2c
+2c
+26
+04
+7c
+7e
+54
+5a
+7c
+7e
+5a
+02
+26
+04
+7c
+7e
+5a
+02
+26
+7e
+5a
+02
+2c
+26
+7e
+5a
+7c
+04
+7c
+04
+7c
+04
+7c
+04
+02
+2c
+26
+7e
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+04
+02
+2c
+26
+7e
+5a
+02
+2c
+2c
+26
+7e
+5a
+7c
+04
+02
+2c
+26
+7e
+54
+54
+54
+5a
+02
+2c
+2c
+2c
+26
+04
+7c
+04
+02
+26
+04
+7c
+04
+02
+26
+04
+7c
+7e
+5a
+7c
+04
+7c
+7e
+5a
+7c
+04
+7c
+7e
+5a
+02
+2c
+2c
+2c
+2c
+26
+7e
+5a
+7c
+7e
+54
+5a
+02
+26
+04
+02
+26
+7e
+54
+5a
+7c
+04
+02
+2c
+26
+7e
+5a
+02
+2c
+26
+04
+7c
+7e
+5a
+02
+26
+7e
+54
+5a
+02
+26
+7e
+5a
+7c
+04
+7c
+04
+7c
+04
+02
+2c
+26
+7e
+54
+5a
+7c
+7e
+5a
+7c
+7e
+5a
+02
+26
+7e
+54
+54
+5a
+7c
+04
+7c
+7e
+54
+5a
+02
+2c
+26
+04
+02
+2c
+2c
+2c
+2c
+26
+04
+7c
+04
+02
+2c
+2c
+26
+04
+02
+26
+04
+7c
+7e
+5a
+7c
+04
+02
+26
+7e
+5a
+02
+2c
+2c
+2c
+26
+7e
+5a
+7c
+04
+7c
+04
+7c
+04
+02
+26
+04
+7c
+04
+7c
+7e
+5a
+7c
+7e
+5a
+7c
+04
+7c
+7e
+5a
+7c
+7e
+54
+5a
+7c
+04
+7c
+7e
+5a
+7c
+04
+7c
+7e
+54
+54
+5a
+7c
+7e
+5a
+02
+2c
+2c
+2c
+2c
+26
+04
+02
+2c
+2c
+26
+7e
+54
+54
+54
+54
+54
+5a
+7c
+04
+02
+26
+7e
+54
+54
+54
+54
+54
+54
+5a
+7c
+7e
+54
+5a
+02
+26
+04
+02
+26
+04
+02
+2c
+2c
+26
+04
+7c
+04
+7c
+7e
+54
+5a
+7c
+04
+02
+26
+7e
+5a
+7c
+7e
+5a
+02
+26
+7e
+5a
+7c
+04
+7c
+04
+7c
+7e
+54
+5a
+02
+2c
+26
+7e
+5a
+7c
+7e
+5a
+7c
+04
+02
+2c
+26
+04
+7c
+04
+7c
+7e
+54
+5a
+7c
+7e
+54
+54
+5a
+7c
+7e
+5a
+7c
+04
+02
+2c
+2c
+26
+04
+02
+2c
+2c
+26
+7e
+5a
+7c
+04
+02
+26
+7e
+5a
+02
+26
+04
+7c
+04
+7c
+7e
+5a
+02
+2c
+26
+7e
+54
+5a
+7c
+7e
+5a
+7c
+04
+7c
+04
+02
+2c
+26
+04
+7c
+7e
+54
+5a
+7c
+7e
+5a
+7c
diff -ruN a/tests/cases/reflection.setup.hex b/tests/cases/reflection.setup.hex
--- a/tests/cases/reflection.setup.hex
+++ b/tests/cases/reflection.setup.hex
@@ -0,0 +1,16 @@
+0000
+0100
+0140
+1000
+0001
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
+0000
