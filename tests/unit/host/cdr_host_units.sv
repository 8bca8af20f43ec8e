// Datapath stand-ins for the host bench

module cdr_host_units (
  input              clk,
  input              rst_n,

  input              capture_enable,
  input              fft_enable,
  input              correlator_enable,
  input              loader_enable,
  input              mer_enable,
  input              ldpc_enable,
  input        [1:0] pair_owner0,
  input        [1:0] pair_owner1,

  input              adc_reset,
  input              acq_start,
  input              raw_start,
  input              raw_pair,
  input              stop,
  input        [1:0] pair_free,
  output logic       capture_busy,
  output logic       locked,
  output logic       acq_timeout,
  output logic       symbol_done,
  output logic       symbol_pair,
  output logic       symbol_dropped,
  output logic       raw_done,

  input              fft_start,
  input              fft_pilot_enable,
  output logic       fft_busy,
  output logic       fft_done,

  input              clear_start,
  input              search_start,
  input              decide_start,
  input              pilot_symbol,
  output logic       clear_busy,
  output logic       search_busy,
  output logic       decide_busy,
  output logic       clear_done,
  output logic       search_done,
  output logic       decide_done,
  output logic       found,

  input              loader_start,
  input              loader_first,
  input              loader_last,
  input              loader_pilot_symbol,
  output logic       loader_busy,
  output logic       loader_done,

  input              mer_clear,
  input              mer_finish,
  output logic [7:0] mer_value,
  output logic       mer_valid,

  input              ldpc_start,
  input              ldpc_early_stop,
  output logic       ldpc_busy,
  output logic       ldpc_done
);

  localparam [1:0] OWNER_CAPTURE = 2'd0;
  localparam [1:0] OWNER_FFT = 2'd1;
  localparam [1:0] OWNER_CORRELATOR = 2'd2;
  localparam [1:0] OWNER_LOADER = 2'd3;

  // Timing and outcomes, set by the bench
  int lock_cycles = 3000;
  int timeout_cycles = 20000;
  int symbol_cycles = 8000;
  int raw_cycles = 2000;
  int fft_cycles = 700;
  int search_cycles = 1500;
  int beacon_at = 1;
  int load_cycles = 400;
  int decode_cycles = 900;
  int decide_cycles = 50;
  int adc_reset_delay = 0;
  logic [7:0] mer_result = 8'h5A;

  // Event records, read by the bench
  int errors = 0;
  int fft_runs = 0;
  int search_runs = 0;
  int clear_runs = 0;
  int decide_runs = 0;
  int load_runs = 0;
  int decode_runs = 0;
  int raw_runs = 0;
  int symbols_done = 0;
  int symbols_dropped = 0;
  int mer_clears = 0;
  int mer_finishes = 0;
  logic [3:0] load_log [16];
  logic [2:0] fft_log [16];
  logic [1:0] fft_pair_log [16];
  logic [1:0] search_pair_log [16];
  logic [1:0] load_pair_log [16];
  logic       decode_early_stop_log [16];

  wire capture_clk;
  wire fft_clk;
  wire correlator_clk;
  wire loader_clk;
  wire mer_clk;
  wire ldpc_clk;

  // Gate each stand-in like its unit
  cdr_clock_gate u_capture_gate (.clk(clk), .enable(capture_enable), .test_enable(1'b0), .gated_clk(capture_clk));
  cdr_clock_gate u_fft_gate (.clk(clk), .enable(fft_enable), .test_enable(1'b0), .gated_clk(fft_clk));
  cdr_clock_gate u_correlator_gate (.clk(clk), .enable(correlator_enable), .test_enable(1'b0), .gated_clk(correlator_clk));
  cdr_clock_gate u_loader_gate (.clk(clk), .enable(loader_enable), .test_enable(1'b0), .gated_clk(loader_clk));
  cdr_clock_gate u_mer_gate (.clk(clk), .enable(mer_enable), .test_enable(1'b0), .gated_clk(mer_clk));
  cdr_clock_gate u_ldpc_gate (.clk(clk), .enable(ldpc_enable), .test_enable(1'b0), .gated_clk(ldpc_clk));

  function automatic logic [1:0] owner_of(input logic pair);
    return pair ? pair_owner1 : pair_owner0;
  endfunction

  function automatic logic [1:0] pairs_owned_by(input logic [1:0] owner);
    return {pair_owner1 == owner, pair_owner0 == owner};
  endfunction

  task automatic flag(input string text);
    errors++;
    $display("BENCH FAIL unit stand-in: %s at %0t", text, $time);
  endtask

  // Delay the ADC reset as the capture's synchronizer does
  // A delay of 2 drops the lock three cycles after CONTROL.adc_reset lands, as the capture front end does.
  logic [7:0] adc_reset_line = 8'd0;
  wire        adc_reset_seen = (adc_reset_delay == 0) ? adc_reset : adc_reset_line[adc_reset_delay - 1];

  always @(posedge clk) begin
    adc_reset_line <= {adc_reset_line[6:0], adc_reset};
  end

  // Capture front end
  localparam [1:0] CAPTURE_IDLE = 2'd0;
  localparam [1:0] CAPTURE_ACQUIRE = 2'd1;
  localparam [1:0] CAPTURE_SYMBOLS = 2'd2;
  localparam [1:0] CAPTURE_RAW = 2'd3;

  logic [1:0] capture_mode;
  int         capture_count;
  logic       capture_target;
  logic       capture_writing;
  logic       capture_raw_target;

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_mode <= CAPTURE_IDLE;
      capture_busy <= 1'b0;
      locked <= 1'b0;
      acq_timeout <= 1'b0;
      symbol_done <= 1'b0;
      symbol_pair <= 1'b0;
      symbol_dropped <= 1'b0;
      raw_done <= 1'b0;
      capture_count <= 0;
      capture_target <= 1'b0;
      capture_writing <= 1'b0;
      capture_raw_target <= 1'b0;
    end else begin
      acq_timeout <= 1'b0;
      symbol_done <= 1'b0;
      symbol_dropped <= 1'b0;
      raw_done <= 1'b0;
      // Keep the lock on stop, as the capture does
      // Only an acquisition start, a raw capture start or an ADC reset while capturing clears it, so a
      // seek that ends by itself leaves the lock set and its waiting decode passes the lock rule.
      if (stop) begin
        capture_mode <= CAPTURE_IDLE;
        capture_busy <= 1'b0;
      end else if (acq_start) begin
        if (capture_busy) flag("acq_start while busy");
        capture_mode <= CAPTURE_ACQUIRE;
        capture_busy <= 1'b1;
        locked <= 1'b0;
        capture_count <= 0;
        if (pair_free != 2'b11) flag("acquisition without both pairs free");
        if ((pair_owner0 != OWNER_CAPTURE) || (pair_owner1 != OWNER_CAPTURE)) flag("acquisition without both pairs owned");
      end else if (raw_start) begin
        if (capture_busy) flag("raw_start while busy");
        capture_mode <= CAPTURE_RAW;
        capture_busy <= 1'b1;
        locked <= 1'b0;
        capture_count <= 0;
        capture_raw_target <= raw_pair;
        raw_runs++;
      end else if (adc_reset_seen && ((capture_mode == CAPTURE_ACQUIRE) || (capture_mode == CAPTURE_SYMBOLS))) begin
        // An ADC reset restarts acquisition and drops the lock, and no lock comes while it is held
        capture_mode <= CAPTURE_ACQUIRE;
        locked <= 1'b0;
        capture_count <= 0;
      end else begin
        case (capture_mode)
          CAPTURE_ACQUIRE: begin
            capture_count <= capture_count + 1;
            if ((lock_cycles != 0) && (capture_count == lock_cycles)) begin
              capture_mode <= CAPTURE_SYMBOLS;
              locked <= 1'b1;
              capture_count <= 0;
              capture_target <= 1'b0;
              capture_writing <= pair_free[0];
            end else if (capture_count == timeout_cycles) begin
              capture_mode <= CAPTURE_IDLE;
              capture_busy <= 1'b0;
              acq_timeout <= 1'b1;
            end
          end
          CAPTURE_SYMBOLS: begin
            capture_count <= capture_count + 1;
            if (capture_writing && (owner_of(capture_target) != OWNER_CAPTURE)) flag("pair taken while the capture writes it");
            if (capture_count == symbol_cycles - 1) begin
              capture_count <= 0;
              if (capture_writing) begin
                symbol_done <= 1'b1;
                symbol_pair <= capture_target;
                symbols_done++;
              end else begin
                symbol_dropped <= 1'b1;
                symbols_dropped++;
              end
              capture_target <= !capture_target;
              capture_writing <= pair_free[!capture_target];
            end
          end
          CAPTURE_RAW: begin
            capture_count <= capture_count + 1;
            if (owner_of(capture_raw_target) != OWNER_CAPTURE) flag("raw pair not owned by the capture");
            if (capture_count == raw_cycles) begin
              capture_mode <= CAPTURE_IDLE;
              capture_busy <= 1'b0;
              raw_done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // FFT
  int fft_count;

  always @(posedge fft_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_busy <= 1'b0;
      fft_done <= 1'b0;
      fft_count <= 0;
    end else begin
      fft_done <= 1'b0;
      if (fft_start) begin
        if (fft_busy) flag("FFT start while busy");
        if (pairs_owned_by(OWNER_FFT) == 2'b00) flag("FFT start without a pair");
        fft_log[fft_runs % 16] <= {fft_pilot_enable, pilot_symbol, correlator_enable};
        fft_pair_log[fft_runs % 16] <= pairs_owned_by(OWNER_FFT);
        fft_runs++;
        fft_busy <= 1'b1;
        fft_count <= 0;
      end else if (fft_busy) begin
        fft_count <= fft_count + 1;
        if (fft_count == fft_cycles) begin
          fft_busy <= 1'b0;
          fft_done <= 1'b1;
        end
      end
    end
  end

  // Correlator
  int clear_count;
  int search_count;
  int decide_count;

  always @(posedge correlator_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      search_busy <= 1'b0;
      decide_busy <= 1'b0;
      clear_done <= 1'b0;
      search_done <= 1'b0;
      decide_done <= 1'b0;
      found <= 1'b0;
      clear_count <= 0;
      search_count <= 0;
      decide_count <= 0;
    end else begin
      clear_done <= 1'b0;
      search_done <= 1'b0;
      decide_done <= 1'b0;
      if (clear_start) begin
        clear_busy <= 1'b1;
        clear_count <= 0;
        clear_runs++;
      end else if (clear_busy) begin
        clear_count <= clear_count + 1;
        if (clear_count == 1023) begin
          clear_busy <= 1'b0;
          clear_done <= 1'b1;
        end
      end
      if (search_start) begin
        if (search_busy) flag("search start while busy");
        if (pairs_owned_by(OWNER_CORRELATOR) == 2'b00) flag("search start without a pair");
        search_pair_log[search_runs % 16] <= pairs_owned_by(OWNER_CORRELATOR);
        search_busy <= 1'b1;
        search_count <= 0;
        found <= 1'b0;
      end else if (search_busy) begin
        search_count <= search_count + 1;
        if (search_count == search_cycles) begin
          search_busy <= 1'b0;
          search_done <= 1'b1;
          found <= search_runs == beacon_at;
          search_runs++;
        end
      end
      if (decide_start) begin
        decide_busy <= 1'b1;
        decide_count <= 0;
        decide_runs++;
      end else if (decide_busy) begin
        decide_count <= decide_count + 1;
        if (decide_count == decide_cycles) begin
          decide_busy <= 1'b0;
          decide_done <= 1'b1;
        end
      end
    end
  end

  // SIC loader
  int load_count;

  always @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      loader_busy <= 1'b0;
      loader_done <= 1'b0;
      load_count <= 0;
    end else begin
      loader_done <= 1'b0;
      if (loader_start) begin
        if (loader_busy) flag("loader start while busy");
        if (pairs_owned_by(OWNER_LOADER) == 2'b00) flag("loader start without a pair");
        load_log[load_runs % 16] <= {loader_first, loader_last, loader_pilot_symbol, ldpc_busy};
        load_pair_log[load_runs % 16] <= pairs_owned_by(OWNER_LOADER);
        load_runs++;
        loader_busy <= 1'b1;
        load_count <= 0;
      end else if (loader_busy) begin
        load_count <= load_count + 1;
        if (load_count == load_cycles) begin
          loader_busy <= 1'b0;
          loader_done <= 1'b1;
        end
      end
    end
  end

  // Check the gates that a load and an accumulation need, on the free-running clock
  always @(posedge clk) begin
    if (rst_n && loader_busy && !(ldpc_enable && mer_enable)) flag("load without the decoder and MER clocks");
    if (rst_n && fft_busy && fft_pilot_enable && !correlator_enable) flag("pilot accumulation without the correlator clock");
  end

  // MER estimator
  int mer_count;
  logic mer_finishing;

  always @(posedge mer_clk or negedge rst_n) begin
    if (!rst_n) begin
      mer_value <= 8'd0;
      mer_valid <= 1'b0;
      mer_count <= 0;
      mer_finishing <= 1'b0;
    end else begin
      if (mer_clear) begin
        mer_valid <= 1'b0;
        mer_value <= 8'd0;
        mer_clears++;
      end
      if (mer_finish) begin
        mer_valid <= 1'b0;
        mer_finishing <= 1'b1;
        mer_count <= 0;
        mer_finishes++;
      end else if (mer_finishing) begin
        mer_count <= mer_count + 1;
        if (mer_count == 20) begin
          mer_finishing <= 1'b0;
          mer_valid <= 1'b1;
          mer_value <= mer_result;
        end
      end
    end
  end

  // LDPC decoder
  int decode_count;

  always @(posedge ldpc_clk or negedge rst_n) begin
    if (!rst_n) begin
      ldpc_busy <= 1'b0;
      ldpc_done <= 1'b0;
      decode_count <= 0;
    end else begin
      ldpc_done <= 1'b0;
      if (ldpc_start) begin
        if (ldpc_busy) flag("decode start while busy");
        decode_early_stop_log[decode_runs % 16] <= ldpc_early_stop;
        decode_runs++;
        ldpc_busy <= 1'b1;
        decode_count <= 0;
      end else if (ldpc_busy) begin
        decode_count <= decode_count + 1;
        if (decode_count == decode_cycles) begin
          ldpc_busy <= 1'b0;
          ldpc_done <= 1'b1;
        end
      end
    end
  end

endmodule
