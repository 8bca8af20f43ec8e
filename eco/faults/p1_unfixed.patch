deliberate test bug: P1, a COMMAND write and a test_mode start that meet are both taken
The BIST grant no longer looks at a command accepted in the same cycle, so at offset +1 both start and the command is lost.
--- a/build/eco/src/rtl/cdr_regs.v
+++ b/build/eco/src/rtl/cdr_regs.v
@@ -341,7 +341,7 @@
   // Keep BIST off the result port and off the cycle in which a command is accepted. The sequencer
   // grants BIST only while this is high, so a command wins a test_mode start that reaches it in the
   // same cycle.
-  assign result_port_idle = !(access_pending && access_result) && (result_read_stage == 2'b00) && !command_accepted;
+  assign result_port_idle = !(access_pending && access_result) && (result_read_stage == 2'b00);
 
   // Delay test_mode and datapath_reset by one cycle. The registered datapath reset lags CONTROL by
   // a cycle, so commands stay refused for that cycle.
