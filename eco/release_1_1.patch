diff --git a/design.json b/design.json
index 04fd307..dd73d02 100644
--- a/design.json
+++ b/design.json
@@ -86,7 +86,9 @@
    "+test=spi +seed=4",
    "+test=beacon +seed=5",
    "+test=seek +seed=6",
-   "+test=ldpc +seed=7"
+   "+test=ldpc +seed=7",
+   "+test=meet +seed=8",
+   "+test=lock_loss +seed=9"
   ]
  },
  "spec": "doc/specification.rst",
diff --git a/rtl/cdr_regs.v b/rtl/cdr_regs.v
index 0f6d937..3be7a00 100644
--- a/rtl/cdr_regs.v
+++ b/rtl/cdr_regs.v
@@ -214,7 +214,6 @@ module cdr_regs #(
   assign result_mem_addr = result_write ? result_address : access_address[7:0];
   assign result_mem_wdata = result_write ? result_data : access_data;
   assign result_clock_enable = result_mem_en;
-  assign result_port_idle = !(access_pending && access_result) && (result_read_stage == 2'b00);
 
   // Select the register read value
   always @(*) begin
@@ -339,6 +338,11 @@ module cdr_regs #(
   wire command_accepted = step_write && command_allowed;
   wire command_refused = step_write && !command_allowed;
 
+  // Keep BIST off the result port and off the cycle in which a command is accepted. The sequencer
+  // grants BIST only while this is high, so a command wins a test_mode start that reaches it in the
+  // same cycle.
+  assign result_port_idle = !(access_pending && access_result) && (result_read_stage == 2'b00) && !command_accepted;
+
   // Delay test_mode and datapath_reset by one cycle. The registered datapath reset lags CONTROL by
   // a cycle, so commands stay refused for that cycle.
   always @(posedge clk or negedge rst_n) begin
@@ -374,14 +378,15 @@ module cdr_regs #(
     end
   end
 
-  // Record refusals until the next accepted command or BIST start
+  // Record refusals until the next accepted command or BIST start. A refusal wins over an acceptance in
+  // the same cycle, so a BIST start refused in favour of a command leaves the flag set.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_refused <= 1'b0;
-    end else if (command_accepted || bist_start) begin
-      status_refused <= 1'b0;
     end else if (command_refused || bist_refused) begin
       status_refused <= 1'b1;
+    end else if (command_accepted || bist_start) begin
+      status_refused <= 1'b0;
     end
   end
 
diff --git a/rtl/cdr_sequencer.v b/rtl/cdr_sequencer.v
index a5b1d5e..4711b24 100644
--- a/rtl/cdr_sequencer.v
+++ b/rtl/cdr_sequencer.v
@@ -622,6 +622,15 @@ module cdr_sequencer #(
           state <= STATE_IDLE;
         end
       endcase
+
+      // End the seek when the capture loses lock while symbols are awaited. An ADC reset restarts the
+      // capture's acquisition and clears its lock. result_level is still at the timeout level here,
+      // unless the seek ends for a reason of its own in the same cycle.
+      if (seek_symbols && !capture_locked) begin
+        state <= STATE_STOP;
+        capture_stopping <= 1'b1;
+        launch_stop <= 1'b1;
+      end
     end
   end
 
diff --git a/tb/cdr_seek_tb.sv b/tb/cdr_seek_tb.sv
index 25431b4..de58ed5 100644
--- a/tb/cdr_seek_tb.sv
+++ b/tb/cdr_seek_tb.sv
@@ -96,6 +96,9 @@ module cdr_seek_tb;
   localparam real ACQ_DROPPED_CYCLES = 1021.0;
   localparam real ACQ_TAKEN_CYCLES = 1025.0;
   localparam logic [11:0] ADC_DECOY_WORD = 12'h7FF;
+  // An ADC reset after lock with no unit operation under way: the write lands within 16 cycles of its last
+  // SCK edge, the seek ends within 16 cycles of that, and irq follows within 2 more.
+  localparam real LOCK_LOSS_IRQ_NS = 34.0 * 9.574;
 
   // pins
   logic clk;
@@ -188,6 +191,7 @@ module cdr_seek_tb;
   `include "cdr_seek_tb_steps.svh"
   `include "cdr_seek_tb_runs.svh"
   `include "cdr_seek_tb_host.svh"
+  `include "cdr_seek_tb_meet.svh"
 
   // main sequence
   initial begin
@@ -298,11 +302,30 @@ module cdr_seek_tb;
     end
   end
 
+  initial begin
+    #1.0;
+    wait (run_selected);
+    if (test_name == "meet") begin
+      run_meet();
+      finish_run();
+    end
+  end
+
+  initial begin
+    #1.0;
+    wait (run_selected);
+    if (test_name == "lock_loss") begin
+      run_lock_loss();
+      finish_run();
+    end
+  end
+
   initial begin
     #1.0;
     wait (run_selected);
     if (test_name != "workload" && test_name != "bist" && test_name != "resets" && test_name != "spi" &&
-        test_name != "beacon" && test_name != "seek" && test_name != "ldpc") begin
+        test_name != "beacon" && test_name != "seek" && test_name != "ldpc" && test_name != "meet" &&
+        test_name != "lock_loss") begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
diff --git a/tb/cdr_seek_tb_meet.svh b/tb/cdr_seek_tb_meet.svh
new file mode 100644
index 0000000..a2977a1
--- /dev/null
+++ b/tb/cdr_seek_tb_meet.svh
@@ -0,0 +1,94 @@
+// Requests that meet
+
+// Offsets are counted from the cycle in which the synchronized test_mode edge is seen to the cycle in
+// which the COMMAND write lands. Both pins pass a two-flop synchronizer, and the write takes one cycle more
+// to land, so a last SCK edge and a test_mode rise in the same core cycle give offset +1.
+localparam int MEET_FIRST_OFFSET = -3;
+localparam int MEET_LAST_OFFSET = 3;
+localparam int MEET_CHANNEL = 91;
+
+// one COMMAND write against a test_mode rise, both placed in the middle of a core cycle
+task automatic meet_trial(input int code, input int offset);
+  real edge_ns;
+  real write_edge_ns;
+  real rise_ns;
+  real start_ns;
+  real done_ns;
+  int write_cycle;
+  bit command_wins;
+  logic [31:0] status;
+  logic [31:0] irq_status;
+  logic [31:0] bist_status;
+  logic [31:0] result;
+  string label;
+  command_wins = offset <= 1;
+  label = offset > 0 ? $sformatf("code %0d at offset +%0d", code, offset) : $sformatf("code %0d at offset %0d", code, offset);
+  if (code == CMD_SEEK)
+    spi_write(REG_RESULT + 16'(MEET_CHANNEL), 32'h5A5A_5A5A);
+
+  // plan the write's last SCK edge and the test_mode rise on core cycles
+  @(posedge clk);
+  edge_ns = $realtime;
+  start_ns = spi_idle_since_ns + SPI_GAP_NS;
+  if (start_ns < $realtime + 50.0)
+    start_ns = $realtime + 50.0;
+  write_cycle = int'((start_ns + spi_write_span_ns(1) - edge_ns) / period_ns) + 1;
+  write_edge_ns = edge_ns + (real'(write_cycle) + 0.5) * period_ns;
+  rise_ns = edge_ns + (real'(write_cycle + 1 - offset) + 0.5) * period_ns;
+  spi_words[0] = command_word(code, 0, 1'b0, 1'b0, 1'b0);
+  fork
+    spi_write_timed(REG_COMMAND, 1, write_edge_ns);
+    begin
+      #(rise_ns - $realtime);
+      test_mode = 1'b1;
+    end
+  join
+
+  // the first interrupt settles the outcome, and nothing may still run after it
+  done_ns = $realtime + 400.0e3;
+  while (irq !== 1'b1 && $realtime < done_ns)
+    #(100.0);
+  expect_true({label, ": irq raised"}, irq === 1'b1);
+  spi_read_frame(REG_STATUS, 2);
+  status = spi_words[0];
+  irq_status = spi_words[1];
+  spi_read(REG_BIST_STATUS, bist_status);
+  note($sformatf("%s: STATUS 0x%02h IRQ_STATUS 0x%01h BIST_STATUS 0x%01h", label, status[7:0], irq_status[2:0],
+                 bist_status[3:0]));
+  if (command_wins) begin
+    expect_equal({label, ": the command ran and only its interrupt is set"}, irq_status & 32'h7,
+                 code == CMD_SEEK ? 32'h1 : 32'h2);
+    expect_equal({label, ": BIST_STATUS refused, not running"}, bist_status & 32'hC, 32'h4);
+  end
+  else begin
+    expect_equal({label, ": BIST ran and only bist_done is set"}, irq_status & 32'h7, 32'h4);
+    expect_equal({label, ": BIST_STATUS done, not refused, not running"}, bist_status & 32'hD, 32'h1);
+  end
+  expect_equal({label, ": STATUS idle, refused, BIST not running"}, status & 32'hFD, 32'h4);
+  if (code == CMD_SEEK) begin
+    spi_read(REG_RESULT + 16'(MEET_CHANNEL), result);
+    expect_equal({label, command_wins ? ": timeout result word written" : ": result table cleared by BIST"}, result,
+                 command_wins ? 32'h8000_0000 : 32'h0);
+  end
+
+  // clear the interrupt and drop test_mode for the next trial
+  spi_write(REG_IRQ_STATUS, 32'h7);
+  test_mode = 1'b0;
+endtask
+
+// COMMAND codes 1 and 6 swept across a test_mode rise
+task automatic run_meet();
+  watchdog_ns = 4.0e6;
+  startup();
+  spi_write(REG_IRQ_ENABLE, 32'h7);
+  spi_write(REG_CHANNEL, MEET_CHANNEL);
+
+  // keep both commands short: one unit of acq_limit on a silent ADC, one decode iteration
+  spi_write(REG_ACQ_CFG, 32'h0440_0001);
+  spi_write(REG_LDPC_CFG, 32'h001);
+  note("COMMAND writes swept across a test_mode rise: the command wins up to offset +1, BIST from +2");
+  for (int offset = MEET_FIRST_OFFSET; offset <= MEET_LAST_OFFSET; offset++)
+    meet_trial(CMD_SEEK, offset);
+  for (int offset = MEET_FIRST_OFFSET; offset <= MEET_LAST_OFFSET; offset++)
+    meet_trial(CMD_DECODE, offset);
+endtask
diff --git a/tb/cdr_seek_tb_runs.svh b/tb/cdr_seek_tb_runs.svh
index b041992..b23fba5 100644
--- a/tb/cdr_seek_tb_runs.svh
+++ b/tb/cdr_seek_tb_runs.svh
@@ -303,3 +303,64 @@ task automatic run_ldpc();
     fail("the vector file has no model MER for the error-free symbol");
   expect_equal("MER valid and 255 for an error-free SIC symbol", data & 32'h1FF, 32'h1FF);
 endtask
+
+// Seek that locks on a frame, then an ADC reset while the beacon search waits for symbols, after which the
+// channel falls silent
+task automatic run_lock_loss();
+  longint first_pair;
+  logic [31:0] status;
+  logic [31:0] data;
+  real deadline_ns;
+  real reset_ns;
+  real irq_ns;
+  int channel;
+  watchdog_ns = 6.0e6;
+  load_vectors("seek");
+  startup();
+  spi_write(REG_IRQ_ENABLE, 32'h1);
+  configure_case(1);
+  channel = 17;
+  spi_write(REG_CHANNEL, channel);
+  spi_write(REG_RESULT + 16'(channel), 32'h5A5A_5A5A);
+  spi_words[0] = command_word(CMD_SEEK, 0, 1'b0, 1'b0, 1'b0);
+  start_capture(REG_COMMAND, 1, int'(case_field(1, F_BASE)), int'(case_field(1, F_LENGTH)), first_pair);
+  note($sformatf("seek on channel %0d from ADC pair %0d", channel, first_pair));
+
+  // poll until the capture has locked and the beacon search waits for symbols
+  deadline_ns = $realtime + 4.0e6;
+  do
+    spi_read(REG_STATUS, status);
+  while (!(status[1] && status[7:4] == 4'd3) && $realtime < deadline_ns);
+  expect_equal("STATUS busy, locked, beacon search", status & 32'hF3, 32'h33);
+
+  // silence the channel, reset the ADC domain and time irq from the reset write's last SCK edge
+  adc_play(0, 0, 0);
+  note("channel silent from now on, CONTROL.adc_reset set and cleared");
+  spi_write(REG_CONTROL, 32'h1);
+  reset_ns = last_frame_edge_ns();
+  irq_ns = -1.0;
+  fork
+    spi_write(REG_CONTROL, 32'h0);
+    begin
+      deadline_ns = $realtime + 100.0e3;
+      while (irq !== 1'b1 && $realtime < deadline_ns)
+        #(10.0);
+      if (irq === 1'b1)
+        irq_ns = $realtime;
+    end
+  join
+  if (irq_ns < 0.0)
+    note("no irq within 100 us of the reset write");
+  else
+    note($sformatf("irq %0.1f ns after the last SCK edge of the reset write", irq_ns - reset_ns));
+  expect_true($sformatf("irq within %0.1f ns of the reset write", LOCK_LOSS_IRQ_NS),
+              irq_ns >= 0.0 && irq_ns - reset_ns <= LOCK_LOSS_IRQ_NS);
+
+  // one result word, one interrupt, and the sequencer idle
+  spi_read_frame(REG_STATUS, 2);
+  note($sformatf("STATUS 0x%02h IRQ_STATUS 0x%01h", spi_words[0][7:0], spi_words[1][2:0]));
+  expect_equal("STATUS idle and not locked", spi_words[0] & 32'hFF, 32'h0);
+  expect_equal("IRQ_STATUS channel_done only", spi_words[1] & 32'h7, 32'h1);
+  spi_read(REG_RESULT + 16'(channel), data);
+  expect_equal("timeout result word", data, 32'h8000_0000);
+endtask
diff --git a/tests/unit/host/cdr_host_tb.sv b/tests/unit/host/cdr_host_tb.sv
index c816f03..e3c6c8d 100644
--- a/tests/unit/host/cdr_host_tb.sv
+++ b/tests/unit/host/cdr_host_tb.sv
@@ -228,7 +228,7 @@ module cdr_host_tb;
     .capture_enable(capture_enable), .fft_enable(fft_enable), .correlator_enable(correlator_enable),
     .loader_enable(loader_enable), .mer_enable(mer_enable), .ldpc_enable(ldpc_enable),
     .pair_owner0(pair_owner0), .pair_owner1(pair_owner1),
-    .acq_start(capture_acq_start), .raw_start(capture_raw_start), .raw_pair(capture_raw_pair), .stop(capture_stop),
+    .adc_reset(control_adc_reset), .acq_start(capture_acq_start), .raw_start(capture_raw_start), .raw_pair(capture_raw_pair), .stop(capture_stop),
     .pair_free(capture_pair_free), .capture_busy(capture_busy), .locked(capture_locked), .acq_timeout(capture_acq_timeout),
     .symbol_done(capture_symbol_done), .symbol_pair(capture_symbol_pair), .symbol_dropped(capture_symbol_dropped),
     .raw_done(capture_raw_done),
@@ -439,6 +439,7 @@ module cdr_host_tb;
   int channel_dones = 0;
   int command_dones = 0;
   int result_writes = 0;
+  int unit_starts = 0;
   logic [31:0] last_result = 32'd0;
   logic [7:0]  last_result_address = 8'd0;
 
@@ -446,6 +447,7 @@ module cdr_host_tb;
     cycle++;
     if (channel_done) channel_dones++;
     if (command_done) command_dones++;
+    if (fft_start || correlator_search_start || correlator_decide_start || loader_start || ldpc_start) unit_starts++;
     if (result_write) begin
       result_writes++;
       last_result = result_data;
@@ -1041,6 +1043,139 @@ module cdr_host_tb;
     check_true("MISO released while spi_cs_n is high", miso_released);
   endtask
 
+  // Loss of lock after lock
+  localparam int LOSS_END_CYCLES = 16;
+
+  function automatic logic operation_busy();
+    return fft_busy || correlator_search_busy || correlator_decide_busy || loader_busy || ldpc_busy || u_units.mer_finishing
+      || u_sequencer.accumulate_drain != 6'd0 || u_sequencer.load_drain != 6'd0;
+  endfunction
+
+  function automatic logic state_unit_busy(input logic [3:0] state);
+    case (state)
+      4'd3: return correlator_search_busy;
+      4'd4: return loader_busy;
+      4'd5: return ldpc_busy;
+      default: return correlator_decide_busy;
+    endcase
+  endfunction
+
+  // Reset the ADC domain while a seek waits in the given state, either at once or while a unit runs
+  task automatic lock_loss_case(input logic [3:0] state, input logic relock, input logic in_flight);
+    string label;
+    logic [31:0] value;
+    int dones_before;
+    int writes_before;
+    int starts_at_reset;
+    int reset_cycle;
+    int quiet_cycle;
+    int done_cycle;
+    int quiet_run;
+    logic busy_at_reset;
+    label = $sformatf("lock_loss: state %0d, %s channel, %s", state, relock ? "relocking" : "silent",
+                      in_flight ? "unit operation under way" : "no unit operation under way");
+    $display("%s", label);
+    u_units.search_runs = 0;
+    u_units.beacon_at = 0;
+    u_units.lock_cycles = 3000;
+
+    // make the operation under way outlast the reset write
+    if (in_flight) begin
+      u_units.search_cycles = 3000;
+      u_units.load_cycles = 3000;
+      u_units.decode_cycles = 3000;
+      u_units.decide_cycles = 3000;
+    end
+    spi_write_one(16'h0005, 32'h7);
+    dones_before = channel_dones;
+    writes_before = result_writes;
+    issue(32'h01);
+
+    // wait for the state, then for a unit operation, or for 100 cycles without one
+    while (sequencer_state != state) begin
+      @(posedge clk);
+    end
+    quiet_run = 0;
+    while (in_flight ? !state_unit_busy(state) : (quiet_run < 100)) begin
+      @(posedge clk);
+      quiet_run = operation_busy() ? 0 : quiet_run + 1;
+    end
+    if (!relock) begin
+      u_units.lock_cycles = 0;
+    end
+
+    // set and clear CONTROL.adc_reset, and time the result from the write's landing and the units' end
+    reset_cycle = -1;
+    quiet_cycle = -1;
+    done_cycle = -1;
+    starts_at_reset = 0;
+    fork
+      begin
+        @(posedge clk iff control_adc_reset);
+        reset_cycle = cycle;
+        starts_at_reset = unit_starts;
+        busy_at_reset = state_unit_busy(state);
+      end
+      begin
+        spi_write_one(16'h0002, 32'h1);
+        spi_write_one(16'h0002, 32'h0);
+      end
+      begin
+        while ((channel_dones == dones_before) && (cycle < 1000000)) begin
+          @(posedge clk);
+          if (operation_busy()) quiet_cycle = cycle;
+        end
+        done_cycle = cycle;
+      end
+    join
+    if (quiet_cycle < reset_cycle) begin
+      quiet_cycle = reset_cycle;
+    end
+    $display("%s: channel_done %0d cycles after the reset landed, %0d after the later of that and the units' end",
+             label, done_cycle - reset_cycle, done_cycle - quiet_cycle);
+    check_true({label, ": channel_done within 16 cycles of the reset and of the units' end"},
+               (channel_dones != dones_before) && (reset_cycle >= 0) && (done_cycle > reset_cycle)
+               && (done_cycle - quiet_cycle <= LOSS_END_CYCLES));
+    if (in_flight) begin
+      check_true({label, ": the unit operation was under way when the reset landed"}, busy_at_reset);
+    end
+    wait_idle(200000);
+    u_units.search_cycles = 1500;
+    u_units.load_cycles = 400;
+    u_units.decode_cycles = 900;
+    u_units.decide_cycles = 50;
+
+    // one result word and one interrupt
+    check({label, ": channel_done events"}, channel_dones - dones_before, 1);
+    check({label, ": result writes"}, result_writes - writes_before, 1);
+    if (state == 4'd6) begin
+      check({label, ": complete result word"}, last_result,
+            {1'b1, 1'b1, 1'b1, parity_ok, crc_ok, offset, spectrum_mode, sideband, iterations, 8'h5A});
+    end else begin
+      check({label, ": timeout result word"}, last_result, 32'h8000_0000);
+      check({label, ": no unit started after the reset"}, unit_starts, starts_at_reset);
+    end
+    spi_read_one(16'h0004, value);
+    check({label, ": STATUS idle and not locked"}, value & 32'hF3, 32'h0);
+    spi_read_one(16'h0005, value);
+    check({label, ": IRQ_STATUS channel_done"}, value, 32'h1);
+    check_true({label, ": capture stopped"}, !capture_busy);
+  endtask
+
+  task automatic test_lock_loss();
+    spi_write_one(16'h0006, 32'h1);
+    spi_write_one(16'h0008, {20'd0, 10'd64, 2'd0});
+    for (int state = 3; state <= 5; state++) begin
+      lock_loss_case(4'(state), 1'b0, 1'b0);
+      lock_loss_case(4'(state), 1'b1, 1'b0);
+      lock_loss_case(4'(state), 1'b0, 1'b1);
+      lock_loss_case(4'(state), 1'b1, 1'b1);
+    end
+    lock_loss_case(4'd6, 1'b0, 1'b1);
+    u_units.lock_cycles = 3000;
+    check_true("MISO released while spi_cs_n is high", miso_released);
+  endtask
+
   // Memory BIST
   task automatic test_bist();
     logic [31:0] value;
@@ -1190,6 +1325,7 @@ module cdr_host_tb;
       "commands": test_commands();
       "seek": test_seek();
       "bist": test_bist();
+      "lock_loss": test_lock_loss();
       "ram_reset": test_ram_reset();
       default: begin
         failures++;
diff --git a/tests/unit/host/cdr_host_units.sv b/tests/unit/host/cdr_host_units.sv
index f46b06d..10ae843 100644
--- a/tests/unit/host/cdr_host_units.sv
+++ b/tests/unit/host/cdr_host_units.sv
@@ -13,6 +13,7 @@ module cdr_host_units (
   input        [1:0] pair_owner0,
   input        [1:0] pair_owner1,
 
+  input              adc_reset,
   input              acq_start,
   input              raw_start,
   input              raw_pair,
@@ -76,6 +77,7 @@ module cdr_host_units (
   int beacon_at = 1;
   int load_cycles = 400;
   int decode_cycles = 900;
+  int decide_cycles = 50;
   logic [7:0] mer_result = 8'h5A;
 
   // Event records, read by the bench
@@ -176,6 +178,11 @@ module cdr_host_units (
         capture_count <= 0;
         capture_raw_target <= raw_pair;
         raw_runs++;
+      end else if (adc_reset && ((capture_mode == CAPTURE_ACQUIRE) || (capture_mode == CAPTURE_SYMBOLS))) begin
+        // An ADC reset restarts acquisition and drops the lock, and no lock comes while it is held
+        capture_mode <= CAPTURE_ACQUIRE;
+        locked <= 1'b0;
+        capture_count <= 0;
       end else begin
         case (capture_mode)
           CAPTURE_ACQUIRE: begin
@@ -307,7 +314,7 @@ module cdr_host_units (
         decide_runs++;
       end else if (decide_busy) begin
         decide_count <= decide_count + 1;
-        if (decide_count == 50) begin
+        if (decide_count == decide_cycles) begin
           decide_busy <= 1'b0;
           decide_done <= 1'b1;
         end
diff --git a/tests/unit/host/unit.mk b/tests/unit/host/unit.mk
index 73c1632..bd8f4e2 100644
--- a/tests/unit/host/unit.mk
+++ b/tests/unit/host/unit.mk
@@ -9,7 +9,7 @@ HOST_BENCH := $(HOST_DIR)/cdr_host_tb.sv $(HOST_DIR)/cdr_host_units.sv
 HOST_MODELS := $(HOST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
   $(HOST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
   $(HOST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(HOST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
-HOST_RUNS := registers table reset_frame select_reset commands seek bist ram_reset
+HOST_RUNS := registers table reset_frame select_reset commands seek bist ram_reset lock_loss
 
 .PHONY: unit-host unit-host-synth
 unit-host: $(HOST_BUILD)/obj/Vcdr_host_tb
