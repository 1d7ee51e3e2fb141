deliberate test bug: the patch loses its RTL change, so the copy keeps release 1.3's logic, in which result index 0x09 reads 0, with the reset mends on it, and the bench must fail

--- a/eco/clamp_flags/clamp_flags.patch
+++ b/eco/clamp_flags/clamp_flags.patch
@@ -1,134 +1,3 @@
-diff -ruN a/rtl/cle_back.sv b/rtl/cle_back.sv
---- a/rtl/cle_back.sv
-+++ b/rtl/cle_back.sv
-@@ -9,6 +9,7 @@
-   output logic          back_done,
-   output logic          no_cursor_err,
-   output logic [63:0]   preset_word,
-+  output logic [2:0]    clamp_flags,
-   output logic [527:0]  loss_table,
-   output logic [47:0]   fit_coeff,
-   output logic [15:0]   main_cursor
-@@ -160,7 +161,8 @@
-     .cursors      (cursors),
-     .done         (select_done),
-     .no_cursor_err(select_error),
--    .preset       (preset_word)
-+    .preset       (preset_word),
-+    .clamp_flags  (clamp_flags)
-   );
- 
-   // main cursor, written as select starts
-diff -ruN a/rtl/cle_ctrl_results.sv b/rtl/cle_ctrl_results.sv
---- a/rtl/cle_ctrl_results.sv
-+++ b/rtl/cle_ctrl_results.sv
-@@ -7,6 +7,7 @@
-   input  logic [7:0]    fetch_index,
-   input  logic [15:0]   status_word,
-   input  logic [63:0]   preset_word,
-+  input  logic [2:0]    clamp_flags,
-   input  logic [47:0]   fit_coeff,
-   input  logic [15:0]   main_cursor,
-   input  logic [527:0]  loss_table,
-@@ -73,6 +74,7 @@
-       word[5 + i] = fit_coeff[16 * i +: 16];
-     end
-     word[8] = main_cursor;
-+    word[9] = {13'd0, clamp_flags};
-     for (int f = 0; f < 33; f++) begin
-       word[16 + f] = loss_table[16 * f +: 16];
-     end
-diff -ruN a/rtl/cle_estimate_ctrl.sv b/rtl/cle_estimate_ctrl.sv
---- a/rtl/cle_estimate_ctrl.sv
-+++ b/rtl/cle_estimate_ctrl.sv
-@@ -42,6 +42,7 @@
-   input  logic [47:0]   fit_coeff,
-   input  logic [15:0]   main_cursor,
-   input  logic [63:0]   preset_word,
-+  input  logic [2:0]    clamp_flags,
- 
-   // ring domain
-   output logic          core_ready,
-@@ -182,6 +183,7 @@
-     .fetch_index  (fetch_index),
-     .status_word  (status_word),
-     .preset_word  (preset_word),
-+    .clamp_flags  (clamp_flags),
-     .fit_coeff    (fit_coeff),
-     .main_cursor  (main_cursor),
-     .loss_table   (loss_table),
-diff -ruN a/rtl/cle_select.sv b/rtl/cle_select.sv
---- a/rtl/cle_select.sv
-+++ b/rtl/cle_select.sv
-@@ -13,7 +13,8 @@
-   input  logic [63:0] cursors,
-   output logic        done,
-   output logic        no_cursor_err,
--  output logic [63:0] preset
-+  output logic [63:0] preset,
-+  output logic [2:0]  clamp_flags
- );
- 
-   // run control, on the free clock
-@@ -167,6 +168,12 @@
-   logic [13:0]        seed;
-   logic [13:0]        dfe_1_q;
-   logic [13:0]        dfe_2_q;
-+  logic               clamped;
-+  logic               clamp_1_q;
-+  logic               clamp_2_q;
-+
-+  // each seed's clamp, kept beside it and published with the preset word
-+  assign clamped = saturate_q || quotient_q[12];
- 
-   assign tap_magnitude = tap_q[15] ? -17'(tap_q) : 17'(tap_q);
-   assign trial = {1'b0, remainder_q} - {2'b0, cursor_q[0][14:0]};
-@@ -201,8 +208,10 @@
-         tap_q <= cursor_q[2'(tap_index_q + 2'd1)];
-         if (tap_index_q == 2'd1) begin
-           dfe_1_q <= seed;
-+          clamp_1_q <= clamped;
-         end else begin
-           dfe_2_q <= seed;
-+          clamp_2_q <= clamped;
-         end
-       end
-     end
-@@ -212,6 +221,7 @@
-   always_ff @(posedge gclk) begin
-     if (active_q && !abort && finish) begin
-       preset <= {seed, dfe_2_q, dfe_1_q, nyquist_q, rate_q, code_q};
-+      clamp_flags <= {clamped, clamp_2_q, clamp_1_q};
-     end
-   end
- 
-diff -ruN a/rtl/gabbro_cle.sv b/rtl/gabbro_cle.sv
---- a/rtl/gabbro_cle.sv
-+++ b/rtl/gabbro_cle.sv
-@@ -52,6 +52,7 @@
-   logic          back_done;
-   logic          no_cursor_err;
-   logic [63:0]   preset_word;
-+  logic [2:0]    clamp_flags;
-   logic [527:0]  loss_table;
-   logic [47:0]   fit_coeff;
-   logic [15:0]   main_cursor;
-@@ -153,6 +154,7 @@
-     .back_done    (back_done),
-     .no_cursor_err(no_cursor_err),
-     .preset_word  (preset_word),
-+    .clamp_flags  (clamp_flags),
-     .loss_table   (loss_table),
-     .fit_coeff    (fit_coeff),
-     .main_cursor  (main_cursor)
-@@ -196,6 +198,7 @@
-     .fit_coeff        (fit_coeff),
-     .main_cursor      (main_cursor),
-     .preset_word      (preset_word),
-+    .clamp_flags      (clamp_flags),
-     .core_ready       (core_ready),
-     .settings_request (settings_request),
-     .settings_transfer(settings_transfer),
 diff -ruN a/tb/gabbro_cle_tb.sv b/tb/gabbro_cle_tb.sv
 --- a/tb/gabbro_cle_tb.sv
 +++ b/tb/gabbro_cle_tb.sv
--- a/eco/reset_mend/release_1.4.patch
+++ b/eco/reset_mend/release_1.4.patch
@@ -156,10 +156,10 @@
    );
  
    cle_front #(
-@@ -199,7 +202,6 @@
+@@ -198,7 +201,6 @@
+     .fit_coeff        (fit_coeff),
      .main_cursor      (main_cursor),
      .preset_word      (preset_word),
-     .clamp_flags      (clamp_flags),
 -    .core_ready       (core_ready),
      .settings_request (settings_request),
      .settings_transfer(settings_transfer),
