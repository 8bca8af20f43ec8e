// Register file and SPI core side

module cdr_regs #(
  parameter LANES = 4,
  parameter [7:0] BEACON_THRESHOLD_RESET = 8'd80,
  parameter [7:0] BAND_THRESHOLD_RESET = 8'd48
) (
  input             clk,
  input             rst_n,

  input             spi_cs_n,
  input             test_mode,
  output            spi_armed,
  input             spi_request_toggle,
  input             spi_request_write,
  input      [15:0] spi_request_address,
  input      [31:0] spi_request_data,
  output reg        spi_acknowledge_toggle,
  output reg [31:0] spi_read_word,

  output reg        control_adc_reset,
  output reg        control_datapath_reset,
  output reg [7:0]  cfg_channel,
  output reg [1:0]  cfg_size,
  output reg [9:0]  cfg_cp_len,
  output reg [15:0] cfg_freq,
  output reg [15:0] cfg_acq_limit,
  output reg [7:0]  cfg_cp_threshold,
  output reg [3:0]  cfg_beacon_limit,
  output reg [7:0]  cfg_beacon_threshold,
  output reg [7:0]  cfg_band_threshold,
  output reg [5:0]  cfg_max_iter,
  output reg        cfg_early_stop,

  output reg        command_start,
  output reg [2:0]  command_code,
  output reg        command_pair,
  output reg        command_first,
  output reg        command_last,
  output reg        command_pilot_enable,
  output reg        bist_request,
  output            result_port_idle,
  input             sequencer_idle,
  input      [3:0]  sequencer_state,
  input             bist_start,
  input             bist_refused,
  input             channel_done,
  input             command_done,
  input             result_write,
  input      [7:0]  result_address,
  input      [31:0] result_data,

  input             capture_locked,
  input      [11:0] capture_peak_index,
  input      [15:0] capture_cp_metric,
  input      [15:0] capture_cfo,
  input             correlator_found,
  input      [7:0]  correlator_offset,
  input      [23:0] correlator_metric,
  input      [17:0] correlator_search_cycles,
  input      [2:0]  correlator_mode,
  input      [1:0]  correlator_sideband,
  input      [5:0]  ldpc_iterations,
  input             ldpc_parity_ok,
  input             ldpc_crc_ok,
  input      [31:0] ldpc_sic_word,
  input      [7:0]  mer_value,
  input             mer_valid,

  input             bist_running,
  input             bist_done,
  input             bist_finished,
  input             bist_fail_any,
  input             bist_refused_flag,
  input      [8:0]  bist_memory_fail,

  output            result_mem_en,
  output            result_mem_we,
  output     [7:0]  result_mem_addr,
  output     [31:0] result_mem_wdata,
  input      [31:0] result_mem_rdata,
  output            result_clock_enable,

  output reg        irq
);

  localparam [15:0] ADDRESS_ID = 16'h0000;
  localparam [15:0] ADDRESS_CAPABILITY = 16'h0001;
  localparam [15:0] ADDRESS_CONTROL = 16'h0002;
  localparam [15:0] ADDRESS_COMMAND = 16'h0003;
  localparam [15:0] ADDRESS_STATUS = 16'h0004;
  localparam [15:0] ADDRESS_IRQ_STATUS = 16'h0005;
  localparam [15:0] ADDRESS_IRQ_ENABLE = 16'h0006;
  localparam [15:0] ADDRESS_CHANNEL = 16'h0007;
  localparam [15:0] ADDRESS_SYMBOL_CFG = 16'h0008;
  localparam [15:0] ADDRESS_FREQ_OFFSET = 16'h0009;
  localparam [15:0] ADDRESS_ACQ_CFG = 16'h000A;
  localparam [15:0] ADDRESS_CORR_CFG = 16'h000B;
  localparam [15:0] ADDRESS_LDPC_CFG = 16'h000C;
  localparam [15:0] ADDRESS_CAPTURE_RESULT = 16'h0010;
  localparam [15:0] ADDRESS_CFO = 16'h0011;
  localparam [15:0] ADDRESS_BEACON_RESULT = 16'h0012;
  localparam [15:0] ADDRESS_BEACON_METRIC = 16'h0013;
  localparam [15:0] ADDRESS_SEARCH_CYCLES = 16'h0014;
  localparam [15:0] ADDRESS_SPECTRUM = 16'h0015;
  localparam [15:0] ADDRESS_LDPC_RESULT = 16'h0016;
  localparam [15:0] ADDRESS_SIC_WORD = 16'h0017;
  localparam [15:0] ADDRESS_MER = 16'h0018;
  localparam [15:0] ADDRESS_BIST_STATUS = 16'h0019;

  localparam [31:0] CHIP_ID = 32'hCD5E_0001;
  localparam [3:0]  LANE_COUNT = LANES;

  wire        request_sync;
  wire        select_sync;
  wire        test_mode_sync;
  reg         request_seen;
  reg         armed;
  reg         test_mode_seen;
  reg         datapath_reset_seen;
  reg         access_pending;
  reg         access_write;
  reg  [15:0] access_address;
  reg  [31:0] access_data;
  reg         access_tag;
  reg  [1:0]  result_read_stage;
  reg         status_refused;
  reg  [2:0]  irq_status;
  reg  [2:0]  irq_enable;
  reg  [31:0] register_value;

  // Synchronize the SPI request, spi_cs_n and test_mode
  cdr_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_request_toggle),
    .q(request_sync)
  );

  cdr_sync #(.WIDTH(1)) u_select_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_cs_n),
    .q(select_sync)
  );

  cdr_sync #(.WIDTH(1)) u_test_mode_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(test_mode),
    .q(test_mode_sync)
  );

  // Arm the SPI port once spi_cs_n has been seen high after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (select_sync) begin
      armed <= 1'b1;
    end
  end

  assign spi_armed = armed;

  // Take a request when its toggle changes
  wire request_new = request_sync != request_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_write <= 1'b0;
      access_address <= 16'd0;
      access_data <= 32'd0;
      access_tag <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (request_new) begin
        access_write <= spi_request_write;
        access_address <= spi_request_address;
        access_data <= spi_request_data;
        access_tag <= request_sync;
      end
    end
  end

  // Decode the access
  wire access_result = access_address[15:8] == 8'h01;
  wire serve_register = access_pending && !access_result;
  wire serve_blocked = access_pending && access_result && bist_running;
  wire serve_memory = access_pending && access_result && !bist_running && !result_write;
  wire serve_done = serve_register || serve_blocked || serve_memory;
  wire register_write = serve_register && access_write;
  wire configure = register_write && sequencer_idle;
  wire memory_read = serve_memory && !access_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      result_read_stage <= 2'b00;
    end else begin
      if (request_new) begin
        access_pending <= 1'b1;
      end else if (serve_done) begin
        access_pending <= 1'b0;
      end
      result_read_stage <= {result_read_stage[0], memory_read};
    end
  end

  // Give the table port to the sequencer's result write first. An SPI access in the same cycle
  // waits one cycle, so an SPI write lands last.
  assign result_mem_en = result_write || serve_memory;
  assign result_mem_we = result_write || access_write;
  assign result_mem_addr = result_write ? result_address : access_address[7:0];
  assign result_mem_wdata = result_write ? result_data : access_data;
  assign result_clock_enable = result_mem_en;

  // Select the register read value
  always @(*) begin
    register_value = 32'd0;
    case (access_address)
      ADDRESS_ID: register_value = CHIP_ID;
      ADDRESS_CAPABILITY: register_value = {28'd0, LANE_COUNT};
      ADDRESS_CONTROL: register_value = {30'd0, control_datapath_reset, control_adc_reset};
      ADDRESS_STATUS: register_value = {24'd0, sequencer_state, bist_running, status_refused, capture_locked, !sequencer_idle};
      ADDRESS_IRQ_STATUS: register_value = {29'd0, irq_status};
      ADDRESS_IRQ_ENABLE: register_value = {29'd0, irq_enable};
      ADDRESS_CHANNEL: register_value = {24'd0, cfg_channel};
      ADDRESS_SYMBOL_CFG: register_value = {20'd0, cfg_cp_len, cfg_size};
      ADDRESS_FREQ_OFFSET: register_value = {16'd0, cfg_freq};
      ADDRESS_ACQ_CFG: register_value = {4'd0, cfg_beacon_limit, cfg_cp_threshold, cfg_acq_limit};
      ADDRESS_CORR_CFG: register_value = {16'd0, cfg_band_threshold, cfg_beacon_threshold};
      ADDRESS_LDPC_CFG: register_value = {23'd0, cfg_early_stop, 2'd0, cfg_max_iter};
      ADDRESS_CAPTURE_RESULT: register_value = {capture_cp_metric, 4'd0, capture_peak_index};
      ADDRESS_CFO: register_value = {16'd0, capture_cfo};
      ADDRESS_BEACON_RESULT: register_value = {23'd0, correlator_found, correlator_offset};
      ADDRESS_BEACON_METRIC: register_value = {8'd0, correlator_metric};
      ADDRESS_SEARCH_CYCLES: register_value = {14'd0, correlator_search_cycles};
      ADDRESS_SPECTRUM: register_value = {26'd0, correlator_sideband, 1'b0, correlator_mode};
      ADDRESS_LDPC_RESULT: register_value = {22'd0, ldpc_crc_ok, ldpc_parity_ok, 2'd0, ldpc_iterations};
      ADDRESS_SIC_WORD: register_value = ldpc_sic_word;
      ADDRESS_MER: register_value = {23'd0, mer_valid, mer_value};
      ADDRESS_BIST_STATUS: register_value = {15'd0, bist_memory_fail, 4'd0, bist_running, bist_refused_flag, bist_fail_any, bist_finished};
      default: register_value = 32'd0;
    endcase
  end

  // Answer the SPI port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_acknowledge_toggle <= 1'b0;
      spi_read_word <= 32'd0;
    end else begin
      if (serve_register || serve_blocked || (serve_memory && access_write) || result_read_stage[1]) begin
        spi_acknowledge_toggle <= access_tag;
      end

      if (serve_register && !access_write) begin
        spi_read_word <= register_value;
      end else if (serve_blocked && !access_write) begin
        spi_read_word <= 32'd0;
      end else if (result_read_stage[1]) begin
        spi_read_word <= result_mem_rdata;
      end
    end
  end

  // Write the control and configuration registers. Configuration writes are dropped while the
  // sequencer is busy.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_adc_reset <= 1'b0;
      control_datapath_reset <= 1'b0;
      irq_enable <= 3'd0;
      cfg_channel <= 8'd0;
      cfg_size <= 2'd2;
      cfg_cp_len <= 10'd256;
      cfg_freq <= 16'd0;
      cfg_acq_limit <= 16'd3072;
      cfg_cp_threshold <= 8'd64;
      cfg_beacon_limit <= 4'd4;
      cfg_beacon_threshold <= BEACON_THRESHOLD_RESET;
      cfg_band_threshold <= BAND_THRESHOLD_RESET;
      cfg_max_iter <= 6'd20;
      cfg_early_stop <= 1'b1;
    end else begin
      if (register_write && (access_address == ADDRESS_CONTROL)) begin
        control_adc_reset <= access_data[0];
        control_datapath_reset <= access_data[1];
      end

      if (register_write && (access_address == ADDRESS_IRQ_ENABLE)) begin
        irq_enable <= access_data[2:0];
      end

      if (configure && (access_address == ADDRESS_CHANNEL)) begin
        cfg_channel <= access_data[7:0];
      end

      if (configure && (access_address == ADDRESS_SYMBOL_CFG)) begin
        cfg_size <= access_data[1:0];
        cfg_cp_len <= access_data[11:2];
      end

      if (configure && (access_address == ADDRESS_FREQ_OFFSET)) begin
        cfg_freq <= access_data[15:0];
      end

      if (configure && (access_address == ADDRESS_ACQ_CFG)) begin
        cfg_acq_limit <= access_data[15:0];
        cfg_cp_threshold <= access_data[23:16];
        cfg_beacon_limit <= access_data[27:24];
      end

      if (configure && (access_address == ADDRESS_CORR_CFG)) begin
        cfg_beacon_threshold <= access_data[7:0];
        cfg_band_threshold <= access_data[15:8];
      end

      if (configure && (access_address == ADDRESS_LDPC_CFG)) begin
        cfg_max_iter <= access_data[5:0];
        cfg_early_stop <= access_data[8];
      end
    end
  end

  // Check the symbol configuration that every command relies on
  wire [9:0] quarter_symbol = 10'd128 << cfg_size;
  wire       symbol_cfg_valid = (cfg_size != 2'd3) && (cfg_cp_len != 10'd0) && (cfg_cp_len <= quarter_symbol);

  // Decode COMMAND writes and test_mode edges
  wire command_write = register_write && (access_address == ADDRESS_COMMAND);
  wire bist_write = command_write && access_data[8];
  wire step_write = command_write && !access_data[8] && (access_data[2:0] != 3'd0);
  wire test_mode_rise = test_mode_sync && !test_mode_seen;
  wire datapath_held = control_datapath_reset || datapath_reset_seen;
  wire command_allowed = sequencer_idle && !bist_running && !datapath_held && symbol_cfg_valid;
  wire command_accepted = step_write && command_allowed;
  wire command_refused = step_write && !command_allowed;

  // Keep BIST off the result port and off the cycle in which a command is accepted. The sequencer
  // grants BIST only while this is high, so a command wins a test_mode start that reaches it in the
  // same cycle.
  assign result_port_idle = !(access_pending && access_result) && (result_read_stage == 2'b00) && !command_accepted;

  // Delay test_mode and datapath_reset by one cycle. The registered datapath reset lags CONTROL by
  // a cycle, so commands stay refused for that cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_mode_seen <= 1'b0;
      datapath_reset_seen <= 1'b0;
    end else begin
      test_mode_seen <= test_mode_sync;
      datapath_reset_seen <= control_datapath_reset;
    end
  end

  // Pass accepted commands to the sequencer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_start <= 1'b0;
      command_code <= 3'd0;
      command_pair <= 1'b0;
      command_first <= 1'b0;
      command_last <= 1'b0;
      command_pilot_enable <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      command_start <= command_accepted;
      bist_request <= bist_write || test_mode_rise;
      if (command_accepted) begin
        command_code <= access_data[2:0];
        command_pair <= access_data[4];
        command_first <= access_data[5];
        command_last <= access_data[6];
        command_pilot_enable <= access_data[7];
      end
    end
  end

  // Record refusals until the next accepted command or BIST start. A refusal wins over an acceptance in
  // the same cycle, so a BIST start refused in favour of a command leaves the flag set.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_refused <= 1'b0;
    end else if (command_refused || bist_refused) begin
      status_refused <= 1'b1;
    end else if (command_accepted || bist_start) begin
      status_refused <= 1'b0;
    end
  end

  // Set and clear the interrupt flags. A new event wins over a clear in the same cycle.
  wire       irq_clear_write = register_write && (access_address == ADDRESS_IRQ_STATUS);
  wire [2:0] irq_clear = irq_clear_write ? access_data[2:0] : 3'd0;
  wire [2:0] irq_event = {bist_done, command_done, channel_done};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Check that requests never overlap, which holds for any SCK up to 10 MHz
  assert property (@(posedge clk) disable iff (!rst_n) request_new |-> !access_pending && (result_read_stage == 2'b00))
    else $error("SPI request arrived before the previous one was answered");

  // Check that the sequencer never writes while BIST owns the result table
  assert property (@(posedge clk) disable iff (!rst_n) result_write |-> !bist_running)
    else $error("result write while BIST runs");

endmodule
