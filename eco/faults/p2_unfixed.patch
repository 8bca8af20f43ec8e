deliberate test bug: P2, a seek ignores a loss of lock after lock
The beacon, SIC and pilot states go on waiting for symbols after an ADC reset, so the seek hangs.
--- a/build/eco/src/rtl/cdr_sequencer.v
+++ b/build/eco/src/rtl/cdr_sequencer.v
@@ -622,15 +622,6 @@
           state <= STATE_IDLE;
         end
       endcase
-
-      // End the seek when the capture loses lock while symbols are awaited. An ADC reset restarts the
-      // capture's acquisition and clears its lock. result_level is still at the timeout level here,
-      // unless the seek ends for a reason of its own in the same cycle.
-      if (seek_symbols && !capture_locked) begin
-        state <= STATE_STOP;
-        capture_stopping <= 1'b1;
-        launch_stop <= 1'b1;
-      end
     end
   end
 
