deliberate test bug: U1, SIC_WORD loaded in release 2.1's order
The check pass loads SIC_WORD bit k from lane 0 of check word k again, so it holds payload bits 0, 8, ..., 248.
--- a/build/eco/src/rtl/cdr_ldpc.v
+++ b/build/eco/src/rtl/cdr_ldpc.v
@@ -724,13 +724,8 @@
             if (check_p3) begin
                 crc <= crc_next;
             end
-            if (check_p3 && check_word_p3[6:2] == 5'd0) begin
-                case (check_word_p3[1:0])
-                    2'd0: res_sic_word[7:0] <= check_bits;
-                    2'd1: res_sic_word[15:8] <= check_bits;
-                    2'd2: res_sic_word[23:16] <= check_bits;
-                    default: res_sic_word[31:24] <= check_bits;
-                endcase
+            if (check_p3 && check_word_p3[6:5] == 2'd0) begin
+                res_sic_word[check_word_p3[4:0]] <= check_bits[0];
             end
         end
     end
