deliberate test bug: U1, SIC_WORD loaded in release 2.1's order
The check pass loads SIC_WORD bit k from lane 0 of check word k again, so it holds payload bits 0, 8, ..., 248.
--- a/build/eco/src/rtl/cdr_ldpc.v
+++ b/build/eco/src/rtl/cdr_ldpc.v
@@ -724,8 +724,8 @@
             if (check_p3) begin
                 crc <= crc_next;
             end
-            if (check_p3 && check_word_p3[6:2] == 5'd0) begin
-                res_sic_word[{check_word_p3[1:0], 3'd0} +: 8] <= check_bits;
+            if (check_p3 && check_word_p3[6:5] == 2'd0) begin
+                res_sic_word[check_word_p3[4:0]] <= check_bits[0];
             end
         end
     end
