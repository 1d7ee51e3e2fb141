deliberate test bug: the wrapper swaps the two column groups of every write, so each macro word reads back with groups 2k and 2k + 1 exchanged, and the bench must fail

--- a/eco/wide_sram/wide_sram.patch
+++ b/eco/wide_sram/wide_sram.patch
@@ -387,7 +387,7 @@
 +    .ce_in  (ce),
 +    .we_in  (we),
 +    .addr_in(addr),
-+    .wd_in  (wd),
++    .wd_in  ({wd[127:0], wd[255:128]}),
 +    .rd_out (rd)
 +  );
 +
