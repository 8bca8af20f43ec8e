// Capture unit testbench

`timescale 1ns/1ps

module cdr_capture_tb;

  localparam realtime CORE_PERIOD = 9.574;
  localparam int NONE = 32'hFFFFFFFF;
  localparam int TAG_END = 0;
  localparam int TAG_LOCK = 1;
  localparam int TAG_DONE = 2;
  localparam int TAG_DROPPED = 3;
  localparam int TAG_RAW = 4;
  localparam int TAG_TIMEOUT = 5;
  localparam int TAG_UNLOCK = 6;

  // Run parameters
  logic [31:0] params [0:12];
  logic [15:0] words [0:65535];
  logic [31:0] expected [0:65535];
  int          word_count;
  string       test;
  string       folder;

  int size_code;
  int cp_len;
  int freq;
  int acq_limit;
  int threshold;
  int command;
  int adc_period_ps;
  int drop;
  int adc_reset_word;
  int core_reset_word;
  int raw_pair_param;
  int adc_stopped;
  int stop_after;

  // DUT signals
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         adc_clk = 1'b0;
  logic         adc_rst_n = 1'b0;
  logic [11:0]  adc_data = 12'd0;
  logic         adc_iq = 1'b0;
  logic [1:0]   cfg_size;
  logic [9:0]   cfg_cp_len;
  logic [15:0]  cfg_freq;
  logic [15:0]  cfg_acq_limit;
  logic [7:0]   cfg_cp_threshold;
  logic         acq_start = 1'b0;
  logic         raw_start = 1'b0;
  logic         raw_pair = 1'b0;
  logic         stop = 1'b0;
  logic [1:0]   pair_free = 2'b11;
  wire          busy;
  wire          locked;
  wire          acq_timeout;
  wire          symbol_done;
  wire          symbol_pair;
  wire          symbol_dropped;
  wire          raw_done;
  wire [11:0]   res_peak_index;
  wire [15:0]   res_cfo;
  wire [15:0]   res_cp_metric;
  wire [3:0]    bank_en;
  wire [3:0]    bank_we;
  wire [39:0]   bank_addr;
  wire [127:0]  bank_wdata;
  logic [127:0] bank_rdata = 128'd0;

  cdr_capture dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .adc_clk          (adc_clk),
    .adc_rst_n        (adc_rst_n),
    .adc_data         (adc_data),
    .adc_iq           (adc_iq),
    .cfg_size         (cfg_size),
    .cfg_cp_len       (cfg_cp_len),
    .cfg_freq         (cfg_freq),
    .cfg_acq_limit    (cfg_acq_limit),
    .cfg_cp_threshold (cfg_cp_threshold),
    .acq_start        (acq_start),
    .raw_start        (raw_start),
    .raw_pair         (raw_pair),
    .stop             (stop),
    .pair_free        (pair_free),
    .busy             (busy),
    .locked           (locked),
    .acq_timeout      (acq_timeout),
    .symbol_done      (symbol_done),
    .symbol_pair      (symbol_pair),
    .symbol_dropped   (symbol_dropped),
    .raw_done         (raw_done),
    .res_peak_index   (res_peak_index),
    .res_cfo          (res_cfo),
    .res_cp_metric    (res_cp_metric),
    .bank_en          (bank_en),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata)
  );

  // Core clock
  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // Bank models with two-cycle read latency
  logic [31:0] bank [0:3][0:1023];
  logic [31:0] macro_out [0:3];
  logic [3:0]  read_issued = 4'd0;
  int          write_count = 0;
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int b = 0; b < 4; b++) begin
      if (bank_en[b] && bank_we[b]) begin
        bank[b][bank_addr[10 * b +: 10]] <= bank_wdata[32 * b +: 32];
        write_count <= write_count + 1;
      end
      if (bank_en[b] && !bank_we[b]) begin
        macro_out[b] <= bank[b][bank_addr[10 * b +: 10]];
      end
      if (read_issued[b]) begin
        bank_rdata[32 * b +: 32] <= macro_out[b];
      end
      read_issued[b] <= bank_en[b] && !bank_we[b];
    end
  end

  // Error count
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %s at %0t ns", message, $realtime);
    end
  endtask

  function automatic int bitreverse(input int value, input int bits);
    int result = 0;
    for (int i = 0; i < bits; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  function automatic logic [31:0] ring_word(input int index);
    int low = index & 12'h7FF;
    int parity = $countones(low) & 1;
    int bank_index = ((index >> 11) << 1) | parity;
    return bank[bank_index][low >> 1];
  endfunction

  // Expectation pointer
  int pointer = 0;
  int events = 0;
  longint start_cycle = 0;
  logic locked_seen = 1'b0;
  logic restarting = 1'b0;

  function automatic int next_expected();
    int value = expected[pointer];
    pointer++;
    return value;
  endfunction

  task automatic check_image(input int pair, input string what);
    int count = next_expected();
    int bits = (count == 512) ? 9 : (count == 1024) ? 10 : 11;
    int mismatches = 0;
    for (int n = 0; n < count; n++) begin
      logic [31:0] want = expected[pointer + n];
      logic [31:0] have = ring_word((pair << 11) | bitreverse(n, bits));
      if (have !== want) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("%s sample %0d: have %08h, want %08h", what, n, have, want));
        end
      end
    end
    pointer += count;
    checks++;
    $display("  %s: %0d samples compared in pair %0d, %0d mismatches", what, count, pair, mismatches);
  endtask

  task automatic check_lock();
    int want_peak = next_expected();
    int want_cfo = next_expected();
    int want_metric = next_expected();
    int count = next_expected();
    int mismatches = 0;
    checks++;
    $display("  lock: peak index %0d (want %0d), cfo %0d (want %0d), metric %0d (want %0d)",
             res_peak_index, want_peak, $signed(res_cfo), $signed(want_cfo[15:0]), res_cp_metric, want_metric);
    if (res_peak_index !== want_peak[11:0] || res_cfo !== want_cfo[15:0] || res_cp_metric !== want_metric[15:0]) begin
      fail("lock results differ from the model");
    end
    for (int i = 0; i < count; i++) begin
      int index = expected[pointer + 2 * i];
      logic [31:0] want = expected[pointer + 2 * i + 1];
      if (ring_word(index) !== want) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("ring index %0d: have %08h, want %08h", index, ring_word(index), want));
        end
      end
    end
    pointer += 2 * count;
    $display("  lock: %0d ring words compared, %0d mismatches", count, mismatches);
  endtask

  // Check events against the model
  logic check_symbol = 1'b0;
  logic check_raw = 1'b0;
  logic pair_of_symbol;

  always @(negedge clk) begin
    if (rst_n) begin
      // Compare images one cycle after the last store
      if (check_symbol) begin
        check_symbol = 1'b0;
        check_image(pair_of_symbol, $sformatf("symbol %0d", events - 1));
      end
      if (check_raw) begin
        check_raw = 1'b0;
        check_image(raw_pair_param, "raw capture");
      end

      if (symbol_done || symbol_dropped || raw_done || acq_timeout || (locked && !locked_seen) ||
          (!locked && locked_seen && !restarting)) begin
        int tag;
        tag = next_expected();
        if (symbol_done) begin
          events++;
          $display("  symbol %0d done in pair %0d at %0t ns", events - 1, symbol_pair, $realtime);
          if (tag != TAG_DONE) fail($sformatf("symbol done where tag %0d was expected", tag));
          else begin
            if (next_expected() != symbol_pair) fail("symbol in the wrong pair");
            pair_of_symbol = symbol_pair;
            check_symbol = 1'b1;
          end
        end else if (symbol_dropped) begin
          events++;
          $display("  symbol %0d dropped for pair %0d at %0t ns", events - 1, symbol_pair, $realtime);
          if (tag != TAG_DROPPED) fail($sformatf("symbol dropped where tag %0d was expected", tag));
          else if (next_expected() != symbol_pair) fail("dropped symbol in the wrong pair");
          checks++;
        end else if (raw_done) begin
          $display("  raw capture done at %0t ns", $realtime);
          if (tag != TAG_RAW) fail($sformatf("raw done where tag %0d was expected", tag));
          else check_raw = 1'b1;
        end else if (acq_timeout) begin
          $display("  acquisition timeout after %0d cycles", cycle - start_cycle);
          if (tag != TAG_TIMEOUT) fail($sformatf("timeout where tag %0d was expected", tag));
          if (cycle - start_cycle < 1024 * acq_limit || cycle - start_cycle > 1024 * acq_limit + 4) begin
            fail("timeout not within four cycles of the limit");
          end
          checks++;
        end else if (locked && !locked_seen) begin
          locked_seen = 1'b1;
          $display("  locked at %0t ns", $realtime);
          if (tag != TAG_LOCK) fail($sformatf("lock where tag %0d was expected", tag));
          else check_lock();
        end else begin
          locked_seen = 1'b0;
          events = 0;
          $display("  lock lost at %0t ns", $realtime);
          if (tag != TAG_UNLOCK) fail($sformatf("lock lost where tag %0d was expected", tag));
          checks++;
        end
      end
    end
  end

  // Mark one pair busy for the chosen symbol
  always @(negedge clk) begin
    if (drop != NONE) begin
      pair_free = (events == drop) ? ~(2'b01 << (drop & 1)) : 2'b11;
    end
  end

  // ADC driver
  // Each word is launched 275 ns after a rising edge of adc_clk and captured on the next one.
  int word_index = 0;
  logic adc_running = 1'b0;
  realtime adc_half;

  task automatic adc_reset_pulse();
    #100;
    adc_rst_n = 1'b0;
    $display("  ADC reset asserted before word %0d at %0t ns", word_index, $realtime);
    repeat (3) @(posedge adc_clk);
    #1;
    adc_rst_n = 1'b1;
    $display("  ADC reset released at %0t ns", $realtime);
  endtask

  task automatic core_reset_pulse();
    #100;
    rst_n = 1'b0;
    restarting = 1'b1;
    $display("  core reset asserted before word %0d at %0t ns", word_index, $realtime);
    #200;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    locked_seen = 1'b0;
    events = 0;
    // Start in the first cycle after the reset
    raw_start = (command == 2);
    acq_start = (command == 1);
    @(posedge clk);
    #1;
    raw_start = 1'b0;
    acq_start = 1'b0;
    restarting = 1'b0;
    $display("  core reset released and the command restarted at %0t ns", $realtime);
  endtask

  initial begin
    wait (adc_running);
    forever begin
      @(posedge adc_clk);
      if (word_index == adc_reset_word) begin
        adc_reset_pulse();
        adc_reset_word = NONE;
      end else if (word_index == core_reset_word) begin
        fork
          core_reset_pulse();
        join_none
        core_reset_word = NONE;
      end
      #275;
      if (word_index < word_count) begin
        {adc_iq, adc_data} = {words[word_index][12], words[word_index][11:0]};
        word_index++;
      end else begin
        {adc_iq, adc_data} = 13'd0;
      end
    end
  end

  always begin
    if (adc_stopped == 1 || adc_half == 0.0) begin
      #1000;
    end else begin
      #(adc_half) adc_clk = ~adc_clk;
    end
  end

  // Stop after a number of stores
  initial begin
    wait (adc_running);
    if (stop_after != NONE) begin
      wait (write_count >= stop_after);
      @(negedge clk);
      stop = 1'b1;
      @(negedge clk);
      stop = 1'b0;
      $display("  stop after %0d stores at %0t ns", write_count, $realtime);
      if (busy) fail("busy still high one cycle after stop");
      checks++;
    end
  end

  // Main sequence
  initial begin
    int files;
    if (!$value$plusargs("test=%s", test)) test = "acquire512";
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_capture";
    $timeformat(-9, 0, "", 0);
    $display("capture bench: run %s", test);
    for (int i = 0; i < 65536; i++) begin
      words[i] = 16'd0;
      expected[i] = 32'd0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 1024; a++) begin
        bank[b][a] = 32'hDEAD0000 | (b << 12) | a;
      end
    end
    $readmemh({folder, "/", test, ".params"}, params);
    $readmemh({folder, "/", test, ".adc"}, words);
    $readmemh({folder, "/", test, ".expect"}, expected);
    word_count = 0;
    while (word_count < 65536 && words[word_count][15]) word_count++;

    size_code = params[0];
    cp_len = params[1];
    freq = params[2];
    acq_limit = params[3];
    threshold = params[4];
    command = params[5];
    adc_period_ps = params[6];
    drop = params[7];
    adc_reset_word = params[8];
    core_reset_word = params[9];
    raw_pair_param = params[10];
    adc_stopped = params[11];
    stop_after = params[12];
    if ($test$plusargs("corrupt")) begin
      expected[1] = expected[1] ^ 32'h1;
      $display("  expected results corrupted on purpose");
    end

    cfg_size = size_code[1:0];
    cfg_cp_len = cp_len[9:0];
    cfg_freq = freq[15:0];
    cfg_acq_limit = acq_limit[15:0];
    cfg_cp_threshold = threshold[7:0];
    raw_pair = raw_pair_param[0];
    adc_half = adc_period_ps / 2000.0;
    $display("  N code %0d, L %0d, freq %0d, limit %0d, threshold %0d, ADC period %0d ps, %0d words",
             size_code, cp_len, $signed(freq[15:0]), acq_limit, threshold, adc_period_ps, word_count);

    // Release resets
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    if (adc_stopped == 0) begin
      @(posedge adc_clk);
      #1 adc_rst_n = 1'b1;
    end
    repeat (10) @(posedge clk);

    // Start
    #1;
    acq_start = (command == 1);
    raw_start = (command == 2);
    start_cycle = cycle;
    @(posedge clk);
    #1;
    acq_start = 1'b0;
    raw_start = 1'b0;
    if (!busy) fail("busy not raised by the start");
    repeat (10) @(posedge clk);
    adc_running = 1'b1;

    // Run until the expectations are used up
    fork
      begin
        wait (expected[pointer] == TAG_END && !check_symbol && !check_raw &&
              (stop_after == NONE || stop === 1'b0 && write_count >= stop_after));
        repeat (4) @(posedge clk);
      end
      begin
        #40ms;
        fail("watchdog: expectations not met in 40 ms");
      end
    join_any
    disable fork;

    // Stop and check that the port goes quiet
    @(negedge clk);
    stop = 1'b1;
    @(negedge clk);
    stop = 1'b0;
    if (busy) fail("busy after stop");
    repeat (300) begin
      @(negedge clk);
      if (bank_en != 4'd0) fail("bank access after stop");
    end
    $display("  %0d checks, %0d errors, %0d stores", checks, errors, write_count);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
