// Seek and command sequencer

module cdr_sequencer #(
  parameter [5:0] ACCUMULATE_DRAIN = 6'd63,
  parameter [5:0] LOAD_DRAIN = 6'd15
) (
  input             clk,
  input             rst_n,

  input             command_start,
  input      [2:0]  command_code,
  input             command_pair,
  input             command_first,
  input             command_last,
  input             command_pilot_enable,
  output            idle,
  output     [3:0]  state_code,
  output reg        command_done,
  output reg        channel_done,

  input             bist_request,
  input             bist_running,
  input             result_port_idle,
  output            bist_start,
  output            bist_refused,

  input      [1:0]  cfg_size,
  input      [3:0]  cfg_beacon_limit,
  input      [7:0]  cfg_channel,
  input             cfg_early_stop,
  output reg        result_write,
  output     [7:0]  result_address,
  output     [31:0] result_data,

  output            capture_enable,
  output reg        capture_acq_start,
  output reg        capture_raw_start,
  output reg        capture_raw_pair,
  output reg        capture_stop,
  output reg [1:0]  capture_pair_free,
  input             capture_busy,
  input             capture_locked,
  input             adc_reset,
  input             capture_acq_timeout,
  input             capture_symbol_done,
  input             capture_symbol_pair,
  input             capture_symbol_dropped,
  input             capture_raw_done,

  output            fft_enable,
  output reg        fft_start,
  output reg        fft_pilot_enable,
  input             fft_busy,
  input             fft_done,

  output            correlator_enable,
  output reg        correlator_clear_start,
  output reg        correlator_search_start,
  output reg        correlator_decide_start,
  output reg        correlator_pilot_symbol,
  input             correlator_clear_busy,
  input             correlator_search_busy,
  input             correlator_decide_busy,
  input             correlator_clear_done,
  input             correlator_search_done,
  input             correlator_decide_done,
  input             correlator_found,
  input      [7:0]  correlator_offset,
  input      [2:0]  correlator_mode,
  input      [1:0]  correlator_sideband,

  output            loader_enable,
  output reg        loader_start,
  output reg        loader_first,
  output reg        loader_last,
  output reg        loader_pilot_symbol,
  input             loader_busy,
  input             loader_done,

  output            mer_enable,
  output reg        mer_clear,
  output reg        mer_finish,
  input      [7:0]  mer_value,
  input             mer_valid,

  output            ldpc_enable,
  output reg        ldpc_start,
  output reg        ldpc_early_stop,
  input             ldpc_busy,
  input             ldpc_done,
  input      [5:0]  ldpc_iterations,
  input             ldpc_parity_ok,
  input             ldpc_crc_ok,

  output reg [1:0]  pair_owner0,
  output reg [1:0]  pair_owner1
);

  localparam [3:0] STATE_IDLE = 4'd0;
  localparam [3:0] STATE_CLEAR = 4'd1;
  localparam [3:0] STATE_ACQUIRE = 4'd2;
  localparam [3:0] STATE_BEACON = 4'd3;
  localparam [3:0] STATE_SIC = 4'd4;
  localparam [3:0] STATE_PILOT = 4'd5;
  localparam [3:0] STATE_DECIDE = 4'd6;
  localparam [3:0] STATE_STOP = 4'd7;
  localparam [3:0] STATE_RESULT = 4'd8;
  localparam [3:0] STATE_STEP = 4'd9;

  localparam [1:0] OWNER_CAPTURE = 2'd0;
  localparam [1:0] OWNER_FFT = 2'd1;
  localparam [1:0] OWNER_CORRELATOR = 2'd2;
  localparam [1:0] OWNER_LOADER = 2'd3;

  localparam [1:0] LEVEL_TIMEOUT = 2'd0;
  localparam [1:0] LEVEL_LOCKED = 2'd1;
  localparam [1:0] LEVEL_FOUND = 2'd2;
  localparam [1:0] LEVEL_COMPLETE = 2'd3;

  localparam [2:0] CODE_SEEK = 3'd1;
  localparam [2:0] CODE_RAW = 3'd2;
  localparam [2:0] CODE_FFT = 3'd3;
  localparam [2:0] CODE_SEARCH = 3'd4;
  localparam [2:0] CODE_LOAD = 3'd5;
  localparam [2:0] CODE_DECODE = 3'd6;
  localparam [2:0] CODE_PEAK = 3'd7;

  reg  [3:0] state;

  // Unit activity
  reg        capture_running;
  reg        capture_stopping;
  reg        fft_running;
  reg        correlator_running;
  reg        loader_running;
  reg        mer_running;
  reg        ldpc_running;
  reg        finish_pending;
  reg        decode_pending;
  reg  [5:0] accumulate_drain;
  reg  [5:0] load_drain;

  // Start requests, one cycle ahead of the start pulses
  reg        launch_acquire;
  reg        launch_raw;
  reg        launch_stop;
  reg        launch_fft;
  reg        launch_clear;
  reg        launch_search;
  reg        launch_decide;
  reg        launch_load;
  reg        launch_mer_clear;
  reg        launch_finish;
  reg        launch_decode;

  // Symbols after lock
  reg  [1:0] symbol_ready;
  reg  [5:0] symbol_number0;
  reg  [5:0] symbol_number1;
  reg  [5:0] symbol_count;
  reg  [5:0] beacon_number;
  reg  [5:0] expected_symbol;
  reg  [3:0] search_count;
  reg        job_active;
  reg        job_second;
  reg        job_pair;
  reg        decide_issued;
  reg  [1:0] result_level;

  // Pick the older waiting symbol
  wire [5:0] number_gap = symbol_number1 - symbol_number0;
  wire       pick_pair = (symbol_ready == 2'b11) ? number_gap[5] : symbol_ready[1];
  wire [5:0] pick_number = pick_pair ? symbol_number1 : symbol_number0;
  wire [5:0] pick_symbol = pick_number - beacon_number;
  wire       symbol_waiting = symbol_ready != 2'b00;
  wire       symbol_in_order = pick_symbol == expected_symbol;

  // Count the SIC symbols, 2048 / N
  wire [5:0] sic_symbols = (cfg_size == 2'd0) ? 6'd4 : ((cfg_size == 2'd1) ? 6'd2 : 6'd1);

  // Judge when the units have settled
  wire capture_settled = !launch_acquire && !capture_acq_start;
  wire capture_quiet = capture_stopping && !launch_stop && !capture_stop && !capture_busy;
  wire mer_quiet = mer_running && !launch_finish && !mer_finish && mer_valid;
  wire load_drained = (load_drain == 6'd0) && !loader_running;
  wire accumulate_drained = (accumulate_drain == 6'd0) && !fft_running;
  wire quiet = !capture_running && !fft_running && !correlator_running && !loader_running && !mer_running
    && !ldpc_running && !finish_pending && !decode_pending && (accumulate_drain == 6'd0) && (load_drain == 6'd0);
  wire seek_symbols = (state == STATE_BEACON) || (state == STATE_SIC) || (state == STATE_PILOT);

  // Start a seek step only while the capture holds its lock and no ADC reset is pending
  // The capture takes CONTROL.adc_reset through its synchronizer and drops its lock three cycles after the
  // write lands, so the lock alone would let a symbol that completes in between start an FFT.
  wire step_allowed = capture_locked && !adc_reset;

  // Build the result word
  wire       result_found = result_level[1];
  wire       result_complete = result_level == LEVEL_COMPLETE;
  wire [31:0] result_word = {
    1'b1,
    result_level != LEVEL_TIMEOUT,
    result_found,
    result_complete && ldpc_parity_ok,
    result_complete && ldpc_crc_ok,
    result_found ? correlator_offset : 8'd0,
    result_complete ? correlator_mode : 3'd0,
    result_complete ? correlator_sideband : 2'd0,
    result_complete ? ldpc_iterations : 6'd0,
    result_complete ? mer_value : 8'd0
  };

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      capture_running <= 1'b0;
      capture_stopping <= 1'b0;
      fft_running <= 1'b0;
      correlator_running <= 1'b0;
      loader_running <= 1'b0;
      mer_running <= 1'b0;
      ldpc_running <= 1'b0;
      finish_pending <= 1'b0;
      decode_pending <= 1'b0;
      accumulate_drain <= 6'd0;
      load_drain <= 6'd0;
      launch_acquire <= 1'b0;
      launch_raw <= 1'b0;
      launch_stop <= 1'b0;
      launch_fft <= 1'b0;
      launch_clear <= 1'b0;
      launch_search <= 1'b0;
      launch_decide <= 1'b0;
      launch_load <= 1'b0;
      launch_mer_clear <= 1'b0;
      launch_finish <= 1'b0;
      launch_decode <= 1'b0;
      capture_raw_pair <= 1'b0;
      capture_pair_free <= 2'b00;
      fft_pilot_enable <= 1'b0;
      correlator_pilot_symbol <= 1'b0;
      loader_first <= 1'b0;
      loader_last <= 1'b0;
      loader_pilot_symbol <= 1'b0;
      ldpc_early_stop <= 1'b0;
      pair_owner0 <= OWNER_CAPTURE;
      pair_owner1 <= OWNER_CAPTURE;
      symbol_ready <= 2'b00;
      symbol_number0 <= 6'd0;
      symbol_number1 <= 6'd0;
      symbol_count <= 6'd0;
      beacon_number <= 6'd0;
      expected_symbol <= 6'd0;
      search_count <= 4'd0;
      job_active <= 1'b0;
      job_second <= 1'b0;
      job_pair <= 1'b0;
      decide_issued <= 1'b0;
      result_level <= LEVEL_TIMEOUT;
      result_write <= 1'b0;
      command_done <= 1'b0;
      channel_done <= 1'b0;
    end else begin
      launch_acquire <= 1'b0;
      launch_raw <= 1'b0;
      launch_stop <= 1'b0;
      launch_fft <= 1'b0;
      launch_clear <= 1'b0;
      launch_search <= 1'b0;
      launch_decide <= 1'b0;
      launch_load <= 1'b0;
      launch_mer_clear <= 1'b0;
      launch_finish <= 1'b0;
      launch_decode <= 1'b0;
      result_write <= 1'b0;
      command_done <= 1'b0;
      channel_done <= 1'b0;

      // Retire finished operations
      if (capture_raw_done || capture_quiet) begin
        capture_running <= 1'b0;
        capture_stopping <= 1'b0;
      end

      if (fft_done) begin
        fft_running <= 1'b0;
      end

      if (correlator_clear_done || correlator_search_done || correlator_decide_done) begin
        correlator_running <= 1'b0;
      end

      if (loader_done) begin
        loader_running <= 1'b0;
      end

      if (mer_quiet) begin
        mer_running <= 1'b0;
      end

      if (ldpc_done) begin
        ldpc_running <= 1'b0;
      end

      // Keep the correlator clocked while it drains pilot accumulations after an FFT
      if (fft_done && fft_pilot_enable) begin
        accumulate_drain <= ACCUMULATE_DRAIN;
      end else if (accumulate_drain != 6'd0) begin
        accumulate_drain <= accumulate_drain - 6'd1;
      end

      // Keep the decoder and MER clocked while the last loader writes land
      if (loader_done) begin
        load_drain <= LOAD_DRAIN;
      end else if (load_drain != 6'd0) begin
        load_drain <= load_drain - 6'd1;
      end

      if (loader_done && loader_last) begin
        finish_pending <= 1'b1;
      end

      // Finish the MER and start the decode once the LLR writes have landed
      if (finish_pending && load_drained) begin
        finish_pending <= 1'b0;
        mer_running <= 1'b1;
        launch_finish <= 1'b1;
      end

      if (decode_pending && load_drained) begin
        decode_pending <= 1'b0;
        if (step_allowed) begin
          ldpc_running <= 1'b1;
          ldpc_early_stop <= cfg_early_stop;
          launch_decode <= 1'b1;
        end
      end

      // Record symbols from the capture front end
      if (seek_symbols && capture_symbol_done) begin
        symbol_ready[capture_symbol_pair] <= 1'b1;
        capture_pair_free[capture_symbol_pair] <= 1'b0;
        symbol_count <= symbol_count + 6'd1;
        if (capture_symbol_pair) begin
          symbol_number1 <= symbol_count;
        end else begin
          symbol_number0 <= symbol_count;
        end
      end

      if (seek_symbols && capture_symbol_dropped) begin
        symbol_count <= symbol_count + 6'd1;
      end

      case (state)
        STATE_IDLE: begin
          pair_owner0 <= OWNER_CAPTURE;
          pair_owner1 <= OWNER_CAPTURE;
          if (command_start) begin
            if (command_code == CODE_SEEK) begin
              state <= STATE_CLEAR;
              correlator_running <= 1'b1;
              launch_clear <= 1'b1;
              symbol_ready <= 2'b00;
              symbol_count <= 6'd0;
              search_count <= 4'd0;
              job_active <= 1'b0;
              decide_issued <= 1'b0;
              result_level <= LEVEL_TIMEOUT;
            end else begin
              state <= STATE_STEP;
            end

            // Start a raw capture
            if (command_code == CODE_RAW) begin
              capture_running <= 1'b1;
              capture_raw_pair <= command_pair;
              launch_raw <= 1'b1;
            end

            // Start the FFT, with pilots for the peak workload
            if ((command_code == CODE_FFT) || (command_code == CODE_PEAK)) begin
              fft_running <= 1'b1;
              fft_pilot_enable <= command_pilot_enable || (command_code == CODE_PEAK);
              correlator_pilot_symbol <= 1'b0;
              launch_fft <= 1'b1;
              if (command_pair) begin
                pair_owner1 <= OWNER_FFT;
              end else begin
                pair_owner0 <= OWNER_FFT;
              end
            end

            // Start the beacon search
            if (command_code == CODE_SEARCH) begin
              correlator_running <= 1'b1;
              launch_search <= 1'b1;
              if (command_pair) begin
                pair_owner1 <= OWNER_CORRELATOR;
              end else begin
                pair_owner0 <= OWNER_CORRELATOR;
              end
            end

            // Search the other pair for the peak workload
            if (command_code == CODE_PEAK) begin
              correlator_running <= 1'b1;
              launch_search <= 1'b1;
              if (command_pair) begin
                pair_owner0 <= OWNER_CORRELATOR;
              end else begin
                pair_owner1 <= OWNER_CORRELATOR;
              end
            end

            // Start the SIC load
            if (command_code == CODE_LOAD) begin
              loader_running <= 1'b1;
              loader_first <= command_first;
              loader_last <= command_last;
              loader_pilot_symbol <= 1'b1;
              launch_load <= 1'b1;
              launch_mer_clear <= command_first;
              if (command_pair) begin
                pair_owner1 <= OWNER_LOADER;
              end else begin
                pair_owner0 <= OWNER_LOADER;
              end
            end

            // Start the decode, with early stop off for the peak workload
            if ((command_code == CODE_DECODE) || (command_code == CODE_PEAK)) begin
              ldpc_running <= 1'b1;
              ldpc_early_stop <= cfg_early_stop && (command_code == CODE_DECODE);
              launch_decode <= 1'b1;
            end
          end
        end

        STATE_CLEAR: begin
          if (correlator_clear_done) begin
            state <= STATE_ACQUIRE;
            capture_running <= 1'b1;
            capture_pair_free <= 2'b11;
            launch_acquire <= 1'b1;
          end
        end

        STATE_ACQUIRE: begin
          if (capture_settled && capture_locked) begin
            state <= STATE_BEACON;
          end else if (capture_settled && capture_acq_timeout) begin
            state <= STATE_STOP;
            result_level <= LEVEL_TIMEOUT;
            capture_stopping <= 1'b1;
            launch_stop <= 1'b1;
          end
        end

        STATE_BEACON: begin
          if (!job_active) begin
            if (search_count == cfg_beacon_limit) begin
              state <= STATE_STOP;
              result_level <= LEVEL_LOCKED;
              capture_stopping <= 1'b1;
              capture_pair_free <= 2'b00;
              launch_stop <= 1'b1;
            end else if (symbol_waiting && step_allowed) begin
              job_active <= 1'b1;
              job_second <= 1'b0;
              job_pair <= pick_pair;
              symbol_ready[pick_pair] <= 1'b0;
              fft_running <= 1'b1;
              fft_pilot_enable <= 1'b0;
              launch_fft <= 1'b1;
              if (pick_pair) begin
                pair_owner1 <= OWNER_FFT;
              end else begin
                pair_owner0 <= OWNER_FFT;
              end
            end
          end else if (!job_second && fft_done && step_allowed) begin
            job_second <= 1'b1;
            correlator_running <= 1'b1;
            launch_search <= 1'b1;
            if (job_pair) begin
              pair_owner1 <= OWNER_CORRELATOR;
            end else begin
              pair_owner0 <= OWNER_CORRELATOR;
            end
          end else if (job_second && correlator_search_done) begin
            job_active <= 1'b0;
            capture_pair_free[job_pair] <= 1'b1;
            if (job_pair) begin
              pair_owner1 <= OWNER_CAPTURE;
            end else begin
              pair_owner0 <= OWNER_CAPTURE;
            end
            if (correlator_found) begin
              state <= STATE_SIC;
              beacon_number <= job_pair ? symbol_number1 : symbol_number0;
              expected_symbol <= 6'd1;
            end else begin
              search_count <= search_count + 4'd1;
            end
          end
        end

        STATE_SIC: begin
          if (!job_active) begin
            if (symbol_waiting && !symbol_in_order) begin
              state <= STATE_STOP;
              result_level <= LEVEL_FOUND;
              capture_stopping <= 1'b1;
              capture_pair_free <= 2'b00;
              launch_stop <= 1'b1;
            end else if (symbol_waiting && step_allowed) begin
              job_active <= 1'b1;
              job_second <= 1'b0;
              job_pair <= pick_pair;
              symbol_ready[pick_pair] <= 1'b0;
              fft_running <= 1'b1;
              fft_pilot_enable <= 1'b0;
              launch_fft <= 1'b1;
              if (pick_pair) begin
                pair_owner1 <= OWNER_FFT;
              end else begin
                pair_owner0 <= OWNER_FFT;
              end
            end
          end else if (!job_second && fft_done && step_allowed) begin
            job_second <= 1'b1;
            loader_running <= 1'b1;
            loader_first <= expected_symbol == 6'd1;
            loader_last <= expected_symbol == sic_symbols;
            loader_pilot_symbol <= expected_symbol[0];
            launch_load <= 1'b1;
            launch_mer_clear <= expected_symbol == 6'd1;
            if (job_pair) begin
              pair_owner1 <= OWNER_LOADER;
            end else begin
              pair_owner0 <= OWNER_LOADER;
            end
          end else if (job_second && loader_done) begin
            job_active <= 1'b0;
            expected_symbol <= expected_symbol + 6'd1;
            capture_pair_free[job_pair] <= 1'b1;
            if (job_pair) begin
              pair_owner1 <= OWNER_CAPTURE;
            end else begin
              pair_owner0 <= OWNER_CAPTURE;
            end
            if (loader_last) begin
              state <= STATE_PILOT;
              decode_pending <= 1'b1;
            end
          end
        end

        STATE_PILOT: begin
          if (!job_active) begin
            if (symbol_waiting && !symbol_in_order) begin
              state <= STATE_STOP;
              result_level <= LEVEL_FOUND;
              capture_stopping <= 1'b1;
              capture_pair_free <= 2'b00;
              launch_stop <= 1'b1;
            end else if (symbol_waiting && step_allowed) begin
              job_active <= 1'b1;
              job_pair <= pick_pair;
              symbol_ready[pick_pair] <= 1'b0;
              fft_running <= 1'b1;
              fft_pilot_enable <= 1'b1;
              correlator_pilot_symbol <= expected_symbol[0];
              launch_fft <= 1'b1;
              if (pick_pair) begin
                pair_owner1 <= OWNER_FFT;
              end else begin
                pair_owner0 <= OWNER_FFT;
              end
            end
          end else if (fft_done) begin
            job_active <= 1'b0;
            expected_symbol <= expected_symbol + 6'd1;
            capture_pair_free[job_pair] <= 1'b1;
            if (job_pair) begin
              pair_owner1 <= OWNER_CAPTURE;
            end else begin
              pair_owner0 <= OWNER_CAPTURE;
            end
            if (expected_symbol == sic_symbols + 6'd2) begin
              state <= STATE_DECIDE;
            end
          end
        end

        STATE_DECIDE: begin
          if (!decide_issued && accumulate_drained) begin
            decide_issued <= 1'b1;
            correlator_running <= 1'b1;
            launch_decide <= 1'b1;
          end else if (decide_issued && correlator_decide_done) begin
            state <= STATE_STOP;
            result_level <= LEVEL_COMPLETE;
            capture_stopping <= 1'b1;
            capture_pair_free <= 2'b00;
            launch_stop <= 1'b1;
          end
        end

        STATE_STOP: begin
          if (quiet) begin
            state <= STATE_RESULT;
          end
        end

        // Drop any symbol that a blocked start left, so that the next seek starts from empty pairs
        STATE_RESULT: begin
          state <= STATE_IDLE;
          symbol_ready <= 2'b00;
          result_write <= 1'b1;
          channel_done <= 1'b1;
        end

        STATE_STEP: begin
          if (quiet) begin
            state <= STATE_IDLE;
            command_done <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // End the seek when the capture loses lock while symbols are awaited. An ADC reset restarts the
      // capture's acquisition and clears its lock. result_level is still at the timeout level here,
      // unless the seek ends for a reason of its own in the same cycle.
      if (seek_symbols && !capture_locked) begin
        state <= STATE_STOP;
        capture_stopping <= 1'b1;
        launch_stop <= 1'b1;
      end
    end
  end

  // Issue start pulses one cycle after the clock gate opens
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_acq_start <= 1'b0;
      capture_raw_start <= 1'b0;
      capture_stop <= 1'b0;
      fft_start <= 1'b0;
      correlator_clear_start <= 1'b0;
      correlator_search_start <= 1'b0;
      correlator_decide_start <= 1'b0;
      loader_start <= 1'b0;
      mer_clear <= 1'b0;
      mer_finish <= 1'b0;
      ldpc_start <= 1'b0;
    end else begin
      capture_acq_start <= launch_acquire;
      capture_raw_start <= launch_raw;
      capture_stop <= launch_stop;
      fft_start <= launch_fft;
      correlator_clear_start <= launch_clear;
      correlator_search_start <= launch_search;
      correlator_decide_start <= launch_decide;
      loader_start <= launch_load;
      mer_clear <= launch_mer_clear;
      mer_finish <= launch_finish;
      ldpc_start <= launch_decode;
    end
  end

  // Open each unit's clock gate while it has work
  assign capture_enable = capture_running;
  assign fft_enable = fft_running;
  assign correlator_enable = correlator_running || (fft_running && fft_pilot_enable) || (accumulate_drain != 6'd0);
  assign loader_enable = loader_running;
  assign mer_enable = mer_running || loader_running || (load_drain != 6'd0);
  assign ldpc_enable = ldpc_running || loader_running || (load_drain != 6'd0);

  // Grant BIST only to an idle sequencer whose units have released their memories
  wire units_busy = capture_busy || fft_busy || correlator_clear_busy || correlator_search_busy || correlator_decide_busy
    || loader_busy || ldpc_busy;
  wire bist_allowed = (state == STATE_IDLE) && !units_busy && result_port_idle && !bist_running && !command_start && !result_write;

  assign bist_start = bist_request && bist_allowed;
  assign bist_refused = bist_request && !bist_allowed;
  // Present the result word while result_write is high, in the first idle cycle
  assign result_address = cfg_channel;
  assign result_data = result_word;

  assign idle = state == STATE_IDLE;
  assign state_code = state;

  // Check that every start meets an open clock gate
  assert property (@(posedge clk) disable iff (!rst_n) (capture_acq_start || capture_raw_start || capture_stop) |-> $past(capture_enable))
    else $error("capture started with its clock gate closed");

  assert property (@(posedge clk) disable iff (!rst_n) fft_start |-> $past(fft_enable) && !fft_busy)
    else $error("FFT started with its clock gate closed or while busy");

  assert property (@(posedge clk) disable iff (!rst_n)
    (correlator_clear_start || correlator_search_start || correlator_decide_start) |-> $past(correlator_enable))
    else $error("correlator started with its clock gate closed");

  assert property (@(posedge clk) disable iff (!rst_n) loader_start |-> $past(loader_enable) && $past(ldpc_enable) && !loader_busy)
    else $error("loader started with its clock gate or the decoder's closed, or while busy");

  assert property (@(posedge clk) disable iff (!rst_n) (mer_clear || mer_finish) |-> $past(mer_enable))
    else $error("MER started with its clock gate closed");

  assert property (@(posedge clk) disable iff (!rst_n) ldpc_start |-> $past(ldpc_enable) && !ldpc_busy)
    else $error("decoder started with its clock gate closed or while busy");

  // Check that an idle sequencer holds no unit
  assert property (@(posedge clk) disable iff (!rst_n) (state == STATE_IDLE) |-> quiet)
    else $error("sequencer idle while a unit still runs");

  // Check that the two pairs never share an owner other than the capture front end
  assert property (@(posedge clk) disable iff (!rst_n) (pair_owner0 == pair_owner1) |-> (pair_owner0 == OWNER_CAPTURE))
    else $error("both pairs given to one unit");

endmodule
