// Host side testbench

module cdr_host_tb;

  localparam real PERIOD_NS = 9.574;
  localparam real SCK_HALF_NS = 50.0;
  localparam integer LANES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  wire  spi_miso_pad;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Core glue as the core builds it
  wire        rst_core_n;
  wire        spi_armed;
  wire        spi_rst_n = rst_n && !spi_cs_n && spi_armed;
  logic       datapath_rst_n;
  wire        control_adc_reset;
  wire        control_datapath_reset;
  wire        mbist_running;

  cdr_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .rst_sync_n(rst_core_n));

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      datapath_rst_n <= 1'b0;
    end else begin
      datapath_rst_n <= !(control_datapath_reset || mbist_running);
    end
  end

  // SPI domain
  wire        spi_miso;
  wire        request_toggle;
  wire        request_write;
  wire [15:0] request_address;
  wire [31:0] request_data;
  wire        acknowledge_toggle;
  wire [31:0] read_word;

  assign spi_miso_pad = spi_cs_n ? 1'bz : spi_miso;

  cdr_spi u_spi (
    .spi_sck(spi_sck), .spi_rst_n(spi_rst_n), .rst_n(rst_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .request_toggle(request_toggle), .request_write(request_write), .request_address(request_address),
    .request_data(request_data), .acknowledge_toggle(acknowledge_toggle), .read_word(read_word)
  );

  // Register file
  wire [7:0]  cfg_channel;
  wire [1:0]  cfg_size;
  wire [9:0]  cfg_cp_len;
  wire [15:0] cfg_freq;
  wire [15:0] cfg_acq_limit;
  wire [7:0]  cfg_cp_threshold;
  wire [3:0]  cfg_beacon_limit;
  wire [7:0]  cfg_beacon_threshold;
  wire [7:0]  cfg_band_threshold;
  wire [5:0]  cfg_max_iter;
  wire        cfg_early_stop;
  wire        command_start;
  wire [2:0]  command_code;
  wire        command_pair;
  wire        command_first;
  wire        command_last;
  wire        command_pilot_enable;
  wire        bist_request;
  wire        result_port_idle;
  wire        sequencer_idle;
  wire [3:0]  sequencer_state;
  wire        bist_start;
  wire        bist_refused;
  wire        channel_done;
  wire        command_done;
  wire        result_write;
  wire [7:0]  result_address;
  wire [31:0] result_data;
  wire        result_mem_en;
  wire        result_mem_we;
  wire [7:0]  result_mem_addr;
  wire [31:0] result_mem_wdata;
  wire [31:0] result_mem_rdata;
  wire        result_clock_enable;
  wire        irq;
  wire        mbist_done;
  wire        mbist_finished;
  wire        mbist_refused;
  wire [8:0]  mbist_fail;
  wire        mbist_fail_any;

  // Unit outputs
  wire        capture_busy;
  wire        capture_locked;
  wire        capture_acq_timeout;
  wire        capture_symbol_done;
  wire        capture_symbol_pair;
  wire        capture_symbol_dropped;
  wire        capture_raw_done;
  wire        fft_busy;
  wire        fft_done;
  wire        correlator_clear_busy;
  wire        correlator_search_busy;
  wire        correlator_decide_busy;
  wire        correlator_clear_done;
  wire        correlator_search_done;
  wire        correlator_decide_done;
  wire        correlator_found;
  wire        loader_busy;
  wire        loader_done;
  wire [7:0]  mer_value;
  wire        mer_valid;
  wire        ldpc_busy;
  wire        ldpc_done;

  // Result values that only pass through the register file
  logic [11:0] peak_index = 12'hABC;
  logic [15:0] cp_metric = 16'h1234;
  logic [15:0] cfo = 16'h5678;
  logic [7:0]  offset = 8'hC0;
  logic [23:0] beacon_metric = 24'h9ABCDE;
  logic [17:0] search_cycles = 18'h2F0F0;
  logic [2:0]  spectrum_mode = 3'd5;
  logic [1:0]  sideband = 2'd2;
  logic [5:0]  iterations = 6'd17;
  logic        parity_ok = 1'b1;
  logic        crc_ok = 1'b0;
  logic [31:0] sic_word = 32'hDEAD_BEEF;

  // Load the next decode's results when it ends
  logic [5:0]  decode_iterations = 6'd17;
  logic        decode_parity_ok = 1'b1;
  logic        decode_crc_ok = 1'b0;
  logic [31:0] decode_sic_word = 32'hDEAD_BEEF;

  always @(posedge clk) begin
    if (ldpc_done) begin
      iterations <= decode_iterations;
      parity_ok <= decode_parity_ok;
      crc_ok <= decode_crc_ok;
      sic_word <= decode_sic_word;
    end
  end

  cdr_regs #(.LANES(LANES)) u_regs (
    .clk(clk), .rst_n(rst_core_n),
    .spi_cs_n(spi_cs_n), .test_mode(test_mode), .spi_armed(spi_armed),
    .spi_request_toggle(request_toggle), .spi_request_write(request_write),
    .spi_request_address(request_address), .spi_request_data(request_data),
    .spi_acknowledge_toggle(acknowledge_toggle), .spi_read_word(read_word),
    .control_adc_reset(control_adc_reset), .control_datapath_reset(control_datapath_reset),
    .cfg_channel(cfg_channel), .cfg_size(cfg_size), .cfg_cp_len(cfg_cp_len), .cfg_freq(cfg_freq),
    .cfg_acq_limit(cfg_acq_limit), .cfg_cp_threshold(cfg_cp_threshold), .cfg_beacon_limit(cfg_beacon_limit),
    .cfg_beacon_threshold(cfg_beacon_threshold), .cfg_band_threshold(cfg_band_threshold),
    .cfg_max_iter(cfg_max_iter), .cfg_early_stop(cfg_early_stop),
    .command_start(command_start), .command_code(command_code), .command_pair(command_pair),
    .command_first(command_first), .command_last(command_last), .command_pilot_enable(command_pilot_enable),
    .bist_request(bist_request), .result_port_idle(result_port_idle),
    .sequencer_idle(sequencer_idle), .sequencer_state(sequencer_state),
    .bist_start(bist_start), .bist_refused(bist_refused),
    .channel_done(channel_done), .command_done(command_done),
    .result_write(result_write), .result_address(result_address), .result_data(result_data),
    .capture_locked(capture_locked), .capture_peak_index(peak_index), .capture_cp_metric(cp_metric), .capture_cfo(cfo),
    .correlator_found(correlator_found), .correlator_offset(offset), .correlator_metric(beacon_metric),
    .correlator_search_cycles(search_cycles), .correlator_mode(spectrum_mode), .correlator_sideband(sideband),
    .ldpc_iterations(iterations), .ldpc_parity_ok(parity_ok), .ldpc_crc_ok(crc_ok), .ldpc_sic_word(sic_word),
    .mer_value(mer_value), .mer_valid(mer_valid),
    .bist_running(mbist_running), .bist_done(mbist_done), .bist_finished(mbist_finished),
    .bist_fail_any(mbist_fail_any), .bist_refused_flag(mbist_refused), .bist_memory_fail(mbist_fail),
    .result_mem_en(result_mem_en), .result_mem_we(result_mem_we), .result_mem_addr(result_mem_addr),
    .result_mem_wdata(result_mem_wdata), .result_mem_rdata(result_mem_rdata), .result_clock_enable(result_clock_enable),
    .irq(irq)
  );

  // Sequencer
  wire        capture_enable;
  wire        capture_acq_start;
  wire        capture_raw_start;
  wire        capture_raw_pair;
  wire        capture_stop;
  wire [1:0]  capture_pair_free;
  wire        fft_enable;
  wire        fft_start;
  wire        fft_pilot_enable;
  wire        correlator_enable;
  wire        correlator_clear_start;
  wire        correlator_search_start;
  wire        correlator_decide_start;
  wire        correlator_pilot_symbol;
  wire        loader_enable;
  wire        loader_start;
  wire        loader_first;
  wire        loader_last;
  wire        loader_pilot_symbol;
  wire        mer_enable;
  wire        mer_clear;
  wire        mer_finish;
  wire        ldpc_enable;
  wire        ldpc_start;
  wire        ldpc_early_stop;
  wire [1:0]  pair_owner0;
  wire [1:0]  pair_owner1;

  cdr_sequencer u_sequencer (
    .clk(clk), .rst_n(datapath_rst_n),
    .command_start(command_start), .command_code(command_code), .command_pair(command_pair),
    .command_first(command_first), .command_last(command_last), .command_pilot_enable(command_pilot_enable),
    .idle(sequencer_idle), .state_code(sequencer_state), .command_done(command_done), .channel_done(channel_done),
    .bist_request(bist_request), .bist_running(mbist_running), .result_port_idle(result_port_idle),
    .bist_start(bist_start), .bist_refused(bist_refused),
    .cfg_size(cfg_size), .cfg_beacon_limit(cfg_beacon_limit), .cfg_channel(cfg_channel), .cfg_early_stop(cfg_early_stop),
    .result_write(result_write), .result_address(result_address), .result_data(result_data),
    .capture_enable(capture_enable), .capture_acq_start(capture_acq_start), .capture_raw_start(capture_raw_start),
    .capture_raw_pair(capture_raw_pair), .capture_stop(capture_stop), .capture_pair_free(capture_pair_free),
    .capture_busy(capture_busy), .capture_locked(capture_locked), .adc_reset(control_adc_reset),
    .capture_acq_timeout(capture_acq_timeout), .capture_symbol_done(capture_symbol_done), .capture_symbol_pair(capture_symbol_pair),
    .capture_symbol_dropped(capture_symbol_dropped), .capture_raw_done(capture_raw_done),
    .fft_enable(fft_enable), .fft_start(fft_start), .fft_pilot_enable(fft_pilot_enable), .fft_busy(fft_busy), .fft_done(fft_done),
    .correlator_enable(correlator_enable), .correlator_clear_start(correlator_clear_start),
    .correlator_search_start(correlator_search_start), .correlator_decide_start(correlator_decide_start),
    .correlator_pilot_symbol(correlator_pilot_symbol),
    .correlator_clear_busy(correlator_clear_busy), .correlator_search_busy(correlator_search_busy),
    .correlator_decide_busy(correlator_decide_busy), .correlator_clear_done(correlator_clear_done),
    .correlator_search_done(correlator_search_done), .correlator_decide_done(correlator_decide_done),
    .correlator_found(correlator_found), .correlator_offset(offset), .correlator_mode(spectrum_mode),
    .correlator_sideband(sideband),
    .loader_enable(loader_enable), .loader_start(loader_start), .loader_first(loader_first), .loader_last(loader_last),
    .loader_pilot_symbol(loader_pilot_symbol), .loader_busy(loader_busy), .loader_done(loader_done),
    .mer_enable(mer_enable), .mer_clear(mer_clear), .mer_finish(mer_finish), .mer_value(mer_value), .mer_valid(mer_valid),
    .ldpc_enable(ldpc_enable), .ldpc_start(ldpc_start), .ldpc_early_stop(ldpc_early_stop), .ldpc_busy(ldpc_busy),
    .ldpc_done(ldpc_done), .ldpc_iterations(iterations), .ldpc_parity_ok(parity_ok), .ldpc_crc_ok(crc_ok),
    .pair_owner0(pair_owner0), .pair_owner1(pair_owner1)
  );

  // Datapath stand-ins
  cdr_host_units u_units (
    .clk(clk), .rst_n(datapath_rst_n),
    .capture_enable(capture_enable), .fft_enable(fft_enable), .correlator_enable(correlator_enable),
    .loader_enable(loader_enable), .mer_enable(mer_enable), .ldpc_enable(ldpc_enable),
    .pair_owner0(pair_owner0), .pair_owner1(pair_owner1),
    .adc_reset(control_adc_reset), .acq_start(capture_acq_start), .raw_start(capture_raw_start), .raw_pair(capture_raw_pair), .stop(capture_stop),
    .pair_free(capture_pair_free), .capture_busy(capture_busy), .locked(capture_locked), .acq_timeout(capture_acq_timeout),
    .symbol_done(capture_symbol_done), .symbol_pair(capture_symbol_pair), .symbol_dropped(capture_symbol_dropped),
    .raw_done(capture_raw_done),
    .fft_start(fft_start), .fft_pilot_enable(fft_pilot_enable), .fft_busy(fft_busy), .fft_done(fft_done),
    .clear_start(correlator_clear_start), .search_start(correlator_search_start), .decide_start(correlator_decide_start),
    .pilot_symbol(correlator_pilot_symbol), .clear_busy(correlator_clear_busy), .search_busy(correlator_search_busy),
    .decide_busy(correlator_decide_busy), .clear_done(correlator_clear_done), .search_done(correlator_search_done),
    .decide_done(correlator_decide_done), .found(correlator_found),
    .loader_start(loader_start), .loader_first(loader_first), .loader_last(loader_last),
    .loader_pilot_symbol(loader_pilot_symbol), .loader_busy(loader_busy), .loader_done(loader_done),
    .mer_clear(mer_clear), .mer_finish(mer_finish), .mer_value(mer_value), .mer_valid(mer_valid),
    .ldpc_start(ldpc_start), .ldpc_early_stop(ldpc_early_stop), .ldpc_busy(ldpc_busy), .ldpc_done(ldpc_done)
  );

  // Result table and BIST
  wire        mbist_active;
  wire        mbist_enable;
  wire [8:0]  mbist_men;
  wire        mbist_wen;
  wire        mbist_ren;
  wire [9:0]  mbist_addr;
  wire        mbist_data;

  cdr_sram_256x32 u_result_ram (
    .clk(clk), .rst_n(rst_core_n), .scan_en(1'b0), .func_enable(result_clock_enable),
    .mem_en(result_mem_en), .mem_we(result_mem_we), .mem_addr(result_mem_addr), .mem_wdata(result_mem_wdata),
    .mem_rdata(result_mem_rdata),
    .bist_active(mbist_active), .bist_en(mbist_enable), .bist_men(mbist_men[8]), .bist_wen(mbist_wen),
    .bist_ren(mbist_ren), .bist_addr(mbist_addr[7:0]), .bist_wdata({32{mbist_data}})
  );

  cdr_mbist u_mbist (
    .clk(clk), .rst_n(rst_core_n), .start(bist_start), .refuse(bist_refused),
    .running(mbist_running), .done(mbist_done), .finished(mbist_finished), .refused(mbist_refused),
    .fail(mbist_fail), .fail_any(mbist_fail_any),
    .bist_active(mbist_active), .bist_en(mbist_enable), .bist_men(mbist_men), .bist_wen(mbist_wen),
    .bist_ren(mbist_ren), .bist_addr(mbist_addr), .bist_data(mbist_data),
    .cap_bank0_rdata(32'd0), .cap_bank1_rdata(32'd0), .cap_bank2_rdata(32'd0), .cap_bank3_rdata(32'd0),
    .pilot_rdata(32'd0), .llr_rdata(64'd0), .msg0_rdata(64'd0), .msg1_rdata(64'd0), .result_rdata(result_mem_rdata)
  );

  // Second result RAM wrapper on a clock of its own, for resets with the clock stopped
  logic        ram_clk = 1'b0;
  logic        ram_rst_n = 1'b0;
  logic        ram_en = 1'b0;
  logic        ram_we = 1'b0;
  logic [7:0]  ram_addr = 8'd0;
  logic [31:0] ram_wdata = 32'd0;
  wire  [31:0] ram_rdata;

  cdr_sram_256x32 u_stopped_ram (
    .clk(ram_clk), .rst_n(ram_rst_n), .scan_en(1'b0), .func_enable(1'b1),
    .mem_en(ram_en), .mem_we(ram_we), .mem_addr(ram_addr), .mem_wdata(ram_wdata), .mem_rdata(ram_rdata),
    .bist_active(1'b0), .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(8'd0),
    .bist_wdata(32'd0)
  );

  // Checks and their count
  int failures = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      failures++;
      $display("BENCH FAIL %s: read 0x%08h, expected 0x%08h at %0t", what, seen, expected, $time);
    end
  endtask

  task automatic check_true(input string what, input logic condition);
    checks++;
    if (condition !== 1'b1) begin
      failures++;
      $display("BENCH FAIL %s at %0t", what, $time);
    end
  endtask

  // SPI master, mode 0, 10 MHz, random phase to the core clock
  logic [31:0] miso_word;
  int          release_at_bit = -1;
  int          raise_select_at_bit = -1;
  real         select_hold_ns = SCK_HALF_NS;
  realtime     last_rise_time = 0;
  realtime     address_rise_time = 0;
  realtime     channel_change_time = 0;
  realtime     answer_time = 0;

  logic [7:0] channel_seen = 8'd0;
  logic       answer_seen = 1'b0;

  always @(posedge clk) begin
    if (cfg_channel != channel_seen) begin
      channel_change_time = $realtime;
    end
    if ((acknowledge_toggle != answer_seen) && (answer_time < address_rise_time)) begin
      answer_time = $realtime;
    end
    channel_seen <= cfg_channel;
    answer_seen <= acknowledge_toggle;
  end
  logic        miso_released = 1'b1;

  // Frames keep a fixed phase to the core clock while spi_exact is set, so a write lands in a planned cycle
  logic        spi_exact = 1'b0;

  task automatic spi_frame(input logic mosi_bits[$], output logic miso_bits[$]);
    miso_bits = {};
    if (!spi_exact) begin
      #($urandom_range(0, 20000) * 1ps);
    end
    spi_cs_n = 1'b0;
    #(100ns + (spi_exact ? 0 : $urandom_range(0, 5000)) * 1ps);
    foreach (mosi_bits[index]) begin
      if (index == raise_select_at_bit) begin
        break;
      end
      if (index == release_at_bit) begin
        rst_n = 1'b1;
      end
      spi_mosi = mosi_bits[index];
      #(SCK_HALF_NS * 1ns);
      spi_sck = 1'b1;
      last_rise_time = $realtime;
      if (index == 23) begin
        address_rise_time = $realtime;
      end
      miso_bits.push_back(spi_miso_pad);
      if (index == mosi_bits.size() - 1) begin
        #(select_hold_ns * 1ns);
      end else begin
        #(SCK_HALF_NS * 1ns);
      end
      spi_sck = 1'b0;
    end
    #(1ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(200ns + $urandom_range(0, 20000) * 1ps);
  endtask

  function automatic void push_bits(ref logic bits[$], input logic [31:0] value, input int width);
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      bits.push_back(value[bit_index]);
    end
  endfunction

  task automatic spi_write(input logic [15:0] address, input logic [31:0] words[$]);
    logic mosi_bits[$];
    logic miso_bits[$];
    push_bits(mosi_bits, 32'h02, 8);
    push_bits(mosi_bits, address, 16);
    foreach (words[index]) begin
      push_bits(mosi_bits, words[index], 32);
    end
    spi_frame(mosi_bits, miso_bits);
    foreach (miso_bits[index]) begin
      if (miso_bits[index] !== 1'b0) begin
        failures++;
        $display("BENCH FAIL MISO not 0 in a write frame at bit %0d", index);
        break;
      end
    end
  endtask

  task automatic spi_write_one(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words[$];
    words = {value};
    spi_write(address, words);
  endtask

  task automatic spi_read(input logic [15:0] address, input int count, output logic [31:0] words[$]);
    logic mosi_bits[$];
    logic miso_bits[$];
    logic [31:0] value;
    push_bits(mosi_bits, 32'h03, 8);
    push_bits(mosi_bits, address, 16);
    push_bits(mosi_bits, $urandom(), 8);
    for (int word = 0; word < count; word++) begin
      push_bits(mosi_bits, $urandom(), 32);
    end
    spi_frame(mosi_bits, miso_bits);
    words = {};
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (miso_bits[bit_index] !== 1'b0) begin
        failures++;
        $display("BENCH FAIL MISO not 0 before the data at bit %0d", bit_index);
        break;
      end
    end
    for (int word = 0; word < count; word++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        value[31 - bit_index] = miso_bits[32 + 32 * word + bit_index];
      end
      words.push_back(value);
    end
  endtask

  task automatic spi_read_one(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    spi_read(address, 1, words);
    value = words[0];
  endtask

  // Watch MISO between frames
  always @(spi_cs_n or spi_miso_pad) begin
    if (spi_cs_n && (spi_miso_pad !== 1'bz)) begin
      miso_released = 1'b0;
    end
  end

  // Count cycles, interrupts and result writes
  int cycle = 0;
  int channel_dones = 0;
  int command_dones = 0;
  int result_writes = 0;
  int unit_starts = 0;
  logic [31:0] last_result = 32'd0;
  logic [7:0]  last_result_address = 8'd0;

  always @(posedge clk) begin
    cycle++;
    if (channel_done) channel_dones++;
    if (command_done) command_dones++;
    if (fft_start || correlator_search_start || correlator_decide_start || loader_start || ldpc_start) unit_starts++;
    if (result_write) begin
      result_writes++;
      last_result = result_data;
      last_result_address = result_address;
    end
    note_lock_rule_events();
  end

  // Reset the chip
  task automatic chip_reset();
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    #(50ns + $urandom_range(0, 10000) * 1ps);
    rst_n = 1'b1;
    #(300ns);
  endtask

  task automatic wait_idle(input int limit_cycles);
    int waited = 0;
    logic [31:0] status;
    do begin
      #(2us);
      spi_read_one(16'h0004, status);
      waited += 300;
    end while (status[0] && (waited < limit_cycles));
    check_true("sequencer back to idle", !status[0]);
  endtask

  // Reset values and register access
  logic held_acknowledge;

  task automatic test_registers();
    logic [31:0] words[$];
    logic [31:0] expected[$];
    logic [31:0] value;
    $display("registers: reset values by a burst read of 0x000 to 0x00F");
    expected = {32'hCD5E_0001, LANES, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
                32'({10'd256, 2'd2}), 32'd0, 32'({4'd4, 8'd64, 16'd3072}), 32'({8'd48, 8'd80}),
                32'({1'b1, 2'd0, 6'd20}), 32'd0, 32'd0, 32'd0};
    spi_read(16'h0000, 16, words);
    foreach (expected[index]) begin
      check($sformatf("reset value of 0x%03h", index), words[index], expected[index]);
    end

    $display("registers: result registers pass the unit outputs");
    spi_read(16'h0010, 12, words);
    check("CAPTURE_RESULT", words[0], {cp_metric, 4'd0, peak_index});
    check("CFO", words[1], {16'd0, cfo});
    check("BEACON_RESULT", words[2], {23'd0, 1'b0, offset});
    check("BEACON_METRIC", words[3], {8'd0, beacon_metric});
    check("SEARCH_CYCLES", words[4], {14'd0, search_cycles});
    check("SPECTRUM", words[5], {26'd0, sideband, 1'b0, spectrum_mode});
    check("LDPC_RESULT", words[6], {22'd0, crc_ok, parity_ok, 2'd0, iterations});
    check("SIC_WORD", words[7], sic_word);
    check("MER", words[8], 32'd0);
    check("BIST_STATUS", words[9], 32'd0);
    check("0x01A unmapped", words[10], 32'd0);
    check("0x01B unmapped", words[11], 32'd0);

    $display("registers: write and read back every writable field");
    for (int round = 0; round < 4; round++) begin
      logic [31:0] pattern[$];
      pattern = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      spi_write_one(16'h0006, pattern[0]);
      spi_write_one(16'h0007, pattern[1]);
      spi_write_one(16'h0009, pattern[2]);
      spi_write_one(16'h000A, pattern[3]);
      spi_write_one(16'h000B, pattern[4]);
      spi_write_one(16'h000C, pattern[5]);
      spi_read(16'h0006, 7, words);
      check("IRQ_ENABLE", words[0], pattern[0] & 32'h7);
      check("CHANNEL", words[1], pattern[1] & 32'hFF);
      check("FREQ_OFFSET", words[3], pattern[2] & 32'hFFFF);
      check("ACQ_CFG", words[4], pattern[3] & 32'h0FFF_FFFF);
      check("CORR_CFG", words[5], pattern[4] & 32'hFFFF);
      check("LDPC_CFG", words[6], pattern[5] & 32'h13F);
    end

    $display("registers: a burst write across SYMBOL_CFG to LDPC_CFG");
    expected = {32'({10'd100, 2'd1}), 32'h0000_1234, 32'({4'd3, 8'd50, 16'd77}), 32'h0000_2211, 32'h0000_0108};
    spi_write(16'h0008, expected);
    spi_read(16'h0008, 5, words);
    foreach (expected[index]) begin
      check($sformatf("burst word %0d", index), words[index], expected[index]);
    end

    $display("registers: read-only and unmapped addresses ignore writes");
    spi_write_one(16'h0000, 32'h1234_5678);
    spi_write_one(16'h0001, 32'hFFFF_FFFF);
    spi_write_one(16'h0004, 32'hFFFF_FFFF);
    spi_write_one(16'h0010, 32'hFFFF_FFFF);
    spi_write_one(16'h00FF, 32'hFFFF_FFFF);
    spi_write_one(16'h0200, 32'hFFFF_FFFF);
    spi_write_one(16'hFFFF, 32'hFFFF_FFFF);
    spi_read_one(16'h0000, value);
    check("ID after a write", value, 32'hCD5E_0001);
    spi_read_one(16'h0001, value);
    check("CAPABILITY after a write", value, LANES);
    spi_read_one(16'h0004, value);
    check("STATUS after a write", value, 32'd0);
    spi_read_one(16'h0003, value);
    check("COMMAND reads 0", value, 32'd0);
    spi_read_one(16'h0200, value);
    check("0x200 reads 0", value, 32'd0);
    spi_read_one(16'hFFFF, value);
    check("0xFFFF reads 0", value, 32'd0);

    $display("registers: an unknown command byte makes the frame ignored");
    begin
      logic mosi_bits[$];
      logic miso_bits[$];
      push_bits(mosi_bits, 32'h0A, 8);
      push_bits(mosi_bits, 16'h0007, 16);
      push_bits(mosi_bits, 32'h0000_0055, 32);
      spi_write_one(16'h0007, 32'h11);
      spi_frame(mosi_bits, miso_bits);
      spi_read_one(16'h0007, value);
      check("CHANNEL after an unknown command", value, 32'h11);
    end

    $display("registers: a partial word at the end of a write frame is discarded");
    begin
      logic mosi_bits[$];
      logic miso_bits[$];
      push_bits(mosi_bits, 32'h02, 8);
      push_bits(mosi_bits, 16'h0006, 16);
      push_bits(mosi_bits, 32'h0000_0005, 32);
      push_bits(mosi_bits, 32'h0000_00FF, 31);
      spi_frame(mosi_bits, miso_bits);
      spi_read(16'h0006, 2, words);
      check("IRQ_ENABLE from the whole word", words[0], 32'h5);
      check("CHANNEL untouched by the partial word", words[1], 32'h11);
    end

    $display("registers: a read whose acknowledge is held back returns all ones");
    held_acknowledge = u_regs.spi_acknowledge_toggle;
    force u_regs.spi_acknowledge_toggle = held_acknowledge;
    spi_read(16'h0000, 1, words);
    release u_regs.spi_acknowledge_toggle;
    check("word without an acknowledge", words[0], 32'hFFFF_FFFF);
    spi_read(16'h0000, 2, words);
    check("ID once the acknowledge flows again", words[0], 32'hCD5E_0001);
    check("CAPABILITY once the acknowledge flows again", words[1], LANES);

    $display("registers: write and read latency in core cycles, 40 of each");
    begin
      real write_worst = 0;
      real read_worst = 0;
      real table_worst = 0;
      for (int round = 0; round < 40; round++) begin
        spi_write_one(16'h0007, 32'h80 + round);
        write_worst = ((channel_change_time - last_rise_time) / PERIOD_NS > write_worst) ?
          (channel_change_time - last_rise_time) / PERIOD_NS : write_worst;
        spi_read_one(16'h0007, value);
        read_worst = ((answer_time - address_rise_time) / PERIOD_NS > read_worst) ?
          (answer_time - address_rise_time) / PERIOD_NS : read_worst;
        spi_read_one(16'h0100 + round, value);
        table_worst = ((answer_time - address_rise_time) / PERIOD_NS > table_worst) ?
          (answer_time - address_rise_time) / PERIOD_NS : table_worst;
      end
      $display("registers: worst write %.2f, register read %.2f, table read %.2f cycles after the sampling edge",
               write_worst, read_worst, table_worst);
      check_true("write lands within 16 cycles", write_worst <= 16.0);
      check_true("register read answered within 16 cycles", read_worst <= 16.0);
      check_true("table read answered within 16 cycles", table_worst <= 16.0);
    end

    $display("registers: CONTROL");
    spi_write_one(16'h0002, 32'hFFFF_FFFF);
    spi_read_one(16'h0002, value);
    check("CONTROL", value, 32'h3);
    check_true("adc_reset driven", control_adc_reset);
    check_true("datapath_reset driven", control_datapath_reset);
    spi_write_one(16'h0002, 32'h0);
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  // Result table over SPI
  task automatic test_table();
    logic [31:0] words[$];
    logic [31:0] expected[$];
    logic [31:0] value;
    $display("table: burst write of all 256 words");
    expected = {};
    for (int index = 0; index < 256; index++) begin
      expected.push_back($urandom());
    end
    spi_write(16'h0100, expected);
    $display("table: burst read of all 256 words");
    spi_read(16'h0100, 256, words);
    foreach (expected[index]) begin
      check($sformatf("RESULT[%0d]", index), words[index], expected[index]);
    end
    $display("table: single accesses at random addresses");
    for (int round = 0; round < 40; round++) begin
      int address = $urandom_range(0, 255);
      logic [31:0] data = $urandom();
      if ($urandom_range(0, 1)) begin
        spi_write_one(16'h0100 + address, data);
        expected[address] = data;
      end
      spi_read_one(16'h0100 + address, value);
      check($sformatf("RESULT[%0d] single", address), value, expected[address]);
    end
    $display("table: a burst read that runs from the table into unmapped space");
    spi_read(16'h01FE, 4, words);
    check("RESULT[254]", words[0], expected[254]);
    check("RESULT[255]", words[1], expected[255]);
    check("0x200", words[2], 32'd0);
    check("0x201", words[3], 32'd0);
    $display("table: a burst read from the registers into the table");
    spi_read(16'h00FE, 3, words);
    check("0x0FE", words[0], 32'd0);
    check("0x0FF", words[1], 32'd0);
    check("RESULT[0]", words[2], expected[0]);
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  // Chip reset released inside a frame, at every bit position
  task automatic test_reset_frame();
    logic [31:0] value;
    logic mosi_bits[$];
    logic miso_bits[$];
    $display("reset_frame: rst_n released at each bit of a 56-bit write frame");
    for (int position = 0; position < 56; position++) begin
      rst_n = 1'b0;
      #(50ns);
      mosi_bits = {};
      push_bits(mosi_bits, 32'h02, 8);
      push_bits(mosi_bits, 16'h0007, 16);
      push_bits(mosi_bits, 32'h0000_00A5, 32);
      release_at_bit = position;
      spi_frame(mosi_bits, miso_bits);
      release_at_bit = -1;
      spi_read_one(16'h0007, value);
      check($sformatf("CHANNEL after a write frame cut by reset release at bit %0d", position), value, 32'd0);
      spi_write_one(16'h0007, position + 1);
      spi_read_one(16'h0007, value);
      check($sformatf("first frame after reset release at bit %0d", position), value, position + 1);
    end

    $display("reset_frame: rst_n released at each bit of a 64-bit read frame");
    for (int position = 0; position < 64; position++) begin
      rst_n = 1'b0;
      #(50ns);
      mosi_bits = {};
      push_bits(mosi_bits, 32'h03, 8);
      push_bits(mosi_bits, 16'h0000, 16);
      push_bits(mosi_bits, 32'h0, 8);
      push_bits(mosi_bits, 32'h0, 32);
      release_at_bit = position;
      spi_frame(mosi_bits, miso_bits);
      release_at_bit = -1;
      value = 32'd0;
      foreach (miso_bits[index]) begin
        value[0] = value[0] | (miso_bits[index] !== 1'b0);
      end
      check($sformatf("MISO of a read frame cut by reset release at bit %0d", position), value, 32'd0);
      spi_read_one(16'h0000, value);
      check($sformatf("ID in the first frame after reset release at bit %0d", position), value, 32'hCD5E_0001);
    end

    $display("reset_frame: rst_n asserted inside a burst write");
    spi_write_one(16'h0007, 32'h3C);
    fork
      begin
        logic [31:0] words[$];
        words = {32'h1, 32'h2, 32'h3, 32'h4};
        spi_write(16'h0100, words);
      end
      begin
        #(3us);
        rst_n = 1'b0;
        #(1us);
        rst_n = 1'b1;
      end
    join
    spi_read_one(16'h0007, value);
    check("CHANNEL back to reset value after rst_n", value, 32'd0);
    spi_read_one(16'h0102, value);
    check("RESULT[2] never written after rst_n", value === 32'h3 ? 32'hBAD : 32'h0, 32'h0);
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  // SPI domain reset alone: spi_cs_n rising inside a frame
  task automatic test_select_reset();
    logic [31:0] value;
    logic [31:0] words[$];
    $display("select_reset: spi_cs_n raised at each bit of a two-word write");
    for (int position = 0; position <= 88; position++) begin
      spi_write_one(16'h0007, 32'hEE);
      spi_write_one(16'h0006, 32'h0);
      words = {32'h0000_0003, 32'h0000_0011};
      raise_select_at_bit = position;
      spi_write(16'h0006, words);
      raise_select_at_bit = -1;
      spi_read(16'h0006, 2, words);
      check($sformatf("IRQ_ENABLE after spi_cs_n rose at bit %0d", position), words[0], (position >= 56) ? 32'h3 : 32'h0);
      check($sformatf("CHANNEL after spi_cs_n rose at bit %0d", position), words[1], (position >= 88) ? 32'h11 : 32'hEE);
    end
    $display("select_reset: spi_cs_n raised 10 ns after the last SCK edge of a write");
    select_hold_ns = 9.0;
    for (int round = 0; round < 20; round++) begin
      logic [31:0] data = $urandom();
      spi_write_one(16'h0100 + round, data);
      spi_read_one(16'h0100 + round, value);
      check($sformatf("RESULT[%0d] written by a frame that ends at once", round), value, data);
    end
    select_hold_ns = SCK_HALF_NS;

    $display("select_reset: spi_cs_n raised inside a read, then a read at once");
    for (int position = 0; position < 70; position += 3) begin
      raise_select_at_bit = position;
      spi_read(16'h0000, 2, words);
      raise_select_at_bit = -1;
      spi_read_one(16'h0001, value);
      check($sformatf("CAPABILITY after a read cut at bit %0d", position), value, LANES);
    end
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  // Step commands
  task automatic issue(input logic [31:0] command);
    spi_write_one(16'h0003, command);
  endtask

  task automatic test_commands();
    logic [31:0] value;
    logic [31:0] words[$];
    $display("commands: interrupt enables and raw capture into pair 1");
    spi_write_one(16'h0006, 32'h7);
    issue(32'h12);
    spi_read_one(16'h0004, value);
    check("STATUS while the raw capture runs", value & 32'hF7, {24'd0, 4'd9, 4'b0001});
    wait_idle(5000);
    check("raw captures", u_units.raw_runs, 1);
    spi_read_one(16'h0005, value);
    check("IRQ_STATUS after a step command", value, 32'h2);
    check_true("irq pin raised", irq);
    spi_write_one(16'h0005, 32'h2);
    spi_read_one(16'h0005, value);
    check("IRQ_STATUS cleared", value, 32'h0);
    #(100ns);
    check_true("irq pin dropped", !irq);

    $display("commands: FFT on pair 0 with and without pilots");
    issue(32'h03);
    wait_idle(5000);
    issue(32'h93);
    wait_idle(5000);
    check("FFT runs", u_units.fft_runs, 2);
    check("FFT pair", u_units.fft_pair_log[0], 2'b01);
    check("FFT without pilots", u_units.fft_log[0][2], 1'b0);
    check("FFT with pilots, symbol 0, correlator clocked", u_units.fft_log[1], 3'b101);

    $display("commands: beacon search on pair 1");
    issue(32'h14);
    wait_idle(5000);
    check("search pair", u_units.search_pair_log[0], 2'b10);

    $display("commands: SIC load from pair 0, first and last");
    issue(32'h65);
    wait_idle(5000);
    check("loads", u_units.load_runs, 1);
    check("load flags first, last, pilot symbol 1", u_units.load_log[0], 4'b1110);
    check("MER cleared and finished", {u_units.mer_clears, u_units.mer_finishes}, {32'd1, 32'd1});
    spi_read_one(16'h0018, value);
    check("MER register after a last load", value, 32'h15A);

    $display("commands: decode");
    issue(32'h06);
    wait_idle(5000);
    check("decodes", u_units.decode_runs, 1);
    check("decode early stop from LDPC_CFG", u_units.decode_early_stop_log[0], 1'b1);

    $display("commands: peak workload, FFT on pair 1 and search on pair 0");
    u_units.search_cycles = 5000;
    issue(32'h17);
    #(1us);
    check_true("three units busy together", fft_busy && correlator_search_busy && ldpc_busy);
    spi_read_one(16'h0004, value);
    check("STATUS busy during the peak workload", value & 32'h1, 32'h1);
    issue(32'h03);
    spi_read_one(16'h0004, value);
    check("STATUS refused while busy", value & 32'h5, 32'h5);
    wait_idle(5000);
    check("peak FFT pair", u_units.fft_pair_log[2], 2'b10);
    check("peak FFT with pilots", u_units.fft_log[2][2], 1'b1);
    check("peak search pair", u_units.search_pair_log[1], 2'b01);
    check("peak decode without early stop", u_units.decode_early_stop_log[1], 1'b0);
    u_units.search_cycles = 1500;
    check("FFT runs after the refused command", u_units.fft_runs, 3);
    issue(32'h16);
    spi_read_one(16'h0004, value);
    check("refused cleared by the next accepted command", value & 32'h4, 32'h0);
    wait_idle(5000);

    $display("commands: configuration holds while busy");
    spi_write_one(16'h0007, 32'h21);
    issue(32'h02);
    spi_write_one(16'h0007, 32'h22);
    spi_read_one(16'h0007, value);
    check("CHANNEL written while busy", value, 32'h21);
    wait_idle(5000);

    $display("commands: code 0 is ignored, invalid SYMBOL_CFG refuses");
    issue(32'h00);
    spi_read_one(16'h0004, value);
    check("STATUS after code 0", value & 32'h5, 32'h0);
    spi_write_one(16'h0008, {20'd0, 10'd129, 2'd0});
    issue(32'h02);
    spi_read_one(16'h0004, value);
    check("refused with cp_len above N/4", value & 32'h5, 32'h4);
    spi_write_one(16'h0008, {20'd0, 10'd128, 2'd0});
    issue(32'h02);
    spi_read_one(16'h0004, value);
    check("accepted with cp_len N/4", value & 32'h5, 32'h1);
    wait_idle(5000);
    spi_write_one(16'h0008, {20'd0, 10'd16, 2'd3});
    issue(32'h02);
    spi_read_one(16'h0004, value);
    check("refused with size 3", value & 32'h5, 32'h4);
    spi_write_one(16'h0008, {20'd0, 10'd0, 2'd2});
    issue(32'h02);
    spi_read_one(16'h0004, value);
    check("refused with cp_len 0", value & 32'h5, 32'h4);
    spi_write_one(16'h0008, {20'd0, 10'd256, 2'd2});

    $display("commands: datapath reset refuses commands and keeps the registers");
    spi_write_one(16'h0107, 32'h1357_9BDF);
    spi_write_one(16'h0002, 32'h2);
    issue(32'h02);
    spi_read_one(16'h0004, value);
    check("refused under datapath reset", value & 32'h5, 32'h4);
    spi_write_one(16'h0002, 32'h0);
    issue(32'h02);
    spi_read_one(16'h0004, value);
    check("accepted in the first frame after datapath reset", value & 32'h5, 32'h1);
    spi_read_one(16'h0107, value);
    check("result table kept through datapath reset", value, 32'h1357_9BDF);
    spi_read_one(16'h0007, value);
    check("CHANNEL kept through datapath reset", value, 32'h21);

    $display("commands: datapath reset in the middle of a decode");
    wait_idle(5000);
    u_units.decode_cycles = 20000;
    issue(32'h06);
    #(5us);
    spi_write_one(16'h0002, 32'h2);
    spi_read_one(16'h0004, value);
    check("STATUS under datapath reset", value & 32'hF1, 32'h0);
    spi_write_one(16'h0002, 32'h0);
    u_units.decode_cycles = 900;
    issue(32'h06);
    wait_idle(5000);
    check("decode after datapath reset", u_units.decode_runs, 5);
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  // Seek with the stand-ins
  task automatic run_seek(input logic [7:0] channel, input int limit_cycles);
    logic [31:0] value;
    spi_write_one(16'h0007, channel);
    spi_write_one(16'h0005, 32'h7);
    issue(32'h01);
    wait_idle(limit_cycles);
    spi_read_one(16'h0005, value);
    check("channel_done raised", value & 32'h1, 32'h1);
  endtask

  task automatic test_seek();
    logic [31:0] value;
    int fft_before;
    int load_before;
    spi_write_one(16'h0006, 32'h1);

    $display("seek: N = 512, beacon in the second searched symbol");
    spi_write_one(16'h0008, {20'd0, 10'd64, 2'd0});
    u_units.beacon_at = 1;
    run_seek(8'd7, 200000);
    check("result word of a full seek", last_result,
          {1'b1, 1'b1, 1'b1, parity_ok, crc_ok, offset, spectrum_mode, sideband, iterations, 8'h5A});
    check("result address", last_result_address, 8'd7);
    spi_read_one(16'h0107, value);
    check("RESULT[7] over SPI", value, last_result);
    check("FFT runs: 2 beacon, 4 SIC, 2 pilot", u_units.fft_runs, 8);
    check("loads", u_units.load_runs, 4);
    check("first load flags", u_units.load_log[0], 4'b1010);
    check("second load flags", u_units.load_log[1], 4'b0000);
    check("third load flags", u_units.load_log[2], 4'b0010);
    check("fourth load flags", u_units.load_log[3], 4'b0100);
    check("pilot FFT s = 5", u_units.fft_log[6], 3'b111);
    check("pilot FFT s = 6", u_units.fft_log[7], 3'b101);
    check("decode with early stop", u_units.decode_early_stop_log[0], 1'b1);
    check("decisions", u_units.decide_runs, 1);
    check("pilot RAM cleared", u_units.clear_runs, 1);
    check_true("irq raised by channel_done", irq);

    $display("seek: N = 2048, beacon in the first searched symbol");
    spi_write_one(16'h0005, 32'h7);
    spi_write_one(16'h0008, {20'd0, 10'd256, 2'd2});
    u_units.search_runs = 0;
    u_units.beacon_at = 0;
    fft_before = u_units.fft_runs;
    load_before = u_units.load_runs;
    run_seek(8'd200, 200000);
    check("result word at N = 2048", last_result,
          {1'b1, 1'b1, 1'b1, parity_ok, crc_ok, offset, spectrum_mode, sideband, iterations, 8'h5A});
    check("FFT runs: 1 beacon, 1 SIC, 2 pilot", u_units.fft_runs - fft_before, 4);
    check("one load, first and last", u_units.load_log[load_before % 16], 4'b1110);

    $display("seek: acquisition timeout");
    u_units.lock_cycles = 0;
    run_seek(8'd8, 100000);
    check("result word of a timeout", last_result, 32'h8000_0000);
    spi_read_one(16'h0108, value);
    check("RESULT[8] over SPI", value, 32'h8000_0000);

    $display("seek: locked, no beacon within beacon_limit = 3");
    u_units.lock_cycles = 3000;
    u_units.search_runs = 0;
    u_units.beacon_at = 99;
    spi_write_one(16'h000A, {4'd0, 4'd3, 8'd64, 16'd3072});
    run_seek(8'd9, 200000);
    check("result word without a beacon", last_result, 32'hC000_0000);
    check("searches before giving up", u_units.search_runs, 3);

    $display("seek: beacon_limit = 0 ends at lock");
    spi_write_one(16'h000A, {4'd0, 4'd0, 8'd64, 16'd3072});
    run_seek(8'd10, 200000);
    check("result word with beacon_limit 0", last_result, 32'hC000_0000);
    check("no search with beacon_limit 0", u_units.search_runs, 3);
    spi_write_one(16'h000A, {4'd0, 4'd4, 8'd64, 16'd3072});

    $display("seek: a SIC symbol dropped because the loader is slow");
    spi_write_one(16'h0008, {20'd0, 10'd64, 2'd0});
    u_units.search_runs = 0;
    u_units.beacon_at = 0;
    u_units.load_cycles = 20000;
    run_seek(8'd11, 400000);
    check("result word after a dropped symbol", last_result, {3'b111, 2'b00, offset, 19'd0});
    check_true("symbols were dropped", u_units.symbols_dropped > 0);
    u_units.load_cycles = 400;

    $display("seek: SPI writes swept across the result write to the same table word");
    begin
      int lead_cycles;
      int same_cycle = 0;
      u_units.decode_cycles = 25000;
      lead_cycles = 0;
      for (int trial = 0; trial < 14; trial++) begin
        int decode_cycle;
        int write_cycle;
        int pending_cycle;
        int frame_cycle;
        logic [31:0] words[$];
        u_units.search_runs = 0;
        u_units.beacon_at = 0;
        spi_write_one(16'h0007, 32'd12);
        issue(32'h01);
        @(posedge clk iff ldpc_start);
        decode_cycle = cycle;
        repeat (u_units.decode_cycles - lead_cycles + trial - 7) @(posedge clk);
        fork
          begin
            @(posedge clk iff result_write);
            write_cycle = cycle;
          end
          begin
            frame_cycle = cycle;
            words = {32'h0BAD_F00D};
            spi_write(16'h010C, words);
          end
          begin
            @(posedge clk iff (u_regs.access_pending && u_regs.access_result));
            pending_cycle = cycle;
          end
        join
        wait_idle(100000);
        spi_read_one(16'h010C, value);
        if (trial == 0) begin
          lead_cycles = (pending_cycle - frame_cycle) - (write_cycle - decode_cycle - u_units.decode_cycles);
        end
        if (pending_cycle == write_cycle) begin
          same_cycle++;
        end
        $display("seek: trial %0d, SPI write reached the table %0d cycles after the result write", trial, pending_cycle - write_cycle);
        check($sformatf("table word after trial %0d", trial), value, (pending_cycle >= write_cycle) ? 32'h0BAD_F00D : last_result);
      end
      check_true("an SPI write met the result write in the same cycle", same_cycle > 0);
      u_units.decode_cycles = 900;
    end
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  // Loss of lock after lock
  localparam int LOSS_END_CYCLES = 16;

  function automatic logic operation_busy();
    return fft_busy || correlator_search_busy || correlator_decide_busy || loader_busy || ldpc_busy || u_units.mer_finishing
      || u_sequencer.accumulate_drain != 6'd0 || u_sequencer.load_drain != 6'd0;
  endfunction

  function automatic logic state_unit_busy(input logic [3:0] state);
    case (state)
      4'd3: return correlator_search_busy;
      4'd4: return loader_busy;
      4'd5: return ldpc_busy;
      default: return correlator_decide_busy;
    endcase
  endfunction

  // Reset the ADC domain while a seek waits in the given state, either at once or while a unit runs
  task automatic lock_loss_case(input logic [3:0] state, input logic relock, input logic in_flight);
    string label;
    logic [31:0] value;
    int dones_before;
    int writes_before;
    int starts_at_reset;
    int reset_cycle;
    int quiet_cycle;
    int done_cycle;
    int quiet_run;
    logic busy_at_reset;
    label = $sformatf("lock_loss: state %0d, %s channel, %s", state, relock ? "relocking" : "silent",
                      in_flight ? "unit operation under way" : "no unit operation under way");
    $display("%s", label);
    u_units.search_runs = 0;
    u_units.beacon_at = 0;
    u_units.lock_cycles = 3000;

    // make the operation under way outlast the reset write
    if (in_flight) begin
      u_units.search_cycles = 3000;
      u_units.load_cycles = 3000;
      u_units.decode_cycles = 3000;
      u_units.decide_cycles = 3000;
    end
    spi_write_one(16'h0005, 32'h7);
    dones_before = channel_dones;
    writes_before = result_writes;
    issue(32'h01);

    // wait for the state, then for a unit operation, or for 100 cycles without one
    while (sequencer_state != state) begin
      @(posedge clk);
    end
    quiet_run = 0;
    while (in_flight ? !state_unit_busy(state) : (quiet_run < 100)) begin
      @(posedge clk);
      quiet_run = operation_busy() ? 0 : quiet_run + 1;
    end
    if (!relock) begin
      u_units.lock_cycles = 0;
    end

    // set and clear CONTROL.adc_reset, and time the result from the write's landing and the units' end
    reset_cycle = -1;
    quiet_cycle = -1;
    done_cycle = -1;
    starts_at_reset = 0;
    fork
      begin
        @(posedge clk iff control_adc_reset);
        reset_cycle = cycle;
        starts_at_reset = unit_starts;
        busy_at_reset = state_unit_busy(state);
      end
      begin
        spi_write_one(16'h0002, 32'h1);
        spi_write_one(16'h0002, 32'h0);
      end
      begin
        while ((channel_dones == dones_before) && (cycle < 1000000)) begin
          @(posedge clk);
          if (operation_busy()) quiet_cycle = cycle;
        end
        done_cycle = cycle;
      end
    join
    if (quiet_cycle < reset_cycle) begin
      quiet_cycle = reset_cycle;
    end
    $display("%s: channel_done %0d cycles after the reset landed, %0d after the later of that and the units' end",
             label, done_cycle - reset_cycle, done_cycle - quiet_cycle);
    check_true({label, ": channel_done within 16 cycles of the reset and of the units' end"},
               (channel_dones != dones_before) && (reset_cycle >= 0) && (done_cycle > reset_cycle)
               && (done_cycle - quiet_cycle <= LOSS_END_CYCLES));
    if (in_flight) begin
      check_true({label, ": the unit operation was under way when the reset landed"}, busy_at_reset);
    end
    wait_idle(200000);
    u_units.search_cycles = 1500;
    u_units.load_cycles = 400;
    u_units.decode_cycles = 900;
    u_units.decide_cycles = 50;

    // one result word and one interrupt
    check({label, ": channel_done events"}, channel_dones - dones_before, 1);
    check({label, ": result writes"}, result_writes - writes_before, 1);
    if (state == 4'd6) begin
      check({label, ": complete result word"}, last_result,
            {1'b1, 1'b1, 1'b1, parity_ok, crc_ok, offset, spectrum_mode, sideband, iterations, 8'h5A});
    end else begin
      check({label, ": timeout result word"}, last_result, 32'h8000_0000);
      check({label, ": no unit started after the reset"}, unit_starts, starts_at_reset);
    end
    spi_read_one(16'h0004, value);
    check({label, ": STATUS idle and not locked"}, value & 32'hF3, 32'h0);
    spi_read_one(16'h0005, value);
    check({label, ": IRQ_STATUS channel_done"}, value, 32'h1);
    check_true({label, ": capture stopped"}, !capture_busy);
  endtask

  task automatic test_lock_loss();
    spi_write_one(16'h0006, 32'h1);
    spi_write_one(16'h0008, {20'd0, 10'd64, 2'd0});
    for (int state = 3; state <= 5; state++) begin
      lock_loss_case(4'(state), 1'b0, 1'b0);
      lock_loss_case(4'(state), 1'b1, 1'b0);
      lock_loss_case(4'(state), 1'b0, 1'b1);
      lock_loss_case(4'(state), 1'b1, 1'b1);
    end
    lock_loss_case(4'd6, 1'b0, 1'b1);
    u_units.lock_cycles = 3000;
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  // Lock rule
  // The stand-ins take the chip's cycle counts at N = 2,048 and two lanes for the step that a landing
  // could start, so the delays that the sweeps print are the chip's. The symbol period stays short. A decode
  // without early stop takes 3,939 cycles an iteration plus 133 from start to done, so 78,913 at 20 iterations
  // and 248,290 at 63.
  localparam int CHIP_FFT_CYCLES = 22536;
  localparam int CHIP_SEARCH_CYCLES = 133150;
  localparam int CHIP_LOAD_CYCLES = 80518;
  localparam int CHIP_DECODE_CYCLES = 78913;
  localparam int CHIP_DECODE_63_CYCLES = 248290;
  localparam int CAPTURE_SYNC_CYCLES = 2;

  int   landing_latency = 0;
  int   landing_cycle = -1;
  int   lock_cycle = -1;
  int   symbol_cycle = -1;
  int   fft_start_cycle = -1;
  int   fft_done_cycle = -1;
  int   loader_done_cycle = -1;
  int   stop_cycle = -1;
  int   result_cycle = -1;
  int   step_end_cycle = -1;
  int   late_starts = 0;
  logic late_fft = 1'b0;
  logic late_search = 1'b0;
  logic late_decide = 1'b0;
  logic late_load = 1'b0;
  logic late_decode = 1'b0;
  logic adc_reset_before = 1'b0;
  logic locked_before = 1'b0;
  logic watch_self_stop = 1'b0;
  logic decode_waiting = 1'b0;
  logic locked_at_landing = 1'b0;
  logic locked_at_result = 1'b0;
  int   decode_start_cycle = -1;
  int   decode_done_cycle = -1;

  // Steps under way, without those decided after the landing
  function automatic logic step_under_way();
    return ((u_sequencer.launch_fft || fft_start || fft_busy || fft_done) && !late_fft)
      || ((u_sequencer.launch_search || correlator_search_start || correlator_search_busy || correlator_search_done)
          && !late_search)
      || ((u_sequencer.launch_decide || correlator_decide_start || correlator_decide_busy || correlator_decide_done)
          && !late_decide)
      || ((u_sequencer.launch_load || loader_start || loader_busy || loader_done) && !late_load)
      || ((u_sequencer.launch_decode || ldpc_start || ldpc_busy || ldpc_done) && !late_decode)
      || u_sequencer.finish_pending || u_sequencer.launch_finish || mer_finish || u_units.mer_finishing
      || (u_sequencer.accumulate_drain != 6'd0) || (u_sequencer.load_drain != 6'd0);
  endfunction

  // Stamp the events of a landing in the cycles that sample them
  // A start decided in the landing's cycle or later is late: its launch shows from the next cycle and its
  // start pulse one cycle after that. With watch_self_stop set, the seek's own stop of the capture counts as
  // the landing.
  task automatic note_lock_rule_events();
    if (capture_locked && !locked_before) lock_cycle = cycle;
    locked_before = capture_locked;
    if (capture_symbol_done) symbol_cycle = cycle;
    if (fft_start) fft_start_cycle = cycle;
    if (fft_done) fft_done_cycle = cycle;
    if (loader_done) loader_done_cycle = cycle;
    if (ldpc_start) decode_start_cycle = cycle;
    if (ldpc_done) decode_done_cycle = cycle;

    if ((control_adc_reset && !adc_reset_before) || (watch_self_stop && capture_stop && (landing_cycle < 0))) begin
      landing_cycle = cycle;
      decode_waiting = u_sequencer.decode_pending;
      locked_at_landing = capture_locked;
      stop_cycle = -1;
      result_cycle = -1;
      step_end_cycle = -1;
      late_starts = 0;
      {late_fft, late_search, late_decide, late_load, late_decode} = 5'b00000;
    end
    adc_reset_before = control_adc_reset;

    if (landing_cycle >= 0) begin
      if (cycle >= landing_cycle + 1) begin
        late_fft |= u_sequencer.launch_fft;
        late_search |= u_sequencer.launch_search;
        late_decide |= u_sequencer.launch_decide;
        late_load |= u_sequencer.launch_load;
        late_decode |= u_sequencer.launch_decode;
      end
      if ((cycle >= landing_cycle + 2)
          && (fft_start || correlator_search_start || correlator_decide_start || loader_start || ldpc_start)) begin
        late_starts++;
      end
      if ((step_end_cycle < 0) && !step_under_way()) step_end_cycle = cycle;
      if ((stop_cycle < 0) && capture_stop) stop_cycle = cycle;
      if ((result_cycle < 0) && channel_done) begin
        result_cycle = cycle;
        locked_at_result = capture_locked;
      end
    end
  endtask

  // Model the capture's synchronizer and time a CONTROL write from its frame
  task automatic lock_rule_setup();
    int frame_cycle;
    u_units.adc_reset_delay = CAPTURE_SYNC_CYCLES;
    u_units.lock_cycles = 3000;
    u_units.beacon_at = 0;
    spi_write_one(16'h0006, 32'h1);
    landing_cycle = -1;
    frame_cycle = cycle + 4;
    wait (cycle >= frame_cycle);
    #(1ns);
    spi_exact = 1'b1;
    spi_write_one(16'h0002, 32'h1);
    spi_exact = 1'b0;
    check_true("lock_rule: the timing write landed", landing_cycle > frame_cycle);
    landing_latency = landing_cycle - frame_cycle;
    spi_write_one(16'h0002, 32'h0);
    $display("lock_rule: a CONTROL write lands %0d cycles after the cycle in which its frame starts", landing_latency);
  endtask

  // Start a seek for one landing
  task automatic lock_rule_seek(output int dones_before, output int writes_before);
    u_units.search_runs = 0;
    spi_write_one(16'h0005, 32'h7);
    dones_before = channel_dones;
    writes_before = result_writes;
    issue(32'h01);
  endtask

  // Land CONTROL.adc_reset in the planned cycle, then clear it
  task automatic land_adc_reset(input string label, input int planned);
    int frame_cycle = planned - landing_latency;
    check_true($sformatf("%s: write timed to land in cycle %0d", label, planned), frame_cycle > cycle);
    wait (cycle >= frame_cycle);
    #(1ns);
    spi_exact = 1'b1;
    spi_write_one(16'h0002, 32'h1);
    spi_exact = 1'b0;
    spi_write_one(16'h0002, 32'h0);
  endtask

  // Hold one landing to the rule of the interface guide
  task automatic lock_rule_judge(input string label, input int planned, input int dones_before, input int writes_before,
                                 output int delay);
    logic [31:0] value;
    int later;
    while ((channel_dones == dones_before) && (cycle < planned + 400000)) begin
      @(posedge clk);
    end
    wait_idle(200000);
    later = (step_end_cycle > landing_cycle) ? step_end_cycle : landing_cycle;
    delay = result_cycle - landing_cycle;
    $display("%s: result %0d cycles after the landing, %0d after the later of that and the end of the step under way, %0d starts after the landing",
             label, delay, result_cycle - later, late_starts);
    check({label, ": landing in its planned cycle"}, landing_cycle, planned);
    check_true({label, ": result within 16 cycles of the later of the landing and the end of the step under way"},
               (result_cycle > landing_cycle) && (result_cycle - later <= LOSS_END_CYCLES));
    check({label, ": steps started after the landing"}, late_starts, 0);
    check_true({label, ": capture stopped within 16 cycles of the landing"},
               (stop_cycle >= landing_cycle) && (stop_cycle - landing_cycle <= LOSS_END_CYCLES));
    check({label, ": channel_done events"}, channel_dones - dones_before, 1);
    check({label, ": result writes"}, result_writes - writes_before, 1);
    check({label, ": timeout result word"}, last_result, 32'h8000_0000);
    spi_read_one(16'h0004, value);
    check({label, ": STATUS idle and not locked"}, value & 32'hF3, 32'h0);
    spi_read_one(16'h0005, value);
    check({label, ": IRQ_STATUS channel_done"}, value, 32'h1);
    check_true({label, ": capture stopped"}, !capture_busy);
  endtask

  // Land the reset around a symbol's completion while the seek waits in a state with no step under way
  task automatic symbol_landing(input logic [3:0] state, input int landing_offset, output logic broke, output int delay);
    string label;
    int failures_before = failures;
    int dones_before;
    int writes_before;
    int anchor;
    int predicted;
    label = $sformatf("lock_rule_symbol: state %0d, landing at %s", state, signed_text(landing_offset));
    lock_rule_seek(dones_before, writes_before);
    while (sequencer_state != state) begin
      @(posedge clk);
    end
    #(1ns);
    anchor = (state == 4'd3) ? lock_cycle : symbol_cycle;
    predicted = anchor + u_units.symbol_cycles;
    u_units.fft_cycles = CHIP_FFT_CYCLES;
    fork
      land_adc_reset(label, predicted + landing_offset);
      begin
        wait (cycle >= predicted - 9);
        check_true({label, ": no step under way and no symbol waiting before the landing"},
                   !u_sequencer.job_active && (u_sequencer.symbol_ready == 2'b00) && !operation_busy()
                   && !u_sequencer.decode_pending && !u_sequencer.finish_pending);
      end
    join
    lock_rule_judge(label, predicted + landing_offset, dones_before, writes_before, delay);
    if (symbol_cycle > anchor) begin
      check({label, ": symbol completed in its predicted cycle"}, symbol_cycle, predicted);
    end
    u_units.fft_cycles = 700;
    broke = failures != failures_before;
  endtask

  // Land the reset around the end of a job's FFT, after which the job's second step starts
  task automatic fft_landing(input logic [3:0] state, input int landing_offset, output logic broke, output int delay);
    string label;
    int failures_before = failures;
    int dones_before;
    int writes_before;
    int mark;
    int predicted;
    label = $sformatf("lock_rule_fft: state %0d, landing at %s", state, signed_text(landing_offset));
    if (state == 4'd3) begin
      u_units.fft_cycles = CHIP_FFT_CYCLES;
      u_units.search_cycles = CHIP_SEARCH_CYCLES;
    end
    mark = cycle;
    lock_rule_seek(dones_before, writes_before);
    if (state == 4'd4) begin
      while (sequencer_state != 4'd4) begin
        @(posedge clk);
      end
      #(1ns);
      mark = cycle;
      u_units.fft_cycles = CHIP_FFT_CYCLES;
      u_units.load_cycles = CHIP_LOAD_CYCLES;
    end
    wait (fft_start_cycle > mark);
    #(1ns);
    predicted = fft_start_cycle + u_units.fft_cycles + 2;
    land_adc_reset(label, predicted + landing_offset);
    lock_rule_judge(label, predicted + landing_offset, dones_before, writes_before, delay);
    check({label, ": FFT ended in its predicted cycle"}, fft_done_cycle, predicted);
    u_units.fft_cycles = 700;
    u_units.search_cycles = 1500;
    u_units.load_cycles = 400;
    broke = failures != failures_before;
  endtask

  // Land the reset around the last SIC load's end, after which the decode waits out the load's drain
  task automatic decode_landing(input int landing_offset, output logic broke, output int delay);
    string label;
    int failures_before = failures;
    int dones_before;
    int writes_before;
    int mark;
    int predicted;
    label = $sformatf("lock_rule_decode: landing at %s", signed_text(landing_offset));
    u_units.decode_cycles = CHIP_DECODE_CYCLES;
    lock_rule_seek(dones_before, writes_before);
    while (sequencer_state != 4'd4) begin
      @(posedge clk);
    end
    #(1ns);
    mark = cycle;
    wait (fft_start_cycle > mark);
    #(1ns);
    predicted = fft_start_cycle + u_units.fft_cycles + u_units.load_cycles + 6;
    land_adc_reset(label, predicted + landing_offset);
    lock_rule_judge(label, predicted + landing_offset, dones_before, writes_before, delay);
    if (loader_done_cycle > fft_start_cycle) begin
      check({label, ": last load ended in its predicted cycle"}, loader_done_cycle, predicted);
    end
    u_units.decode_cycles = 900;
    broke = failures != failures_before;
  endtask

  function automatic string signed_text(input int value);
    return (value > 0) ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // Print the offsets of one sweep that broke the rule
  function automatic void lock_rule_summary(input string sweep, input string broken);
    $display("%s: offsets that broke the rule, with cycles from the landing to the result:%s", sweep,
             (broken == "") ? " none" : broken);
  endfunction

  task automatic test_lock_rule_symbol();
    logic broke;
    int delay;
    lock_rule_setup();
    for (int state = 3; state <= 5; state++) begin
      string broken = "";
      for (int landing_offset = -8; landing_offset <= 8; landing_offset++) begin
        symbol_landing(4'(state), landing_offset, broke, delay);
        if (broke) broken = {broken, $sformatf(" %s (%0d)", signed_text(landing_offset), delay)};
      end
      lock_rule_summary($sformatf("lock_rule_symbol: state %0d", state), broken);
    end
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  task automatic test_lock_rule_fft();
    logic broke;
    int delay;
    lock_rule_setup();
    for (int state = 3; state <= 4; state++) begin
      string broken = "";
      for (int landing_offset = -8; landing_offset <= 8; landing_offset++) begin
        fft_landing(4'(state), landing_offset, broke, delay);
        if (broke) broken = {broken, $sformatf(" %s (%0d)", signed_text(landing_offset), delay)};
      end
      lock_rule_summary($sformatf("lock_rule_fft: state %0d", state), broken);
    end
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  // Stop a seek for a symbol out of order while its decode waits for the last SIC load's writes
  // The beacon search outlasts two symbols and the load two more, so the first pilot symbol is dropped and
  // a later one waits when the load ends. The seek then stops the capture itself. The stop leaves the lock
  // set, so the lock rule lets the waiting decode start, and the result waits for the whole decode.
  task automatic self_stop_with_decode_waiting(input int max_iter, input int decode_cycles, output int delay);
    string label;
    logic [31:0] value;
    logic [31:0] ldpc_before;
    logic [31:0] sic_before;
    logic [31:0] ldpc_expected;
    int dones_before;
    int writes_before;
    int decodes_before = u_units.decode_runs;
    int dropped_before = u_units.symbols_dropped;
    int begin_cycle = cycle;
    label = $sformatf("lock_rule_decode: seek that stops itself while the decode waits, %0d iterations", max_iter);

    // give the waiting decode results unlike the last ones
    spi_write_one(16'h000C, {23'd0, 1'b0, 2'd0, 6'(max_iter)});
    spi_read_one(16'h0016, ldpc_before);
    spi_read_one(16'h0017, sic_before);
    decode_iterations = 6'(max_iter);
    decode_parity_ok = !parity_ok;
    decode_crc_ok = !crc_ok;
    decode_sic_word = ~sic_word;
    ldpc_expected = {22'd0, decode_crc_ok, decode_parity_ok, 2'd0, decode_iterations};

    // run the seek, with its stop of the capture as the landing
    u_units.search_cycles = 16000;
    u_units.load_cycles = 20000;
    u_units.decode_cycles = decode_cycles;
    landing_cycle = -1;
    watch_self_stop = 1'b1;
    lock_rule_seek(dones_before, writes_before);
    while ((channel_dones == dones_before) && (cycle < begin_cycle + 400000 + decode_cycles)) begin
      @(posedge clk);
    end
    wait_idle(200000);
    watch_self_stop = 1'b0;
    delay = result_cycle - landing_cycle;
    $display("%s: result %0d cycles after the stop, decode of %0d cycles started %0d cycles after the stop, result %0d cycles after its end, %0d starts after the stop",
             label, delay, decode_done_cycle - decode_start_cycle, decode_start_cycle - landing_cycle,
             result_cycle - decode_done_cycle, late_starts);

    // the stop, the decode and the late result
    check_true({label, ": symbols dropped"}, u_units.symbols_dropped > dropped_before);
    check_true({label, ": the seek stopped the capture"}, (landing_cycle >= 0) && (stop_cycle == landing_cycle));
    check_true({label, ": decode waiting at the stop"}, decode_waiting);
    check_true({label, ": lock held at the stop"}, locked_at_landing);
    check({label, ": decodes"}, u_units.decode_runs - decodes_before, 1);
    check_true({label, ": decode started after the stop"}, late_decode && (decode_start_cycle > landing_cycle));
    check({label, ": steps started after the stop"}, late_starts, 1);
    check_true({label, ": decode without early stop"},
               u_units.decode_early_stop_log[(u_units.decode_runs - 1) % 16] == 1'b0);
    check_true({label, ": result within 16 cycles of the decode's end"},
               (result_cycle > decode_done_cycle) && (result_cycle - decode_done_cycle <= LOSS_END_CYCLES));
    check_true({label, ": result one decode late"},
               (delay > decode_cycles) && (delay <= decode_cycles + 2 * LOSS_END_CYCLES));

    // the result word and the registers that the decode loads
    check({label, ": found result word"}, last_result, {3'b111, 2'b00, offset, 19'd0});
    check({label, ": channel_done events"}, channel_dones - dones_before, 1);
    check({label, ": result writes"}, result_writes - writes_before, 1);
    spi_read_one(16'h0016, value);
    check({label, ": LDPC_RESULT holds the decode after the stop"}, value, ldpc_expected);
    check_true({label, ": LDPC_RESULT changed"}, value != ldpc_before);
    spi_read_one(16'h0017, value);
    check({label, ": SIC_WORD holds the decode after the stop"}, value, decode_sic_word);
    check_true({label, ": SIC_WORD changed"}, value != sic_before);
    check_true({label, ": lock held at the result"}, locked_at_result);
    spi_read_one(16'h0004, value);
    check({label, ": STATUS idle and still locked"}, value & 32'hF3, 32'h2);
    check_true({label, ": capture stopped"}, !capture_busy);

    spi_write_one(16'h000C, {23'd0, 1'b1, 2'd0, 6'd20});
    u_units.search_cycles = 1500;
    u_units.load_cycles = 400;
    u_units.decode_cycles = 900;
  endtask

  task automatic test_lock_rule_decode();
    logic broke;
    int delay;
    int delay_20;
    int delay_63;
    string broken = "";
    lock_rule_setup();
    for (int landing_offset = -8; landing_offset <= 24; landing_offset++) begin
      decode_landing(landing_offset, broke, delay);
      if (broke) broken = {broken, $sformatf(" %s (%0d)", signed_text(landing_offset), delay)};
    end
    lock_rule_summary("lock_rule_decode", broken);
    self_stop_with_decode_waiting(20, CHIP_DECODE_CYCLES, delay_20);
    self_stop_with_decode_waiting(63, CHIP_DECODE_63_CYCLES, delay_63);
    $display("lock_rule_decode: a seek that stops itself gives its result %0d cycles after the stop at 20 iterations and %0d at 63",
             delay_20, delay_63);
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  // Check that an ended seek holds no symbol and has given both pairs back
  task automatic pairs_released(input string label);
    check({label, ": no symbol held once the seek has ended"}, u_sequencer.symbol_ready, 2'b00);
    check({label, ": pair 0 owned by the capture"}, pair_owner0, 2'd0);
    check({label, ": pair 1 owned by the capture"}, pair_owner1, 2'd0);
  endtask

  // Run a whole seek at N = 512 and check that it starts from empty pairs
  task automatic seek_after_landing(input string label);
    int dones_before;
    int writes_before;
    int fft_before = u_units.fft_runs;
    int load_before = u_units.load_runs;
    spi_write_one(16'h0008, {20'd0, 10'd64, 2'd0});
    u_units.beacon_at = 1;
    lock_rule_seek(dones_before, writes_before);
    wait_idle(400000);
    check({label, ": complete result word"}, last_result,
          {1'b1, 1'b1, 1'b1, parity_ok, crc_ok, offset, spectrum_mode, sideband, iterations, 8'h5A});
    check({label, ": channel_done events"}, channel_dones - dones_before, 1);
    check({label, ": result writes"}, result_writes - writes_before, 1);
    check({label, ": FFT runs: 2 beacon, 4 SIC, 2 pilot"}, u_units.fft_runs - fft_before, 8);
    check({label, ": first FFT on pair 0"}, u_units.fft_pair_log[fft_before % 16], 2'b01);
    check({label, ": second FFT on pair 1"}, u_units.fft_pair_log[(fft_before + 1) % 16], 2'b10);
    check({label, ": first search on pair 0"}, u_units.search_pair_log[0], 2'b01);
    check({label, ": second search on pair 1"}, u_units.search_pair_log[1], 2'b10);
    check({label, ": loads"}, u_units.load_runs - load_before, 4);
    check({label, ": first load flags"}, u_units.load_log[load_before % 16], 4'b1010);
    check({label, ": last load flags"}, u_units.load_log[(load_before + 3) % 16], 4'b0100);
    pairs_released(label);
    u_units.beacon_at = 0;
    spi_write_one(16'h0008, {20'd0, 10'd256, 2'd2});
  endtask

  task automatic test_lock_rule_pairs();
    logic broke;
    int delay;
    lock_rule_setup();
    symbol_landing(4'd3, 0, broke, delay);
    pairs_released("lock_rule_pairs: FFT start blocked in state 3");
    seek_after_landing("lock_rule_pairs: seek after a blocked FFT start");
    fft_landing(4'd3, 0, broke, delay);
    pairs_released("lock_rule_pairs: beacon search blocked");
    seek_after_landing("lock_rule_pairs: seek after a blocked beacon search");
    fft_landing(4'd4, 0, broke, delay);
    pairs_released("lock_rule_pairs: SIC load blocked");
    seek_after_landing("lock_rule_pairs: seek after a blocked SIC load");
    decode_landing(0, broke, delay);
    pairs_released("lock_rule_pairs: decode blocked");
    seek_after_landing("lock_rule_pairs: seek after a blocked decode");
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  // Memory BIST
  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] words[$];
    $display("bist: start over SPI with every unit idle");
    spi_write_one(16'h0006, 32'h4);
    spi_write_one(16'h0105, 32'hFFFF_FFFF);
    issue(32'h100);
    spi_read_one(16'h0019, value);
    check("BIST_STATUS running", value & 32'hF, 32'h8);
    spi_read_one(16'h0105, value);
    check("table read while BIST runs", value, 32'h0);
    spi_write_one(16'h0106, 32'h1234_5678);
    issue(32'h02);
    spi_read_one(16'h0004, value);
    check("command refused while BIST runs", value & 32'hD, 32'hC);
    wait (!mbist_running);
    #(1us);
    spi_read_one(16'h0019, value);
    check("BIST_STATUS done, the stubbed memories fail, the result table passes", value, {15'd0, 9'h0FF, 4'd0, 4'b0011});
    spi_read(16'h0100, 256, words);
    value = 32'd0;
    foreach (words[index]) begin
      value = value | words[index];
    end
    check("result table zero after BIST", value, 32'h0);
    spi_read_one(16'h0005, value);
    check("bist_done interrupt", value & 32'h4, 32'h4);
    check_true("irq raised by bist_done", irq);
    spi_write_one(16'h0005, 32'h4);

    $display("bist: start refused while a command runs");
    u_units.decode_cycles = 20000;
    issue(32'h06);
    issue(32'h100);
    spi_read_one(16'h0019, value);
    check("BIST_STATUS refused", value & 32'hF, 32'h7);
    spi_read_one(16'h0004, value);
    check("STATUS refused", value & 32'h5, 32'h5);
    wait_idle(50000);
    u_units.decode_cycles = 900;

    $display("bist: start by a rising edge of test_mode");
    spi_write_one(16'h0107, 32'h5555_AAAA);
    test_mode = 1'b1;
    #(200ns);
    check_true("BIST running after test_mode rose", mbist_running);
    spi_read_one(16'h0019, value);
    check("BIST_STATUS refused cleared by the accepted start", value & 32'hC, 32'h8);
    wait (!mbist_running);
    test_mode = 1'b0;
    #(1us);
    spi_read_one(16'h0107, value);
    check("RESULT[7] zero after BIST", value, 32'h0);
    spi_write_one(16'h0107, 32'h600D);
    spi_read_one(16'h0107, value);
    check("table usable in the first frame after BIST", value, 32'h600D);

    $display("bist: start over SPI while datapath reset is held");
    spi_write_one(16'h0002, 32'h2);
    issue(32'h100);
    #(200ns);
    check_true("BIST running under datapath reset", mbist_running);
    wait (!mbist_running);
    spi_write_one(16'h0002, 32'h0);

    $display("bist: test_mode high through a chip reset starts one self-test");
    test_mode = 1'b1;
    chip_reset();
    check_true("BIST running after reset with test_mode high", mbist_running);
    wait (!mbist_running);
    #(1us);
    check_true("no second self-test while test_mode stays high", !mbist_running);
    test_mode = 1'b0;
    spi_read_one(16'h0019, value);
    check("BIST_STATUS after the reset start", value & 32'hF, 32'h3);
    check_true("MISO released while spi_cs_n is high", miso_released);
  endtask

  // Give the stopped-clock wrapper one clock edge
  task automatic ram_edge();
    #(PERIOD_NS / 2.0);
    ram_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    ram_clk = 1'b0;
  endtask

  // Reset of the result RAM wrapper with its clock stopped
  // The core clocks this wrapper through the reset synchronizer, so only a bench that stops the clock sees
  // whether a flip-flop takes rst_n at once.
  task automatic test_ram_reset();
    $display("ram_reset: write and read back on a wrapper of its own");
    #(PERIOD_NS);
    ram_rst_n = 1'b1;
    ram_edge();
    ram_en = 1'b1;
    ram_we = 1'b1;
    ram_addr = 8'h5C;
    ram_wdata = 32'hA5C3_0F96;
    ram_edge();
    ram_we = 1'b0;
    ram_edge();
    ram_en = 1'b0;
    ram_edge();
    check("word read back", ram_rdata, 32'hA5C3_0F96);
    ram_edge();
    check("output held after the read", ram_rdata, 32'hA5C3_0F96);

    $display("ram_reset: rst_n pulsed with the clock stopped right after a read");
    ram_en = 1'b1;
    ram_addr = 8'h5C;
    ram_edge();
    ram_en = 1'b0;
    ram_rst_n = 1'b0;
    #(PERIOD_NS);
    check("output cleared at once by rst_n", ram_rdata, 32'h0);
    ram_rst_n = 1'b1;
    #(PERIOD_NS);
    ram_edge();
    check("no read data loaded at the first edge after rst_n", ram_rdata, 32'h0);
    ram_edge();
    check("output still zero with no read", ram_rdata, 32'h0);

    $display("ram_reset: the next read after the reset");
    ram_en = 1'b1;
    ram_edge();
    ram_en = 1'b0;
    ram_edge();
    check("word read after the reset", ram_rdata, 32'hA5C3_0F96);
  endtask

  // Run the selected test
  string test_name;
  int watchdog_us = 20000;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    $display("host bench: test %s", test_name);
    chip_reset();
    case (test_name)
      "registers": test_registers();
      "table": test_table();
      "reset_frame": test_reset_frame();
      "select_reset": test_select_reset();
      "commands": test_commands();
      "seek": test_seek();
      "bist": test_bist();
      "lock_loss": test_lock_loss();
      "lock_rule_symbol": test_lock_rule_symbol();
      "lock_rule_fft": test_lock_rule_fft();
      "lock_rule_decode": test_lock_rule_decode();
      "lock_rule_pairs": test_lock_rule_pairs();
      "ram_reset": test_ram_reset();
      default: begin
        failures++;
        $display("BENCH FAIL unknown test %s", test_name);
      end
    endcase
    failures += u_units.errors;
    $display("host bench: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Give the lock rule sweeps the time of their many seeks
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && (name.len() > 10) && (name.substr(0, 9) == "lock_rule_")) begin
      watchdog_us = 500000;
    end
    #(watchdog_us * 1us);
    $display("BENCH FAIL watchdog after %0d us", watchdog_us);
    $finish;
  end

endmodule
