// CDR seek chip core

module cdr_seek_core #(
  parameter LANES = 2
) (
  input         clk,
  input         rst_n,
  input         adc_clk,
  input  [11:0] adc_data,
  input         adc_iq,
  input         spi_sck,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        irq,
  input         scan_mode,
  input         scan_en,
  input  [5:0]  scan_in,
  output [5:0]  scan_out,
  input         test_mode,
  output        bist_done,
  output        bist_fail
);

  localparam [1:0] OWNER_CAPTURE = 2'd0;
  localparam [1:0] OWNER_FFT = 2'd1;
  localparam [1:0] OWNER_CORRELATOR = 2'd2;
  localparam [1:0] OWNER_LOADER = 2'd3;

  // Clocks and resets
  wire core_clk;
  wire adc_domain_clk;
  wire spi_domain_clk;
  wire core_rst_n;
  wire adc_rst_n;
  wire datapath_rst_n;
  wire spi_rst_n;
  wire capture_clk;
  wire fft_clk;
  wire correlator_clk;
  wire loader_clk;
  wire mer_clk;
  wire ldpc_clk;

  // Register file outputs
  wire [1:0]  cfg_size;
  wire [9:0]  cfg_cp_len;
  wire [15:0] cfg_freq;
  wire [15:0] cfg_acq_limit;
  wire [7:0]  cfg_cp_threshold;
  wire [7:0]  cfg_beacon_threshold;
  wire [7:0]  cfg_band_threshold;
  wire [5:0]  cfg_max_iter;
  wire        control_adc_reset;
  wire        control_datapath_reset;
  wire        spi_armed;

  // Sequencer outputs
  wire        capture_clock_enable;
  wire        fft_clock_enable;
  wire        correlator_clock_enable;
  wire        loader_clock_enable;
  wire        mer_clock_enable;
  wire        ldpc_clock_enable;
  wire [1:0]  pair_owner0;
  wire [1:0]  pair_owner1;
  wire        capture_acq_start;
  wire        capture_raw_start;
  wire        capture_raw_pair;
  wire        capture_stop;
  wire [1:0]  capture_pair_free;
  wire        fft_start;
  wire        fft_pilot_enable;
  wire        correlator_search_start;
  wire        correlator_clear_start;
  wire        correlator_decide_start;
  wire        correlator_pilot_symbol;
  wire        loader_start;
  wire        loader_first;
  wire        loader_last;
  wire        loader_pilot_symbol;
  wire        mer_clear;
  wire        mer_finish;
  wire        ldpc_start;
  wire        ldpc_early_stop;
  wire        mbist_start;
  wire        mbist_refuse;

  // Unit results
  wire        capture_busy;
  wire        capture_locked;
  wire        capture_acq_timeout;
  wire        capture_symbol_done;
  wire        capture_symbol_pair;
  wire        capture_symbol_dropped;
  wire        capture_raw_done;
  wire [11:0] capture_peak_index;
  wire [15:0] capture_cfo;
  wire [15:0] capture_cp_metric;
  wire        fft_busy;
  wire        fft_done;
  wire        correlator_search_busy;
  wire        correlator_search_done;
  wire        correlator_clear_busy;
  wire        correlator_clear_done;
  wire        correlator_decide_busy;
  wire        correlator_decide_done;
  wire        correlator_found;
  wire [7:0]  correlator_offset;
  wire [23:0] correlator_metric;
  wire [17:0] correlator_search_cycles;
  wire [2:0]  correlator_mode;
  wire [1:0]  correlator_sideband;
  wire        loader_busy;
  wire        loader_done;
  wire [7:0]  mer_value;
  wire        mer_valid;
  wire        ldpc_busy;
  wire        ldpc_done;
  wire [5:0]  ldpc_iterations;
  wire        ldpc_parity_ok;
  wire        ldpc_crc_ok;
  wire [31:0] ldpc_sic_word;
  wire        mbist_running;
  wire        mbist_done;
  wire        mbist_finished;
  wire        mbist_refused;
  wire [8:0]  mbist_fail;
  wire        mbist_fail_any;

  // Unit links
  wire [1:0]  bin_valid;
  wire [10:0] bin_index0;
  wire [10:0] bin_index1;
  wire [31:0] bin_value0;
  wire [31:0] bin_value1;
  wire        load_we;
  wire [8:0]  load_addr;
  wire [63:0] load_mask;
  wire [63:0] load_wdata;
  wire        symbol_valid;
  wire [15:0] symbol_re;
  wire [15:0] symbol_im;

  // Memory ports of the units
  wire [3:0]   capture_bank_en;
  wire [3:0]   capture_bank_we;
  wire [39:0]  capture_bank_addr;
  wire [127:0] capture_bank_wdata;
  wire [1:0]   fft_pair_en;
  wire [1:0]   fft_pair_we;
  wire [19:0]  fft_pair_addr;
  wire [63:0]  fft_pair_wdata;
  wire [63:0]  fft_pair_rdata;
  wire [1:0]   correlator_pair_en;
  wire [19:0]  correlator_pair_addr;
  wire [63:0]  correlator_pair_rdata;
  wire [1:0]   loader_pair_en;
  wire [19:0]  loader_pair_addr;
  wire [63:0]  loader_pair_rdata;
  wire         pilot_mem_en;
  wire         pilot_mem_we;
  wire [9:0]   pilot_mem_addr;
  wire [31:0]  pilot_mem_wdata;
  wire [31:0]  pilot_mem_rdata;
  wire         llr_mem_en;
  wire         llr_mem_we;
  wire [8:0]   llr_mem_addr;
  wire [63:0]  llr_mem_wdata;
  wire [63:0]  llr_mem_mask;
  wire [63:0]  llr_mem_rdata;
  wire         msg0_mem_en;
  wire         msg0_mem_we;
  wire [8:0]   msg0_mem_addr;
  wire [63:0]  msg0_mem_wdata;
  wire [63:0]  msg0_mem_rdata;
  wire         msg1_mem_en;
  wire         msg1_mem_we;
  wire [8:0]   msg1_mem_addr;
  wire [63:0]  msg1_mem_wdata;
  wire [63:0]  msg1_mem_rdata;
  wire         result_mem_en;
  wire         result_mem_we;
  wire [7:0]   result_mem_addr;
  wire [31:0]  result_mem_wdata;
  wire [31:0]  result_mem_rdata;

  // Bank bundles after the owner select
  wire [3:0]   bank_en;
  wire [3:0]   bank_we;
  wire [39:0]  bank_addr;
  wire [127:0] bank_wdata;
  wire [127:0] bank_rdata;

  // BIST port
  wire        bist_active;
  wire        bist_enable;
  wire [8:0]  bist_men;
  wire        bist_wen;
  wire        bist_ren;
  wire [9:0]  bist_addr;
  wire        bist_data;

  // Clocks
  // The test clock muxes sit in the chip top, so the core's clock ports already carry scan_clk in scan mode.
  assign core_clk = clk;
  assign adc_domain_clk = adc_clk;
  assign spi_domain_clk = spi_sck;

  // Synchronize the core reset
  cdr_reset_sync u_reset_sync_core (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_n)
  );

  // Synchronize the ADC domain reset
  // CONTROL.adc_reset is a core register, so it is kept off the ADC reset in scan mode to leave that reset on the pin.
  wire adc_reset_request_n = rst_n & ~(control_adc_reset & ~scan_mode);

  cdr_reset_sync u_reset_sync_adc (
    .clk(adc_domain_clk),
    .rst_n(adc_reset_request_n),
    .scan_mode(scan_mode),
    .rst_sync_n(adc_rst_n)
  );

  // Register the datapath reset
  reg datapath_reset_hold_n;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_reset_hold_n <= 1'b0;
    end else begin
      datapath_reset_hold_n <= ~(control_datapath_reset | mbist_running);
    end
  end

  assign datapath_rst_n = scan_mode ? core_rst_n : datapath_reset_hold_n;

  // Hold the SPI domain in reset between frames
  // SCK stops while spi_cs_n is high, so this reset is released without a synchronizer, as a crossing of its own.
  assign spi_rst_n = scan_mode ? rst_n : (rst_n & ~spi_cs_n & spi_armed);

  // Gate the unit clocks
  cdr_clock_gate u_gate_capture (
    .clk(core_clk),
    .enable(capture_clock_enable),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  cdr_clock_gate u_gate_fft (
    .clk(core_clk),
    .enable(fft_clock_enable),
    .test_enable(scan_en),
    .gated_clk(fft_clk)
  );

  cdr_clock_gate u_gate_correlator (
    .clk(core_clk),
    .enable(correlator_clock_enable),
    .test_enable(scan_en),
    .gated_clk(correlator_clk)
  );

  cdr_clock_gate u_gate_loader (
    .clk(core_clk),
    .enable(loader_clock_enable),
    .test_enable(scan_en),
    .gated_clk(loader_clk)
  );

  cdr_clock_gate u_gate_mer (
    .clk(core_clk),
    .enable(mer_clock_enable),
    .test_enable(scan_en),
    .gated_clk(mer_clk)
  );

  cdr_clock_gate u_gate_ldpc (
    .clk(core_clk),
    .enable(ldpc_clock_enable),
    .test_enable(scan_en),
    .gated_clk(ldpc_clk)
  );

  // Host side
  wire        spi_request_toggle;
  wire        spi_request_write;
  wire [15:0] spi_request_address;
  wire [31:0] spi_request_data;
  wire        spi_acknowledge_toggle;
  wire [31:0] spi_read_word;
  wire [7:0]  cfg_channel;
  wire [3:0]  cfg_beacon_limit;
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
  wire        channel_done;
  wire        command_done;
  wire        result_write;
  wire [7:0]  result_address;
  wire [31:0] result_data;
  wire        result_clock_enable;

  cdr_spi u_spi (
    .spi_sck(spi_domain_clk),
    .spi_rst_n(spi_rst_n),
    .rst_n(rst_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .request_toggle(spi_request_toggle),
    .request_write(spi_request_write),
    .request_address(spi_request_address),
    .request_data(spi_request_data),
    .acknowledge_toggle(spi_acknowledge_toggle),
    .read_word(spi_read_word)
  );

  cdr_regs #(.LANES(LANES)) u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .spi_cs_n(spi_cs_n),
    .test_mode(test_mode),
    .spi_armed(spi_armed),
    .spi_request_toggle(spi_request_toggle),
    .spi_request_write(spi_request_write),
    .spi_request_address(spi_request_address),
    .spi_request_data(spi_request_data),
    .spi_acknowledge_toggle(spi_acknowledge_toggle),
    .spi_read_word(spi_read_word),
    .control_adc_reset(control_adc_reset),
    .control_datapath_reset(control_datapath_reset),
    .cfg_channel(cfg_channel),
    .cfg_size(cfg_size),
    .cfg_cp_len(cfg_cp_len),
    .cfg_freq(cfg_freq),
    .cfg_acq_limit(cfg_acq_limit),
    .cfg_cp_threshold(cfg_cp_threshold),
    .cfg_beacon_limit(cfg_beacon_limit),
    .cfg_beacon_threshold(cfg_beacon_threshold),
    .cfg_band_threshold(cfg_band_threshold),
    .cfg_max_iter(cfg_max_iter),
    .cfg_early_stop(cfg_early_stop),
    .command_start(command_start),
    .command_code(command_code),
    .command_pair(command_pair),
    .command_first(command_first),
    .command_last(command_last),
    .command_pilot_enable(command_pilot_enable),
    .bist_request(bist_request),
    .result_port_idle(result_port_idle),
    .sequencer_idle(sequencer_idle),
    .sequencer_state(sequencer_state),
    .bist_start(mbist_start),
    .bist_refused(mbist_refuse),
    .channel_done(channel_done),
    .command_done(command_done),
    .result_write(result_write),
    .result_address(result_address),
    .result_data(result_data),
    .capture_locked(capture_locked),
    .capture_peak_index(capture_peak_index),
    .capture_cp_metric(capture_cp_metric),
    .capture_cfo(capture_cfo),
    .correlator_found(correlator_found),
    .correlator_offset(correlator_offset),
    .correlator_metric(correlator_metric),
    .correlator_search_cycles(correlator_search_cycles),
    .correlator_mode(correlator_mode),
    .correlator_sideband(correlator_sideband),
    .ldpc_iterations(ldpc_iterations),
    .ldpc_parity_ok(ldpc_parity_ok),
    .ldpc_crc_ok(ldpc_crc_ok),
    .ldpc_sic_word(ldpc_sic_word),
    .mer_value(mer_value),
    .mer_valid(mer_valid),
    .bist_running(mbist_running),
    .bist_done(mbist_done),
    .bist_finished(mbist_finished),
    .bist_fail_any(mbist_fail_any),
    .bist_refused_flag(mbist_refused),
    .bist_memory_fail(mbist_fail),
    .result_mem_en(result_mem_en),
    .result_mem_we(result_mem_we),
    .result_mem_addr(result_mem_addr),
    .result_mem_wdata(result_mem_wdata),
    .result_mem_rdata(result_mem_rdata),
    .result_clock_enable(result_clock_enable),
    .irq(irq)
  );

  cdr_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .command_start(command_start),
    .command_code(command_code),
    .command_pair(command_pair),
    .command_first(command_first),
    .command_last(command_last),
    .command_pilot_enable(command_pilot_enable),
    .idle(sequencer_idle),
    .state_code(sequencer_state),
    .command_done(command_done),
    .channel_done(channel_done),
    .bist_request(bist_request),
    .bist_running(mbist_running),
    .result_port_idle(result_port_idle),
    .bist_start(mbist_start),
    .bist_refused(mbist_refuse),
    .cfg_size(cfg_size),
    .cfg_beacon_limit(cfg_beacon_limit),
    .cfg_channel(cfg_channel),
    .cfg_early_stop(cfg_early_stop),
    .result_write(result_write),
    .result_address(result_address),
    .result_data(result_data),
    .capture_enable(capture_clock_enable),
    .capture_acq_start(capture_acq_start),
    .capture_raw_start(capture_raw_start),
    .capture_raw_pair(capture_raw_pair),
    .capture_stop(capture_stop),
    .capture_pair_free(capture_pair_free),
    .capture_busy(capture_busy),
    .capture_locked(capture_locked),
    .adc_reset(control_adc_reset),
    .capture_acq_timeout(capture_acq_timeout),
    .capture_symbol_done(capture_symbol_done),
    .capture_symbol_pair(capture_symbol_pair),
    .capture_symbol_dropped(capture_symbol_dropped),
    .capture_raw_done(capture_raw_done),
    .fft_enable(fft_clock_enable),
    .fft_start(fft_start),
    .fft_pilot_enable(fft_pilot_enable),
    .fft_busy(fft_busy),
    .fft_done(fft_done),
    .correlator_enable(correlator_clock_enable),
    .correlator_clear_start(correlator_clear_start),
    .correlator_search_start(correlator_search_start),
    .correlator_decide_start(correlator_decide_start),
    .correlator_pilot_symbol(correlator_pilot_symbol),
    .correlator_clear_busy(correlator_clear_busy),
    .correlator_search_busy(correlator_search_busy),
    .correlator_decide_busy(correlator_decide_busy),
    .correlator_clear_done(correlator_clear_done),
    .correlator_search_done(correlator_search_done),
    .correlator_decide_done(correlator_decide_done),
    .correlator_found(correlator_found),
    .correlator_offset(correlator_offset),
    .correlator_mode(correlator_mode),
    .correlator_sideband(correlator_sideband),
    .loader_enable(loader_clock_enable),
    .loader_start(loader_start),
    .loader_first(loader_first),
    .loader_last(loader_last),
    .loader_pilot_symbol(loader_pilot_symbol),
    .loader_busy(loader_busy),
    .loader_done(loader_done),
    .mer_enable(mer_clock_enable),
    .mer_clear(mer_clear),
    .mer_finish(mer_finish),
    .mer_value(mer_value),
    .mer_valid(mer_valid),
    .ldpc_enable(ldpc_clock_enable),
    .ldpc_start(ldpc_start),
    .ldpc_early_stop(ldpc_early_stop),
    .ldpc_busy(ldpc_busy),
    .ldpc_done(ldpc_done),
    .ldpc_iterations(ldpc_iterations),
    .ldpc_parity_ok(ldpc_parity_ok),
    .ldpc_crc_ok(ldpc_crc_ok),
    .pair_owner0(pair_owner0),
    .pair_owner1(pair_owner1)
  );

  // Datapath units

  cdr_capture u_capture (
    .clk(capture_clk),
    .rst_n(datapath_rst_n),
    .adc_clk(adc_domain_clk),
    .adc_rst_n(adc_rst_n),
    .adc_data(adc_data),
    .adc_iq(adc_iq),
    .cfg_size(cfg_size),
    .cfg_cp_len(cfg_cp_len),
    .cfg_freq(cfg_freq),
    .cfg_acq_limit(cfg_acq_limit),
    .cfg_cp_threshold(cfg_cp_threshold),
    .acq_start(capture_acq_start),
    .raw_start(capture_raw_start),
    .raw_pair(capture_raw_pair),
    .stop(capture_stop),
    .pair_free(capture_pair_free),
    .busy(capture_busy),
    .locked(capture_locked),
    .acq_timeout(capture_acq_timeout),
    .symbol_done(capture_symbol_done),
    .symbol_pair(capture_symbol_pair),
    .symbol_dropped(capture_symbol_dropped),
    .raw_done(capture_raw_done),
    .res_peak_index(capture_peak_index),
    .res_cfo(capture_cfo),
    .res_cp_metric(capture_cp_metric),
    .bank_en(capture_bank_en),
    .bank_we(capture_bank_we),
    .bank_addr(capture_bank_addr),
    .bank_wdata(capture_bank_wdata),
    .bank_rdata(bank_rdata)
  );

  cdr_fft u_fft (
    .clk(fft_clk),
    .rst_n(datapath_rst_n),
    .cfg_size(cfg_size),
    .start(fft_start),
    .pilot_enable(fft_pilot_enable),
    .busy(fft_busy),
    .done(fft_done),
    .pair_en(fft_pair_en),
    .pair_we(fft_pair_we),
    .pair_addr(fft_pair_addr),
    .pair_wdata(fft_pair_wdata),
    .pair_rdata(fft_pair_rdata),
    .bin_valid(bin_valid),
    .bin_index0(bin_index0),
    .bin_index1(bin_index1),
    .bin_value0(bin_value0),
    .bin_value1(bin_value1)
  );

  cdr_correlator #(.LANES(LANES)) u_correlator (
    .clk(correlator_clk),
    .rst_n(datapath_rst_n),
    .cfg_size(cfg_size),
    .cfg_beacon_threshold(cfg_beacon_threshold),
    .cfg_band_threshold(cfg_band_threshold),
    .search_start(correlator_search_start),
    .clear_start(correlator_clear_start),
    .decide_start(correlator_decide_start),
    .pilot_symbol(correlator_pilot_symbol),
    .bin_valid(bin_valid),
    .bin_index0(bin_index0),
    .bin_index1(bin_index1),
    .bin_value0(bin_value0),
    .bin_value1(bin_value1),
    .search_busy(correlator_search_busy),
    .search_done(correlator_search_done),
    .clear_busy(correlator_clear_busy),
    .clear_done(correlator_clear_done),
    .decide_busy(correlator_decide_busy),
    .decide_done(correlator_decide_done),
    .res_found(correlator_found),
    .res_offset(correlator_offset),
    .res_metric(correlator_metric),
    .res_search_cycles(correlator_search_cycles),
    .res_mode(correlator_mode),
    .res_sideband(correlator_sideband),
    .pair_en(correlator_pair_en),
    .pair_addr(correlator_pair_addr),
    .pair_rdata(correlator_pair_rdata),
    .mem_en(pilot_mem_en),
    .mem_we(pilot_mem_we),
    .mem_addr(pilot_mem_addr),
    .mem_wdata(pilot_mem_wdata),
    .mem_rdata(pilot_mem_rdata)
  );

  cdr_sic_loader u_loader (
    .clk(loader_clk),
    .rst_n(datapath_rst_n),
    .cfg_size(cfg_size),
    .start(loader_start),
    .first(loader_first),
    .last(loader_last),
    .pilot_symbol(loader_pilot_symbol),
    .carrier_offset(correlator_offset),
    .busy(loader_busy),
    .done(loader_done),
    .pair_en(loader_pair_en),
    .pair_addr(loader_pair_addr),
    .pair_rdata(loader_pair_rdata),
    .llr_we(load_we),
    .llr_addr(load_addr),
    .llr_mask(load_mask),
    .llr_wdata(load_wdata),
    .symbol_valid(symbol_valid),
    .symbol_re(symbol_re),
    .symbol_im(symbol_im)
  );

  cdr_mer u_mer (
    .clk(mer_clk),
    .rst_n(datapath_rst_n),
    .clear(mer_clear),
    .symbol_valid(symbol_valid),
    .symbol_re(symbol_re),
    .symbol_im(symbol_im),
    .finish(mer_finish),
    .res_mer(mer_value),
    .res_valid(mer_valid)
  );

  cdr_ldpc u_ldpc (
    .clk(ldpc_clk),
    .rst_n(datapath_rst_n),
    .cfg_max_iter(cfg_max_iter),
    .cfg_early_stop(ldpc_early_stop),
    .start(ldpc_start),
    .load_we(load_we),
    .load_addr(load_addr),
    .load_mask(load_mask),
    .load_wdata(load_wdata),
    .busy(ldpc_busy),
    .done(ldpc_done),
    .res_iterations(ldpc_iterations),
    .res_parity_ok(ldpc_parity_ok),
    .res_crc_ok(ldpc_crc_ok),
    .res_sic_word(ldpc_sic_word),
    .llr_mem_en(llr_mem_en),
    .llr_mem_we(llr_mem_we),
    .llr_mem_addr(llr_mem_addr),
    .llr_mem_wdata(llr_mem_wdata),
    .llr_mem_mask(llr_mem_mask),
    .llr_mem_rdata(llr_mem_rdata),
    .msg0_mem_en(msg0_mem_en),
    .msg0_mem_we(msg0_mem_we),
    .msg0_mem_addr(msg0_mem_addr),
    .msg0_mem_wdata(msg0_mem_wdata),
    .msg0_mem_rdata(msg0_mem_rdata),
    .msg1_mem_en(msg1_mem_en),
    .msg1_mem_we(msg1_mem_we),
    .msg1_mem_addr(msg1_mem_addr),
    .msg1_mem_wdata(msg1_mem_wdata),
    .msg1_mem_rdata(msg1_mem_rdata)
  );

  // Capture banks

  // Route each bank from the owner of its pair
  // Banks 0 and 2 hold even parity (low half of a pair port), banks 1 and 3 odd parity.
  genvar bank;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      localparam integer HALF = bank % 2;
      wire [1:0] owner = (bank < 2) ? pair_owner0 : pair_owner1;

      assign bank_en[bank] = (owner == OWNER_CAPTURE) ? capture_bank_en[bank] :
                             (owner == OWNER_FFT) ? fft_pair_en[HALF] :
                             (owner == OWNER_CORRELATOR) ? correlator_pair_en[HALF] :
                             loader_pair_en[HALF];
      assign bank_we[bank] = (owner == OWNER_CAPTURE) ? capture_bank_we[bank] :
                             (owner == OWNER_FFT) ? fft_pair_we[HALF] :
                             1'b0;
      assign bank_addr[10*bank +: 10] = (owner == OWNER_CAPTURE) ? capture_bank_addr[10*bank +: 10] :
                                        (owner == OWNER_FFT) ? fft_pair_addr[10*HALF +: 10] :
                                        (owner == OWNER_CORRELATOR) ? correlator_pair_addr[10*HALF +: 10] :
                                        loader_pair_addr[10*HALF +: 10];
      assign bank_wdata[32*bank +: 32] = (owner == OWNER_CAPTURE) ? capture_bank_wdata[32*bank +: 32] :
                                         fft_pair_wdata[32*HALF +: 32];
    end
  endgenerate

  // Return read data to the owner of each pair
  assign fft_pair_rdata = (pair_owner1 == OWNER_FFT) ? bank_rdata[127:64] : bank_rdata[63:0];
  assign correlator_pair_rdata = (pair_owner1 == OWNER_CORRELATOR) ? bank_rdata[127:64] : bank_rdata[63:0];
  assign loader_pair_rdata = (pair_owner1 == OWNER_LOADER) ? bank_rdata[127:64] : bank_rdata[63:0];

  cdr_sram_1024x32 u_cap_bank0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .func_enable(bank_en[0]),
    .mem_en(bank_en[0]),
    .mem_we(bank_we[0]),
    .mem_addr(bank_addr[9:0]),
    .mem_wdata(bank_wdata[31:0]),
    .mem_rdata(bank_rdata[31:0]),
    .bist_active(bist_active),
    .bist_en(bist_enable),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_data}})
  );

  cdr_sram_1024x32 u_cap_bank1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .func_enable(bank_en[1]),
    .mem_en(bank_en[1]),
    .mem_we(bank_we[1]),
    .mem_addr(bank_addr[19:10]),
    .mem_wdata(bank_wdata[63:32]),
    .mem_rdata(bank_rdata[63:32]),
    .bist_active(bist_active),
    .bist_en(bist_enable),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_data}})
  );

  cdr_sram_1024x32 u_cap_bank2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .func_enable(bank_en[2]),
    .mem_en(bank_en[2]),
    .mem_we(bank_we[2]),
    .mem_addr(bank_addr[29:20]),
    .mem_wdata(bank_wdata[95:64]),
    .mem_rdata(bank_rdata[95:64]),
    .bist_active(bist_active),
    .bist_en(bist_enable),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_data}})
  );

  cdr_sram_1024x32 u_cap_bank3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .func_enable(bank_en[3]),
    .mem_en(bank_en[3]),
    .mem_we(bank_we[3]),
    .mem_addr(bank_addr[39:30]),
    .mem_wdata(bank_wdata[127:96]),
    .mem_rdata(bank_rdata[127:96]),
    .bist_active(bist_active),
    .bist_en(bist_enable),
    .bist_men(bist_men[3]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_data}})
  );

  // Other memories

  cdr_sram_1024x32 u_pilot_ram (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .func_enable(pilot_mem_en),
    .mem_en(pilot_mem_en),
    .mem_we(pilot_mem_we),
    .mem_addr(pilot_mem_addr),
    .mem_wdata(pilot_mem_wdata),
    .mem_rdata(pilot_mem_rdata),
    .bist_active(bist_active),
    .bist_en(bist_enable),
    .bist_men(bist_men[4]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_data}})
  );

  cdr_sram_512x64 u_llr_ram (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .func_enable(llr_mem_en),
    .mem_en(llr_mem_en),
    .mem_we(llr_mem_we),
    .mem_addr(llr_mem_addr),
    .mem_wdata(llr_mem_wdata),
    .mem_mask(llr_mem_mask),
    .mem_rdata(llr_mem_rdata),
    .bist_active(bist_active),
    .bist_en(bist_enable),
    .bist_men(bist_men[5]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]),
    .bist_wdata({64{bist_data}})
  );

  cdr_sram_512x64 u_msg_ram0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .func_enable(msg0_mem_en),
    .mem_en(msg0_mem_en),
    .mem_we(msg0_mem_we),
    .mem_addr(msg0_mem_addr),
    .mem_wdata(msg0_mem_wdata),
    .mem_mask({64{1'b1}}),
    .mem_rdata(msg0_mem_rdata),
    .bist_active(bist_active),
    .bist_en(bist_enable),
    .bist_men(bist_men[6]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]),
    .bist_wdata({64{bist_data}})
  );

  cdr_sram_512x64 u_msg_ram1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .func_enable(msg1_mem_en),
    .mem_en(msg1_mem_en),
    .mem_we(msg1_mem_we),
    .mem_addr(msg1_mem_addr),
    .mem_wdata(msg1_mem_wdata),
    .mem_mask({64{1'b1}}),
    .mem_rdata(msg1_mem_rdata),
    .bist_active(bist_active),
    .bist_en(bist_enable),
    .bist_men(bist_men[7]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]),
    .bist_wdata({64{bist_data}})
  );

  cdr_sram_256x32 u_result_ram (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .func_enable(result_clock_enable),
    .mem_en(result_mem_en),
    .mem_we(result_mem_we),
    .mem_addr(result_mem_addr),
    .mem_wdata(result_mem_wdata),
    .mem_rdata(result_mem_rdata),
    .bist_active(bist_active),
    .bist_en(bist_enable),
    .bist_men(bist_men[8]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_wdata({32{bist_data}})
  );

  // Memory BIST

  cdr_mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(mbist_start),
    .refuse(mbist_refuse),
    .running(mbist_running),
    .done(mbist_done),
    .finished(mbist_finished),
    .refused(mbist_refused),
    .fail(mbist_fail),
    .fail_any(mbist_fail_any),
    .bist_active(bist_active),
    .bist_en(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .cap_bank0_rdata(bank_rdata[31:0]),
    .cap_bank1_rdata(bank_rdata[63:32]),
    .cap_bank2_rdata(bank_rdata[95:64]),
    .cap_bank3_rdata(bank_rdata[127:96]),
    .pilot_rdata(pilot_mem_rdata),
    .llr_rdata(llr_mem_rdata),
    .msg0_rdata(msg0_mem_rdata),
    .msg1_rdata(msg1_mem_rdata),
    .result_rdata(result_mem_rdata)
  );

  // Test and status pins
  assign bist_done = mbist_finished;
  assign bist_fail = mbist_fail_any;
  assign scan_out = 6'd0;

endmodule
